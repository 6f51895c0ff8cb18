# Richelieu-SHG

Richelieu-SHG is the sheet-generator complex of the camera image processor. It feeds and drains the eight stencil processors: each lane partition (`shg_lane`) buffers a 64-pixel strip in four 256x64 SRAM banks, cuts it into overlapping 20x20 sheets for its processor and sends the 16x16 results on. The top level (`shg_top`) holds the AHB-Lite register file on the fabric clock, the 128-bit DMA stream ports and a 9x9 result crossbar. The target is ASAP7 at 1.1 GHz at the slow corner (SS, 0.63 V, 100 C).

![Routed lane](runs/shg_lane_routed.png)

The picture shows the routed lane (96 x 132 um): the four SRAMs in two columns in the north, 2.16 um apart, logic in the centre channel and the south band, processor pins on the south edge.

![Routed top](runs/shg_top_routed.png)

The top (876 x 218 um, run 33) has the eight lanes in a row, the crossbar strip above them and the DMA, register file and CDC in the west band. The strip and the west band are dark with their wiring; the M8 and M9 supply mesh, which covers the whole die, is left out of the picture.

## Status

The lane goes from RTL to GDS with `make`, including the ECO on the routed lane (`make lane-eco`), and `signoff run` gives **SIGNOFF PASS** for the lane's own build with every check (run 24: setup +24.5 ps, hold +4.2 ps; run 38 repeated it on a new machine).

The top goes from RTL through placement on the placed lane's views, the clock tree, global routing without overflow, a clock balance, register moves and a timing repair on the global routes, a detailed route that converges to no markers in seven passes, fill and GDS (run 36). `signoff run` judged run 36 with every check (run 44, after the lane's own run 38): routing, DRC, LVS, the static drop with every lane drawing its own power, equivalence, proof against the RTL, gate-level simulation, power and the other checks pass, as do the project's scan shift through every chain and its floorplan targets. Setup and hold, slew, and clock skew and slew stay open, each in `signoff/pending` with its figure. The design is not signed off at the top. This pass tried three fixes on the routed top, none of which was kept: moving whole late clock branches on the global routes (run 39), clock-gate clones at their registers (run 41), and the top's ECO on the routed database (run 43), whose repair closed hold but whose router stalled at 1,760 markers (`runs/top_closure.rst`). In this pass the build folder was empty and both levels were built again. The register tree's last upper nets, each one buffer driving up to 22 leaf buffers over up to 170 um, now get a buffer for each group of their loads within 25 um (`flow/scripts/clock_split.tcl`), and the repair on the global routes legalises each step before the next. On the global routes hold before the repair went from -206.5 to -42.3 ps at FF, and after it setup reads -20.9 ps and hold -0.9 ps (run 52's flow on the same placement: -196.2 and -34.5 ps; runs 66, 67). The new route converged in six passes and 51 minutes (run 70); read on its own extraction it gives setup -36.8 ps at SS (total -0.24 ns, against -8.0 ns on run 57), hold -21.9 ps at FF at lane input pins and 457 pins over the slew limit at SS. The top's ECO (`top-final`) then completed for the first time (run 71): it took the slew faults at SS from 457 to 13 and hold at FF to -7.9 ps, but setup at SS fell to -125.3 ps, since its hold repair and setup guard read the changed nets on estimates before a route that takes every net again. The top's sign-off has not yet run on the new route, so the sign-off figures in the table and in `signoff/pending` are still those of run 44 on run 36 (`runs/top_clock_split.rst`).

The kit update runs as an ECO on the frozen databases (`make kit-update`, `lane-kit-eco`, `top-kit-eco`). The ban, read as every SLVT flip-flop and every `xp` and `x1` AOI and OAI cell, takes every AOI and OAI cell of the kit, so the ECO turns each into an AND-OR or OR-AND cell and an inverter (`doc/spec.rst`, section "Kit update"). On the lane it replaces all 2,618 such gates and changes 21.0% of the lane's cells. The ECO routes every signal net again from the global routes, which converges (0 markers, runs 55 and 60), and the new wiring moved hold on a short scan path to -1.8 ps at FF (run 56). A second stage now repairs hold on the routed ECO's own extracted parasitics and routes only the changed nets (7 buffers, 15 nets, run 60), and `signoff run signoff/shg_lane_eco.toml` with the frozen limits and the scaled extraction rules gives **SIGNOFF PASS** for the ECO'd lane (run 61: setup +10.1 ps, hold +5.5 ps, 21.0% of cells changed). Scan shift and the four-state reset check pass on the ECO'd lane's netlist (run 62). The top's kit ECO has not run yet, so the top's and the whole block's share of changed cells, and the hand-off of the ECO'd top, are still to come. The RTL was frozen at commit 9c19ad8, and two changes with a report or a probe as their reason followed (see `doc/spec.rst`, section "RTL freeze"). Every figure below names the run that made it; `runs/README.rst` has the run table.

| target | limit | measured | run |
|---|---|---|---|
| cycles per 16x16 result sheet, lane | at most 64 | 49 | lane sign-off run 24, `bench` |
| cycles per sheet, eight lanes from the DMA | at most 64 | 48.3 | top bench `workload`, `signoff --only bench` |
| load request to first beat | at most 12 | 9 | lane sign-off run 24, top bench `latency` |
| lane setup slack at SS, func and shift | at least 0 | +24.5 ps | lane sign-off run 24 (`runs/lane_rebuild.rst`) |
| lane hold slack at FF | at least 0 | +4.2 ps (-0.74 ps before the ECO, run 16) | lane sign-off run 24 |
| lane static IR drop | 0.4% per rail (lane share of 2%) | 0.26% VDD, 0.21% VSS | lane sign-off run 24 |
| lane slew | 0.32 ns | 0.288 ns worst | lane sign-off run 24 |
| lane DRC, LVS, routing | clean | pass | lane sign-off run 24 |
| partition utilization | 52% when placed | 50.6% placed, 54.4% routed (cells 30.9%, banks 23.5%) | `make lane-check`, `make lane-targets` on the lane of run 38 |
| SLVT share | at most 25% | lane 19.4%, top 13.8% of routed cells | `make lane-targets` on run 23, `make top-targets` on run 36 |
| top outline | about 4:1 | 876.5 x 218.2 um, 4.02:1 | `make top-targets` on run 36 |
| frozen outline area | lane at most 12,670 um2, top at most 191,300 um2 | lane 12,665 um2, top 191,220 um2 | sign-off `goals`, runs 45 and 44 |
| channels between lanes | at most 10 um | 8.42 um | `make top-targets` on run 36 |
| lane instances | 23,000 planned, 46,000 limit | 21,224 at synthesis, 26,493 routed after the ECO | runs 15, 23 |
| top instances besides the lanes | 14,000 planned, 28,000 limit | 33,721 at synthesis (crossbar 18,962, DMA 6,402); 56,810 routed besides fill, taps and decap, of which 7,708 repair, 6,913 hold, 3,681 port and 2,314 clock buffers (sign-off's `size` passes on the synthesized netlist) | `runs/synth_counts.txt`, run 36 |
| top setup slack at SS | at least 0 | routed top with the upper clock nets split, on its own extraction (development script, not sign-off): -36.8 ps, total -0.24 ns, worst on the register file's held status copies (miss); sign-off on the previous route: -171.7 ps, 121 endpoints, on the DMA's input paths that hold repair padded | run 70; sign-off run 44 on run 36 |
| top hold slack at FF | at least 0 | routed top, own extraction: -21.9 ps at lane 1's input pins (miss); sign-off on the previous route: -50.8 ps, 1,757 endpoints | run 70; sign-off run 44 on run 36 |
| top slew | 0.32 ns | routed top, own extraction: 0.576 ns, 457 pins over at SS, 40 at FF (miss); sign-off on the previous route: 0.743 ns, 587 pins over at SS | run 70; sign-off run 44 on run 36 |
| top clock port skew, clock slew | 45 ps, 60 ps | sign-off on the previous route: 59.7 ps at SS and 85.3 ps at FF, 166.6 ps at TT at 3 pins (miss); on the new tree the port registers lie within 650.9 to 699.9 ps on the global routes (run 52: 638.3 to 728.0 ps), not yet judged by sign-off | sign-off run 44 on run 36; run 66 |
| top routing, DRC, LVS | clean | router 0 markers after six passes (run 70); sign-off's routing, drc (388 of 1,936 windows) and lvs (traced to pins) passed their items on the previous route | run 70; sign-off run 44 on run 36 |
| top static IR drop | 1.6% per rail | 1.31% VDD, 1.48% VSS from the bumps, worst at lane 0, with each lane drawing the 24.13 mW of its own run (227.3 mW in all) | top runs 40, 44 |
| timing flat across the hierarchy | at least 0 | -218.4 ps setup at SS, -50.8 ps hold at FF in func and in shift (miss); across the lane boundary hold misses by 40.3 ps from the port-2 slice to lane 2 and is met from the lanes to the strip (run 33: misses of 62.3 and 90.1 ps) | `make flat-timing` on top run 36 |
| kit update, banned instances | none at either level | lane 0 (2,618 AOI and OAI gates replaced); top not run (330 in the frozen top) | run 42, `make eco-checks-lane`; `make kit-update` |
| kit update, lane sign-off with the frozen limits | SIGNOFF PASS | PASS: setup +10.1 ps at SS, hold +5.5 ps at FF, drop 0.26% (run 56 before the hold stage: hold -1.8 ps, FAIL) | run 61 (`runs/kit_eco_hold.rst`) |
| kit update, share of cells changed | reported | lane 21.0% (2,632 added, 2,618 resized of 25,001); top and whole block not yet run | runs 60, 61 |

Known weak points, each also in `signoff/pending`, `doc/design_review.rst` or `runs/`:

- The top's detailed route converges in seven passes on twelve threads: 2 h 17 min (run 33), 60 minutes (run 36) and 1 h 42 min (run 57) on three machines, holding 27.9 GB at peak. A router cannot share the machine with a second router or a full sign-off.
- Clock on routed wires. The lane trunk runs 60 um above the lanes and matches its estimate on the global routes within 3 ps, and the balance on the global routes puts the lanes within 9 ps of the top's registers (run 28). The register tree itself spreads on the global routes, since its upper nets detour and the leaf nets take the signal layers. Run 35 moved 79 late registers to earlier leaves nearby, but a late register's whole branch is often late, so the port registers still spread 71 ps on the late side and sign-off's port skew stays open (run 44: 59.7 ps at SS, 85.3 ps at FF against 45 ps); lane 5's link registers see a clock slew of 167 ps at TT. Moving whole late branches up the tree (run 39) brought setup at the end of the global-route stage from -196.2 to -97.5 ps, but the moved branches made local skew between registers that talk to each other (-122.8 ps of hold on the route control), so it was taken out again. Non-default rules for the clock nets on the upper layers (a trial in the previous pass) halved the clock slew but spread the port registers further, and aiming the re-homed port registers at the mean of every register (run 58) left their spread as it was. The late side was one upper tree net, `clknet_4_0__leaf_core_clk_regs`, whose loads saw their clock from 507 to 619 ps at SS on the routed top (run 57), its far end at the DMA. Every net of that level is now split (run 66); the port registers lie within 650.9 to 699.9 ps on the global routes, which sign-off has not yet judged.
- Repair on the global routes (run 35) took the slew faults there from 1,226 to 24 and hold at FF from -206.5 to -3.1 ps, but its single legalisation at the end cost 156 ps of setup and 162 slew faults, and hold repair padded the DMA's input paths, which then missed setup by 192 ps routed (run 36). Each step is now legalised before the next, and with the split upper clock nets the stage ends at setup -20.9 ps and hold -0.9 ps (run 66, 66 minutes). The bypass of hold buffers on setup-failing paths found nothing to take out there (run 64), and its hold test had read no slack at all until this pass (DR-33).
- The ECO scripts at both levels now take the signal wiring off and route every net again from the global routes, because routes of the changed nets alone stalled (685 markers on the lane in run 42, 1,760 on the top in run 43). On the lane this converges, but the new wiring changes the coupling on every net and moved hold on a scan path below zero (runs 53 to 56); the kit ECO's hold stage on the routed database mends that on the lane (runs 60, 61), and has not run at the top. Its router stops once on a pin without access point (DRT-1231) and converges on the second attempt. The top's ECO is part of `top-final` since run 48 and first completed in run 71, converging to no marker, but it lost 88 ps of setup at SS while closing most slew faults; the top's ECO now routes up to 2,000 changed nets alone first, which converged on a copy of the routed lane, and fell back to the full route in run 71 with 7,086 changed nets.
- The clock gates of the DMA and of the port-8 slice see their clock 112 to 147 ps before their registers (run 36), so their enables from `dma_out_ready` and `dma_in_valid` miss setup at SS by 30.8 and 21.5 ps. Clones of each gate for every 16 registers (run 41) gained about 60 ps of clock but lost most of it in the enable's wider fanout and cost 1,312 more hold buffers. Registering the enables at the ports is an RTL change after the freeze and was not made.
- The kit's ban, as read here, leaves no AOI or OAI cell, and nine banned `xp` functions have no AND-OR or OR-AND cell to replace them. Neither frozen database holds one; the ECO stops if it meets one.
- Flat timing has not run on the ECO'd netlists, and scan shift and the reset check not on the ECO'd top, which does not exist yet; `make eco-netlist-checks` therefore fails on the missing top (run 62).
- The lane's mutant draws passed their limits with survivors that no port can see: two in run 9, and in run 22 only the second of them. In `shg_scoreboard.sv` line 50 (the value after the clear condition inverted, in the logic of `written_q`) the mutant only touches the flags of cell 4 (slot 1, segment 0), and every sheet that reads segment 0 also reads segment 1, whose rows arrive later in the stream. In `shg_linebuf.sv` line 173 (`wr_grant` stuck at 0 in `~wr_grant`) an extra load of the read-data register lands outside the cycles in which that register is used. Lock-step runs of the lane against each mutant over 309 seeds showed no port difference. The bench gained a check that a sheet is taken only after the last input beat that it reads, which catches the same flag fault on cells 5 to 7.
- Mutants that no port can see survive: in the lane a one-cycle-late start check on a sheet that cannot be taken yet, and a read-data register load that a retry overwrites. At the top, with the new scoreboard flags, the draw left four survivors. The bench gained a check that a sheet is taken only after its last input beat entered the top, and a run that holds back late rows, which catch the forced flag of cell 1, row 12 (mutant 22). Two are equivalent: the segment-0 start check of sheet (j,1) (mutant 9), whose rows are always written before the segment-1 rows it also reads, and write-queue entry 5 taking the high word in bank 0 (mutant 107), which only ever holds rows whose second beat puts it there. A port digest of every cycle matched a control build over the ten runs and stress seeds 3 to 16. The fourth releases every core reset one cycle earlier (mutant 12), inside the interface's bound of 8 cycles.
- After a core reset that spans a single clock edge, the DMA ports used to reopen for one cycle before the strip reset reached the DMA, sending a stale output beat and taking an input beat that was then lost. The DMA now keeps `dma_in_ready` and `dma_out_valid` low until its strip reset has been applied and released after every low sample of the core reset synchronizer (commit 474dfae, a change after the freeze with the probe as its reason). The top bench's `dma_reset` run tests this with one-edge and longer resets under traffic both ways, and it fails on the old RTL with 30 errors. A top mutant draw on the new RTL passed with the three survivors listed above (9, 12 and 107).
- A lane's credit and buffer state reaches the route control a few cycles late, so a routing change is safe only with the touched lanes disabled and idle, as the contract says. The race itself is not tested.
- Timing of the SRAMs rests on the kit's single typical view with a 10% derate, so every figure that depends on it is an estimate.

## Building and testing

The test command is `.ci/run`, which runs `make ci`:

- `signoff run` of `lock`, `design`, `bench`, `mutants` and `coverage` at both levels;
- the lane flow through global placement, held to its constraints, macros and supplies (`flow-check`);
- `signoff run --early` on the placed lane, and on the synthesized top with the placed lane's views;
- the floorplan and scan check of the placed lane (`floorplan-check`);
- the reference model's own test and its vectors.

`make signoff` builds every level from a clean checkout to GDS, the kit ECO of each level included, runs `signoff` on the four configurations (frozen and ECO'd, lane and top) and then the project's own checks, and fails if any of them fails. It takes hours and runs outside CI. Its steps also run alone:

| target | what it does |
|---|---|
| `make lane-route`, `lane-eco`, `lane-final`, `lane-views` | the lane's clock tree and routing; the ECO on the routed lane (repair on its extracted parasitics, the changed nets routed again, fill); final report, GDS and timing views (one corner a session) |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the same for the top, placed on the placed lane's views and timed on the routed lane's from the clock tree on |
| `make lane-signoff`, `top-signoff` | `signoff run` with every check; figures go to `runs/signoff.csv` |
| `make top-eco` | the ECO on the routed top (repair on its extracted parasitics; up to 2,000 changed nets routed alone around the kept wiring, otherwise or where that leaves a marker every signal net routed again from the global routes; fill); part of `top-final` since run 48 |
| `make kit-update` | the banned cells and their replacements from the kit's Liberty, the scaled layer RC and extraction rules, and the banned instances in the frozen databases |
| `make lane-kit-eco`, `top-kit-eco` | the kit ECO on each frozen level (`6_1_kit_eco`), then hold repair on its routed, extracted database with only the changed nets routed again (`6_2_kit_hold`), final report, GDS and (lane) timing views |
| `make lane-kit-signoff`, `top-kit-signoff` | `signoff run` of `signoff/shg_lane_eco.toml` and `shg_top_eco.toml` |
| `make eco-checks` | no banned instance, macros, outline and pins as frozen, the share changed (lane, top, block), and the floorplan targets on the ECO'd levels (`eco-checks-fault`) |
| `make eco-netlist-checks` | flat timing, scan shift and the four-state reset check on the ECO'd netlists (`flat-timing-eco-fault`, `scan-shift-eco-fault`, `reset-xcheck-eco-fault`) |
| `make handoff` | database, GDS, LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF per corner, SDC per mode and pin order for each level, frozen and ECO'd, under `build/handoff` with a MANIFEST |
| `make top-bumps` | the bump feed points from the top's grid, compared with `signoff/shg_top.power.toml` |
| `make flat-timing` | the top and all eight lanes timed flat in `sta`, every mode and corner (`flat-timing-fault` shows it failing) |
| `make lane-targets`, `top-targets` | outline, pins, layers, utilization, SLVT share and chains on the routed databases (`targets-fault`) |
| `make scan-shift-lane`, `scan-shift-top` | scan shift simulation through every chain of the routed netlists (`scan-shift-lane-fault`) |
| `make reset-xcheck` | four-state simulation in Icarus: no control output unknown after reset (`reset-xcheck-fault`) |
| `make model` | the Murphi protocol models (rumur, about five minutes) |

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its built-in slang front end, OpenROAD, Verilator, Icarus Verilog 13, Python 3 with NumPy, and rumur (Debian package) for `make model`. `build/` holds every result and is not committed.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | benches and the vectors that `model/gen_*vectors.py` generates |
| `model/` | Python reference model |
| `murphi/` | protocol models |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS configuration and hook scripts, pin order |
| `scripts/` | own checks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |

# Richelieu-SHG

Richelieu-SHG is the sheet-generator complex of the camera image processor. It feeds and drains the eight stencil processors: each lane partition (`shg_lane`) buffers a 64-pixel strip in four 256x64 SRAM banks, cuts it into overlapping 20x20 sheets for its processor and sends the 16x16 results on. The top level (`shg_top`) holds the AHB-Lite register file on the fabric clock, the 128-bit DMA stream ports and a 9x9 result crossbar. The target is ASAP7 at 1.1 GHz at the slow corner (SS, 0.63 V, 100 C).

![Routed lane](runs/shg_lane_routed.png)

The picture shows the routed lane (96 x 132 um): the four SRAMs in two columns in the north, 2.16 um apart, logic in the centre channel and the south band, processor pins on the south edge.

![Routed top](runs/shg_top_routed.png)

The top (876 x 218 um, run 33) has the eight lanes in a row, the crossbar strip above them and the DMA, register file and CDC in the west band. The strip and the west band are dark with their wiring; the M8 and M9 supply mesh, which covers the whole die, is left out of the picture.

## Status

The lane goes from RTL to GDS with `make`, including the ECO on the routed lane (`make lane-eco`), and `signoff run` gives **SIGNOFF PASS** for the lane's own build with every check (run 24: setup +24.5 ps, hold +4.2 ps; run 38 repeated it on a new machine).

The top goes from RTL through placement on the placed lane's views, the clock tree, global routing without overflow, a clock balance, register moves and a timing repair on the global routes, a detailed route that converges to no markers in seven passes, fill and GDS (run 36). `signoff run` judged run 36 with every check (run 37): routing, LVS traced to the cells' pins and the static drop from the bumps pass, and so do equivalence, proof against the RTL, gate-level simulation, power and the other checks, as well as the project's scan shift through every chain and its floorplan targets. Setup and hold, slew, and clock skew and slew stay open, each in `signoff/pending` with its figure; the top's ECO, which should close most of what is left, ran once on run 33 and was stopped before its route finished, so it is not in the flow yet. Since run 36 the flow also moves late clock branches on the global routes, which has been tried on a copy of run 35 but not run in the flow. The design is not signed off at the top. The RTL was frozen at commit 9c19ad8, and two changes with a report or a probe as their reason followed (see `doc/spec.rst`, section "RTL freeze"). Every figure below names the run that made it; `runs/README.rst` has the run table.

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
| partition utilization | 52% | 54.3% of the core when placed (cells 30.9%, banks 23.5%) | `make lane-targets` on run 15 |
| SLVT share | at most 25% | lane 19.4%, top 13.8% of routed cells | `make lane-targets` on run 23, `make top-targets` on run 36 |
| top outline | about 4:1 | 876.5 x 218.2 um, 4.02:1 | `make top-targets` on run 36 |
| channels between lanes | at most 10 um | 8.42 um | `make top-targets` on run 36 |
| lane instances | 23,000 planned, 46,000 limit | 21,224 at synthesis, 26,493 routed after the ECO | runs 15, 23 |
| top instances besides the lanes | 14,000 planned, 28,000 limit | 56,810 routed cells besides fill, taps and decap, with 3,795 hold buffers from the clock tree and 2,273 from the repair on the global routes among them (sign-off's `size` passes on the synthesized netlist) | `make top-targets` on run 36, run 35 |
| top setup slack at SS | at least 0 | -65.3 ps after the clock tree (runs 31, 35; clock-gate enables from the DMA inputs); -171.7 ps routed, 121 endpoints, on the DMA's input paths that hold repair padded (run 34: -203.6 ps) (miss) | top runs 36, 37 |
| top hold slack at FF | at least 0 | +3.9 ps after the clock tree (runs 31, 35); -50.8 ps routed, 1,757 endpoints (run 34: -166.2 ps) (miss) | top runs 36, 37 |
| top slew | 0.32 ns | 0.743 ns, 587 pins over at SS (run 34: 1,887) (miss) | top run 37 |
| top clock port skew, clock slew | 45 ps, 60 ps | 59.7 ps at SS and 85.3 ps at FF (run 34: 76.4 and 81.7 ps), 166.6 ps at TT at 3 pins (miss) | top run 37 |
| top routing, DRC, LVS | clean | router 0 markers; sign-off's routing, drc (388 of 1,936 windows) and lvs (traced to pins) pass their items | top runs 36, 37 |
| top static IR drop | 1.6% per rail | 0.97% VDD, 1.23% VSS from the bumps (run 34: 1.31% and 1.48%; run 30: 2.27% and 2.48%) | top run 37 (its `ir` logs) |
| timing flat across the hierarchy | at least 0 | -218.4 ps setup at SS, -50.8 ps hold at FF in func and in shift (miss); across the lane boundary hold misses by 40.3 ps from the port-2 slice to lane 2 and is met from the lanes to the strip (run 33: misses of 62.3 and 90.1 ps) | `make flat-timing` on top run 36 |

Known weak points, each also in `signoff/pending`, `doc/design_review.rst` or `runs/`:

- The top's detailed route converges in seven passes: 2 h 17 min on twelve threads on the earlier machine (run 33), 60 minutes on the present one (run 36), holding 27.9 GB at peak. A router cannot share the machine with a second router or a full sign-off.
- Clock on routed wires. The lane trunk runs 60 um above the lanes and matches its estimate on the global routes within 3 ps, and the balance on the global routes puts the lanes within 9 ps of the top's registers (run 28). The register tree itself spreads on the global routes, since its upper nets detour and the leaf nets take the signal layers. Run 35 moved 79 late registers to earlier leaves nearby, but a late register's whole branch is often late, so the port registers still spread 71 ps on the late side and sign-off's port skew stays open (run 37: 59.7 ps at SS, 85.3 ps at FF against 45 ps); lane 5's link registers still see a clock slew of 167 ps at TT. Moving whole late branches is in the flow since run 36 and took the port registers within 22 ps of their mean on a copy of run 35's global routes, but it has not run in the flow, and that copy's hold buffers, sized for the old clocks, then cost 165 ps of setup.
- Repair on the global routes (run 35) took the slew faults there from 1,226 to 24 and hold at FF from -206.5 to -3.1 ps, but its single legalisation at the end cost 156 ps of setup and 162 slew faults, and hold repair padded the DMA's input paths, which then missed setup by 192 ps routed (run 36). The flow now legalises after each repair step and repairs setup once more after hold; that has not run at the top. Repair on the global routes also takes time: 71 minutes, most of it in hold repair, each change routed again. The top's ECO (`make top-eco`, `flow/scripts/top_eco.tcl`) ran once, on run 33: on Steiner estimates its repair took setup to +4.3 ps but for the DMA clock-gate enable, hold to -68.8 ps, and fixed 1,304 of 1,305 slew faults. Its router's third pass then met a pin without access point (DRT-1231), the script cleared 877 more nets and started the router again from its first pass, and the run was stopped there for time. It stays outside `top-final` until it has routed once. The script also counted 9,425 added cells where the repair reported 1,788, which is not explained yet; its report now counts added cells by master.
- The clock gates of the DMA and of the port-8 slice see their clock about 150 to 190 ps before their registers, so their enables from `dma_out_ready` miss setup by up to 65 ps after the tree (run 31; 82 ps in run 28). The path goes from the port (half the period as its budget) through two gates to each clock gate.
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

`make signoff` builds every level from a clean checkout to GDS, runs `signoff` at each level and then the project's own checks, and fails if any of them fails. It takes hours and runs outside CI. Its steps also run alone:

| target | what it does |
|---|---|
| `make lane-route`, `lane-eco`, `lane-final`, `lane-views` | the lane's clock tree and routing; the ECO on the routed lane (repair on its extracted parasitics, the changed nets routed again, fill); final report, GDS and timing views (one corner a session) |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the same for the top, placed on the placed lane's views and timed on the routed lane's from the clock tree on |
| `make lane-signoff`, `top-signoff` | `signoff run` with every check; figures go to `runs/signoff.csv` |
| `make top-eco` | the ECO on a copy of the routed top under its own flow variant; not yet part of `top-final` |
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
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |

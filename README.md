# Richelieu-SHG

Richelieu-SHG is the sheet-generator complex of the camera image processor. It feeds and drains the eight stencil processors: each lane partition (`shg_lane`) buffers a 64-pixel strip in four 256x64 SRAM banks, cuts it into overlapping 20x20 sheets for its processor and sends the 16x16 results on. The top level (`shg_top`) holds the AHB-Lite register file on the fabric clock, the 128-bit DMA stream ports and a 9x9 result crossbar. The target is ASAP7 at 1.1 GHz at the slow corner (SS, 0.63 V, 100 C).

![Routed top](runs/shg_top_routed.png)

The repaired top after its three-stage ECO (876 x 218 um, run 106's `6_final.odb`, drawn by `scripts/layout_picture.py`) has the eight lanes in a row, the crossbar strip above them and the DMA, register file and CDC in the west band. The strip and the west band are dark with their wiring; the M8 and M9 supply mesh, which covers the whole die, is left out of the picture.

## Status

The build folder started empty on a new machine for runs 110 to 114, so every stage is being built again from the committed files. The lane came out as before, figure for figure, and signs off again (runs 110, 111); its kit ECO repeats run 94 and signs off again (run 112). The top was built again through its detailed route (run 110): its tree stage repeats run 91, its repair on the global routes, on eight threads where run 91's ran on three, ends a little differently (setup -22.9 ps at SS and hold +0.6 ps at FF, against -16.7 and -0.4 ps), and its detailed route converged to no marker in 68 minutes. Its ECO had started and had not finished when this was written, so the top's figures below are still those of runs 106, 108 and 109, whose databases this machine does not have. The ECO's third stage was revised for the three faults that run 108 showed (commit 12b8c51): a clock buffer must now keep each of `core_clk`'s port registers behind it within 40 ps of the mean clock arrival at both corners loaded, registers on leaves over 45 ps of clock slew at SS and the register that the port budgets count from take none, and a scan input where a chain enters a gate's registers gets a matching buffer. It ran without an error in development reads up to its placement step (run 113), but not yet as a stage on a routed top. `top_eco.tcl` no longer takes the third stage's skew buffers for tree buffers, so the kit ECO moves no register behind them.

The top's RTL changed at commit ac8ce0e with four repairs: the crossbar's credit loop now fits its 16 credits on every link, the DMA ports close on a clock edge at a core reset, the fall of the fabric reset passes a synchronizer, and `CONFIG_DIFFERS` takes the same view of the core as `CORE_RESET` at a fabric release (`doc/spec.rst`, section "RTL freeze"). The lane's RTL did not change. The repaired RTL passes the functional sign-off (run 78), and the new bench checks fail on the RTL before it (`runs/rtl_repair.rst`). The lane was built again twice and repeats its earlier figures exactly, and signs off again (runs 76, 81, 83); its kit ECO, rebuilt on this build, repeats run 68 and signs off again (runs 94, 95). The repaired top's crossbar feeds the lanes' `xin` pins from the strip's bus registers through a slice's select in half a cycle; with the bus registers placed freely beside their sources those paths read -415 ps on the global routes before the clock balance (run 84). The flow now keeps every bus register in synthesis and fences the registers of each pair boundary into a column there (commit 489c28f, run 86), pairs the clock gates on the tree builder's gate tree so that the register tree is no longer delayed to match it (commit e22d88a, run 89), and moves the register tree's buffers 50 um above the lanes, clear of the wires at the lanes' pins (commit 8b588e3, run 91). The repaired top's detailed route converged to no marker (run 92). Its ECO (`make top-final`) runs in three stages. The first two passes of `top_eco.tcl` give each leaf clock net that reaches more than 30 um from its buffer, with more than 50 ps of clock slew at SS, a buffer beside each group of its registers, repair on their input's own extraction and route in sessions of their own (run 101); they left setup -35.6 ps at SS on 4 endpoints, which sign-off confirmed with every other check passing (run 104). A third stage (`top_eco_last.tcl`, runs 105 and 106) now delays the clock of a late register or clock gate by clock buffers, on the second pass's extraction with the committed SDC read again: 17 registers took 1 to 3 buffers, and the three clock gates on the DMA ports became `ICGx2` with one buffer ahead. Its sign-off (run 108) meets setup at every corner and mode for the first time on the repaired top, and passes 26 checks, but it fails `clocks` and leaves `slack` open on hold: the stage delayed a port register, `u_dma/dma_out_data[82]`, and the 129 registers behind two of the DMA's gates, which puts the port registers out of skew (80.6 ps at SS; 123 of 298 over at FF), one clock pin 0.2 ps over the slew limit at TT, and 9 scan inputs at the ends of the chains behind those gates 3.8 ps short of hold at FF. The stage checks neither port skew nor its registers' neighbours, and its hold repair works on estimates; a further run of the script for hold on routed parasitics stopped in the resizer (run 107). The project's floorplan targets and scan shift through every chain pass on it (run 109). The top's kit ECO has not been run on the repaired top.

The top's figures below are those of the repaired top after the third ECO stage (runs 106, 108 and 109), built with the flow of this landing (whose stages up to the second ECO pass are those of commit 3bdb987, and up to the detailed route those of commit 8b588e3); the top's kit-ECO column is still run 75, on the top built from the RTL before the repair (commit 213a41b). The lane's figures come from the flow of commit ff51ba9. Release 1.0 is not tagged: the top has not signed off.

Closed:

- **The lane** goes from RTL to GDS with `make`, and `signoff run` gives **SIGNOFF PASS** with every check (run 69: setup +24.5 ps at SS, hold +4.2 ps at FF).
- **The lane's kit ECO** (`make lane-kit-eco`) replaces all 2,618 banned AOI and OAI gates, and `signoff run signoff/shg_lane_eco.toml`, with the frozen limits and the scaled extraction rules, gives **SIGNOFF PASS** (run 69, and run 95 on the rebuilt kit ECO of run 94: setup +10.1 ps, hold +5.5 ps, 21.0% of the lane's cells changed). Scan shift and the lane part of the four-state reset check pass on its netlist (run 95).
- At the top, on the repaired top after its three-stage ECO (run 108), `signoff run` passes 27 checks: routing (0 opens, 0 shorts), DRC, LVS, the static drop with every lane drawing its own power (1.48%), equivalence, gate-level simulation, power (228.3 mW), macros, levels, the bench (every link at one beat per cycle), slew and capacitance, and setup at every corner and mode (+2.4 ps at SS) for the first time on the repaired top. Run 104, before the third stage, had passed the clocks as well (port skew at most 36.8 ps, clock slew 48.0 ps at TT). The project's floorplan targets, scan shift through every chain and the four-state reset check pass (run 109).

Open, each in `signoff/pending` with its figure except the top's clocks, which fail:

- **Top clocks** (`signoff`: FAIL, run 108): the ECO's third stage delayed the port register `u_dma/dma_out_data[82]` by two clock buffers and the 129 registers behind two of the DMA's clock gates by a stronger gate and a buffer, and the port registers are then out of skew at every corner (80.6 ps at SS, 73.5 ps at TT, 69.5 ps at FF against 45.45 ps; 1, 3 and 123 of 298 over). One register clock pin, `u_xbar/g_port[6].g_on.u_slice/credit_select_q[4]`, sees 60.181 ps of slew at TT against 60 ps; its leaf net gave a register to one of the stage's clock buffers and was routed again. The stage checks neither port skew nor the slew on the leaves it changes. There is no pending row for this: the check fails.
- **Top hold** (`signoff`: slack open, run 108): -3.8 ps at FF, -1.9 ps at TT and -0.8 ps at SS, in `func` and `shift`, on 9 scan inputs at the ends of the chains behind those two DMA gates (`u_dma/dma_out_data[8]`, `u_dma/fifo_q[1501]` and others), which the stage's hold repair met on estimates. A run of the script on its own database to repair hold on routed parasitics stopped in the resizer (run 107). Setup is met at every corner (+2.4 ps at SS on a path from the strip into lane 1's `xin` pins).
- **Flat timing** across the hierarchy (run 109): setup -31.1 ps at SS in `func` on an `xin` path from the port-8 slice's `launch_data[90]` into lane 1 (DR-35; -10.3 ps in run 103, before the third stage delayed that slice's registers), hold -3.8 ps at FF in `func` and -3.3 ps at FF in `shift`; `shift` setup met.
- **The top's kit ECO** has not been run on the repaired top, so `eco-checks` fails on the missing database. Its second stage runs `top_eco.tcl`, whose section on registers on upper clock nets would have taken a leaf net that drives one of the third stage's clock buffers for an upper net and moved that leaf's other registers behind the buffer; since commit 12b8c51 it leaves those buffers out (not yet run). Its third stage (`6_3_kit_last`) has not run. On the top of the RTL before the repair (run 75) it swapped all 330 banned gates and completed at setup -27.2 ps at SS, hold -8.3 ps at FF and 10 slew pins at SS on its own extraction, 3.0% of the top's cells changed.

Since run 73 the top's ECO on the routed database runs in two passes, and since run 106 a third stage follows them. The routed top of run 70 read setup -36.8 ps, hold -21.9 ps and 457 slew faults at SS on its own extraction. The ECO's single pass (run 71) closed most slew faults but lost 88 ps of setup: its setup repair had taken a buffer out of a 222 um net, which met on estimates and not once routed. Setup repair now keeps every buffer, and a second pass repairs the first pass's route on that route's own extraction and routes its 539 changed nets alone (run 73, `runs/top_eco_passes.rst`).

| target | limit | lane | lane, kit ECO | top | top, kit ECO |
|---|---|---|---|---|---|
| cycles per 16x16 result sheet | at most 64 | 49 (run 69, `bench`) | 49 (run 69) | 50.8 per sheet from the DMA, eight lanes, repaired RTL (runs 78, 104, `bench`) | same RTL as before the repair |
| load request to first beat | at most 12 cycles | 9 (run 69) | 9 (run 69) | 9, repaired RTL (runs 78, 104) | same RTL as before the repair |
| setup slack at SS, func and shift | at least 0 | +24.5 ps (run 69) | +10.1 ps (run 69) | +2.4 ps (run 108) | **-27.2 ps** after the second stage, own extraction (run 75); sign-off not run |
| hold slack at FF | at least 0 | +4.2 ps (run 69) | +5.5 ps (run 69) | **-3.8 ps**, 9 scan inputs (run 108) | **-8.3 ps**, own extraction (run 75) |
| slew | 0.32 ns | met (run 69) | met (run 69) | met (run 108) | **10 pins over at SS**, own extraction (run 75) |
| clock port skew, clock slew | 45.45 ps, 60 ps | 24.1 ps, 29.2 ps (run 69) | 24.0 ps, 31.5 ps (run 69) | **80.6 ps** at SS, **73.5 ps** at TT, **69.5 ps** at FF; **60.181 ps** at TT (run 108; 36.8 ps and 48.0 ps in run 104) | not run |
| static IR drop | lane 0.4% per rail, block 1.6% | 0.26% (run 69) | 0.26% (run 69) | 1.48% at the worse rail, each lane drawing its own sign-off's power (run 108) | not run |
| routing, DRC, LVS | clean | pass (run 69) | pass (run 69) | pass; DRC on 388 of 1,936 windows (run 108) | router at 0 markers (run 75); sign-off not run |
| timing flat across the hierarchy | at least 0 | | not run | **-31.1 ps setup at SS, -3.8 ps hold at FF** in func, **-3.3 ps hold at FF** in shift, shift setup met (run 109) | not run |
| partition utilization | 52% when placed | 50.6% placed (`make lane-check`, run 38), 54.4% routed (run 69) | 54.7% routed (run 69) | | |
| SLVT share | at most 25% | 19.4% (run 23) | | 16.0% of 58,498 routed cells (run 109, `make top-targets`) | not run |
| outline | lane at most 12,670 um2, top at most 191,300 um2 and about 4:1 | 12,665 um2 (run 45) | unchanged (run 69, `frozen`) | 191,223 um2, 876.5 x 218.2 um, 4.02:1 (runs 108, 109) | |
| channels between lanes | at most 10 um | | | 8.42 um (run 109) | |
| instances | lane 23,000 planned, top 14,000 planned besides the lanes | 21,224 at synthesis, 26,493 routed (runs 15, 23) | 27,633 (run 68) | 32,457 at synthesis; 58,498 routed besides taps, fill and decap (run 109) | |
| banned instances | none | 2,618 in the frozen lane | 0 (run 68) | 362 in the repaired top of run 106 (`make kit-update`, run 109); 330 in the top before the repair | 0 after the first stage on the top before the repair; the second stage had them on its dont-use list, not counted after it (run 75) |
| share of cells changed by the kit ECO | reported | | 21.0% (2,632 added, 2,618 resized of 25,001; run 68) | | 3.0% of 60,040 (1,406 added, 13 removed, 371 resized; run 75); block share not computed |

A bold figure misses its limit. The top's column is the repaired top after the third ECO stage (runs 106, 108 and 109); the top's kit-ECO column is the top built from the RTL before the repair (run 75), since the kit ECO has not been run on the repaired top. The lane's kit-ECO column of run 69 was repeated by runs 94 and 95. Timing that involves the SRAMs rests on the kit's single typical view with a 10% derate, so every slack above is an estimate in that sense. "Same RTL": the kit ECO changes cells and wires only, and the top's benches run on the RTL. The ban, read as every SLVT flip-flop and every `xp` and `x1` AOI and OAI cell, is explained in `doc/spec.rst`, section "Kit update". The RTL was frozen at commit 9c19ad8, and six changes with a report, a probe or a failing case as their reason followed (`doc/spec.rst`, section "RTL freeze").

Known weak points, each also in `signoff/pending`, `doc/design_review.rst` or `runs/`:

- The top's detailed route converges in six or seven passes on twelve threads: 2 h 17 min (run 33), 60 minutes (run 36), 1 h 42 min (run 57) 51 minutes (run 70), 62 minutes (run 92) and 68 minutes (run 110) on six machines, holding 28 to 31 GB at peak. The top's ECO routes every signal net again in its first pass (98 minutes in run 73, 87 in run 93, 65 in run 101) and, in its second, the first router pass takes up much of the old wiring around the changed nets (53 minutes for 539 nets in run 73; 48 minutes for 906 nets in run 101). `make top-final` therefore takes about two hours after the route. A router cannot share the machine with a second router or a full sign-off.
- Clock on routed wires. The lane trunk runs 60 um above the lanes and matches its estimate on the global routes within 3 ps, and the balance on the global routes puts the lanes within 9 ps of the top's registers (run 28). The register tree itself spreads on the global routes, since its upper nets detour and the leaf nets take the signal layers. Moving whole late branches up the tree (run 39) brought setup at the end of the global-route stage from -196.2 to -97.5 ps, but the moved branches made local skew between registers that talk to each other (-122.8 ps of hold on the route control), so it was taken out again. Non-default rules for the clock nets on the upper layers (a trial in the previous pass) halved the clock slew but spread the port registers further, and aiming the re-homed port registers at the mean of every register (run 58) left their spread as it was. The late side was one upper tree net, `clknet_4_0__leaf_core_clk_regs`, whose loads saw their clock from 507 to 619 ps at SS on the routed top (run 57), its far end at the DMA. Every net of that level is now split (run 66). The tree stage used to leave every clock buffer that it took out of the channels in the strip's lowest rows, beside the wires at the lanes' pins, where the global routes of its upper nets and of the gated trees' roots detoured (245 ps on one net of 197 um at FF, run 89); at 50 um above the lanes 129 registers stand more than 50 ps late on the global routes instead of 1,581, and the port registers' mean is 8.6 ps from the mean of all registers instead of 50 ps (run 91). That move also takes leaf buffers 40 um or more away from their registers, and global routing gives leaf nets the signal layers, so those leaves ran on M2 and M3 beside the lanes' pins and 953 clock pins saw more than 60 ps of slew at TT (run 99). The top's ECO now gives each such leaf a buffer beside each group of its registers, so the old leaf is routed as an upper net on M4 and above (run 101); on a development read after its first pass a quarter of all registers came 13.8 ps or more later at SS than on run 93, at most 42.0 ps. Sign-off then meets clock slew (48.0 ps at TT at most) and port skew at every corner (36.8 ps at most; run 104). The third ECO stage's clock buffers broke both again (run 108: port skew 80.6 ps at SS, one pin at 60.181 ps of slew at TT). The tree stage itself still moves the leaf buffers: the fix sits in the ECO, on the routed database.
- Repair on the global routes (run 35) took the slew faults there from 1,226 to 24 and hold at FF from -206.5 to -3.1 ps, but its single legalisation at the end cost 156 ps of setup and 162 slew faults, and hold repair padded the DMA's input paths, which then missed setup by 192 ps routed (run 36). Each step is now legalised before the next, and with the split upper clock nets the stage ends at setup -20.9 ps and hold -0.9 ps (run 66, 66 minutes). The bypass of hold buffers on setup-failing paths found nothing to take out there (run 64), and its hold test had read no slack at all until this pass (DR-33).
- The ECO scripts take the signal wiring off and route every net again from the global routes when they change thousands of nets, because routes of the changed nets alone stalled then (685 markers on the lane in run 42, 1,760 on the top in run 43). This converges, but the new wiring changes the coupling on every net: it moved hold on a lane scan path below zero (runs 53 to 56), and at the top it moves setup and hold by 10 to 20 ps against the repair's estimates (runs 71, 73). A second stage on the routed database's own extraction mends this: the kit ECO's hold stage on the lane (runs 60, 61), and at the top a second pass of the top's ECO script, in the frozen flow and in the kit ECO (run 73). The kit ECO's first stage (`kit_eco.tcl`, shared with the lane) still lets setup repair take buffers out, the fault behind run 71's loss; at the top the second stage repairs after it. Changing it would rebuild the lane's kit ECO, which signs off, and was left for now.
- The ECO's third stage (`top_eco_last.tcl`) judges each clock buffer on the endpoint's slack, the paths from the registers behind it, their hold, and the distance of its port registers from the mean clock arrival, on the second pass's extraction with the new nets estimated, at the slow and fast corners only; sign-off also judges port skew at TT, which the stage's 40 ps window (against 45.45 ps) is meant to cover. On run 106 it did not check port skew, the slew on the leaves it changes, or hold at the chain ends behind a gate (run 108); the revision of commit 12b8c51 checks the first, keeps slow leaves as they are and buffers those chain ends, but has not run on a routed top (run 113). Its leaf-slew bound (45 ps at SS) is a judgment: it may keep registers that need a later clock from getting one. Its hold repair still works on estimates, and the changed leaves are still routed again. Its logic for locking unchanged cells, finding the changed nets and routing them in `top_eco.tcl`'s sessions repeats that of the other ECO scripts (`duplicates` lists the pairs); sharing it would change `top_eco.tcl` and rerun the frozen flow's ECO. Its first version passed its 10 ps margin in seconds to a report in ps, so it took only the failing endpoints (run 105).
- The clock gates of the DMA and of the port-8 slice see their clock 112 to 147 ps before their registers (run 36), so their enables from `dma_out_ready` and `dma_in_valid` missed setup at SS by 30.8 and 21.5 ps; on run 101's top `dma_in_valid` into the port-8 slice's gate missed by 3.6 ps (run 104). Clones of each gate for every 16 registers (run 41) gained about 60 ps of clock but lost most of it in the enable's wider fanout and cost 1,312 more hold buffers. The ECO's third stage now makes such a gate an `ICGx2` with a clock buffer ahead of it, which moves the gate's clock later by more than its registers' (run 106: the enables met setup at sign-off); the registers behind it move a few ps too, and on run 108 that broke port skew and hold at the chain ends behind two of the DMA's gates. Moving the buffer of `dma_in_valid` to its port, 143 um away, gained only 3.2 ps at the gate once routed (run 105). Registering the enables at the ports is an RTL change after the freeze and was not made.
- The kit's ban, as read here, leaves no AOI or OAI cell, and nine banned `xp` functions have no AND-OR or OR-AND cell to replace them. Neither frozen database holds one; the ECO stops if it meets one.
- The repaired top has no kit ECO yet, so flat timing, scan shift and the reset check have not run on an ECO'd top; on the lane's rebuilt kit ECO scan shift and the reset check pass (run 95).
- In the ECO report's second pass, the line `nets rerouted` counts only nets cleared after a stop on a pin without an access point (1 in run 101); the nets routed are the changed ones (906 in run 101). Both second passes on the repaired top stopped on the same pin without an access point, `u_xbar/bus_data[986]$_DFF_P_/SE`, 30% into the router's first pass; since each route now runs in a session of its own, the next session routed from the database with that pin's net cleared and converged (run 101), where in run 93 the count of the stopped attempt carried through the same session and forced a full route.
- The lane's mutant draws passed their limits with survivors that no port can see: two in run 9, and in run 22 only the second of them. In `shg_scoreboard.sv` line 50 (the value after the clear condition inverted, in the logic of `written_q`) the mutant only touches the flags of cell 4 (slot 1, segment 0), and every sheet that reads segment 0 also reads segment 1, whose rows arrive later in the stream. In `shg_linebuf.sv` line 173 (`wr_grant` stuck at 0 in `~wr_grant`) an extra load of the read-data register lands outside the cycles in which that register is used. Lock-step runs of the lane against each mutant over 309 seeds showed no port difference. The bench gained a check that a sheet is taken only after the last input beat that it reads, which catches the same flag fault on cells 5 to 7.
- Mutants that no port can see survive: in the lane a one-cycle-late start check on a sheet that cannot be taken yet, and a read-data register load that a retry overwrites. At the top an earlier draw led to a check that a sheet is taken only after its last input beat entered the top, and a run that holds back late rows (mutant 22). The draw on the repaired RTL (run 80) leaves four survivors that no port can see: the segment-0 start check of sheet (j,1) (mutant 9), whose rows are always written before the segment-1 rows it also reads; lane 4's write-queue entry 5 taking the high word in bank 0 (mutant 109, 107 in the earlier draw), which only ever holds rows whose second beat puts it there; a slice's launch data register loading in cycles without a beat (mutant 94), whose data every later register and port takes only with its valid; and every core reset released one cycle earlier (mutant 12), inside the interface's bound of 8 cycles. Run 78 had two more, a write-back skid pointer without its reset and the held fill copy loading at the wrong time (96 and 102), and the bench gained tests that catch both (commit 7e847e4).
- After a core reset that spans a single clock edge, the DMA ports used to reopen for one cycle before the strip reset reached the DMA, sending a stale output beat and taking an input beat that was then lost. The DMA now keeps `dma_in_ready` and `dma_out_valid` low until its strip reset has been applied and released after every low sample of the core reset synchronizer (commit 474dfae, a change after the freeze with the probe as its reason). The top bench's `dma_reset` run tests this with one-edge and longer resets under traffic both ways, and it fails on the old RTL with 30 errors. Since commit ac8ce0e the ports close just after the first edge that samples the reset, and the `dma_reset` run's rounds inside a cycle check it.
- At three pair hops (lanes 0 and 1 with lanes 6 and 7) a lane-to-lane link's credit loop is 16 cycles, all of its 16 credits, so one cycle more anywhere in the loop costs a sixteenth of the rate. A destination lane's own reads also slow its link while they have the banks (about 0.67 beat per cycle during a sheet load at three hops, 49 beats per 64 cycles in all against the 32 a lane needs; DR-39). The `link_rate` run measures the link with no reads only.
- The lane's timing views leave out the lane's 5% derates (`write_timing_model` does not apply them): the slow view's setup arc at `xin_data[90]` equals the lane's own path read without derates, 17.7 ps more room than with them (run 114). The top's sign-off, which reads those views, is that much optimistic on each path into a lane, and flat timing is not (DR-35). The views were not changed.
- The repair made two paths single-cycle between the strip and the lanes: from a strip register through a slice's select into a lane's `xin` pins, and from one lane's credit register through the strip into another lane's write-back. The lanes give each of their crossbar pins 50% of the cycle outside. With ideal clocks the placed paths showed about 200 to 300 ps to spare (run 77), but that view gives the lane the 229 ps of its own clock tree for free. With propagated clocks on the global routes the `xin` paths miss (run 84: -415 ps before the balance; run 86, with the bus registers at the pair boundaries: -198.8 ps from a bus register and -280.5 ps from the DMA slice), and a lane's credit into the strip keeps only about 30 ps after the balance, so skewing the lanes later cannot help. After the repair on the global routes of run 91 no path misses by more than 16.7 ps there. On the routed top after its ECO, sign-off with the lanes' views finds no path between the strip and the lanes among its misses (runs 104 and 108; +2.4 ps at SS on an `xin` path of lane 1 in run 108), but flat timing reads an `xin` path from the DMA slice into lane 1 at -31.1 ps at SS (run 109; -10.3 ps in run 103 before the third stage delayed the slice's registers, -22.8 ps on run 93). The lane's budgets were not changed (DR-35).
- From run 85 to run 88 the top's register tree came out about 170 ps later than in runs 66 to 84 (760.7 ps at the tree stage's balance against about 590 ps). The cause was the tree builder's tree for the 53 clock gates: left to choose its own clusters, it hung gates 800 um apart on one leaf, their clocks came 700 to 850 ps after the root, and the builder delayed every other branch to match (88 latency buffers). The flow now pairs the gates within 30 um, and the tree stage ends with 30 latency buffers and the top registers at 573.9 ps (run 89, `runs/rtl_repair.rst`).
- With the repair, the workload's `sheet_cycles` rose from 48.41 to 50.98 in the same bench (50.76 in run 78's sign-off bench), growing along the chain of lanes. The steady rate is unchanged (48.2 to 48.8 cycles a sheet on both RTLs over a seven-image stream). The rise is a delay at the end of a job: with the shorter credit loop an upstream lane's last burst reaches the downstream lane at full rate, and its writes take bank cycles from the loads of the last image, as the bank arbitration prescribes. No credit is lost (run 82, `runs/rtl_repair.rst`). Only the eight-lane workload was traced.
- Placement clones four clock gates of the crossbar at the top level under names with a plain slash (`clone_1_u_xbar/_7854_` and three more, with their output nets). The parasitics writer wrote the slash as it stands, and the timer, reading the file back on the hierarchical design, found no such instance or net (warnings STA-1648 and STA-1650, run 89), so those nets went untimed on their parasitics in the ECO of run 92's route until it was stopped. The top's ECO now gives those names an underscore for the slash before it extracts (`flow/scripts/top_flat_names.tcl`, 8 names; no such warning in run 93).
- The DMA's first port-gate history register samples the core reset synchronizer's asynchronously cleared output, so it acts as a synchronizer stage, but it is neither named nor constrained as one (DR-40). The same was true before the repair.
- `make fabric-split` writes its split into registers inside the design by name, so it is not part of the top bench; a renamed register makes it fail to build, which counts as a failure. It writes one fixed split pattern, and on the repaired RTL no round splits a flop, so only the "completes with the configuration sent" side of the rule is seen there.
- A lane's credit and buffer state reaches the route control a few cycles late, so a routing change is safe only with the touched lanes disabled and idle, as the contract says. The race itself is not tested.
- Timing of the SRAMs rests on the kit's single typical view with a 10% derate, so every figure that depends on it is an estimate.

## Building and testing

The test command is `.ci/run`, which runs `make ci`:

- `signoff run` of `lock`, `design`, `bench`, `mutants` and `coverage` at both levels;
- the lane flow through global placement, held to its constraints, macros and supplies (`flow-check`);
- `signoff run --early` on the placed lane, and on the synthesized top with the placed lane's views;
- the floorplan and scan check of the placed lane (`floorplan-check`);
- the reference model's own test and its vectors.
- the bench of a fabric reset that falls inside an apply (`fabric-split`), which reaches inside the design and so is not part of the top bench.

`make signoff` builds every level from a clean checkout to GDS, the kit ECO of each level included, runs `signoff` on the four configurations (frozen and ECO'd, lane and top) and then the project's own checks, and fails if any of them fails. It takes hours and runs outside CI. Its steps also run alone:

| target | what it does |
|---|---|
| `make lane-route`, `lane-eco`, `lane-final`, `lane-views` | the lane's clock tree and routing; the ECO on the routed lane (repair on its extracted parasitics, the changed nets routed again, fill); final report, GDS and timing views (one corner a session) |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the same for the top, placed on the placed lane's views and timed on the routed lane's from the clock tree on |
| `make lane-signoff`, `top-signoff` | `signoff run` with every check; figures go to `runs/signoff.csv` |
| `make top-eco` | the ECO on the routed top in two passes of `top_eco.tcl` (`6_1_eco`, then `6_1_eco2` on the first pass's own extraction): a leaf buffer beside each group of registers on long, slow leaf clock nets, then slew, setup (every buffer kept), hold and slew again; up to 2,000 changed nets routed alone around the kept wiring, otherwise or where that leaves a marker every signal net routed again from the global routes, each route and the final extraction in a session of its own; fill; then a third stage, `top_eco_last.tcl` (`6_1_eco3`), on the second pass's extraction with the committed SDC read again: clock buffers ahead of late registers and clock gates (a gate becomes `ICGx2`), setup, hold and slew repair, its changed nets routed alone; part of `top-final` |
| `make kit-update` | the banned cells and their replacements from the kit's Liberty, the scaled layer RC and extraction rules, and the banned instances in the frozen databases |
| `make lane-kit-eco`, `top-kit-eco` | the kit ECO on each frozen level (`6_1_kit_eco`), then a second stage on its routed, extracted database with only the changed nets routed again (`6_2_kit_hold`: hold repair on the lane, the top's ECO script at the top), at the top the third stage of the top's ECO (`6_3_kit_last`, not run yet), final report, GDS and (lane) timing views |
| `make lane-kit-signoff`, `top-kit-signoff` | `signoff run` of `signoff/shg_lane_eco.toml` and `shg_top_eco.toml` |
| `make eco-checks` | no banned instance, macros, outline and pins as frozen, the share changed (lane, top, block), and the floorplan targets on the ECO'd levels (`eco-checks-fault`) |
| `make eco-netlist-checks` | flat timing, scan shift and the four-state reset check on the ECO'd netlists (`flat-timing-eco-fault`, `scan-shift-eco-fault`, `reset-xcheck-eco-fault`) |
| `make handoff` | database, GDS, LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF per corner, SDC per mode and pin order for each level, frozen and ECO'd, under `build/handoff` with a MANIFEST |
| `make top-bumps` | the bump feed points from the top's grid, compared with `signoff/shg_top.power.toml` |
| `make flat-timing` | the top and all eight lanes timed flat in `sta`, every mode and corner (`flat-timing-fault` shows it failing) |
| `make lane-targets`, `top-targets` | outline, pins, layers, utilization, SLVT share and chains on the routed databases (`targets-fault`) |
| `make scan-shift-lane`, `scan-shift-top` | scan shift simulation through every chain of the routed netlists (`scan-shift-lane-fault`) |
| `make reset-xcheck` | four-state simulation in Icarus: no control output unknown after reset (`reset-xcheck-fault`) |
| `make fabric-split` | a fabric reset inside an apply, with the mix of reset and next values that a fall inside a setup window leaves written into the fabric side wherever its reset has already acted; the core must take only the configuration it had or the one that was sent (`fabric-split-fault`, on a copy of the RTL without the synchronized fall) |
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

Top spread out, trunk raised, balance on global routes
=====================================================

Runs 28 to 30 in ``README.rst``. ``make top-place TOP_THREADS=4``, then ``make top-cts`` and ``make top-grt`` (``TOP_THREADS=8``, the tree on four), ``make top-final TOP_THREADS=14``, then ``signoff run`` and the project's own checks, with the flow of commit ee53d9a and the bump file of 35fb8ce.

What changed since run 26
-------------------------

- The tree stage keeps every scan chain whole (commit 4a221cc, first top build with it).
- The west band is 44 um wide in place of 30 um, so the outline is 876.5 x 218.2 um (4.02:1). Its fence leaves a free column of 8 um on both sides. A 35 um fence with one free column stopped the tree stage's legalizer on 21 clock buffers (DPL-0036, in a scratch run).
- Placement density is 0.35 in place of 0.60. The strip's cells cover about 7% of it (the eight slice fences 9% each, 2,600 um2 of free cells), and at 0.60 they packed into its lower 40 um beside the lanes' pins, where run 26's first routing pass left most of its markers (21,407 of the 27,602 lay between y = 140 and 180 um; the west band, x below 40 um, held 6,471, some of them in the same rows).
- The lane trunk runs 60 um above the lanes, near the strip's north edge, and each lane pin keeps its own buffer just above it.
- After global routing, ``top_post_grt.tcl`` compares the lanes with the top's registers on the global routes and adds or removes buffers at the root until they agree within half a buffer delay.

Placement and clock tree (run 28)
---------------------------------

Cell area in 20 um bins (the density script of this record's scratch work, not a flow report):

==============================  ==========  ==========
figure                          run 25      run 28
==============================  ==========  ==========
densest strip bin               40%         32%
west band fence, cells/area     49%         37%
==============================  ==========  ==========

The tree stage::

    [INFO FLW-0946] Moved 0 scan inputs off buffers that also drive logic.
    [INFO FLW-0971] Lane clock trunk of 17 buffers for 8 lanes.
    [INFO FLW-0973] Balance  0: lane registers 590.4 ps, top registers 599.7 ps
    [INFO RSZ-0032] Inserted 4052 hold buffers.
    worst slack max -82.09
    worst slack min 2.77

The worst setup endpoints are again the enables of the DMA's and the port-8 slice's clock gates (-82.1 and -81.5 ps), then ``u_dma/credits_q[4]`` (-58.0 ps) and ``dma_out_valid`` (-26.7 ps).

Global route (run 28)
---------------------

Global routing converged without overflow in 1,269 s on eight threads (run 25: 1,658 s). Its congestion report after five extra passes listed 112 tiles over. The balance on the global routes::

    [INFO FLW-1013] Balance on global routes 0: lane registers 593.8 ps, top registers 664.4 ps
    [INFO FLW-1013] Balance on global routes 1: lane registers 624.6 ps, top registers 659.6 ps
    [INFO FLW-1013] Balance on global routes 2: lane registers 650.6 ps, top registers 659.6 ps
    [INFO FLW-1015] 2 balance buffers added on global routes.

The stage sourced ``top_post_grt.tcl`` as committed in ee53d9a. Its ``-allow_congestion`` went in while the stage's global route was running, before the hook was read, so make had hashed the earlier text; the stage's stored hash was written again from the committed content rather than rerunning a stage that had already used it. The lane pins now read 3 ps later on the global routes than after the tree, against 210 ps in run 25, and the trunk's upper nets route at 1.04 times their half perimeter. The register tree reads 65 ps later than its estimate, so two buffers went ahead of the trunk. Read on the global routes after the balance (``estimate_parasitics -global_routing`` in a session of its own, not a flow report):

=====================================  ============  ============
figure at SS (hold at FF)              run 25        run 28
=====================================  ============  ============
setup WNS                              -446.5 ps     -259.6 ps
setup TNS                                            -5.46 ns
hold WNS                               -189.7 ps     -137.3 ps
register clock, 10th to 90th pct       612-714 ps    614-701 ps
register clock, earliest to latest     590-883 ps    582-795 ps
=====================================  ============  ============

The worst setup path runs from ``u_route/applied_q[25]`` in the west band (clock at 773 ps) to ``credit_mid_q[6]`` of port 7 (clock at 578 ps) through five placement buffers of 77 to 206 ps. The worst hold paths end on lane links 4 and 5, whose registers see the clock up to 130 ps after the mean. Both come from the register tree's upper nets: they route at 1.95 times their half perimeter on average, and the worst (``clknet_4_0__leaf``, ``clknet_4_8__leaf``) climb out of the crowded lower strip on M5 and back, 156 to 186 um of M5 for a box 13 um tall.

Trials on run 28's tree (scratch variants, not in the flow)
-----------------------------------------------------------

- Global routing with M2 and M3 held back further (0.55 and 0.35 in place of 0.4 and 0.3) converged too, with 277 tiles over after five extra passes against 112. A second run of it with the committed balance (three buffers) took M2's demand down by 22% and raised M3 to M6 by 8 to 34%, for 5% more wire. On its global routes setup read -369.2 ps (TNS -13.7 ns) and hold -191.8 ps, against -259.6 ps (-5.46 ns) and -137.3 ps with the flow's values, and the register clock spread over 572 to 861 ps; its clock nets routed at 1.99 times their half perimeter. With 0.7 and 0.45 it had 501 tiles over after five and was stopped. The route itself was not tried on either.
- Late branches moved on the global routes, as the tree stage moves them on its estimates (two passes, 25 branches, incremental routing of the moved nets): hold on the global routes -137.3 to -83.7 ps, setup -259.6 to -249.9 ps, but setup TNS -5.46 to -6.77 ns, since the moved registers capture earlier. In the trial that combined it with the held-back M2, the balance after it stopped with EST-0104 (inconsistent parasitics) at its first buffer. It is not in the flow.
- The first attempt at run 29 ran the router beside a second router on the same global routes, which was to run on to convergence. Each held about 22 GB, and the system stopped the first at 70% of its first pass. The second was stopped too, at 90% of its first pass with 16,491 markers (run 26: 20,235 at 90%), and run 29 started again alone on fourteen threads.

Run 29: detailed route (first pass), fill, final report, GDS
------------------------------------------------------------

The router's first pass took 31 minutes on fourteen threads (26.4 GB at its peak) and left 22,111 markers, against 27,602 in run 26::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    398      0    545      0    201      0     27      0
    EOL                  0    863      0    181      0    260      0     38      0     18      0      3
    Metal Spacing        1    477      0    987      0   1124      0    263      0    177      0     19
    Recheck             19   2032      0   1348      0    848      0    346      0    209      0     15
    Short                0   1529     73    468     23   1273     74    309     68    618     31     12
    eolKeepOut           0   4818      0    658      0   1502      0    181      0     66      0      9

Between y = 140 and 180 um the markers fell from 21,407 to 14,824, and in the west band from 6,471 to 5,864. Spreading the cells took a fifth off; the rest comes with the buses' wiring in the strip, as in run 19.

From ``6_timing.rpt`` (the flow's extraction, read for each corner):

=====================================  ==============  ==============
figure                                 run 26          run 29
=====================================  ==============  ==============
setup WNS at SS                        -364.4 ps       -298.2 ps
setup TNS at SS                        -28.4 ns        -5.87 ns
hold WNS at FF                         -206.7 ps       -155.7 ps
register clock at SS                   486-883 ps      473-793 ps
register clock at FF                   300-661 ps      299-544 ps
flow's drop, VDD and VSS               1.34%, 1.47%    1.78%, 1.87%
power at SS                            56.2 mW         52.4 mW
router markers                         27,602          22,111
=====================================  ==============  ==============

The worst setup endpoints are ``g_link[6]``'s ``enable_q[0]`` (-298.2 ps) and the middle stages of the core reset tree at sites 7 and 6 (-286.9 and -246.0 ps), all fed from the west band across the die, then the route stages of port 7 (-198.9 ps). The worst hold endpoints are the scan and data inputs of the link registers of lanes 4 and 5 (-155.7 ps). The latest register is again a link register of lane 5 (``g_link[5]``, 793 ps at SS), on the register tree's upper net that climbs out of the lower strip. The flow's own drop is fed over every top strap and is not the sign-off figure.

Run 30: sign-off of run 29
--------------------------

``make top-signoff SIGNOFF_JOBS=12`` (every check, about 77 minutes). Passed: lock, design, size, bench, structure, coverage, crossings, placement, equiv, gatesim, grid, parasitics, corners, macros, power, rtl, the mutant draw (survivors as before), exceptions, constrained, sdc, levels and goals. Open, each on its pending row:

- ``slack``: setup -298.2 ps at SS (75 endpoints, 5.74 ns in all; ``u_cfg_core/lane_enable[6]`` to ``g_link[6]``'s ``enable_q[0]``), hold -155.7 ps at FF (1,776 endpoints; ``u_xbar/bus_data[1783]`` to the scan input of ``g_link[5]``'s ``height_q[5]``), output setup -98.6 ps at ``dma_out_valid``. Run 27's pulse width miss is gone.
- ``electrical``: 2,255 pins over the 0.32 ns slew limit at SS (run 27: 5,156), worst 0.887 ns at a placement buffer of the crossbar; no pin over its cap limit (run 27: 2).
- ``clocks``: port skew 86 ps at SS against 45 ps (run 27: 181 ps), at 24 of 299 port registers (``credit_select_q[3]`` of the port-8 slice at 685 ps against a mean of 599 ps); at FF 202 of them are over by up to 72 ps. Clock slew up to 153 ps against 60 ps at 18 register pins at TT (run 27: 412 ps at 49).
- ``ir``: 2.27% on VDD (15.9 mV at lane 2) and 2.48% on VSS (17.4 mV at lane 0) against 1.6% (run 27: 2.27% and 2.58%).
- ``lvs``: 1,108 shorts traced in the GDS (run 27: 1,192), from the router's markers.
- ``routing``: 4 of 42 items pass; the rest are the router's markers, by rule and layer (cut spacing on V3 to V5 alone 1,135).
- ``drc`` (388 of the die's 1,936 windows, as the deck draws them): 19 of 22 items fail, among them M4 may not bend (1,096), M4 vertical and horizontal spacing (894 and 399), V4 and V5 spacing (207 and 127) and M6 may not bend (82), mostly in the lower strip; 185,934 further markers lie in 17 rules that stock blocks break too and are not judged.

The run's last line::

    SIGNOFF OPEN shg_top (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` holds its figures (226.5 mW in all, setup -0.298 ns, hold -0.156 ns).

Own checks on run 29
--------------------

- ``make top-targets`` passes every item: outline 876.5 x 218.2 um (4.02:1), SLVT 15.0%, widest channel 8.42 um, 3,685 pins on their sides and 3,518 south pins in order, five chains with 723 to 2,267 flops and no flop off a chain.
- ``make scan-shift-top`` passes: 37 chains shift (the lanes' 32 through the lane pins), 2,329 cycles.
- ``make flat-timing`` fails: setup -298.2 ps at SS and hold -155.7 ps at FF in func, hold -132.4 ps at FF in shift; setup in shift is met. The worst paths lie inside the top. Across the lane boundary at FF, hold misses by 78.1 ps from ``u_lane0``'s write-back to its slice (the slice captures 139 ps after the lane launches) and by 46.4 ps from the slice of port 2 into lane 2 (run 26: 206 ps).

Not done, and next
------------------

- The route still stops after its first pass. A route to convergence on run 28's global routes was started again alone on ten threads after run 30, under a scratch variant. Its first pass ended with the same 22,111 markers as run 29, and its second pass counted 19,388 markers at 10% (7 minutes) and 17,764 at 20% (13 minutes); that is as far as it had come when these records were written, and nothing else from it is used here.
- Holding M2 and M3 back further converged in global routing but made timing on the global routes worse (trial above). Whether it helps the detailed router has not been tried.
- The register tree's upper nets detour out of the lower strip. Late branches moved on the global routes helped hold; the combination with the balance stopped with EST-0104 and must be mended before it can go into ``top_post_grt.tcl``.
- The top has no repair after routing. The lane's ECO script (``eco_repair.tcl``) fits the top once its route is clean.
- The drop from the bumps is not yet worked on (wider M8 and M9 straps over the lanes are the first candidate).

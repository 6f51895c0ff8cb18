Top rebuilt on the lane's ECO, with short leaf clusters
=======================================================

Runs 25 to 27 in ``README.rst``. ``make top-place`` on three threads beside the lane's ECO, then ``make top-final`` (``TOP_THREADS=12``, the tree on four), then ``signoff run`` and the project's own checks, with the flow of commit 53b9183.

What changed since run 19
-------------------------

- The lane is run 23's, after its ECO (``lane_rebuild.rst``).
- Each lane's processor ports take only tracks east of the one before, so the south edge keeps their order where a top strap displaces a pin. Run 19 had ``sp7_ld_beat_data[179]`` 0.48 um west of ``[178]`` for that reason; the placed top now has 3,518 pins and none out of order (``make top-check``).
- The tree stage buffers outputs more than 50 um from their driver, and gives scan outputs that share a net with logic a buffer of their own before the chains are ordered (run 20's ``equiv`` miss). This is the first top build with both.
- The tree builder's leaf clusters hold 8 registers within 20 um, in place of 16 within 30 um.

Where the clock went on routed wires
------------------------------------

Run 19's register clock spread over 516 to 991 ps at SS, against 580 to 600 ps after the tree. We read that run's clock nets from its database and SPEF. Global routing keeps only the upper clock nets on M4 to M7 (``MIN_CLK_ROUTING_LAYER``); leaf nets take the signal layers, and in the strip they ran on M2 and M3 at two to three and a half times their bounding box. The latest register, ``feed_q[5]`` of the port-2 slice, hung on a leaf net of 380 um (222 um on M3, 141 um on M2, 13.1 kOhm) whose sinks spread over 110 um, with a slew of 325 to 434 ps at the register. Its parent, with 11 leaf buffers, ran 514 um on M4 and M5 for a 245 um box. The tree builder's clusters of 16 spread over 27 um at the median and 85 um at the 90th percentile, up to 189 um where the strip's registers are sparse, and the estimate at the tree stage had treated every clock wire as M5 at its Steiner length.

A trial under a scratch variant took run 17's placement through the tree with clusters of 8 within 20 um and through global routing. Its leaf nets spread over 20 um at the median and 43 um at the 90th percentile (141 um at most). On the global routes (``estimate_parasitics -global_routing``, not a flow report):

=====================================  =========  ===========
figure at SS (hold at FF)              run 18     trial
=====================================  =========  ===========
register clock, earliest to latest     554-1036   628-959
setup WNS                              -508 ps    -339 ps
setup TNS                              -44.5 ns   -30.1 ns
hold WNS                               -345 ps    -215 ps
=====================================  =========  ===========

Run 25: placement, clock tree, global route
-------------------------------------------

Placement moved 20 cells out of the channels and ended at a global placement overflow of 0.195 (``3_place`` 257 s after 544 s of global placement on three threads). The tree stage::

    [INFO FLW-0945] Took 48 buffers off the scan links.
    [INFO FLW-0935] Gave 5 outputs that share their net with logic a buffer of their own.
    [INFO FLW-0943] Scan links between leaf clock nets: 6834 before, 1333 after ordering by leaf.
    [INFO FLW-0971] Lane clock trunk of 17 buffers for 8 lanes.
    [INFO FLW-0973] Balance  0: lane registers 573.5 ps, top registers 591.4 ps
    [INFO FLW-0973] Balance  1: lane registers 603.2 ps, top registers 587.2 ps
    [INFO FLW-0934] Buffered 19 outputs more than 50 um from their driver.
    [INFO RSZ-0032] Inserted 4533 hold buffers.
    Lane clock pin u_lane0/core_clk             375.6 ps    (all eight within 2.7 ps)
    worst slack max -91.62
    worst slack min 2.63

The worst setup endpoints after the tree are the enables of the DMA's and the port-8 slice's clock gates (-91.6 and -55.3 ps), as in run 17. Global routing reached 0 overflow after 16 extra passes (2,484 s for the stage on twelve threads), with 27.0% of the resources used (M2 38.8%, M3 25.1%, M4 40.2%, M6 34.0%). On the global routes (a session of its own, as above) setup reads -446.5 ps and hold -189.7 ps; the register clock runs from 590 to 883 ps at SS (612 to 714 ps from the 10th to the 90th percentile), and the lane clock pins from 561 to 634 ps, 210 ps later than their estimate after the tree against 76 ps for the mean register.

Run 26: detailed route (first pass), fill, final report, GDS
------------------------------------------------------------

The router's first pass took 47 minutes on twelve threads (25.3 GB at its peak) and left 27,602 markers, against 34,180 in run 19::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    555      0    651      0    217      0     42      0
    EOL                  0    966      0    354      0    396      0     74      0      4      0      6
    Metal Spacing        3    616      0   1474      0   1309      0    307      0    103      0     34
    Recheck             18   2502      0   1831      0    984      0    395      0    210      0     17
    Short                0   1958    115    808     21   1516     65    582     62    614     20     30
    eolKeepOut           0   5052      0   1200      0   2098      0    351      0     24      0     18

From ``6_timing.rpt`` (the flow's extraction, read for each corner):

=====================================  ==============  ==============
figure                                 run 19          run 26
=====================================  ==============  ==============
setup WNS at SS                        -573.8 ps       -364.4 ps
setup TNS at SS                        -57.6 ns        -28.4 ns
hold WNS at FF                         -332.3 ps       -206.7 ps
register clock at SS                   516-991 ps      486-883 ps
register clock at FF                   322-739 ps      300-661 ps
flow's drop, VDD and VSS               1.69%, 1.73%    1.34%, 1.47%
power at SS                            60.1 mW         56.2 mW
router markers                         34,180          27,602
=====================================  ==============  ==============

The worst setup path runs from ``u_route/applied_q[30]`` in the west band (clock at 813 ps) to ``feed_mid_q[5]`` of port 7 (clock at 585 ps) through five placement buffers of 110 to 160 ps each and a last wire of 279 ps. The worst hold path is ``scan_in[7]`` into lane 1's ``scan_in[3]``, whose clock pin reads 626 ps against the 529 ps on which the port's budget counts. The drop figures are the flow's own analysis, fed over every top strap; sign-off's comes from the bumps.

Run 27: sign-off of run 26
--------------------------

``signoff run signoff/shg_top.toml -j 12 --record`` (every check). Passed: lock, design, size, bench, coverage, structure, crossings, placement, grid, parasitics, macros, corners, power, the mutant draw (survivors 9, 12 and 107, as before), exceptions, constrained and sdc. ``equiv``, ``gatesim`` and ``rtl`` pass every item of their own and fail only on their pending rows, which had nothing left to excuse, so those rows are gone: the final netlist equals the synthesized one with ``scan_en`` at 0, all 22 gate-level tests pass, and every register is proven equal to the RTL. Failed or open:

- ``slack``: setup -364.4 ps at SS (313 endpoints), hold -198.3 ps at FF (2,941 endpoints, the strip into the lane inputs), output setup -88.9 ps at ``dma_out_valid``, pulse width -6.9 ps at one register.
- ``electrical``: 5,156 pins over the 0.32 ns slew limit at SS (worst 1.037 ns), 2 pins over their cap limit.
- ``clocks``: port skew 181 ps against 45 ps at 24 of 299 port registers (``u_route/hold_tail_q[0]`` at 779 ps against a mean of 598 ps at SS); clock slew up to 412 ps against 60 ps at 49 register pins at TT (203 in run 20).
- ``ir``: static drop from the bumps 2.27% on VDD and 2.58% on VSS against 1.6%, the worst points at the pins of lanes 5 and 2 (15.9 and 18.1 mV). This is the first time the check ran on a good top netlist. Read from its voltage file, the worst point at a lane is the lane's own pin (18.1 mV on VSS at lane 2), and the worst top cell drops 14.0 mV on VSS (2.0%) and 11.5 mV on VDD (1.6%), both at (188, 142) um in the strip above the gap between lanes 1 and 2. Each lane draws 24.1 mW through its M6 pins, 193 mW of about 229 mW in all (the top's own cells 36.2 mW in sign-off's power table), so the straps and bump feed points over the lanes carry most of the current. Not yet looked into further.
- ``lvs``: 1,192 shorts traced in the GDS, from the router's markers.
- ``drc`` (85 minutes, 383 of the die's 1,914 windows, as the deck draws them): 17 of 20 rule items fail, among them M4 may not bend (1,081), M4 vertical and horizontal spacing (1,044 and 606), M5 vertical spacing (110) and M6 spacing (46 and 8), mostly in the strip; 200,490 further markers lie in 18 rules that stock blocks break too and are not judged. These are the shapes that the router's first pass left.

The run's last line::

    SIGNOFF FAIL shg_top (not signed off): 19 passed; failed: gatesim, equiv, rtl, ir, drc; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

It took about 90 minutes on twelve jobs, most of it in ``drc``. ``runs/signoff.csv`` holds its figures (229.25 mW in all, setup -0.364 ns, hold -0.198 ns).

Own checks on run 26 (and run 23's lane)
----------------------------------------

- ``make flat-timing`` fails: setup -364.4 ps at SS and hold -206.2 ps at FF in func, hold -163.6 ps at FF in shift; setup in shift is met. Across the boundary the lanes are now late: at SS the strip's ``out_data[120]`` of port 3 launches at 512 ps and lane 3's ``in_data[120]`` captures at 828 ps. Run 19 had the strip 180 to 220 ps late instead. After the tree the balance put the lane registers 16 ps after the top registers; on global routes the trunk read 210 ps later than that estimate and the register tree 76 ps later. The trunk's first branches are twice their bounding box when routed (``clknet_trunk_1_1``: 417 um for 209 um, 191 um of it on vertical M5). The trunk stands 3 um above the lanes' north edge, among the wires to the lanes' own pins, and the vertical M5 suggests that the route climbs into the strip and back (the route itself was not traced). M7 carries 3% of the top's wiring.
- ``make scan-shift-top`` fails on chain 35: ``scan_out[35]`` and ``g_link[7].g_on.u_link/fill_q[7]`` both follow ``g_link[6].g_on.u_link/fill_q[6]``. The tree stage's ``scan_chains.txt`` holds 2,246 flops for chain 35 against 2,267 when placed. The chain order traces each chain flop to flop, and at ``fill_q[6]`` the next scan input sat behind ``wire35545``, a placement buffer that also drives logic, so the trace ended there, ``scan_out[35]`` moved to ``fill_q[6]``, and the last 21 flops kept their old links as a branch. Run 19's fork at ``fill_q[8]`` had the same cause, which the shared-output buffers did not mend. ``scan_unbuffer.tcl`` now moves every scan input behind such a buffer to the buffer's input net, and the tree stage stops (``FLW-0947``) when a chain holds fewer flops than when placed. Replayed on run 25's placed database in a scratch session, the old scripts stopped with ``Chain 35 holds 2246 flops after ordering, 2267 when placed`` and the new ones moved 3 scan inputs and kept every chain. The whole tree stage with the new scripts, run on that placement under a scratch variant, gave the same slack as run 25 (-91.6 and +2.6 ps), and the floorplan check of its database passes every chain item (chain 35 with 2,267 flops to ``scan_out[35]``, no flop off a chain). All 37 chains shift (the lanes' 32 through the lane pins, and chain 35 over its 2,246 flops), so the check fails on the trace alone.
- ``make top-targets`` passes every item but one: 21 flops off every chain (the chain 35 branch). The south pin order passes (3,518 pins).
- ``make lane-targets``, ``make scan-shift-lane`` (on run 23) and ``make reset-xcheck`` pass.

The rtl check and the crossbar's twin stages
--------------------------------------------

Synthesis merges twin stages of the crossbar that load the same data (the bus stages on both sides of pairs 1 and 2, and each slice's two route stages for its own lane), so one flop drives two pair boundaries. Run 20's failed ``rtl`` check listed 516 RTL registers without a partner among these, and a scratch synthesis that keeps both copies (``setattr -set keep`` before the coarse passes) gave 10,315 flops and 34,839 cells against 9,792 and 33,789, proven equal to the RTL with Yosys module by module. That change was committed and then reverted before any build used it, because run 27's ``rtl`` check proves every register of the merged netlist (its ``points.txt`` is empty). The merge did not cause run 20's miss. Whether the merged flop's two far loads cost setup has not been measured.

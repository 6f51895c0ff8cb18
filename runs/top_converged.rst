Top route to convergence, its sign-off, and a first ECO on it
==============================================================

Runs 33 and 34 in ``README.rst``, and a stopped ECO on run 33. Run 33 is ``make top-route TOP_THREADS=12`` on run 31's global routes (the stage hash of the global route was unchanged, so the route started at the detailed router), then ``make top-final TOP_THREADS=2``, with the flow of commit 8d94cad, which lets the detailed router run until it converges. Run 34 is ``make top-signoff SIGNOFF_JOBS=12`` on run 33, alone on the machine. The lane is run 24's.

Detailed route (run 33)
-----------------------

The router's first pass repeated run 31's exactly (23,528 markers), since it starts from the same global routes at a fixed thread count. From its ``5_2_route.log``:

==========  ============  ==========
pass        markers       minutes
==========  ============  ==========
0           23,528        42.7
1           2,733         56.3
2           1,585         20.8
3           64            9.1
4           7             3.1
5           4             0.2
6           0             2.1
==========  ============  ==========

The whole stage took 2 h 17 min on twelve threads (1,023% CPU) and held 27.5 GB at peak. The routed wire is 1.79 m with 715,494 vias. The flow's own DRC report after the route (``5_route_drc.rpt``) is empty.

Final report (run 33)
---------------------

From ``6_timing.rpt`` and ``6_report.log`` (the flow's extraction, read for each corner):

=====================================  ==============  ==============
figure                                 run 31          run 33
=====================================  ==============  ==============
setup WNS at SS                        -212.2 ps       -203.6 ps
setup TNS at SS                        -2.44 ns        -2.20 ns
hold WNS at FF                         -171.2 ps       -166.2 ps
register clock at SS                   464-805 ps      464-799 ps
register clock at FF                   288-571 ps      287-566 ps
flow's drop, worst rail                0.98%           0.98%
power at SS                            51.9 mW         51.9 mW
router markers                         23,528          0
=====================================  ==============  ==============

The worst setup endpoints are the same as in run 31: the middle credit and feed stages of ports 7 and 6 (-203.6 and -203.1 ps, from the route registers in the west band), then the status copies in ``u_cfg_core`` (-125.0 ps). The worst hold endpoints are the scan inputs of lane 5's link registers, on the latest branch of the register tree (799 ps at SS). The worst slew is 0.613 ns against 0.32 ns at a placement buffer of the crossbar.

Own checks on run 33
--------------------

- ``make top-targets`` passes every item: outline 876.5 x 218.2 um (4.02:1), SLVT 15.1% (7,777 of 51,594 cells), widest channel 8.42 um, 3,685 pins on their sides and 3,518 south pins in order, five chains with 723 to 2,267 flops, no flop off a chain, no signal wire above M7.
- ``make scan-shift-top CHECKS_THREADS=1`` passes: 37 chains shift, 2,329 cycles.
- ``make flat-timing FLAT_JOBS=2`` fails: setup -203.6 ps at SS in func, hold -166.2 ps at FF in func and -114.5 ps in shift; setup in shift is met. Across the lane boundary (table of ``func-fast``), hold misses by 90.1 ps from lane 5's writeback to the port-5 slice (capture clock 184.4 ps after launch) and by 62.3 ps from the port-2 slice to lane 2's line buffer (145.6 ps); setup across the boundary has 544 ps and 575 ps to spare. Run 29 missed those two holds by 78 and 46 ps.

Sign-off of run 33 (run 34)
---------------------------

``make top-signoff SIGNOFF_JOBS=12``, 77 minutes, with nothing else large on the machine. It ends ``SIGNOFF FAIL shg_top (not signed off): 23 passed; failed: routing, drc, lvs; open: slack, clocks, electrical``. The three failed checks fail only on their pending rows, which no longer have anything to cover, and this landing removes those rows:

- ``routing`` passes its design items (6 of 7); its failing item says that nothing fails under ``shg_top:routing``.
- ``drc`` passes its rule items (3 of 4) on 388 of the die's 1,936 windows, the windows that the check draws; it notes 235,411 markers in 16 rules that stock blocks break too, which it does not judge. Run 30 failed 19 of 22 items on the first pass's shapes.
- ``lvs`` passes 7 of 8: the GDS's metal and vias traced to the cells' pins (the kit has no LVS deck, and the lanes are traced to their pins, not inside). Run 32 traced 1,122 shorts.
- ``ir`` passes both rails, as in run 32.

Open, each in ``signoff/pending`` with these figures:

- ``slack``: setup -203.6 ps at SS (54 of 22,016 endpoints, 2.15 ns in all; ``u_route/applied_q[25]`` to the middle credit stage of port 7), -12.7 ps at TT (2 endpoints); output setup -32.1 ps at ``dma_out_valid`` from the reset tree; hold -166.2 ps at FF (2,005 endpoints; worst inside the port-5 slice, then the scan inputs of lane 5's link registers, -123.1 ps at SS).
- ``electrical``: 1,887 pins over the 0.32 ns slew limit at SS, 540 at TT and 470 at FF (worst 0.613 ns at a placement buffer of the crossbar).
- ``clocks``: port skew 76.4 ps against 45 ps at SS (``u_dma/out_valid_q`` at 647 ps against a mean of 571 ps; 26 of 299 port registers over), 81.7 ps at FF (58 over); clock slew 176.2 ps against 60 ps at 3 register pins of lane 5's link at TT.

Passed besides: lock, design, bench, size, structure, coverage, placement, equiv, gatesim, grid, parasitics, corners, macros, crossings, power, mutants, rtl, constrained, exceptions, sdc, levels and goals. Not applicable: frozen, antenna, rebuilt, faults, record. The run wrote its figures to ``signoff.csv`` (wire 1.79 m, setup -0.204 ns, hold -0.166 ns).

ECO on run 33 (stopped)
-----------------------

``make top-eco TOP_THREADS=12`` (``flow/scripts/top_eco.tcl`` under its own flow variant, on a copy of run 33's routed database) ran once and was stopped, so that sign-off could judge run 33 before this landing. What it did, from its log:

- Repair on the extracted parasitics, changed nets on Steiner estimates: 1,663 buffers on 1,304 of 1,305 slew faults and 117 cells resized; setup repair on 56 endpoints removed 26 buffers, added 19 and resized 81 cells, and ended at +4.3 ps with one endpoint left (the enable of the DMA's clock gate, ``u_dma/_10377_/ENA``); hold repair on 2,470 endpoints added 106 buffers and stopped at -68.8 ps (from -166.2 ps, RSZ-0064: it would not cost setup).
- The script counted 9,425 cells added, 171 resized, 0 moved and 15,118 nets to route again. The repair's own messages account for 1,788 of the added cells; the rest is not explained yet, and no port buffer was added (no FLW-1002 line).
- Its router's first pass over the changed nets counted 55,505 markers and the second 2,293. In the third pass a scan input of the crossbar had no access point (DRT-1231 on ``u_xbar/bus_data[3156]$_DFF_P_/SI``), so the script cleared 877 more nets and started the router again from its first pass. That attempt was stopped at 10% of its first pass, after 2 h 15 min of ECO in all.

The ECO therefore stays outside ``top-final``. Its repair figures are estimates on Steiner trees, not routed results.

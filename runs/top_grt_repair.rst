Top with register moves and repair on the global routes
=======================================================

Runs 35 to 37 in ``README.rst``. The build folder started empty on a new machine, so the lane and the top were built again from the committed files: ``make lane-abstract LANE_THREADS=12``, then ``make lane-clock LANE_THREADS=12`` beside ``make top-place TOP_THREADS=3``, then ``make top-grt TOP_THREADS=8 TOP_CTS_THREADS=4`` (run 35), ``make top-route TOP_THREADS=12`` and ``make top-final TOP_THREADS=2`` (run 36), and ``make top-signoff SIGNOFF_JOBS=12`` (run 37). The flow is that of commit ce4311a.

Lane and top placement rebuilt
------------------------------

The lane came out as run 23 did, figure for figure: its ECO added the same 52 cells (4 slew, 48 hold), its final report reads setup +23.5 ps at SS and hold +5.5 ps at FF, and its mean register clock arrival is 229.2 ps. The top's placement and clock tree repeat run 31's: 3,795 hold buffers, setup -65.31 ps and hold +3.90 ps after the tree, and the same four balance buffers on the global routes (``Balance on global routes 0: lane registers 549.8 ps, top registers 650.2 ps`` to ``653.5 ps, 645.1 ps``). On this machine the lane's detailed route took 29 minutes on twelve threads (``5_route 1722 s``), its ECO 17.5 minutes (``6_1_eco 1049 s``), and the top's tree stage 3.5 minutes.

What changed since run 33
-------------------------

Both additions run in the top's global-route stage after the clock balance (``top_post_grt.tcl``).

- Register moves (``top_clock_rehome.tcl``). A register on a port path of ``core_clk`` (traced through logic from the inputs other than the clocks, resets and test ports, and back from the outputs other than ``scan_out``; 291 registers here, against sign-off's 299) that lies more than 30 ps from the port registers' mean arrival, and any other register more than 50 ps later than the mean of all, moves to the nearest leaf net within 30 um, behind the same clock gate, whose registers lie within half that tolerance of the mean. No leaf takes more than four in a round; there are two rounds, and the changed clock nets are routed again incrementally after each.
- Repair on the global routes (``top_grt_repair.tcl``): ``repair_design`` (slew and capacitance, margins of 10%), ``repair_timing -setup`` (margin 5 ps) and ``repair_timing -hold`` (margin 6 ps, at most 20% buffers) on the global routes' parasitics, each changed net routed again incrementally, then legalisation and an incremental global route. Run 33's route was left with 1,887 slew faults, and its ECO's repair (1,663 buffers) then cost the router a first pass with 55,505 markers; repaired here, those cells are routed in the one detailed route.

Two trials on the lane's global routes (``FLOW_VARIANT=dev``, not in the run table) chose how the repair reads parasitics. With the changed nets estimated on Steiner trees (``est::set_parasitics_src placement``) the unchanged nets kept their global-route estimates, but setup read 22 ps worse once the changed nets were routed (Steiner trees gave nets about half the wire capacitance of their global routes); with the global routes throughout, the figures held after the incremental route, in the same time (31 s). A third trial found that netlist edits by odb (the balance, the moves) leave nets marked in the estimator, so that the repair stopped at once with EST-0104 (inconsistent parasitics state); an estimate on placement clears those marks, and the repair now runs one ahead of the estimate on global routes. The first top run of the stage stopped there.

Run 35: global route with moves and repair
------------------------------------------

Global routing ended without overflow after its extra passes, as in run 31, and the incremental routes after the moves and the repair left none (no congestion report was written). The stage took 81 minutes (``5_1_grt 4879 s``), 71 of them in the repair: ``repair_design`` worked through the top's 56,316 nets at about 6,000 a minute at first and 2,500 a minute later, and hold repair through 1,775 endpoints at 30 to 60 a minute, each change routed again.

Register moves, from the stage log::

    [INFO FLW-1033] Clock round 1: 9069 registers at 645.1 ps mean; 291 port registers at 659.3 ps mean, 635.5 to 729.4 ps.
    [INFO FLW-1031] 0 port registers moved; 22 more than 30 ps from 659.3 ps found no leaf within 30 um.
    [INFO FLW-1031] 47 late registers moved; 238 more than 50 ps from 645.1 ps found no leaf within 30 um.
    [INFO FLW-1033] Clock round 2: 9069 registers at 644.7 ps mean; 291 port registers at 659.1 ps mean, 638.3 to 728.0 ps.
    [INFO FLW-1031] 5 port registers moved; 16 more than 30 ps from 659.1 ps found no leaf within 30 um.
    [INFO FLW-1031] 27 late registers moved; 201 more than 50 ps from 644.7 ps found no leaf within 30 um.
    [INFO FLW-1035] Port registers after moves: 657.1 ps mean, 638.3 to 728.0 ps.

So 79 registers moved, but the port registers still spread 71 ps on the late side: most late registers have no earlier leaf nearby, because their whole branch is late.

Repair, on the global routes (``FLW-1021``; setup and hold in ps, slew faults are pins over the limit):

==================  ============  ============  ============  ===========  ===========
step                setup SS      hold SS       hold FF       slew SS      slew FF
==================  ============  ============  ============  ===========  ===========
before              -130.9        -149.9        -206.5        1,226        395
slew repair         -130.9        -149.9        -204.4        24           37
setup repair        -39.9         -149.9        -204.4        31           43
hold repair         -39.9         +8.9          -3.1          31           43
after legalisation  -196.2        +8.5          -34.5         193          100
==================  ============  ============  ============  ===========  ===========

The repair added 5,216 cells: 1,480 slew buffers on 842 nets (and 77 resized), 23 in setup repair (169 resized, 105 of them to a faster Vt; it stopped short, RSZ-0062), and 3,713 in hold repair, which reported 2,273 hold buffers and stopped at its margin (RSZ-0064). Legalisation and the incremental route that follows it cost 156 ps of setup, 31 ps of hold and 162 slew faults.

The worst setup path after the stage (``report_checks`` on a copy of ``5_1_grt.odb``) runs from ``dma_in_valid`` to ``u_dma/credits_q[3]`` through six hold buffers (about 270 ps of the 550 ps from the port), at -196.2 ps; the next ones are the DMA's other credit and count registers and ``dma_out_data``. The DMA's registers are clocked before the mean on which the port budgets count (in this path ``credits_q[3]`` at 603.8 ps against the reference register's 650.3 ps at SS), which costs these input paths setup; why hold repair padded them at FF was not traced. The worst hold endpoint is the port-1 slice (-34.5 ps at FF), then lane 1's link registers; at SS the largest clock-pin slew is 0.633 ns, at the inputs of two leaf buffers (``clkbuf_leaf_165`` and ``_180``) 104 um from their driver.

Trial: whole branches moved (not in the flow)
---------------------------------------------

On a copy of run 35's global routes, a branch move was tried before the register moves: for a late register, the highest buffer or clock gate on its path whose registers are all late moves up its own path over buffers only (never across a clock gate), by at most the branch's mean lateness, and no net takes more than two branches in a round. It moved eleven branches, among them the two leaf buffers above (204 ps earlier) and the DMA's gated branches, and the port registers then spread from 637.7 to 676.3 ps about a mean of 654.5 ps, within the 45 ps that sign-off allows. Since it ran after run 35's repair, whose hold buffers had been sized for the old clocks, setup fell to -361.6 ps (the port-5 slice's ``in_credit``, behind ten hold buffers, now clocked earlier) and hold to -149.8 ps. In the flow it would run ahead of the repair; that has not been run yet.

Run 36: detailed route, fill, final report, GDS
-----------------------------------------------

The detailed route converged in seven passes and 60 minutes on twelve threads (1,017% CPU), with 27.9 GB at peak. Its ``5_2_route.log`` counts 24,480, 3,049, 2,090, 126, 9, 1 and 0 markers after passes 0 to 6 (``DRT-0199``; the first pass's last progress line reads 18,711). The wire is 1.82 m with 764,601 vias. ``make top-final TOP_THREADS=8`` then took 11 minutes with the GDS.

From ``6_timing.rpt`` and ``6_report.log`` (the flow's extraction, read for each corner):

=====================================  ==============  ==============
figure                                 run 33          run 36
=====================================  ==============  ==============
setup WNS at SS                        -203.6 ps       -192.5 ps
setup TNS at SS                        -2.20 ns        -8.00 ns
hold WNS at FF                         -166.2 ps       -50.8 ps
worst slew                             0.613 ns        0.743 ns
pins over the slew limit (report)      not counted     597
flow's drop, worst rail                0.98%           1.28%
power at SS                            51.9 mW         53.3 mW
routed wire                            1.79 m          1.82 m
=====================================  ==============  ==============

Hold improved by 115 ps; setup is about where it was, with four times the total, since the worst paths are now the DMA's input and output paths (``u_dma/credits_q[3]`` from ``dma_in_valid`` at -192.5 ps, then the other credit registers and ``dma_out_data``), which carry the hold buffers described above; run 33's worst, the west band's routes to ports 6 and 7, are gone from the list. The worst hold endpoints are the scan input of ``u_dma/count_q[1]`` (-50.8 ps), lane 2's configuration inputs (-38.0 ps) and lane 1's link registers (-35.8 ps). The worst slews are at the inputs of ``u_cfg_core/sts_hold_sheets[81]`` and ``[84]`` (0.743 and 0.658 ns) and of placement buffers in the strip. The repair on global routes lowered the slew faults there from 1,226 to 193 before legalisation; what the route left was not traced in this session.

Own checks on run 36
--------------------

- ``make top-targets`` passes every item: outline 876.5 x 218.2 um (4.02:1), SLVT 13.8% (7,863 of 56,810 cells), widest channel 8.42 um, 3,685 pins on their sides and 3,518 south pins in order, five chains with 723 to 2,267 flops, no flop off a chain, no signal wire above M7.
- ``make scan-shift-top CHECKS_THREADS=1`` passes: 37 chains shift, 2,329 cycles.
- ``make flat-timing FLAT_JOBS=2`` fails: setup -218.4 ps at SS in func (TNS -9.07 ns), hold -50.8 ps at FF in func and in shift; setup in shift is met. Across the lane boundary (table of ``func-fast``) hold is met from the lanes to the strip (+24.3 ps; run 33 missed by 90.1 ps) and misses by 40.3 ps from the port-2 slice to lane 2's line buffer (capture clock 145.0 ps after launch; run 33 missed by 62.3 ps). At SS the lane-to-strip setup keeps 75.6 ps (run 33: 544 ps), on the port-5 slice's ``in_credit``, which hold repair padded.

Sign-off of run 36 (run 37)
---------------------------

``make top-signoff SIGNOFF_JOBS=11``, 38 minutes, beside the own checks above. It ends ``SIGNOFF FAIL shg_top (not signed off): 25 passed; failed: levels; open: slack, clocks, electrical``.

- ``levels`` fails because no sign-off run of the lane's own has judged the lane's GDS on this machine (the build folder started empty); ``make lane-signoff`` then ran on it (below).
- ``routing`` passes 6 of 6, ``drc`` 3 of 3 on 388 of the die's 1,936 windows (238,201 markers in 16 rules that stock blocks break too, not judged), ``lvs`` 7 of 7, ``ir`` 2 of 2 (its logs read a worst drop of 0.97% on VDD and 1.23% on VSS; run 34: 1.31% and 1.48%).
- ``slack``: setup -171.7 ps at SS (121 of 22,016 endpoints, 7.77 ns in all; ``dma_in_valid`` to ``u_dma/credits_q[3]``), met at TT (run 34: -12.7 ps); output setup -19.0 ps at ``dma_out_valid`` from the reset synchronizer (run 34: -32.1 ps); hold -50.8 ps at FF (1,757 endpoints, 27.8 ns; the scan input of ``u_dma/count_q[1]``), -37.4 ps at TT (620 endpoints) and -28.4 ps at SS (195 endpoints; ``scan_in[11]`` into lane 2).
- ``electrical``: 587 pins over the 0.32 ns slew limit at SS, 122 at TT and 93 at FF (run 34: 1,887, 540 and 470); worst 0.743 ns at ``u_cfg_core/sts_hold_sheets[81]``.
- ``clocks``: port skew 59.7 ps at SS (21 of 299 port registers over; ``u_dma/read_ptr_q[1]`` at 630 ps against a mean of 570 ps), 76.2 ps at TT and 85.3 ps at FF (51 over), against 45 ps (run 34: 76.4 ps at SS, 81.7 ps at FF); clock slew 166.6 ps against 60 ps at three register pins of lane 5's link at TT (run 34: 176.2 ps).

It wrote its figures to ``signoff.csv``: setup -0.172 ns, hold -0.051 ns, wire 1.82 m, cell area 8,297 um2 (run 34: 7,647 um2). The power figure fell from 226.1 mW (run 34) to 34.3 mW; the power check passes both times, and the cause of the difference was not traced in this session.

Lane sign-off on this machine (run 38) and the top's levels
-----------------------------------------------------------

``make lane-signoff SIGNOFF_JOBS=12`` (5 minutes) ends ``SIGNOFF PASS shg_lane: 28 passed``, with the figures of run 24 (setup +0.024 ns, hold +0.004 ns, wire 0.175 m). ``signoff run signoff/shg_top.toml --only levels --out build/signoff/shg_top_levels`` then passes ``levels`` (1 of 1). With it, run 37 leaves slack, clocks and electrical open at the top and nothing failed.

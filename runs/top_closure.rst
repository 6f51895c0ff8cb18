Top closure: branch moves, lane power, clock-gate clones and the ECO in the flow
================================================================================

Runs 39 to 45 (42 and 45 in ``lane_kit_eco.rst``) in ``README.rst``. The build folder of the previous session was still in place, so no stage was rebuilt before run 39. The flow is that of commit 32ae453 for run 39 and of commit 6019c49 (the global-route stage of ce4311a again) from run 42 on.

Run 39: late branches moved on the global routes
------------------------------------------------

``make top-grt TOP_THREADS=8 TOP_CTS_THREADS=4`` with commit 32ae453. Before the register moves of run 35, a branch whose registers all arrive late now moves up its own path, and each repair step is legalised and routed before the next, with setup repaired once more after hold. The stage took 93 minutes (71 in run 35), 83 of them in the repair, at one thread for most of it (``CPU time: user 6696 s ... (121%)``).

The moves, from the stage log::

    [INFO FLW-1033] Clock round 1: 9069 registers at 645.1 ps mean; 291 port registers at 659.3 ps mean, 635.5 to 729.4 ps.
    [INFO FLW-1036] late branch clkbuf_leaf_180_core_clk_regs moved from clknet_4_9__leaf_core_clk_regs to clknet_1_1_2_core_clk_regs: 233 ps late, 204 ps earlier.
    [INFO FLW-1034] Clock round 1: 10 branches and registers moved.
    [INFO FLW-1034] Clock round 2: 87 branches and registers moved.
    [INFO FLW-1035] Port registers after moves: 655.8 ps mean, 628.4 to 755.5 ps.

On the stage's own database the branch moves did not bring the port registers together as they had on the copy of run 35 (637.7 to 676.3 ps there). The second round moved 76 late registers one by one onto earlier leaves, and the spread of the port registers grew to 127 ps.

==================  ============  ============  ============  ===========
step                setup SS      hold SS       hold FF       slew SS
==================  ============  ============  ============  ===========
before              -178.9        -154.2        -126.4        1,205
slew repair         -230.3        -173.7        -182.9        80
setup repair        -106.6        -173.7        -182.9        93
hold repair         -172.9        -48.0         -122.8        154
setup again, routed -97.5         -48.0         -122.8        153
run 35, end         -196.2        +8.5          -34.5         193
==================  ============  ============  ============  ===========

The repair added 5,098 cells (slew 1,480, setup 28, hold 3,572, setup again 18). Legalising each step cost little, and setup at the end is 99 ps better than run 35's. Hold at FF is 88 ps worse. Its worst endpoint, read from the stage's database on the global routes, is a local skew that the moves made::

    Startpoint: u_route/changed_q[6]$_SDFF_PN0_
    Endpoint: u_route/switch_q$_SDFF_PN0_
                   302.2  302.2   clock network delay (propagated)
                   567.9  567.9   clock network delay (propagated)
                          -122.8   slack (VIOLATED)

The two registers of the route control sit a few microns apart, and one of them now takes its clock from a branch that was moved 204 ps up the tree. Hold repair padded the path with three buffers and then stopped on it, since more delay would break setup on the same path. Moving whole branches changes the arrival of every register on them, including those that share logic with registers on branches that stay, so the move has to be judged by the skew between the registers that talk to each other, not by the distance from the mean.

The branch moves and the step-by-step legalisation were taken out again (commit 6019c49), and run 39 was not routed. The global-route stage is that of ce4311a, whose hash matches run 35's, so run 36's route stays the flow's result.

Run 40: the top's power and drop with the lanes' own power
----------------------------------------------------------

Run 37 judged the top before the rebuilt lane had a sign-off of its own on this machine. Its power figure (34.3 mW) and its drop (0.97% VDD, 1.23% VSS) then carried no lane current. The command said so in a note (``the power of shg_lane is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates``) and failed ``levels``. After run 38 signed the lane off, ``signoff run signoff/shg_top.toml --only power,ir,levels`` on run 36's database gives::

    PASS  power        4 of 4 items passed, 159 s
            note: each shg_lane counts with the 24.13 mW of its own run
    PASS  ir           2 of 2 items passed, 687 s
    PASS  levels       1 of 1 items passed, 0 s

==========  ========================  ==========================
figure      run 37 (no lane power)    run 40
==========  ========================  ==========================
power       34.3 mW                   227.3 mW (lanes 193.1 mW)
drop VDD    0.97%                     1.31%, at lane 0
drop VSS    1.23%                     1.48%, at lane 0
==========  ========================  ==========================

Both rails stay under the limit of 1.6%. ``make top-signoff`` now starts only after the lane's sign-off report says PASS on the GDS that the top reads, and runs ``make lane-signoff`` first otherwise (``lane-signoff-current`` in ``mk/route.mk``). In a dry run (``make -n``) on a report that lists no digest for the lane's GDS, the check was seen to call the lane's sign-off.

Run 41: clock gates cloned at their registers (trial, not in the flow)
----------------------------------------------------------------------

The enables of two clock gates come from input ports: the DMA's output-load gate from ``dma_out_ready`` and the port-8 slice's input gate from ``dma_in_valid``. Each gate clocks 129 registers spread over about 24 x 95 um and 18 x 107 um, so the tree builder puts two or three buffer levels below it. On run 36's final database the gates see their clock 112 to 147 ps ahead of their registers' mean, and the two enables miss setup at SS by 30.8 and 21.5 ps. After the tree, on placement parasitics, the two gates are 154.7 and 135.2 ps ahead.

A trial in the tree stage (``FLOW_VARIANT=dev6``, 4 threads) split each port-fed gate into clones of the same cell, one for each group of at most 16 registers found by halving the group along its longer side, and placed each clone at its group's centre. Equivalence treats a cloned clock gate as an enable, so no RTL change is needed. Measured after the tree on placement parasitics:

=====================================  ==============  ==============
figure                                 run 35 tree     clones of 16
=====================================  ==============  ==============
DMA gate ahead of its registers        154.7 ps        77.6 to 104.8 ps
port-8 gate ahead of its registers     135.2 ps        77.5 to 81.9 ps
DMA enable slack at SS                 +26.7 ps        +16.8 to +116.8 ps
port-8 enable slack at SS              -21.1 ps        -6.9 to -19.4 ps
setup after the tree's repair          -50.5 ps        -50.3 ps
hold buffers after the tree            3,795           5,107
=====================================  ==============  ==============

The clones see their clock about 60 ps later, but the enable now drives nine gates across the same area, and its own wire and buffers took back most of the gain. The tree builder did not balance the clones' branches either: their registers arrive between 718 and 856 ps, which cost 1,312 more hold buffers. The trial was not kept. A clone for each leaf cluster of 8 registers would save one more buffer level but doubles the enable's fanout. Registering the enable at the port saves the whole early clock, at the cost of one cycle of latency on ``dma_out_ready`` and ``dma_in_valid``; that is an RTL change after the freeze and needs its own review, so it was not made.

Run 43: the top's ECO on run 36's route (not in the flow)
---------------------------------------------------------

The ECO of ``make top-eco`` (``flow/scripts/top_eco.tcl`` as committed, eight threads) ran on a copy of run 36's routed top under ``FLOW_VARIANT=dev8``, while run 39 was still in its global-route stage. It took 2 h 31 min and held 28.1 GB at peak. Its report (``6_1_eco.rpt``)::

    cells added        3938 (slew 830, ports 0, setup -22, hold 3094)
    added by master    BUFx2_ASAP7_75t_R 3094, BUFx12f_ASAP7_75t_R 510, BUFx16f_ASAP7_75t_R 230, ...
    cells resized      82
    nets rerouted      8521
    router attempts    2
    router markers     1760

    corner   stage     setup ps    hold ps  slew over   worst slew
    slow     routed      -192.4      -13.3        587   742.6/320
    slow     eco         -200.5       11.6         82   886.2/320
    fast     routed       122.1      -50.8         93   722.5/320
    fast     eco           94.8       -0.2         59   846.5/320

The script compares every cell by name with a snapshot of the routed top taken after the fill is removed. Here its count agrees with the repair's own lines: 830 slew buffers (``Inserted 830 buffers in 694 nets``), 14 from setup repair (which also removed 36 buffers of the route) and 3,094 hold buffers (``Inserted 3094 hold buffers``) make 3,938. Run 33's count of 9,425 against the repair's 1,788 stays unexplained; that run's log was on the earlier machine and is gone.

The repair closed hold at FF (-50.8 to -0.2 ps) and took the pins over the slew limit at SS from 587 to 82, but setup at SS fell by 8 ps, and the worst slew rose to 0.886 ns on a net that the repair left to the router. The router's first pass met a pin without access point in its second pass (``DRT-1231 ... launch_data[89]$_DFF_P_/SE``), the script cleared 798 more nets and started again, and the second attempt went 42,825, 2,932, 2,432, 1,800, 1,771 and 1,760 markers, then stayed at 1,760 for 58 passes: 532 shorts, 530 metal spacing, 340 cut spacing, 295 end-of-line keep-out, 58 end-of-line spacing and 5 cut shorts, 353 of them against a supply rail and the rest spread over the strip. The lane's kit ECO (run 42) stalled in the same way at 685. Both are incremental routes around a converged route, which the full route of run 36 never was, and the router's later passes do not rip up enough of the old wiring around the markers. The database was not taken into the flow: ``top-final`` starts from run 36's route again, and ``make top-eco`` stays a target of its own.

Run 44: sign-off of run 36 with the lane's own run
--------------------------------------------------

``make top-signoff SIGNOFF_JOBS=11`` found every stage unchanged (run 36's route, with the global-route stage of ce4311a again), the lane's report of run 38 current on the lane's GDS, and the bump file equal to the grid, and ran every check in 42 minutes::

    OPEN  electrical   7 of 13 items passed, 350 s
    OPEN  slack        28 of 36 items passed, 353 s
    PASS  ir           2 of 2 items passed, 1093 s
    OPEN  clocks       11 of 16 items passed, 1098 s
    PASS  drc          3 of 3 items passed, 2510 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN shg_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Everything that fails is on the pending list, with the figures of run 37 (setup -171.7 ps at SS on ``dma_in_valid`` to ``u_dma/credits_q[3]``, hold -50.8 ps at FF, 587 slew pins at SS, port skew 59.7 ps at SS and 85.3 ps at FF, clock slew 166.6 ps at TT). Power (227.3 mW) and drop (1.31% VDD, 1.48% VSS) are run 40's, and the new outline goal passes (191,220 um2 against 191,300). The DRC deck ran on 388 of the die's 1,936 windows.

What was not done
-----------------

- No top route followed run 36, so flat timing, the scan shift and the targets of run 36 stand (``top_grt_repair.rst``).
- Balanced branches of their own for the port registers, a non-default rule for the leaf clock nets, and a maximum wire length for the repair at placement were not tried.
- The top's kit ECO (``make top-kit-eco``) was not run, because its router would meet the same stall as runs 42 and 43 and a top router holds 28 GB.

Rebuild on a new machine, and the kit ECO's clock nets
======================================================

Runs 50 to 56 in ``README.rst``. The machine was replaced and the build folder started empty, so both levels were built again from the committed files of commit bfdd332 on. The fix to ``stage_hash.tcl``'s reading of the ``CLOCK TREE`` section changes only the tree stages' hashes, and this rebuild runs them anyway.

Runs 50 and 51: the frozen lane again
-------------------------------------

``make lane-abstract LANE_THREADS=12``, then ``make lane-clock LANE_THREADS=12``, as for run 38. Stage times: synthesis and floorplan 2.5 min, placement 5 min, tree 2.5 min, global route 3.5 min, detailed route 53 min, the lane's repair ECO 27 min, final report, GDS, views and clock arrival 5 min. The repair ECO's router went 696, 479, 476 and 0 markers, as in runs 21 and 23, and the mean register clock arrival is 229.2 ps, as before.

``make lane-signoff SIGNOFF_JOBS=8`` (run 51) ends ``SIGNOFF PASS shg_lane: 28 passed``, with the figures of runs 24 and 38 to the last digit: setup +24.5 ps, hold +4.2 ps, 24.13 mW, wire 0.175 m. The frozen lane is therefore the same database as before.

Run 52: the top to its global-route stage
-----------------------------------------

``make top-place TOP_THREADS=3`` beside the lane's build, then ``make top-grt TOP_THREADS=8 TOP_CTS_THREADS=4``. The tree took 6 minutes and the global-route stage 119 minutes (102 of them in the repair, beside the lane's kit ECO and two trials). The repair's log is that of run 35, line for line::

    [INFO FLW-1035] Port registers after moves: 657.1 ps mean, 638.3 to 728.0 ps.
    Repair on global routes, before  fast  setup    114.3 ps, hold   -206.5 ps,   395 slew faults
    Repair on global routes, hold    fast  setup    124.9 ps, hold     -3.1 ps,    43 slew faults
    Repair on global routes, routed  slow  setup   -196.2 ps, hold      8.5 ps,   193 slew faults
    Repair on global routes: 5216 cells added (design 1480, setup 23, hold 3713) in 6103 s.

The detailed route, the top's ECO (``top-final``) and the top's sign-off did not run in this pass, so the top has no routed database on this machine.

Run 53: the lane's kit ECO with every net routed again
------------------------------------------------------

``make lane-kit-eco KIT_THREADS=8`` with commit bfdd332 (``kit_eco.tcl`` of 4819dd5: the changed nets routed globally, then every signal net's wiring taken off and routed in detail). The changes are those of runs 42 and 46 (2,625 cells added, 2,618 resized, 21.0% of 25,001), and the router converged (the stage took 70 minutes)::

    markers after each pass: 10094, 1396, 983, 22, 3, 3, 0

    corner   stage     setup ps    hold ps  slew over   cap over   worst slew
    slow     frozen        13.7       15.6          0          0   307.7/320
    slow     eco           13.8       13.9          0          0   295.2/320
    fast     frozen       159.4        5.5          0          0   290.6/320
    fast     eco          177.9       -0.7          0          0   245.7/320

Hold at FF fell below zero after the route, although the repair, with its margin of 6 ps, had found only three endpoints to mend before it.

Run 54: sign-off of run 53
--------------------------

``signoff run signoff/shg_lane_eco.toml -j 8 --record --out build/signoff/shg_lane_eco``, after run 51 (the sign-off reads the banks' view that ``make lane-signoff`` writes; a first start before it stopped on the missing view and was not kept). It ends ``SIGNOFF FAIL shg_lane_eco (not signed off): 28 passed; failed: slack``::

    fail hold/func/FF: -0.00072 ns (at least 0), u_loadnet/rot_words[15]$_DFF_P_/QN to u_linebuf/fifo_data[2][81]$_DFF_P_/SI; 2 of 10079 endpoints miss, by 0.000966 ns in all

Both paths go straight from a flop's output to the next flop's scan input and see 44 ps of clock skew. Their clock nets were routed again with everything else: read with the same scaled rules, the frozen clock nets on these paths gained 0.2% to 8% of capacitance after the ECO's route (``clknet_1_1__leaf_core_clk`` 4.37 to 4.65 fF, ``clknet_leaf_15_core_clk`` 7.27 to 7.83 fF), so the ECO changed a clock tree that it had no reason to touch, and hold moved by more than the repair's 6 ps margin.

The fix keeps the wiring of every clock net that the ECO does not touch (``kit_eco.tcl``, commit 8742c84). The lane has 705 clock nets, and no kit change reaches one of them, since its flops are LVT already. ``top_eco.tcl`` keeps them the same way; that has not run yet.

Run 55: the lane's kit ECO with the clock wiring kept
-----------------------------------------------------

``make lane-kit-eco KIT_THREADS=12`` with commit 8742c84. The changes are the same cells again, 705 clock nets kept their wiring, and the router converged (the stage took 62 minutes; 10267, 1115, 766, 19, 3, 3 and 0 markers)::

    corner   stage     setup ps    hold ps  slew over   cap over   worst slew
    slow     eco           13.8       12.6          0          0   299.8/320
    fast     eco          178.9       -1.8          0          0   254.5/320

Hold at FF is worse, on the same path. With the clock wiring kept, the clock nets still gained about as much capacitance as in run 53 (``clknet_1_1__leaf_core_clk`` 4.37 to 4.60 fF, ``clknet_leaf_15_core_clk`` 7.27 to 7.93 fF), so the change comes from the coupling to the new signal wiring beside them, not from the clock route, and the cause given for run 53 above is wrong. The change to the script stays, because it keeps the signed-off clock wiring, but it does not mend hold. A route of every signal net moves hold on short scan paths by more than the repair's margin of 6 ps. The next attempt is a hold repair on the routed ECO's own extracted parasitics, with the few new buffers routed incrementally, as the lane's repair ECO does; it has not been written yet.

Run 56: sign-off of run 55
--------------------------

``signoff run signoff/shg_lane_eco.toml -j 12 --record --out build/signoff/shg_lane_eco`` ends ``SIGNOFF FAIL shg_lane_eco (not signed off): 28 passed; failed: slack``::

    fail hold/func/FF: -0.001767 ns (at least 0), u_loadnet/rot_words[15]$_DFF_P_/QN to u_linebuf/fifo_data[2][81]$_DFF_P_/SI; 1 of 10079 endpoints miss, by 0.001767 ns in all

Setup is +11.5 ps, and frozen, routing, drc (sampled windows), lvs, ir and every other check pass. The ECO'd lane is not signed off and stands in ``signoff/pending``. Run 49's pass was on run 46's database, which the rebuild replaced.

=============================  ==========  ==========  ==========
figure (sign-off)              run 49      run 54      run 56
=============================  ==========  ==========  ==========
setup at SS                    +10.3 ps    +9.8 ps     +11.5 ps
hold at FF                     +4.7 ps     -0.7 ps     -1.8 ps
endpoints missing hold         0           2           1
router threads                 12          8           12
clock wiring                   routed      routed      kept
=============================  ==========  ==========  ==========

Not run in this pass: the top's detailed route, its ECO and sign-off, ``make kit-update``'s count in the frozen top, the top's kit ECO, flat timing, scan shift, the reset check and the hand-off, at either level's ECO.

Trials on the top's tree
------------------------

A trial in the tree stage (``FLOW_VARIANT=dev12p``, four threads, not committed) gave each group of at most eight port registers its own leaf buffer, hung on the nearby leaf that arrives nearest the mean of every register. On placement estimates the port registers went from -50.1 to +31.9 ps around that mean at SS (4 over 45 ps) to -7.5 to +36.5 ps (none over), and at FF from -12.9 to +42.3 ps to -11.5 to +44.0 ps. The late side at FF is the DMA's gate ``u_dma/_10377_`` and the port-8 gate, whose whole subtrees arrive late, and the new leaves cannot mend that. The tree's repair added 730 fewer hold buffers, but setup after the tree fell from -65.3 to -95.3 ps on the two port-fed gate enables, and hold from +3.9 to -22.2 ps. Its global route did not finish, so it was not judged there and not kept. A trial of non-default rules on the clock nets (``dev12n``, four threads, not committed) ran against a control (``dev12a``) that repeats run 35's figures before the repair. The leaf nets got double spacing on M4 to M7 and the upper nets double width and spacing, and the leaf nets were routed again on M4 to M7 after the signal nets, since the global router's clock layer range leaves out nets that drive registers. Read on the global routes, without repair:

===========================================  ==================  ==================
figure (core_clk)                            control             trial
===========================================  ==================  ==================
port registers, late side at SS / FF         +70.8 / +56.7 ps    +155.8 / +134.3 ps
port registers over 45 ps                    13                  22
worst clock slew at SS                       253.1 ps            127.0 ps
setup at SS (endpoints)                      -130.9 ps (44)      -425.5 ps (108)
hold at FF (endpoints)                       -206.5 ps (1,238)   -138.4 ps (593)
wire                                         1.909 m             2.056 m
===========================================  ==================  ==================

The leaf wire moved from M2 and M3 to M4 and M5 and halved the clock slew, but 20 upper nets came out with 857 um on M2 and M3 after the second pass (``clknet_4_0__leaf_core_clk_regs`` 145 um, 160 ps of wire delay), which spread the port registers and cost 295 ps of setup on the reset tree. That cause has not been traced, and the trial was not kept. The next trial is the upper nets' rule alone in one full global route. On the control the leaf nets run 1.37 times their half-perimeter at the median and 2.18 at worst, less than the two to three times seen on the detailed routes. The tree stage's own re-homing (``top_clock_rehome.tcl``) aims the port registers at their own mean, while the port budgets count from the mean of every register, about 14 ps away on run 35; that has not been changed.

The register tree's upper nets split, and the repair on global routes step by step
==================================================================================

Runs 63 to 70 in ``README.rst``. The build folder was empty at the start (a new machine), so both levels were built again from the committed files: the flow of commit ff51ba9 for the lane, and the commits named below for the top. Stage times are from ``build/flow/stage_times.txt``.

Run 63: both levels rebuilt up to the top's placement
-----------------------------------------------------

``make lane-abstract LANE_THREADS=12``, then ``make lane-clock LANE_THREADS=12`` beside ``make top-place TOP_THREADS=3``. The lane came out as in runs 23 and 50, figure for figure: its repair ECO added the same 52 cells (4 slew, 48 hold) and reads setup +23.5 ps at SS and hold +5.5 ps at FF on its own extraction, and its mean register clock arrival is 229.2 ps. This machine is faster: the lane's detailed route took 23 minutes (``5_route 1373 s``) and its repair ECO 17 (``6_1_eco 1014 s``).

Run 64: hold buffers taken out and each repair step legalised (stopped)
-----------------------------------------------------------------------

Two changes to the top's repair on the global routes (commits 4b6e79e and f7e3068), both from earlier records:

- In run 35 a single legalisation after all three repair steps cost 156 ps of setup, 31 ps of hold and 162 slew faults (``runs/top_grt_repair.rst``), which no later step saw. Each step is now legalised and its nets routed again before the next, with repair cells that fall in a channel between lanes moved up into the strip first, and setup is repaired once more after hold.
- On a copy of run 36's route, taking out hold buffers whose paths missed setup took setup at SS from -192.4 to -75.4 ps with hold unchanged (run 48, ``runs/eco_route.rst``). The top's ECO did this in its own code; it now sits in ``flow/scripts/hold_trim.tcl`` and runs on the global routes too, before setup repair. Reading it again for this, its hold check turned out to read no slack at all: the report's endpoint line names the cell in brackets after the pin, which the pattern did not allow, so every candidate counted as safe. On a copy of the lane's global routes (a development run with a setup margin of 240 ps, to get candidates) the old check bypassed 581 of 1,572 candidates and took hold to -38.8 ps; with the line read it bypassed 154 and hold stayed at +4.29 ps. A report with neither an endpoint line nor ``No paths found`` now stops the stage (``FLW-1010``). Slack is taken in ps, as the properties give it; the old test multiplied by 1e12 and so only took paths that already failed.

``make top-grt TOP_THREADS=8 TOP_CTS_THREADS=4`` with these changes. The trim found no candidate (``0 of 0 hold buffers on paths within the setup margin taken out``): before setup repair on the global routes, no hold buffer of the tree stage lies on a path within 5 ps of failing setup; the DMA's padded paths of runs 35 and 36 got their buffers in this stage's own hold repair. The run was stopped in its setup repair once run 65 had shown where those buffers come from. Up to there it read, after the slew repair and its legalisation, setup -130.9 ps at SS, hold -149.6 ps at SS and -204.4 ps at FF, and 104 pins over the slew limit at SS (run 35: 24 after the slew repair, before any legalisation).

Run 65: the upper clock nets split (trial)
------------------------------------------

The clock tree's spread, read on run 64's tree after the tree stage (``4_cts.odb``, placement estimates, a development script), sits inside the register tree's last upper nets, the ones that drive the leaf buffers::

    net                              loads  span (um)          arrival at the loads (ps)
    clknet_4_0__leaf_core_clk_regs   21     x 8..97, y 105..147    560.7 to 736.9
    clknet_4_5__leaf_core_clk_regs   22     x 34..177, y 178..212  586.1 to 742.6
    clknet_4_4__leaf_core_clk_regs   17     x 8..177, y 163..187   561.3 to 696.1
    clknet_4_3__leaf_core_clk_regs   15     x 177..293, y 142..159 557.1 to 680.6

Each is one buffer driving 12 to 22 leaf buffers over up to 170 um: the tree builder centres its tree on the bounding box that the west band stretches to the full height, and the tree stage moves its buffers up out of the channels, so these nets reach down into the west band and along the strip. On run 57's routed top the first of them clocked its loads from 507 to 619 ps (``runs/kit_eco_hold.rst``), and the DMA sits at its far end.

``flow/scripts/clock_split.tcl`` gives each net of that level, where the worst of them spreads over 40 ps, one buffer (``BUFx16f``) for each group of its loads within 25 um of the group's furthest load from the driver, at the group's centre. Every net of the level is split, so every leaf keeps the same number of levels above it. It ran in a development variant (``dev14s``, four threads) from run 63's placement, through the tree stage and the global-route stage stopped before its repair. In the tree stage it added 49 buffers and took the worst spread inside these nets from 74.6 to 41.6 ps (``FLW-0979``); hold repair after the tree needed 3,577 buffers in place of 3,795, and setup after the tree reads -70.2 ps in place of -65.3 ps. On the global routes, after the balance and the register moves, before repair:

=================================  ======================  ======================
figure on the global routes        run 52's flow (run 67)  upper nets split
=================================  ======================  ======================
setup at SS                        -130.9 ps               -93.5 ps
hold at SS                         -149.9 ps               -25.7 ps
hold at FF                         -206.5 ps               -42.3 ps
pins over the slew limit at SS     1,226                   1,282
port registers after the moves     638.3 to 728.0 ps       650.9 to 699.9 ps
=================================  ======================  ======================

The split went into the flow at once (commit c597c0d), and run 64 was stopped so that the top's global-route stage could start again with it.

Run 66: the top's tree and global-route stage with the split
------------------------------------------------------------

``make top-grt TOP_THREADS=8 TOP_CTS_THREADS=4`` with commit c597c0d. The tree stage repeated run 65's to the line (49 split buffers, 3,577 hold buffers, setup -70.21 ps and hold +3.36 ps after the tree). The global-route stage took 66 minutes, 53 of them in the repair (``FLW-1021``; setup and hold in ps, slew faults are pins over the limit)::

    step      setup SS   hold SS   setup FF   hold FF   slew SS   slew FF
    before     -93.5      -25.7     103.4      -42.3     1282      355
    design     -93.5      -16.2     102.0      -41.9       80       13
    trim       -93.5      -16.2     102.0      -41.9       80       13
    setup      -18.1      -16.2     140.2      -41.9       82       15
    hold       -18.1      +11.4     140.2       -0.9      102       15
    routed     -20.9      +11.4     140.2       -0.9      102       15

    Repair on global routes: 4636 cells added (design 1480, hold buffers out 0,
    setup 5, hold 3165, setup again -14) in 3157 s.

===============================  ==============  ==============
end of the global-route stage    run 67          run 66
===============================  ==============  ==============
setup at SS                      -196.2 ps       -20.9 ps
hold at FF                       -34.5 ps        -0.9 ps
hold at SS                       +8.5 ps         +11.4 ps
pins over the slew limit at SS   193             102
cells added by the repair        5,216           4,636
stage time                       79 min          66 min
===============================  ==============  ==============

Legalising each step cost little here (setup -18.1 to -20.9 ps over the last two steps), and the repair cells that the resizer placed stayed out of the channels (0 moved in each step). The second setup repair found nothing it could mend (``RSZ-0062``).

Run 67: the control
-------------------

The global-route stage of commit ff51ba9 (run 52's flow) on run 64's tree, in a development variant (``dev14c``, eight threads, from a worktree of that commit), beside run 66. It repeats run 35 and run 52 line for line (setup -196.2 ps, hold -34.5 ps at FF, 5,216 cells added, 4,129 s in the repair) and took 79 minutes, so the differences in run 66 are those of the split and the step-by-step legalisation, not of the machine.

Runs 68 and 69: the lane's kit ECO and both lane sign-offs again
----------------------------------------------------------------

``make lane-kit-eco KIT_THREADS=12`` beside the top's global-route stages repeated run 60 exactly: the kit ECO's router went 10267, 1115, 766, 19, 3, 3 and 0 markers (32 minutes), the hold stage added the same 7 ``BUFx2``, stopped once on the same pin without access point (``FLW-1126``) and went 199, 153, 151, 2 and 0 markers in its second attempt (19 minutes), and ``kit_changes.txt`` reads 2,632 added, 2,618 resized, 21.0% of 25,001.

``make lane-kit-signoff SIGNOFF_JOBS=10`` (run 69) ran the frozen lane's sign-off and then the ECO'd lane's::

    SIGNOFF PASS shg_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shg_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the figures of runs 51 and 61 to the last digit (frozen: setup +24.5 ps, hold +4.2 ps, 24.13 mW; ECO'd: setup +10.1 ps, hold +5.5 ps, 24.26 mW, 21.0% changed). ``make handoff-lane handoff-lane-eco`` then wrote both lanes' hand-off views again, the ECO'd one now from the database with the hold stage, and ``make eco-checks-lane``, ``scan-shift-lane`` and ``scan-shift-lane-eco`` pass.

Run 70: the top's detailed route
--------------------------------

``make top-route TOP_THREADS=12`` on run 66's global routes, alone on the machine but for a three-thread trial of the top's ECO script on a copy of the routed lane. The router converged in six passes, in 51 minutes (1,044% CPU, 27.3 GB at peak), and the flow's DRC report after it is empty. From ``5_2_route.log``::

    markers after each pass: 23311, 3004, 1847, 107, 1, 0
    Total wire length = 1804571 um.
    Total number of vias = 752029.

Read on its own extraction in a separate OpenROAD session (platform rules, read for each corner; a development script, not in the flow), as run 57 was:

===============================  ==============  ==============
routed top, own extraction       run 57          run 70
===============================  ==============  ==============
setup at SS                      -192.4 ps       -36.8 ps
total negative setup at SS       -8.0 ns         -0.24 ns
hold at SS                       -13.3 ps        -1.5 ps
hold at FF                       -50.8 ps        -21.9 ps
pins over the slew limit at SS   587             457
pins over the slew limit at FF   93              40
===============================  ==============  ==============

The worst setup endpoints are the register file's held status copies (``u_cfg_core/sts_hold_error[7]`` at -36.9 ps, ``sts_hold_sheets[113]``), the lane links' height registers of lanes 6 and 7 (``g_link[6].g_on.u_link/height_q[2]`` at -34.6 ps), a credit register of the port-5 slice and a core reset stage; the DMA's input paths, the worst of runs 36 and 57, are no longer among the first ten. The worst hold endpoints are lane input pins at FF (``u_lane1/cfg_fill[4]`` at -21.9 ps, then lane 1's ``dr_data`` and ``dr_last``, lane 0's ``cfg_height[7]``), which the lanes' timing views time against the lane's own clock tree. The worst slew is 0.576 ns at the input of a placement buffer (``place33576/A``).

Run 71: the top's ECO on run 70 (``top-final``)
-----------------------------------------------

``make top-final TOP_THREADS=12`` with commit 6ee0176 started on run 70's route; the ECO stage (``top_eco.tcl``) completed for the first time on any machine, in 84 minutes (``6_1_eco 5022 s``). Two registers moved from upper clock nets to the nearest leaf (lane 4's ``status_q[10]`` and lane 5's ``status_q[6]``, now on split nets), the bypass found no hold buffer to take out, and the repair changed 7,086 nets, more than the 2,000 that are routed alone, so every signal net was routed again from the global routes. The router converged: 25919, 2178, 1349, 80, 7, 4, 4 and 0 markers. Its report (``6_1_eco.rpt``)::

    cells added        3719 (slew 1627, ports 0, trim 0, setup 2, hold 2088)
    added by master    BUFx2_ASAP7_75t_R 2088, BUFx12f_ASAP7_75t_R 725, BUFx16f_ASAP7_75t_R 397, BUFx6f_ASAP7_75t_L 393, ...
    cells resized      76
    nets changed       7086
    route              full, 1 attempts
    nets rerouted      54943
    router markers     0

    corner   stage     setup ps    hold ps  slew over   worst slew
    slow     routed       -36.8       -1.5        457   576.0/320
    slow     eco         -125.3       11.4         13   646.9/320
    fast     routed       197.5      -21.9         40   475.1/320
    fast     eco          166.5       -7.9          9   589.5/320

The ECO took the slew faults at SS from 457 to 13 and hold at FF from -21.9 to -7.9 ps, but setup at SS fell from -36.8 to -125.3 ps, as in run 43 on the old route (-192.4 to -200.5 ps). Its hold repair (2,088 buffers) and its setup guard read the changed nets on Steiner estimates before a route that then takes every net again, so neither the setup guard nor the hold margin holds after the route, which is the failure that the kit ECO's hold stage answered at the lane (DR-32). The paths that lost setup were not read in this session. The flow's final report and the GDS followed (``make top-final`` ended without error); the top's sign-off and the kit update at the top did not run in this session; the frozen top's sign-off figures are therefore still those of run 44 on run 36.

The top's ECO in two passes
===========================

Runs 72 onward in ``README.rst``. The build folder of runs 63 to 71 was still in place, so no stage before the top's ECO was run again. Figures marked "own extraction" come from a development script that extracts a database and reports each corner with OpenSTA; they are not sign-off's.

Run 72: sign-off of run 71 (cut off)
------------------------------------

``make top-signoff SIGNOFF_JOBS=8`` on run 71's final database. It was stopped after 24 of its checks, during ``routing`` and ``drc``, when the ECO of run 73 reached its detailed route and the two together left under 10 GB of memory free; nothing was recorded. Its figures, from the command's own lines:

======================  =====================================================================
check                   run 71, read by sign-off
======================  =====================================================================
slack                   setup -125.3 ps at SS (31 of 22,016 endpoints, 0.298 ns in all), on
                        ``u_cfg_core/lane_height[74]`` to ``g_link[6].g_on.u_link/height_q[2]``;
                        hold -7.6 ps at FF in ``func`` and ``shift`` (34 endpoints, 0.089 ns in
                        all), on ``u_xbar/g_port[6].g_on.u_slice/out_data[120]`` to lane 6's
                        ``xin_data[120]``
electrical              13 pins over the 0.32 ns slew limit at SS, 9 at TT and FF; the worst is
                        the same ``height_q[2]`` pin (0.647 ns at SS)
clocks                  port skew 48.4 ps at SS (14 of 299 port registers over 45.45 ps),
                        62.6 ps at TT (154 over) and 72.3 ps at FF (233 over), the worst at
                        ``u_dma/dma_out_data[13]`` on the late side; clock slew 63.1 ps against
                        60 ps at one pin (``g_link[2].g_on.u_link/height_q[10]``, TT)
power, ir, lvs, grid    pass; each lane counts with 24.13 mW of its own run
macros, equiv, gatesim  pass
routing, drc, levels    not reached
======================  =====================================================================

The port registers stand on the late side of the mean at every corner, and further at the fast corners: 48.4 ps at SS, 72.3 ps at FF. The mean is over the top's 9,800 register clock pins (the command's timing table lists them). A likely cause, reasoned and not measured: the port registers at the block's edges hang on longer clock wires than the registers of the strip, and a wire's delay shrinks less from SS to FF than a buffer's. Not changed in this pass; the figures go to the pending list.

Run 73: the ECO's setup repair keeps its buffers, and a second pass
-------------------------------------------------------------------

Cause, read on run 71's final database with the development script: its one large setup miss (-125.3 ps) is a single path, ``u_cfg_core/lane_height[74]`` through four placement buffers to lane 6's link register ``height_q[2]``. The routed top (``5_route.odb``) had a fifth buffer, ``place36580``, 222 um before the register; the ECO's setup repair took it out (``Removed 2 buffers``), which on its estimates met setup, and the routed net then loaded the ``BUFx3`` before it with 50 fF, for a slew of 647 ps and a wire delay of 214 ps. The next miss on that database is -13.1 ps. Hold at FF (-7.9 ps) sits at lane inputs whose hold buffers were placed on estimates before the route of every signal net.

Changes (commit 6c06e7d):

- the ECO's setup repair keeps every buffer (``-skip_buffer_removal``), and slew and capacitance are repaired once more after the timing repair, on the nets that it changed;
- the ECO runs twice: the first pass as before, from the routed top to ``6_1_eco.odb``; the second on the first pass's own extraction, with its changed nets routed alone around the kept wiring when there are at most 2,000 of them (``SHG_ECO_INCREMENTAL_NETS``), to ``6_1_fill.odb``.

``make top-eco TOP_THREADS=12``.

The first pass repeated run 71's repair but for the buffer that setup repair now keeps: 3,719 cells added (1,627 slew, 4 setup, 2,088 hold), 77 resized, 7,084 nets changed, so every signal net was routed again from new global routes. The router went through seven passes (26,144, 2,538, 1,342, 89, 2, 2 and 0 markers) in 98 minutes with a peak of 30.6 GB; the pass took 105 minutes (``6_1_eco 6322 s``). On its own extraction (the ECO's report; setup and hold in ps, slew faults are pins over the 0.32 ns limit)::

    corner   stage     setup ps    hold ps  slew over   worst slew
    slow     routed       -36.8       -1.5        457   576.0/320
    slow     eco          -26.7        8.0          8   360.8/320
    fast     routed       197.5      -21.9         40   475.1/320
    fast     eco          201.2       -9.5          1   328.9/320

Against run 71's -125.3 ps, setup at SS is now better than before the ECO. Hold at FF stays 15 ps under the repair's 6 ps margin after the new route, as in run 71.

The second pass, on that route's own extraction, found 199 slew faults with the 20% margin (219 buffers in 198 nets), 27 setup endpoints (1 buffer and 38 resized cells, to +5.2 ps on its estimates) and 108 hold endpoints (30 buffers; it stopped at -3.6 ps against its 6 ps margin on ``u_xbar/g_port[8].g_on.u_slice/launch_data[120]``, where setup leaves no room). In all 255 cells added and 37 resized, 539 nets changed, which it routes alone around the kept wiring.

The route of the 539 changed nets alone converged in one attempt: 8,258, 371, 279, 2, 1, 1 and 0 markers. The router's first pass took up much of the old wiring again around the changed nets, so the second pass took 53 minutes (``6_1_eco2 3169 s``), not the few minutes of a handful of nets. Its report (``6_1_eco2.rpt``)::

    cells added        255 (slew 219, ports 0, trim 0, setup 1, hold 35, recheck 0)
    cells resized      37
    nets changed       539
    route              incremental, 1 attempts
    router markers     0

    corner   stage     setup ps    hold ps  slew over   worst slew
    slow     routed       -26.7        8.0          8   360.8/320
    slow     eco           -6.2        2.2          4   325.8/320
    fast     routed       201.2       -9.5          1   328.9/320
    fast     eco          201.0        1.6          0   315.6/320

The line ``nets rerouted 0`` counts only nets cleared after a stop on a pin without access point; in this mode the routed nets are the 539 changed ones.

The two passes took the routed top from setup -36.8 ps, hold -21.9 ps and 457 slew faults (run 70) to setup -6.2 ps at SS, hold +1.6 ps at FF and 4 slew faults at SS, on the ECO's own extraction. ``make top-final`` then wrote the final report and GDS in 13 minutes.

Run 74: sign-off and flat timing of run 73
------------------------------------------

``make top-signoff SIGNOFF_JOBS=8`` (1 h 1 min, ``drc`` the last to finish) and ``make flat-timing`` beside it. The command's verdict: ``SIGNOFF OPEN shg_top (not signed off): 26 passed; open: slack, clocks, electrical``. Every other check passes, among them routing, lvs, drc (388 of 1,936 windows), ir, power, equiv, gatesim, levels and goals.

===========================  ====================  ===================================================
figure                       run 44 (on run 36)    run 74 (on run 73)
===========================  ====================  ===================================================
setup at SS                  -171.7 ps             -13.1 ps, 21 endpoints, 0.107 ns in all
setup at TT, FF              met                   +141.6 ps, +199.6 ps
hold at FF, TT, SS           -50.8, -37.4, -28.4   +1.6, +10.0, +2.2 ps
slew over 0.32 ns            587 pins at SS        4 pins at SS (worst 0.3258 ns), none at TT or FF
port skew (45.45 ps)         59.7 ps at SS,        44.5 ps at SS (met); 59.1 ps at TT (72 over),
                             85.3 ps at FF         68.9 ps at FF (180 of 299 over)
clock slew at TT (60 ps)     166.6 ps, 3 pins      71.3 ps, 1 pin
static drop                  1.48%                 1.48% VSS, 1.32% VDD, each lane 24.13 mW
power                        227.3 mW              227.8 mW
===========================  ====================  ===================================================

The setup miss is one input path, ``dma_in_data[122]`` to ``u_xbar/g_port[8].g_on.u_slice/launch_data[122]``, with 11 hold buffers (about 330 ps at SS in the flat run). The port registers stand late against the mean at every corner, most at FF, and hold at FF on an input with a minimum delay of 0 then needs padding that setup at SS cannot pay for. The one clock-slew pin is ``g_link[2].g_on.u_link/height_q[10]``, which run 72 read at 63.1 ps.

Why the port registers drift late from SS to FF, read from the sign-off's port-skew lines (no run made for it): the latest port register, ``u_dma/dma_out_data[13]``, is clocked at 619.0, 506.7 and 446.8 ps at SS, TT and FF against means of 574.5, 447.6 and 377.9 ps. Taking the mean's clock path as pure cell delay, the FF/SS and TT/SS ratios of cell delay are 0.658 and 0.779; splitting the DMA register's SS arrival into a part that scales so and a part that does not (wire) gives 503.5 ps and 115.5 ps from SS and FF, and that split predicts 507.7 ps at TT against the 506.7 ps measured. The DMA's clock path thus carries about 115 ps more of corner-independent wire delay than the mean path. Aimed at the mean at SS, such a register is necessarily late at FF; aimed about 20 ps early at SS, it would lie within 45 ps at every corner (about -20, +10 and +26 ps at SS, TT and FF by the same split). The register moves on the global routes (``top_clock_rehome.tcl``) aim at the slow corner's mean only. The next attempt is to choose each port register's leaf by its worst offset over SS and FF; it needs the top's global-route stage and everything after it again, about five hours, and was not started in this pass.

Flat timing (``make flat-timing``, the top and eight copies of the lane, each on its own SPEF):

==============  =========================================================================
run             result
==============  =========================================================================
func, SS        setup -28.8 ps (TNS -1.09 ns), the same DMA input path; hold +2.2 ps
func, FF        hold -3.5 ps (TNS -0.07 ns), from ``g_upper.u_lane6/u_writeback/xout_data[123]``
                to the port-6 slice's ``launch_data[123]``; setup +193.4 ps
shift, SS, FF   met
==============  =========================================================================

Across the lane boundary, from the strip into the lanes, hold is +1.5 ps at FF (run 36: -40.3 ps). From the lanes into the strip it misses by 3.5 ps, where the top's own analysis with the lane's timing views reads the same endpoints as met; the views and the flat netlist differ by about 5 ps there.

``make top-targets`` on run 73 passes: 60,032 cells besides taps, fill and decap, 13.1% SLVT, widest channel 8.42 um, all five chains in order. ``make scan-shift-top`` shifts through all 37 chains of run 73's netlist (2,329 cycles) and passes, and ``make reset-xcheck`` passes. ``make handoff-top`` wrote the frozen top's views from run 73.

Run 75: the top's kit ECO (first run)
-------------------------------------

``make top-kit-eco TOP_THREADS=12`` on run 73's top, with the lane's kit ECO of run 68. The first stage (``kit_eco.tcl``) found every flop already LVT and swapped the frozen top's 330 AOI and OAI gates with an inverter each; with M2 to M5 capacitance raised by 12% it then repaired 397 slew faults (463 buffers), 37 setup endpoints and 184 hold endpoints (62 hold buffers): 933 cells added and 362 resized, 2,557 nets changed, so every signal net is routed again from the global routes. Its setup repair still takes buffers out (13 here), since ``kit_eco.tcl`` is shared with the lane, whose ECO signs off; the second stage, the top's own ECO script, keeps them.

The first stage's router converged in seven passes (27,147, 2,351, 1,208, 91, 9, 9 and 0 markers), and the stage took 114 minutes (``6_1_kit_eco 6842 s``, with 19 minutes of it stopped while sign-off's routing check held the memory). Its report, on the kit's extraction (``6_1_kit_eco.rpt``)::

    banned before      slvt_flop 0, aoi_oai_xp 0, aoi_oai_x1 330
    banned after       slvt_flop 0, aoi_oai_xp 0, aoi_oai_x1 0
    cells added        933 (kit 330, slew 463, setup -8, hold 135)
    cells resized      362
    nets changed       2557
    router markers     0

    corner   stage     setup ps    hold ps  slew over   cap over   worst slew
    slow     frozen       -23.5        7.3         13          0   359.6/320
    slow     eco         -115.3       11.6         12          0  1139.6/320
    fast     frozen       191.9       -4.1          9          0   348.6/320
    fast     eco          113.6       -8.6          9          0  1102.2/320

The "frozen" lines are run 73's top read with the kit's 12% higher capacitance on M2 to M5. After the first stage's route setup at SS stands at -115.3 ps and one pin sees a slew of 1.14 ns: the picture of run 71, a stage whose setup repair takes buffers out (13 here) on estimates and then routes every net again. The changes counted by ``scripts/eco_changes.tcl`` on this stage's database against the frozen top, with the lane's of run 68 (``eco_change_table.tcl``)::

    level                         frozen   added removed resized   moved changed   share
    shg_lane                       25001    2632       0    2618       0    5250  21.00%
    shg_top, own cells             60032     933      13     362       0    1308   2.18%
    block, 8 lanes and top        260040   21989      13   21306       0   43308  16.65%

These are interim figures: the second stage adds to them. It started at once (``6_2_kit_hold``, the top's ECO script on the first stage's own extraction): 177 slew faults (184 buffers), 12 setup endpoints, 334 hold endpoints (104 hold buffers), 473 cells added and 11 resized, 932 nets routed alone around the kept wiring. Its route was running when this record was written; its figures, the top's kit sign-off (``make top-kit-signoff``), ``eco-checks-top``, ``eco-netlist-checks`` and the ECO'd top's hand-off are still to come.

Addendum: the second stage finished just before this pass ended. ``make top-kit-eco`` exited 0, with 473 cells added (184 slew, 289 hold) and 11 resized, and the 932 nets routed alone to 0 markers (``6_2_kit_hold.rpt``). On its own extraction it reads setup -27.2 ps at SS (from -115.3), hold -8.3 ps at FF and 10 slew pins at SS (worst 367.6 ps). The count by the make target (``kit_changes.txt``) is 3.0% of the frozen top's 60,040 cells: 1,406 added, 13 removed and 371 resized. The ECO'd top has a routed database and a GDS. It misses setup, hold and slew on its own extraction, and its sign-off, ``eco-checks-top``, ``eco-netlist-checks`` and hand-off have not run.

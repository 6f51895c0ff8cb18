The top's route on this machine, and the hold repair on the routed kit ECO
=========================================================================

Runs 57 to 61 in ``README.rst``, from commit 0cf32a4 on. The build folder of the previous session was still in place: the frozen lane (runs 50 and 51), the top through its global-route stage (run 52) and the lane's kit ECO (run 55).

Run 57: the top's detailed route
--------------------------------

``make top-route TOP_THREADS=12`` on run 52's global routes, alone on the machine but for a three-thread trial beside it (run 59). Every earlier stage kept its result (inputs unchanged). The router converged in seven passes, in 1 h 42 min (999% CPU, 27.9 GB at peak), and the flow's DRC report after it is empty. From ``5_2_route.log``::

    markers after each pass: 24480, 3049, 2090, 126, 9, 1, 0
    Total wire length = 1817201 um.
    Total number of vias = 764601.

Read on its own extracted parasitics in a separate OpenROAD session (platform rules, read for each corner; a development script, not in the flow), the routed top gives the figures of run 36 to the digit (``runs/top_closure.rst``): setup -192.4 ps at SS, worst on ``u_dma/credits_q[3]``, hold -13.3 ps at SS and -50.8 ps at FF, 587 pins over the slew limit at SS and 93 at FF. Run 57 is therefore run 36 rebuilt, and the frozen top's ECO (``top-final``) starts from it. The top's ECO, its sign-off and the top's kit ECO did not run in this pass: with the route at 1 h 42 min, the ECO's repair and full route from the global routes take longer than was left after the lane's work below.

Run 58: the port registers aimed at the mean of every register
--------------------------------------------------------------

The global-route stage's re-homing (``top_clock_rehome.tcl``) moves a port register that lies more than 30 ps from the port registers' own mean to a nearby leaf, while sign-off's port skew counts from the mean of every register, about 14 ps earlier. A trial aimed the port registers at the mean of every register instead (``FLOW_VARIANT=dev13r``, three threads, from run 52's tree, the stage stopped before its repair; development copies of the scripts, not committed). It moved 21 port registers where run 52 moved 5, but the spread stayed where it was::

                                          run 52 (own mean)   trial (mean of all)
    mean of every register                644.7 ps            644.4 ps
    port registers after the moves        638.3 to 728.0 ps   638.3 to 726.5 ps
    about the mean of every register      -6.4 to +83.3 ps    -6.1 to +82.1 ps
    left over 30 ps off, no leaf near     16                  8

The target is therefore not what keeps the port registers late, and ``top_clock_rehome.tcl`` stays as it is. The late ones sit on whole late leaves: on run 57's routed top, read on its extracted parasitics, the leaves ``clknet_leaf_0``, ``_1`` and ``_2_core_clk_regs`` beside the DMA clock their registers at 663 to 668 ps at SS, against 624 to 632 ps on ``clknet_leaf_18``, a leaf nearby under another upper net. All three hang on one upper net, ``clknet_4_0__leaf_core_clk_regs``, whose driver stands at (97, 142) um and whose 21 loads spread over 89 x 42 um to the west and south (31.1 fF of wire). Its load pins see their clock from 507 to 619 ps, so 112 ps of the tree's spread arise inside that one net, and its far end is the DMA. Splitting that net with a buffer near its far loads, or getting it onto the upper layers, is the next attempt on the port skew; neither has been tried.

Why the kit ECO's hold repair did not hold
------------------------------------------

The kit ECO repairs hold before its route, on Steiner estimates for the changed nets and the frozen extraction for the rest, with a margin of 6 ps. Its route then takes every signal net again, which moves the coupling of every wire: on run 55, read with the scaled rules, hold at FF went from +5.5 ps frozen to -1.8 ps on ``u_loadnet/rot_words[15]`` QN to ``u_linebuf/fifo_data[2][81]`` SI, a scan path with 44 ps of clock skew (``runs/kit_eco_clock.rst``). Keeping the clock wiring did not mend it (run 55), since the coupling to the new signal wiring beside the clock nets changes too. A larger margin before the route would still be a guess about a route that has not happened, so the repair moves after it.

The new stage ``6_2_kit_hold`` (``flow/scripts/kit_eco_hold.tcl``, in ``lane-kit-eco`` and ``top-kit-eco``) starts from the kit ECO's routed database, which ``kit_eco.tcl`` now writes as ``6_1_kit_eco.odb``, and from the parasitics that the kit ECO extracted with the scaled rules once its database was written:

- fill comes out, and ``repair_timing -hold`` runs with the ECO's margins (hold 6 ps, setup guarded at 5 ps), every unchanged net keeping its extracted parasitics;
- the new cells are legalized with every other cell locked;
- only the changed nets lose their wiring and are routed again, globally and then in detail around the kept wiring; a net whose pin the router cannot reach (DRT-1231) is cleared and routed again, at most three times, as in the lane's repair ECO;
- fill goes back, and the stage writes ``6_1_fill.odb``, which the final report, GDS and views read as before. It extracts again and reports setup and hold before and after in ``6_2_kit_hold.rpt``.

Run 59: the hold stage tried on run 55
--------------------------------------

The stage's script on a copy of run 55's routed database and its extraction (``FLOW_VARIANT=dev13h``, three threads, beside run 57). The repair found 7 endpoints under the margin and added 7 ``BUFx2`` cells, which put 15 nets to route. In the first attempt the router stopped in its first pass on a scan-enable pin beside a new buffer (``DRT-1231 Pin u_linebuf/fifo_data\[1\]\[139\]$_DFF_P_/SE does not have access point``); the script cleared that net and started again, and the second attempt converged::

    markers after each pass: 199, 153, 2, 0, 1, 0 (second attempt)

    hold margin        6 ps, setup guarded at 5 ps
    cells added        7
    added by master    BUFx2_ASAP7_75t_R 7
    nets rerouted      15
    router attempts    2
    router markers     0
    banned cells       0

    corner   stage     setup ps    hold ps  slew over   cap over
    slow     routed        13.8       12.6          0          0
    slow     repaired      13.7       19.3          0          0
    fast     routed       178.9       -1.8          0          0
    fast     repaired     178.9        5.7          0          0

Most markers of the first passes are spacing on M2 and M1 between kept wiring and the supply rails or kept clock nets (in the report after the second attempt's first pass, 132 of 153 markers name a clock net or a rail, 151 of them on M1 and M2), and the router cleared them in its later passes. Hold after the repair, read on a new extraction of the routed result, lands within 0.3 ps of the margin, so the few rerouted nets do not move it the way the full route did. The stage took about 1 h 45 min on three threads, nearly all of it in the router: each attempt reads pin access for the whole lane (8 minutes) and each pass visits every window.

Run 60: the lane's kit ECO in the flow, with the hold stage
-----------------------------------------------------------

``make lane-kit-eco KIT_THREADS=12`` with the stage in the flow, after run 57. The kit ECO itself repeated run 55 exactly (markers 10267, 1115, 766, 19, 3, 3, 0; 74 minutes), and the hold stage repeated run 59: the same 7 ``BUFx2`` cells, the same DRT-1231 stop and second attempt, markers 199, 153, 151, 2, 0, and the same report (hold at FF -1.8 to +5.7 ps, setup at SS +13.7 ps). The stage took 36 minutes on twelve threads. Final report, GDS and the three views (one corner a session) followed in 6 minutes, and the count from the databases reads::

    frozen       25001 cells,  2618 banned: slvt_flop 0, aoi_oai_xp 0, aoi_oai_x1 2618
    kit_eco      27633 cells,     0 banned: slvt_flop 0, aoi_oai_xp 0, aoi_oai_x1 0
    changes    25001 frozen cells: 2632 added, 0 removed, 2618 resized, 0 moved, 22383 unchanged
    changed    21.0% of the frozen cells (added, removed, resized and moved against the frozen count)

``make eco-checks-lane`` passes on it: no banned instance among 64,681, outline, macros and pins as frozen, 21.00% changed, SLVT share 22.5%, the four chains of 1,215 flops as frozen, utilization 54.7% of the core.

Run 61: sign-off of the ECO'd lane
----------------------------------

``signoff run signoff/shg_lane_eco.toml -j 12 --record --out build/signoff/shg_lane_eco`` on run 60, by hand as in runs 49 and 56. Its first run passed every item of every check, slack included, and failed only because the pending row ``shg_lane_eco:slack`` no longer had a miss under it (``nothing fails under the pending row shg_lane_eco:slack: remove the row``). With the row removed, the second run reads::

    PASS  slack        36 of 36 items passed, 131 s
    PASS  frozen       6 of 6 items passed, 196 s
    PASS  routing      6 of 6 items passed, 371 s
    PASS  ir           2 of 2 items passed, 387 s
    PASS  drc          3 of 3 items passed, 528 s
    SIGNOFF PASS shg_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +10.1 ps at SS, hold +5.5 ps at FF, the drop 0.26% (1.85 mV), clock slew 31.5 ps, 24.26 mW, and ``eco_changed_pct`` 21.0. DRC ran on 36 of the lane's 140 windows.

=============================  ==========  ==========  ==========
figure                         run 56      run 61      limit
=============================  ==========  ==========  ==========
setup at SS                    +11.5 ps    +10.1 ps    at least 0
hold at FF                     -1.8 ps     +5.5 ps     at least 0
cells changed                  21.0%       21.0%       reported
verdict                        FAIL        PASS
=============================  ==========  ==========  ==========

Run 62: the netlist checks on the ECO'd lane
--------------------------------------------

On run 60's netlists:

- ``make scan-shift-lane-eco`` passes: four chains of 1,215 flops, 62 bits out of each after 1,215 cycles, inverted as designed.
- ``make reset-xcheck-eco`` passes for the lane (19 outputs known over 352 edges of ``core_clk``) and fails for the top, whose ECO'd netlist does not exist yet (``cannot run: missing netlist``).
- ``make scan-shift-eco-fault`` finds the cut chain and the swapped flops in the ECO'd lane, and cannot run the top's cut chain for the same missing database (``ORD-0007``), so the target fails.
- Flat timing of the ECO'd levels needs the top's ECO and did not run.

Not run in this pass: the top's ECO (``top-final``), its sign-off, ``make kit-update``'s count in the new frozen top, the top's kit ECO and its sign-off, flat timing on either design, the whole block's share of changed cells, the hand-off and a clean ``make signoff``.

ECO routes from the global routes, and the top's ECO in the flow
================================================================

Runs 46 to 49 in ``README.rst``, from commit 3cf720e on (the clock step of run 48 from the commit after it). The build folder of the previous session was still in place, so the frozen lane (run 38's build) and the top's route (run 36) were not rebuilt.

Why the ECO routes stalled
--------------------------

Both ECO routes of the last pass stalled: the lane's kit ECO at 685 markers for 60 passes (run 42), the top's repair ECO at 1,760 for 58 passes (run 43). In both, the passes after the fifth ended within seconds (``cpu time = 00:00:00``), so the router found nothing in the markers that it was allowed to move. The scripts had taken the wiring off the changed nets only, and the router kept the old wiring of every other net, including the neighbours of the new cells whose pins now sit under that wiring. The top's script also routed every net globally again, so the kept wires no longer matched their guides.

Both ECO scripts now take the wiring off every signal net after the global route and let the router work from the global routes, as the flow's own detailed route does: ``kit_eco.tcl`` after ``global_route -end_incremental``, which keeps the guides of the unchanged nets, and ``top_eco.tcl`` after its full global route. Placement, macros, pins and the supply grid stay as they were. The report line ``nets changed`` counts the nets whose pins or cells the ECO changed, whose wiring is taken off before the global route, and ``nets rerouted`` the rest, taken off before the detailed route, so every signal net is routed again.

Run 46: the lane's kit ECO, routed from the global routes
---------------------------------------------------------

``make lane-kit-eco KIT_THREADS=12`` with commit 3cf720e, on the frozen lane of run 38's build. The ECO took 38 minutes, the detailed route 37 of them on twelve threads (24.2 GB at peak), for part of the time beside the top's ECO of run 47. The router converged::

    [INFO FLW-1110] Wiring of 19234 signal nets taken off; detailed routing from the global routes.
    markers after each pass: 10513, 1386, 1090, 59, 23, 23, 0

    banned before      slvt_flop 0, aoi_oai_xp 0, aoi_oai_x1 2618
    banned after       slvt_flop 0, aoi_oai_xp 0, aoi_oai_x1 0
    cells added        2625 (kit 2618, slew 4, setup 0, hold 3)
    cells resized      2618
    nets changed       8606
    nets rerouted      19234
    router markers     0

==========================  ==================  ==========  ==========
figure (the ECO's timing)   frozen, kit rules   run 42      run 46
==========================  ==================  ==========  ==========
setup at SS                 +13.7 ps            +9.1 ps     +10.8 ps
hold at FF                  +5.5 ps             +5.3 ps     +4.7 ps
worst slew at SS (320 ps)   307.7 ps            280.4 ps    290.0 ps
router markers              0                   685         0
==========================  ==================  ==========  ==========

The placement step is the one of run 42 (the same 425.8 um of total displacement), so the changed cells are the same: 2,625 added, 2,618 resized, none removed or moved, 21.0% of the frozen lane's 25,001 cells (``kit_changes.txt``). The five AND-OR cells that detailed placement moved are those under ``except`` in ``signoff/shg_lane_eco.toml``. The final report, GDS and three timing views followed in three minutes.

Run 47: the top's ECO killed for memory
---------------------------------------

``make top-final TOP_THREADS=12`` started the top's ECO (``top_eco.tcl`` in the base variant) while run 46's router still ran. The two routers together needed more than the machine's 47 GB, and the kernel killed the top's (``Out of memory: Killed process ... openroad.bin ... anon-rss:26070632kB``) in its first pass. A lane router on twelve threads holds 24 GB, twice what it held on four, so no router runs beside another.

Run 48: the top's ECO in the flow, cut off
------------------------------------------

``make top-final TOP_THREADS=12`` with commit 2939764, alone on the machine, on run 36's route. The repair phase finished and its log reads:

- slew and capacitance repair: 1,698 buffers on 1,285 nets;
- two registers moved from the upper clock net ``clknet_4_12__leaf`` to the nearest leaf below it (lane 5's ``status_q[6]`` and lane 4's ``status_q[10]``, the cause of the 166.6 ps clock slew);
- 31 of 65 hold buffers on setup-failing paths bypassed (on a copy of run 36 the bypass alone took setup at SS from -192.4 to -75.4 ps, with hold unchanged);
- setup repair on 54 endpoints (11 cells inserted, 17 removed), then 890 hold buffers (run 43 needed 3,094);
- 4,820 cells added and 131 resized, 9,231 nets changed and the wiring of 56,419 more taken off.

The router's first pass counted 26,661 markers (run 36's full route: 23,528). The machine was shut down in its second pass, so there is no final report, no sign-off and no count from the databases. Nothing of run 48 was kept, and the build folder was lost with the machine.

Run 49: sign-off of the ECO'd lane
----------------------------------

``signoff run signoff/shg_lane_eco.toml -j 10 --record --out build/signoff/shg_lane_eco`` on run 46, by hand, because ``make lane-kit-signoff`` would run the frozen lane's sign-off first::

    PASS  frozen       6 of 6 items passed, 96 s
    PASS  routing      6 of 6 items passed, 215 s
    PASS  ir           2 of 2 items passed, 232 s
    PASS  drc          3 of 3 items passed, 288 s
    SIGNOFF PASS shg_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup reads +10.3 ps at SS and hold +4.7 ps at FF, the worst slew 0.290 ns at SS, the drop 0.26% on VDD and 0.20% on VSS, and ``eco_changed_pct`` 21.0. The ``[frozen]`` table finds no change to outline, pins, pin order, logic or placement beyond the five listed cells, and each listed name matches a change. ``make eco-checks-lane`` passes on run 46: no banned instance, banks, outline and pins as frozen, SLVT share 22.5%, chains as frozen. DRC ran on 36 of the lane's 140 windows.

Lane rebuilt with the new RTL and grid, and its ECO
===================================================

Runs 15, 16, 21 and 22 in ``README.rst``. ``make lane-clock`` from a clean build folder on eight threads (``LANE_THREADS=8``), then ``make lane-signoff``.

What changed since run 9
------------------------

- RTL: the scoreboard's written flags are one 256-bit vector and the load network stores no constant bit (the ``rtl`` report of run 9; see ``doc/spec.rst``, "RTL freeze").
- Grid: M5 strap pairs every 2.064 um (``SHG_M5_STRAPS``, ``lane_pdn.rst``).
- The tree stage buffers every output that a flop drives (``scan_out[1]`` to ``[3]``, run 9's ``electrical`` report), and repair works to a slew margin of 15% in the tree stage and at global route (``SLEW_MARGIN`` in ``flow/shg_lane/route.mk``).

Run 15: floorplan to GDS
------------------------

Stage times on eight threads (``build/flow/stage_times.txt``): synthesis 1.5 min, floorplan 2 min, placement 7 min, clock tree 3 min, global route 7 min, detailed route 106 min (6,364 s), fill and final report 4.5 min, GDS 14 s, the three timing views 2 min.

=============================  ==========================
stage                          run 15
=============================  ==========================
cells after synthesis          21,224
hold buffers at the tree       3,044 (785 endpoints)
setup / hold after the tree    +3.9 ps / +6.0 ps
global route                   0 overflow (24.2% of resources), 76 hold buffers, setup +6.8 ps
detailed route markers         9,127, 1,257, 905, 28, 1, 1, 0 after passes 0 to 6
final setup / hold (flow)      +23.8 ps / -0.74 ps
instances without fill         26,441 (642 clock buffers, 4,711 repair buffers)
flow drop analysis             1.58 mV on VDD (0.25%), 1.29 mV on VSS (0.20%)
register clock at SS           mean 228.9 ps over 4,864 registers
=============================  ==========================

The routed lane's LEF is byte for byte the placed lane's, on which the top was floorplanned and placed (``cmp`` in ``top-cts``).

Run 16: sign-off of run 15
--------------------------

``make lane-signoff`` (every check, four jobs, 25 minutes)::

    SIGNOFF FAIL shg_lane (not signed off): 24 passed; failed: rtl, ir, slack, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.021538 hold_slack_ns=-0.000744 power_mw=24.124 ...

``rtl``, ``ir`` and ``electrical`` fail only because their pending rows no longer have anything to excuse ("nothing fails under the pending row ...: remove the row"): the new RTL proves register for register, the drop is within the lane's 0.4% share, and no pin breaks the slew limit and every port has a buffer. Those rows are gone from ``signoff/pending``. The one real miss is hold at FF in both modes::

    fail hold/func/FF: -0.000744 ns (at least 0), u_linebuf/rd_data[225]$_DFF_P_/QN to
      u_linebuf/fifo_data[3][205]$_DFF_P_/SI; 1 of 10079 endpoints miss, by 0.000744 ns in all

DRC, LVS (metal traced to the cells' pins; the kit has no LVS deck), equivalence, crossings, clocks, power, gate-level simulation and the mutant draw (two survivors, as in run 9) pass.

Run 21: ECO on the routed lane
------------------------------

``eco_repair.tcl`` on run 15's ``5_route.odb``, under ``FLOW_VARIANT=eco`` (``flow/shg_lane/eco.mk``, six threads), then the final report and GDS there. The script extracts the routed lane in a session of its own, reads that SPEF at both corners, repairs slew 10% below the limit, then setup and hold (margins 5 and 6 ps) with the changed nets estimated on their own global routes, places only new cells (the rest locked), takes the wires off every net whose pins changed, routes globally and in detail again, and fills. Its report (``6_1_eco.rpt``)::

    cells added        52 (slew 4, hold 48)
    nets rerouted      102
    router attempts    1
    router markers     0
    corner   stage     setup ps    hold ps  slew over   worst slew
    slow     routed        23.8       13.0          0   312.8/320
    slow     eco           23.5       15.4          0   288.0/320
    fast     routed       166.0       -0.7          0   312.9/320
    fast     eco          165.9        5.5          0   280.6/320

The detailed router went through the whole lane again: 696, 479, 476 and 0 markers after passes 0 to 3 (M1 and M2 spacing beside the new cells until the third pass), 55 minutes on six threads beside the top's route. The report of that run counted the slew buffers as -34,863, because fill came out after the snapshot of the routed cells; the script now removes fill first. The final report (``6_timing.rpt``, the flow's extraction at each corner) reads setup +23.5 ps and hold +5.5 ps.

``make lane-eco`` is the same step in the lane's own build (between ``lane-route`` and ``lane-final``); it has not run there yet, so the top of runs 17 to 20 stands on run 15's lane without the ECO.

Run 22: sign-off of run 21
--------------------------

``signoff run signoff/shg_lane.toml -D variant=eco -j 4 --record`` (every check, 24 minutes)::

    SIGNOFF PASS shg_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=24.133 period_ns=0.909 setup_slack_ns=0.024462 hold_slack_ns=0.004202 ...

Setup +24.5 ps at SS and hold +4.2 ps at FF in both modes; static drop 0.26% on VDD and 0.21% on VSS (1.79 and 1.47 mV, at a clock buffer in the centre channel, against 0.4%); worst slew 0.288 ns against 0.32 ns; DRC (36 of the die's 140 windows, as the deck draws them), LVS, equivalence, gate-level simulation at every corner and the mutant draw pass. The mutant draw left one survivor, the read-data register load of ``shg_linebuf.sv`` line 173 described in the README. ``runs/signoff.csv`` holds this run's figures.

Runs 23 and 24: the ECO in the lane's own build
-----------------------------------------------

``make lane-clock`` on eight threads took run 15's routed lane through ``lane-eco``, the final report, GDS, the three timing views and the clock arrival (run 23). The ECO added the same 52 cells as run 21 and its report is the same line for line; the detailed router's four passes took 69 minutes (``6_1_eco`` 4,167 s in ``build/flow/stage_times.txt``). The final report reads setup +23.5 ps at SS and hold +5.5 ps at FF, and the mean register clock arrival is 229.2 ps (228.9 ps before the ECO).

``make lane-signoff`` (run 24, four jobs, 30 minutes)::

    SIGNOFF PASS shg_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=24.133 period_ns=0.909 setup_slack_ns=0.024462 hold_slack_ns=0.004202 ...

The figures equal run 22's, and ``runs/signoff.csv`` holds them. The top of runs 25 to 27 stands on this lane.

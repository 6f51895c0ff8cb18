Runs
====

One row for each flow run that decided something. Slack is at the slow corner (SS) for setup and the fast corner (FF) for hold, in ps. Before the clock tree, clocks are ideal and hold is not judged. Overflow is the global placer's final overflow before routing and the global router's after it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - 1
     - shg_lane
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,878 um2 cells, 21,247 cells
     - ``synth_counts.txt``
   * - 2
     - shg_lane
     - detailed placement
     - 0 (worst +53.7)
     - 0
     - not judged (ideal clock)
     - 0.19
     - 
     - 6,060 um2, 51% of the core
     - ``lane_place.rst``
   * - 3
     - shg_lane
     - clock tree (stock settings), stopped
     - 
     - 
     - -291.7 after 4,690 hold buffers
     - 
     - 
     - 
     - ``lane_cts_stock.rst``
   * - 4
     - shg_top
     - detailed placement, lanes as placed-lane views
     - -244.9
     - -1,620
     - not judged (ideal clock)
     - 0.25 (25.4% of tiles)
     - 
     - 107,967 um2, 61% of the core
     - ``top_place.rst``
   * - 5
     - shg_lane
     - clock tree, designed (SRAM clock pins joined after the tree)
     - 0 (worst +15.0)
     - 0
     - +5.6 after 4,922 hold buffers
     - 
     - 
     - +5.7% in hold buffers
     - ``lane_cts_route.rst``
   * - 6
     - shg_lane
     - global route, then detailed route
     - 0 (worst +6.3)
     - 0
     - repaired, 219 more buffers
     - 0 on every layer
     - 2 router markers (M4 spacing at the stacked banks)
     - 
     - ``lane_cts_route.rst``
   * - 7
     - shg_lane
     - floorplan to detailed route, banks 2.16 um apart, chains ordered by leaf after the tree
     - 0 (worst +0.2 at global route)
     - 0
     - repaired, 3,385 + 337 hold buffers
     - 0 on every layer
     - 0 router markers
     - 
     - ``lane_signoff.rst``
   * - 8
     - shg_lane
     - fill, final report, GDS, views for SS, TT and FF
     - 0 (worst +9.3)
     - 0
     - +0.2
     - 
     - 
     - 3,739 um2 cells, 55% of the core with the banks
     - ``lane_signoff.rst``
   * - 9
     - shg_lane
     - ``signoff run``, every check
     - +6.3 (sign-off)
     - 0
     - +1.6 (sign-off)
     - 
     - DRC and LVS pass
     - 3,696 um2 cells
     - ``lane_signoff.rst``: fails ir, electrical, rtl
   * - 10
     - shg_top
     - placement with fences, clock tree with the lane trunk and balance
     - -90.1
     - -924
     - +2.4 after 4,129 hold buffers
     - 
     - 
     - 51,656 cells after the tree
     - ``top_route.rst``
   * - 11
     - shg_top
     - global route, layers derated by 15%
     - see ``top_route.rst``
     - 
     - 
     - 0 on every layer (26.8% of resources)
     - 
     - 
     - ``top_route.rst``

   * - 12
     - shg_top
     - clock tree, late branches moved up before the balance
     - -57.5
     - -171
     - +2.4 after 1,409 hold buffers
     - 
     - 
     - 
     - ``top_route.rst``
   * - 13
     - shg_top
     - global route of run 12
     - -337 on global routes
     - -23,305
     - -221 on global routes
     - 0 on every layer (26.7% of resources)
     - 
     - 
     - ``top_route.rst``
   * - 14
     - shg_top
     - detailed route (first pass only), fill, final report, GDS
     - -371.8
     - -43,891
     - -221.0
     - 
     - 49,258 router markers
     - 51,360 cells besides the lanes
     - ``top_route.rst``
   * - 15
     - shg_lane
     - synthesis to GDS and views, new RTL and grid, output buffers, slew margin
     - +23.8
     - 0
     - -0.74
     - 0 (24.2% of resources)
     - 0 router markers after six passes
     - 26,441 instances besides fill
     - ``lane_rebuild.rst``
   * - 16
     - shg_lane
     - ``signoff run`` of run 15, every check
     - +21.5 (sign-off)
     - 0
     - -0.74 (sign-off)
     - 
     - DRC and LVS pass
     - 3,655 um2 cells
     - ``lane_rebuild.rst``: fails slack (hold) only
   * - 17
     - shg_top
     - placement on the placed lane's views (77.76 um strip), clock tree with trunk repeaters
     - -152.0
     - -298
     - +0.8 after 4,480 hold buffers
     - 0.19 (placement)
     - 
     - 
     - ``top_rebuild.rst``
   * - 18
     - shg_top
     - global route, M2 and M3 held back by 40% and 30%
     - -508 on global routes
     - -44,473
     - -345 on global routes
     - 0 on every layer (29.5% of resources)
     - 
     - 
     - ``top_rebuild.rst``
   * - 19
     - shg_top
     - detailed route (first pass only), fill, final report, GDS
     - -573.8
     - -57,588
     - -332.3
     - 
     - 34,180 router markers
     - 51,799 instances besides the lanes, fill and taps
     - ``top_rebuild.rst``
   * - 20
     - shg_top
     - ``signoff run`` of run 19, every check; drc stopped after 66 of 383 windows
     - see ``top_rebuild.rst``
     - 
     - 
     - 
     - 
     - 
     - ``top_rebuild.rst``: fails
   * - 21
     - shg_lane
     - ECO on run 15's routed lane (scratch variant), final report, GDS
     - +23.5
     - 0
     - +5.5
     - 
     - 0 router markers after four passes
     - 52 cells added
     - ``lane_rebuild.rst``
   * - 22
     - shg_lane
     - ``signoff run`` of run 21 (``-D variant=eco``), every check
     - +24.5 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 
     - DRC and LVS pass
     - 3,660 um2 cells
     - ``lane_rebuild.rst``: SIGNOFF PASS
   * - 23
     - shg_lane
     - ``make lane-clock``: the ECO in the lane's own build, final report, GDS, views
     - +23.5
     - 0
     - +5.5
     - 
     - 0 router markers after four passes
     - 52 cells added (as run 21)
     - ``lane_rebuild.rst``
   * - 24
     - shg_lane
     - ``make lane-signoff`` of run 23, every check
     - +24.5 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 
     - DRC and LVS pass
     - 3,660 um2 cells
     - ``lane_rebuild.rst``: SIGNOFF PASS
   * - 25
     - shg_top
     - floorplan, placement, clock tree (clusters of 8), global route
     - -91.6 (tree)
     - 
     - +2.6 (tree)
     - 0.195; 0
     - 
     - 4,533 hold buffers
     - ``top_clock_tree.rst``
   * - 26
     - shg_top
     - detailed route (first pass only), fill, final report, GDS
     - -364.4
     - -28,381
     - -206.7
     - 
     - 27,602 router markers
     - 
     - ``top_clock_tree.rst``
   * - 27
     - shg_top
     - ``signoff run`` of run 26, every check
     - see ``top_clock_tree.rst``
     - 
     - 
     - 
     - 
     - 
     - ``top_clock_tree.rst``: fails
   * - 28
     - shg_top
     - floorplan (west band 44 um), placement at a density of 0.35, clock tree (trunk 60 um above the lanes), global route with the balance on its routes
     - -82.1 (tree)
     - 
     - +2.8 (tree)
     - 0.193; 0
     - 
     - 4,052 hold buffers; 2 balance buffers after global routing
     - ``top_spread.rst``
   * - 29
     - shg_top
     - detailed route (first pass only), fill, final report, GDS
     - -298.2
     - -5,870
     - -155.7
     - 
     - 22,111 router markers
     - 
     - ``top_spread.rst``
   * - 30
     - shg_top
     - ``signoff run`` of run 29, every check
     - see ``top_spread.rst``
     - 
     - 
     - 
     - 
     - 
     - ``top_spread.rst``: fails
   * - 31
     - shg_top
     - floorplan with the M8/M9 mesh and row-end M5 pairs, placement at a density of 0.30 with one free site beside each cell, clock tree, global route with the balance, detailed route (first pass only), fill, final report, GDS
     - -212.2
     - -2,440
     - -171.2
     - 0.099; 0
     - 23,528 router markers
     - 3,795 hold buffers; 4 balance buffers after global routing
     - ``top_mesh.rst``
   * - 32
     - shg_top
     - ``signoff run`` of run 31, every check but ``routing`` and ``drc`` (stopped)
     - see ``top_mesh.rst``
     - 
     - 
     - 
     - 
     - 
     - ``top_mesh.rst``: ir passes (1.31%, 1.48%)
   * - 33
     - shg_top
     - detailed route to convergence on run 31's global routes, fill, final report, GDS
     - -203.6
     - -2,197
     - -166.2
     - 0.099; 0
     - 0 router markers after 7 passes
     - 3,795 hold buffers; 4 balance buffers after global routing
     - ``top_converged.rst``
   * - 34
     - shg_top
     - ``signoff run`` of run 33, every check
     - see ``top_converged.rst``
     - 
     - 
     - 
     - 
     - 
     - ``top_converged.rst``: routing, drc and lvs pass their items; slack, electrical and clocks open
   * - 35
     - shg_top
     - placement and clock tree as run 31 (rebuilt on a new machine), global route with the balance, register moves to nearby leaves and repair on the global routes
     - -196.2 (global routes)
     - -3,402 (global routes)
     - -34.5 (global routes)
     - 0.099; 0
     - 
     - 3,795 hold buffers after the tree; 4 balance buffers; 79 registers moved; 5,216 repair cells (1,480 slew, 2,273 hold buffers)
     - ``top_grt_repair.rst``
   * - 36
     - shg_top
     - detailed route to convergence on run 35's global routes, fill, final report, GDS
     - -192.5
     - -8,000
     - -50.8
     - 0.099; 0
     - 0 router markers after 7 passes
     - as run 35
     - ``top_grt_repair.rst``
   * - 37
     - shg_top
     - ``signoff run`` of run 36, every check
     - see ``top_grt_repair.rst``
     - 
     - 
     - 
     - 
     - 
     - ``top_grt_repair.rst``: routing, drc, lvs and ir pass; slack, electrical and clocks open; levels failed until the lane's own sign-off (run 38)
   * - 38
     - shg_lane
     - ``signoff run`` of the lane rebuilt on a new machine (as run 23), every check; then the top's ``levels`` alone
     - +24.5
     - 0
     - +4.2
     - 
     - 
     - 
     - ``top_grt_repair.rst``: SIGNOFF PASS; the top's levels passes
   * - 39
     - shg_top
     - global route with late branches moved up the tree and each repair step legalised (commit 32ae453); not routed
     - -97.5
     - 
     - -122.8
     - 0
     - 
     - as run 35 with 5,098 repair cells
     - ``top_closure.rst``: setup better, hold worse than run 35; taken out again (commit 6019c49)
   * - 40
     - shg_top
     - ``signoff run --only power,ir,levels`` of run 36 after the lane's own sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - ``top_closure.rst``: 227.3 mW with the lanes' 193.1 mW; drop 1.31% VDD, 1.48% VSS
   * - 41
     - shg_top
     - clock tree with the port-fed clock gates cloned for every 16 registers (trial, ``FLOW_VARIANT=dev6``)
     - -50.3
     - 
     - 
     - 
     - 
     - 5,107 hold buffers (3,795 without clones)
     - ``top_closure.rst``: not kept
   * - 42
     - shg_lane
     - kit ECO on the frozen lane (``make lane-kit-eco``), final report, GDS, views
     - +9.1
     - 0
     - +5.3
     - 
     - 685 router markers, not converged
     - 2,625 cells added, 2,618 resized (21.0%)
     - ``lane_kit_eco.rst``
   * - 43
     - shg_top
     - the top's ECO on run 36's route (``top_eco.tcl``, ``FLOW_VARIANT=dev8``)
     - -200.5
     - 
     - -0.2
     - 
     - 1,760 router markers, stalled
     - 3,938 cells added, 82 resized
     - ``top_closure.rst``: not taken into the flow
   * - 44
     - shg_top
     - ``signoff run`` of run 36, every check, after the lane's sign-off of run 38
     - -171.7
     - -7,769
     - -50.8
     - 
     - drc passes (388 of 1,936 windows)
     - 
     - ``top_closure.rst``: SIGNOFF OPEN; slack, clocks and electrical open, as in pending
   * - 45
     - shg_lane
     - ``signoff run`` of the ECO'd lane (run 42) with ``signoff/shg_lane_eco.toml``
     - +8.2
     - 0
     - +5.3
     - 
     - 
     - 
     - ``lane_kit_eco.rst``: SIGNOFF PASS
   * - 46
     - shg_lane
     - kit ECO with every signal net routed from the global routes (``make lane-kit-eco``)
     - +10.8
     - 0
     - +4.7
     - 
     - 0 router markers after seven passes
     - 2,625 cells added, 2,618 resized (21.0%)
     - ``eco_route.rst``
   * - 47
     - shg_top
     - the top's ECO in ``top-final``, beside run 46's router
     - 
     - 
     - 
     - 
     - 
     - 
     - ``eco_route.rst``: killed for memory
   * - 48
     - shg_top
     - the top's ECO in ``top-final`` on run 36's route, alone
     - 
     - 
     - 
     - 
     - 26,661 markers after the first pass
     - 4,820 cells added, 131 resized (the ECO's log)
     - ``eco_route.rst``: cut off in the router's second pass
   * - 49
     - shg_lane
     - ``signoff run`` of run 46 with ``signoff/shg_lane_eco.toml``
     - +10.3
     - 0
     - +4.7
     - 
     - 
     - 
     - ``eco_route.rst``: SIGNOFF PASS
   * - 50
     - shg_lane
     - frozen lane rebuilt on a new machine (``make lane-abstract``, ``lane-clock``, 12 threads)
     - 
     - 
     - 
     - 
     - repair ECO 696, 479, 476, 0 markers, as in run 23
     - 
     - ``kit_eco_clock.rst``
   * - 51
     - shg_lane
     - ``make lane-signoff`` on run 50
     - +24.5
     - 0
     - +4.2
     - 
     - 
     - 
     - ``kit_eco_clock.rst``: SIGNOFF PASS, runs 24 and 38 to the last digit
   * - 52
     - shg_top
     - placement, tree and global-route stage rebuilt (``make top-grt``)
     - -196.2 on global routes
     - 
     - -34.5 on global routes
     - 0
     - 
     - 5,216 cells added by the repair
     - ``kit_eco_clock.rst``: run 35's log line for line
   * - 53
     - shg_lane
     - kit ECO on run 50 (``kit_eco.tcl`` of 4819dd5, 8 threads)
     - +13.8
     - 0
     - -0.7
     - 
     - 0 router markers after seven passes
     - 2,625 added, 2,618 resized (21.0%)
     - ``kit_eco_clock.rst``
   * - 54
     - shg_lane
     - ``signoff run`` of run 53 with ``signoff/shg_lane_eco.toml``
     - +9.8
     - 0
     - -0.7
     - 
     - 
     - 
     - ``kit_eco_clock.rst``: SIGNOFF FAIL on slack
   * - 55
     - shg_lane
     - kit ECO with the clock wiring kept (12 threads)
     - +13.8
     - 0
     - -1.8
     - 
     - 0 router markers after seven passes
     - 2,625 added, 2,618 resized (21.0%)
     - ``kit_eco_clock.rst``
   * - 56
     - shg_lane
     - ``signoff run`` of run 55 with ``signoff/shg_lane_eco.toml``
     - +11.5
     - 0
     - -1.8
     - 
     - drc passes (sampled windows)
     - 
     - ``kit_eco_clock.rst``: SIGNOFF FAIL on slack, in pending
   * - 57
     - shg_top
     - detailed route of run 52 (12 threads), then its timing read on extracted parasitics
     - -192.4
     - -8.0 ns
     - -50.8
     - 
     - 0 router markers after seven passes (24,480 in the first)
     - 1.82 m wire, 764,601 vias
     - ``kit_eco_hold.rst``: repeats run 36
   * - 58
     - shg_top
     - global-route stage with the port registers aimed at the mean of every register, stopped before its repair (trial, ``FLOW_VARIANT=dev13r``)
     - 
     - 
     - 
     - 
     - 
     - port registers -6.1 to +82.1 ps about the mean (run 52: -6.4 to +83.3)
     - ``kit_eco_hold.rst``: not kept
   * - 59
     - shg_lane
     - hold stage on run 55's routed kit ECO (trial, ``FLOW_VARIANT=dev13h``, 3 threads)
     - +13.7
     - 0
     - +5.7
     - 
     - 0 router markers (second attempt, after DRT-1231)
     - 7 hold buffers
     - ``kit_eco_hold.rst``
   * - 60
     - shg_lane
     - kit ECO with the hold stage in the flow (``make lane-kit-eco KIT_THREADS=12``)
     - +13.7
     - 0
     - +5.7
     - 
     - 0 router markers in both stages
     - 2,632 added, 2,618 resized (21.0%)
     - ``kit_eco_hold.rst``
   * - 61
     - shg_lane
     - ``signoff run`` of run 60 with ``signoff/shg_lane_eco.toml``
     - +10.1
     - 0
     - +5.5
     - 
     - drc passes (sampled windows)
     - 
     - ``kit_eco_hold.rst``: SIGNOFF PASS
   * - 63
     - both
     - frozen lane rebuilt to its views and clock arrival (``make lane-abstract``, ``lane-clock``, 12 threads), top placed
     - +23.5 (lane)
     - 0
     - +5.5 (lane)
     - 
     - 0 router markers (lane)
     - 52 cells in the lane's repair ECO, as run 23
     - ``top_clock_split.rst``
   * - 64
     - shg_top
     - global-route stage with hold buffers taken out and each repair step legalised (commit f7e3068), stopped in its setup repair
     - -130.9 on global routes
     - 
     - -204.4 on global routes
     - 0
     - 
     - no hold buffer to take out
     - ``top_clock_split.rst``: stopped for run 66
   * - 65
     - shg_top
     - tree and global-route stage with the upper clock nets split, stopped before the repair (trial, ``FLOW_VARIANT=dev14s``)
     - -93.5 on global routes
     - 
     - -42.3 on global routes
     - 0
     - 
     - 49 split buffers; port registers 650.9 to 699.9 ps
     - ``top_clock_split.rst``: taken into the flow
   * - 66
     - shg_top
     - tree and global-route stage with the split (``make top-grt``, commit c597c0d)
     - -20.9 on global routes
     - 
     - -0.9 on global routes
     - 0
     - 
     - 4,636 repair cells; 102 slew faults at SS
     - ``top_clock_split.rst``
   * - 67
     - shg_top
     - global-route stage of ff51ba9 on run 64's tree (control, ``FLOW_VARIANT=dev14c``)
     - -196.2 on global routes
     - 
     - -34.5 on global routes
     - 0
     - 
     - 5,216 repair cells, as run 52
     - ``top_clock_split.rst``: repeats run 52
   * - 68
     - shg_lane
     - kit ECO with its hold stage (``make lane-kit-eco KIT_THREADS=12``)
     - +13.7
     - 0
     - +5.7
     - 
     - 0 router markers in both stages
     - 2,632 added, 2,618 resized (21.0%)
     - ``top_clock_split.rst``: repeats run 60
   * - 69
     - shg_lane
     - ``make lane-kit-signoff``: frozen and ECO'd lane, every check
     - +24.5; +10.1
     - 0
     - +4.2; +5.5
     - 
     - drc passes (sampled windows)
     - 
     - ``top_clock_split.rst``: SIGNOFF PASS at both
   * - 70
     - shg_top
     - detailed route of run 66 (12 threads), then its timing read on its own extraction
     - -36.8
     - -0.24 ns
     - -21.9
     - 
     - 0 router markers after six passes (23,311 in the first)
     - 1.80 m wire, 752,029 vias; 457 slew faults at SS
     - ``top_clock_split.rst``
   * - 71
     - shg_top
     - the top's ECO on run 70 in ``make top-final`` (full route from the global routes)
     - -125.3
     - 
     - -7.9
     - 
     - 0 router markers after eight passes
     - 3,719 cells added (slew 1,627, hold 2,088), 76 resized; 13 slew faults at SS
     - ``top_clock_split.rst``: setup lost 88 ps, open
   * - 72
     - shg_top
     - ``make top-signoff`` on run 71, stopped after 24 checks for memory
     - -125.3
     - -0.30 ns
     - -7.6
     - 
     - routing and drc not reached
     - 13 slew faults at SS; port skew 48.4 ps at SS, 72.3 ps at FF
     - ``top_eco_passes.rst``
   * - 73
     - shg_top
     - the top's ECO in two passes on run 70 (setup repair keeps its buffers; second pass on its own extraction, changed nets routed alone), ``make top-final``
     - -6.2
     - 
     - +1.6
     - 
     - 0 router markers (first pass seven passes, second pass seven passes on 539 nets)
     - 3,974 cells added (3,719 and 255), 114 resized; 4 slew faults at SS (own extraction)
     - ``top_eco_passes.rst``
   * - 74
     - shg_top
     - ``make top-signoff`` and ``make flat-timing`` on run 73
     - -13.1
     - -0.11 ns
     - met
     - 
     - routing, lvs, ir and drc (388 of 1,936 windows) pass
     - 4 slew faults at SS; port skew met at SS, 59.1 ps at TT, 68.9 ps at FF; flat timing -28.8 ps setup, -3.5 ps hold
     - ``top_eco_passes.rst``
   * - 75
     - shg_top
     - ``make top-kit-eco`` on run 73, first stage (kit swaps, repair, every signal net routed again); second stage started
     - -115.3
     - 
     - -8.6
     - 
     - 0 router markers after seven passes (first stage)
     - 330 AOI and OAI gates swapped, 933 cells added, 362 resized; 2.18% of the top's cells changed, 16.65% of the block's (interim); 1.14 ns slew at one pin
     - ``top_eco_passes.rst``: second stage then took setup to -27.2 ps, hold -8.3 ps, 3.0% changed
   * - 76
     - shg_lane
     - ``make lane-abstract`` and ``make lane-clock`` on a fresh build folder (same RTL and flow)
     - +23.5
     - 
     - +5.5
     - 
     - 0 router markers (route and ECO)
     - 52 cells added by the ECO, as in run 69; clock arrival 229.2 ps
     - ``rtl_repair.rst``
   * - 77
     - shg_top
     - ``make top-place`` of the repaired RTL (commit ac8ce0e)
     - +21.8 (ideal clock, development script)
     - 0
     - not judged (ideal clock)
     - 
     - 
     - 31,433 cells at synthesis besides the lanes (33,781 before)
     - ``rtl_repair.rst``
   * - 78
     - shg_top
     - ``signoff run --only lock,design,bench,mutants,coverage`` on the repaired RTL
     - 
     - 
     - 
     - 
     - 
     - bench, coverage and mutants pass; six survivors
     - ``rtl_repair.rst``
   * - 79
     - shg_top
     - ``make top-grt`` of the repaired RTL, stopped by the end of the session in the repair on global routes
     - -79.9 after the tree (placement parasitics); -335.5 at the start of the repair
     - 
     - -0.8 after the tree; -170.4 at the start of the repair
     - 
     - 
     - 3,693 hold buffers at the tree; 3,119 slew faults at SS at the start of the repair
     - ``rtl_repair.rst``
   * - 80
     - shg_top
     - ``signoff run --only lock,design,bench,mutants,coverage`` with the bench's tests for mutants 96 and 102
     - 
     - 
     - 
     - 
     - 
     - bench, coverage and mutants pass; survivors 9, 12, 94 and 109, none visible at a port
     - ``rtl_repair.rst``
   * - 81
     - shg_lane
     - ``make lane-abstract``, ``make lane-clock`` on a new machine
     - +23.5 (ECO, own extraction)
     - 
     - +5.5
     - 0
     - 0
     - as runs 23, 50, 69 and 76
     - ``rtl_repair.rst``
   * - 82
     - shg_top
     - top bench ``workload`` with private probes, both RTLs, seeds 1 to 12
     - 
     - 
     - 
     - 
     - 
     - ``sheet_cycles`` rise traced to the end of a job; no credit lost
     - ``rtl_repair.rst``
   * - 83
     - shg_lane
     - ``make lane-signoff`` of run 81
     - +24.5
     - 0
     - +4.2
     - 
     - 0
     - SIGNOFF PASS, run 69's figures
     - ``rtl_repair.rst``
   * - 84
     - shg_top
     - as run 79, stopped in the repair on global routes; paths read with propagated clocks on fresh global routes
     - -335.5 at the start of the repair; -415.0 before the balance
     - -48.6 ns before the balance
     - -170.4 at the start of the repair
     - 0
     - 
     - hop registers up to 350 um from their slices; lanes 2 and 3's ``xin`` paths worst
     - ``rtl_repair.rst``
   * - 85
     - shg_top
     - hop registers kept in synthesis and fenced in the middle of each pair; stopped in global routing
     - -143.4 after the tree
     - 
     - 
     - not converged after 19 of 30 extra iterations
     - 
     - 7,102 hold buffers at the tree
     - ``rtl_repair.rst``
   * - 86
     - shg_top
     - hop registers fenced at the pair boundaries (commit 489c28f), ``make top-grt``
     - -156.3 after the tree; -389.7 at the start of the repair
     - 
     - +1.9 after the tree; -184.3 at the start of the repair
     - 0
     - 
     - hop paths -198.8 ps before the balance (-415.0 in run 84); register tree 170 ps later than in run 84, untraced
     - ``rtl_repair.rst``
   * - 87
     - shg_top
     - trial: kept hop registers without the boundary columns, to the end of the tree stage
     - -64.3 after the tree
     - 
     - +1.8 after the tree
     - 
     - 
     - register tree as before (top registers 560.8 to 595.1 ps); 52 latency buffers
     - ``rtl_repair.rst``
   * - 88
     - shg_top
     - trial: boundary columns with a clock gate for each column, to the end of the tree stage
     - -166.4 after the tree
     - 
     - -1.9 after the tree
     - 
     - 
     - register tree late as in run 86 (766.2 ps); 100 latency buffers; not kept
     - ``rtl_repair.rst``
   * - 89
     - shg_top
     - clock gates paired within 30 um (commit e22d88a), ``make top-grt``, then ``top-final`` to the ECO's first pass
     - -50.4 after the tree; -27.9 at the end of the repair on global routes
     - 
     - +3.8 after the tree; -132.2 at FF at the end of the repair
     - 0
     - 0 after detailed routing
     - 30 latency buffers (88 in run 86); ECO stopped in its first pass
     - ``rtl_repair.rst``
   * - 90
     - shg_top
     - trial: the DMA slice's launch registers in a column between lanes 0 and 1, to the end of the tree stage
     - -128.5 after the tree
     - 
     - +1.9 after the tree
     - 
     - 
     - launch paths -232.4 before the balance on global routes (-322.7 in run 89); not kept
     - ``rtl_repair.rst``
   * - 91
     - shg_top
     - clock buffers 50 um above the lanes (commit 8b588e3), ``make top-grt`` in a copy
     - -42.1 after the tree; -16.7 at the end of the repair on global routes
     - 
     - +2.0 after the tree; -0.4 at FF at the end of the repair
     - 0
     - 
     - 129 late registers on global routes (1,581 in run 89)
     - ``rtl_repair.rst``
   * - 92
     - shg_top
     - ``make top-route`` on run 91, then ``top-final`` into the ECO's first pass (stopped)
     - -83.3 at SS on the routed extraction, before the ECO
     - -1.07 ns
     - -19.0 at SS, -17.1 at FF
     - 
     - 0 after detailed routing
     - 335 slew faults at SS; ECO not finished
     - ``rtl_repair.rst``
   * - 93
     - shg_top
     - ``make top-final`` on run 92 (clone names made flat, commit e4c1ecc): ECO in two passes, final report, GDS
     - -56.3 at SS (final report); -42.9 after the first pass
     - -0.151 ns
     - +2.7 (final report); +15.8 at SS and +2.7 at FF after the second pass
     - 
     - first pass 0 markers; second pass reported 1,859 stale markers of a stopped attempt (no short in a fresh check)
     - 0 slew faults after the second pass; 1,766 cells added in all
     - ``rtl_repair.rst``
   * - 94
     - shg_lane
     - ``make lane-kit-eco KIT_THREADS=3`` on the frozen lane signed off in run 83
     - +13.7 at SS after the hold stage
     - 
     - +5.7 at FF after the hold stage
     - 
     - 0 markers in both stages
     - 2,632 added, 2,618 resized, 21.0% of 25,001, as in run 68
     - ``rtl_repair.rst``
   * - 95
     - shg_lane
     - ``signoff run signoff/shg_lane_eco.toml`` on run 94
     - +10.1
     - 
     - +5.5
     - 
     - pass
     - SIGNOFF PASS shg_lane_eco
     - ``rtl_repair.rst``
   * - 96
     - shg_top
     - ``make top-signoff`` on run 93
     - -56.3 at SS, 9 endpoints
     - -0.151 ns
     - +2.3 at FF
     - 
     - routing and DRC pass
     - SIGNOFF FAIL: gatesim (bench checked the fabric reset one synchronizer too early), electrical (row with nothing under it); open: slack, clocks (clock slew 151.6 ps at TT); port skew met at every corner
     - ``rtl_repair.rst``
   * - 97
     - shg_top
     - ``make top-targets``, ``scan-shift-top``, ``reset-xcheck``, ``flat-timing`` on run 93
     - -56.3 at SS, flat
     - 
     - -4.7 at FF, flat
     - 
     - 
     - targets, scan shift and (with commit 90b23de) the reset check pass; SLVT 16.2% of 57,973 cells
     - ``rtl_repair.rst``
   * - 98
     - shg_top
     - ``signoff run --only bench,gatesim`` with the bench fix (commit 6a32976)
     - 
     - 
     - 
     - 
     - 
     - bench 16 of 16, gatesim 24 of 24 pass (partial run)
     - ``rtl_repair.rst``
   * - 99
     - shg_top
     - ``signoff run signoff/shg_top.toml`` on run 93 with the bench fix (commit 6a32976)
     - -56.3 at SS, 9 endpoints
     - -0.151 ns
     - +2.3 at FF
     - 
     - routing and DRC pass
     - SIGNOFF OPEN: slack, clocks (clock slew 151.6 ps at TT, 953 pins); every other check passes
     - ``rtl_repair.rst``
   * - 100
     - shg_top
     - trial: leaf clock buffers left by their registers in the tree stage, to the end of the tree stage in a copy
     - -41.9 after the tree
     - 
     - +2.9 after the tree
     - 
     - 
     - 0 leaf nets with their buffer over 30 um from their registers (123 in runs 91 to 99); on global routes port registers spread 106 ps (27 ps in run 91), 226 late registers (129); not kept
     - ``rtl_repair.rst``
   * - 101
     - shg_top
     - ``make top-final TOP_THREADS=12`` on run 92 with leaf buffers in the ECO and routes in sessions of their own (commits 9e101b8, 3bdb987)
     - -35.6 at SS
     - 
     - +4.3 at FF
     - 
     - 0 markers in both passes
     - 354 leaf buffers on 314 leaves; second pass routed its 906 changed nets alone after one stop on a pin without an access point
     - ``rtl_repair.rst``
   * - 102
     - shg_top
     - ``make top-signoff SIGNOFF_JOBS=12`` on run 101
     - -35.6 at SS, 4 endpoints
     - -0.070 ns
     - +3.5 at FF
     - 
     - routing and DRC pass
     - SIGNOFF FAIL: clocks on its pending row alone (clock slew 48.0 ps at TT, port skew 36.8 ps at most); open: slack
     - ``rtl_repair.rst``
   * - 103
     - shg_top
     - ``make top-targets``, ``scan-shift-top``, ``reset-xcheck``, ``flat-timing``, ``handoff-top``, ``kit-update`` on run 101
     - -35.6 at SS, flat
     - 
     - -4.7 at FF, flat
     - 
     - 
     - targets, scan shift and the reset check pass; SLVT 16.1% of 58,431 cells; 362 banned cells
     - ``rtl_repair.rst``
   * - 104
     - shg_top
     - ``make top-signoff SIGNOFF_JOBS=12`` on run 101 with the pending row ``shg_top:clocks`` removed
     - -35.6 at SS, 4 endpoints
     - -0.070 ns
     - +3.5 at FF
     - 
     - routing and DRC pass
     - SIGNOFF OPEN: slack; every other check passes, the clocks included (clock slew 48.0 ps at TT)
     - ``rtl_repair.rst``
   * - 105
     - shg_top
     - ``make top-final TOP_THREADS=12`` on run 101's second pass, third ECO stage, first version (``6_1_eco3``)
     - +0.7 at SS, own extraction
     - 
     - -6.0 at FF, own extraction
     - 
     - router 0 markers
     - 29 cells added, 95 nets changed; hold miss at a scan input behind two clock buffers; not signed off
     - ``rtl_repair.rst``
   * - 106
     - shg_top
     - ``make top-final TOP_THREADS=12`` on run 101's second pass, third ECO stage with later clock gates (``6_1_eco3``)
     - +2.4 at SS, own extraction
     - 
     - -3.8 at FF, own extraction
     - 
     - router 0 markers
     - 67 cells added, 3 gates resized, 126 nets changed; hold misses at scan inputs behind two later gates
     - ``rtl_repair.rst``
   * - 107
     - shg_top
     - a fourth run of the script on run 106 (``6_1_eco4``), twice
     - 
     - 
     - 
     - 
     - 
     - stopped in the resizer both times (segmentation fault in setup repair; RSZ-0074 in slew repair); no database
     - ``rtl_repair.rst``
   * - 108
     - shg_top
     - ``make top-signoff SIGNOFF_JOBS=12`` on run 106
     - +2.4 at SS
     - 
     - -3.8 at FF, 9 endpoints
     - 
     - routing and DRC pass
     - SIGNOFF FAIL: clocks (port skew 80.6 ps at SS, clock slew 60.181 ps at TT); open: slack (hold only)
     - ``rtl_repair.rst``
   * - 109
     - shg_top
     - ``make top-targets``, ``scan-shift-top``, ``reset-xcheck``, ``flat-timing``, ``handoff-top``, ``kit-update`` on run 106
     - -31.1 at SS, flat
     - 
     - -3.8 at FF, flat
     - 
     - 
     - targets, scan shift and the reset check pass; SLVT 16.0% of 58,498 cells; 362 banned cells
     - ``rtl_repair.rst``
   * - 110
     - shg_lane, shg_top
     - a new machine: ``make lane-abstract``, ``lane-clock`` (8 threads), ``top-place``, ``top-cts``, ``top-grt`` (8 threads), ``top-route`` (12 threads) from an empty build folder
     - lane +23.5 at SS after its ECO; top -22.9 at SS on the global routes
     - 
     - lane +5.5 at FF; top +0.6 at FF on the global routes
     - top 0 after global routing
     - lane and top routers 0 markers
     - the lane repeats run 81; the top's tree stage repeats run 91, its global-route stage differs slightly (three threads in run 91)
     - ``rtl_repair.rst``
   * - 111
     - shg_lane
     - ``make lane-signoff SIGNOFF_JOBS=4`` on run 110
     - +24.5 at SS
     - 
     - +4.2 at FF
     - 
     - pass
     - SIGNOFF PASS, every figure of run 69
     - ``rtl_repair.rst``
   * - 112
     - shg_lane kit ECO
     - ``make lane-kit-eco`` on run 110, then ``signoff run signoff/shg_lane_eco.toml``
     - +10.1 at SS
     - 
     - +5.5 at FF
     - 
     - pass
     - repeats run 94; SIGNOFF PASS, 21.0% of the cells changed
     - ``rtl_repair.rst``
   * - 113
     - shg_top
     - the revised third ECO stage up to its placement step on run 110's tree database and routed top (development reads)
     - 
     - 
     - 
     - 
     - 
     - no error; port window, leaf-slew bound and reference register seen to act; not kept
     - ``rtl_repair.rst``
   * - 114
     - shg_lane
     - the slow view's setup arc at ``xin_data[90]`` against the lane's own path (development read)
     - 
     - 
     - 
     - 
     - 
     - the views leave out the 5% derates: 17.7 ps of room more than flat on that path
     - ``rtl_repair.rst``

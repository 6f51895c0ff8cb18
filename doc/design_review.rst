Design review
=============

The plan was reviewed before any design work by engineers who had no part in it and had only the requirements and the plan. They worked concrete cases through it by hand (area and pins against the floorplan, timing budgets across boundaries and corners, clock and power plans, the line buffer's own hazards) and reported only faults they could show. A second review of the plan and requirements followed with five more cases, and later rows come from our own work on the RTL, benches and models. The plan was fixed for every row before the RTL was written, or at the commit that the row names.

Lane bench runs are ``tb/shg_lane_tb.sv +test=NAME`` and top bench runs ``tb/shg_top_tb.sv +test=NAME``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The head write waits for a cell that only a later sheet frees, while the FIFO is half full, so "reads win unless half full" gives every cycle to a write that cannot go. The sheet never loads and the cell is never freed.
     - high
     - A segment write joins arbitration only while the registered free bit of its cell is set.
     - Murphi message and pipeline models; lane ``dr1`` (input at one beat per cycle from job start, 700-cycle kernel)
   * - DR-2
     - Cell ``(b, k)`` is freed by sheet ``(b+1, ...)``, which the last band lacks, so the next image blocks at its first write to that slot (at once with ``H = 16``; with ``H = 20`` the first image never starts).
     - high
     - The last band's cells are freed when sheet ``(B-1, min(k+1, 3))`` retires, only rows inside the image are waited for, and the slot ring runs on across images.
     - Murphi models; lane ``dr2`` (two images back to back at ``H = 16`` and ``H = 20``, and ``H = 1``)
   * - DR-3
     - Whole-cell written flags make sheet ``(j, 0)`` of a DMA-fed lane wait about 208 cycles for two rows; an event model settled at 67 to 73 cycles per sheet.
     - high
     - A written flag per row in each cell.
     - lane ``workload`` (``sheet_cycles`` 49); top ``workload`` fed from the DMA
   * - DR-4
     - Credits freed after a routing change go to the new source, so the DMA gains credits it does not own and overruns a 16-entry FIFO. A routing that names one source twice doubles its credits.
     - high
     - An apply with a repeated or missing source is refused. A routing change waits until the sources it touches hold all credits and the buffers it touches are empty, and shows pending until then.
     - Murphi message model; top ``route`` run (change with beats in flight, illegal routings)
   * - DR-5
     - A fabric reset just after a request edge lets the core capture changing bits. A core reset right after a capture leaves the acknowledge high for 0.91 ns, which the fabric sees about one time in three.
     - high
     - Held copy without reset that changes only while request and synchronized acknowledge are low. Fabric reset alone keeps the core's configuration and shows ``CONFIG_DIFFERS``. Core reset alone: defaults, enables cleared, configuration sent again.
     - top ``fabric_reset`` and ``core_reset`` runs (each reset alone at each handshake phase, in mid-traffic)
   * - DR-6
     - The register file's own reset synchronizer releases one cycle late, and an AHB slave cannot stall an address phase, so a write in the first cycle after reset is lost.
     - high
     - The register file leaves reset as soon as ``fab_rst_n`` rises. Its fall passes a two-flop synchronizer, so that all registers enter reset at one edge (changed with DR-42).
     - top ``fabric_reset`` (write and read in the first cycle after reset)
   * - DR-7
     - The SRAM Liberty already carries about 3 mW of clock energy, so adding 3 mW gives 6.1 mW each and the top alone drops 3 to 4% with one feed point a bump.
     - high
     - Power on a run-time copy of the SRAM view without its power tables, plus 3 mW each. The limit is split 0.4% lane and 1.6% top. Bumps fed over their pad area, M8 and M9 sized for about 2 W/mm\ :sup:`2`.
     - not run yet: ``signoff`` ir at both levels (first full pass)
   * - DR-8
     - A four-entry sheet table caps issue-to-retire time at 256 cycles, below the stated slack: at 288 cycles a lane gives 72 cycles per sheet.
     - medium
     - Six table entries.
     - lane ``dr8`` (kernel plus drain about 250 cycles, at most 64 cycles per sheet asserted)
   * - DR-9
     - At 6 lanes the top cannot reach 4:1 with 96 x 140 um lanes and channels of at most 10 um.
     - medium
     - The lane outline is set with ``LANES`` at the first synthesis.
     - ``LANES`` is 8 (``runs/top_place.rst``); ``scripts/check_floorplan.tcl`` holds the placed top to 3.7 to 4.3 (4.12 measured)
   * - DR-10
     - Crossbar stages, destination selects and 3,700 port buffers pass the top's 14,000 instances before the register file is counted.
     - medium
     - Data registers carry no reset; the top estimate is about 20,000 with port buffers.
     - cell counts in ``runs/synth_counts.txt`` and ``runs/top_place.rst``: 33,721 top cells at synthesis, above the corrected estimate and within the size check
   * - DR-11
     - Write data not rotated: word 0 of row 1 is written to bank 0 instead of bank 1, so every tile read with ``y mod 4`` not 0 returns wrong pixels.
     - low
     - Each segment is rotated by ``r mod 4`` as it enters the write FIFO.
     - lane ``borders`` and ``workload`` against the model's vectors

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-12
     - ``xin`` carries no position, and a lane sends tiles in sheet order while a DMA would send raster rows, so the same counter scrambles one of them. With ``H = 20`` a lane sends 12 rows past the image and a DMA might send none.
     - high
     - One stream beat order for every source and both DMA streams: tiles in sheet order, every tile sent whole, ``last`` on beat 31 of each tile.
     - lane ``dr2`` and ``borders``; top ``workload`` (DMA and lane sources in one chain)
   * - DR-13
     - At the top the lanes are abstracts, so the 3 mW rule finds no SRAM and a drop analysis loads the grid with the strip alone.
     - high
     - The top's drop analysis loads each lane's supply pins with that lane's own measured power, SRAMs included, and fails on a lane that draws no current.
     - not built yet: top ir run in the first full pass
   * - DR-14
     - A core reset after the capture of an apply but before the fabric sees the acknowledge lets the core capture the old held copy again when it leaves reset. A core reset shorter than a fabric period is missed by the fabric.
     - high
     - After a core reset, ``CORE_READY`` stays low until the fabric has seen it low, dropped its request and said so; only a fresh apply is captured.
     - top ``core_reset`` (reset at each handshake phase, and a reset shorter than one ``fab_clk`` period)
   * - DR-15
     - An apply while the core is held in reset stalls the AHB data phase, so the CPU cannot reach the reset controller that would release the core.
     - high
     - Such a transfer gets the two-cycle ERROR response and has no effect; ``STATUS.CORE_READY`` can always be read.
     - top ``ahb_errors``
   * - DR-16
     - Disabling a lane in mid-image either never frees the cell its head write waits for, or drops beats without returning their credits; either way a routing change stays pending until a core reset.
     - medium
     - Disable finishes the sheets already taken, drops stored and arriving beats while returning their credits, clears the line buffer state and then shows ``IDLE``. Geometry is read only when the lane leaves idle.
     - lane ``disable``; top ``disable_route``

Own findings
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-17
     - In a partial last band the sheets can retire, and free a cell, before its rows at or below ``H`` arrive. The late row-15 write then clears the free bit of a cell that no sheet will free again, and the lane stops after its second image (found in the RTL smoke runs at ``H = 17`` and ``H = 20``).
     - high
     - A cell freed before its row 15 is written stays free, and row 15 then clears its written flags.
     - lane ``dr2`` and ``random``
   * - DR-18
     - The response to a blocked ``CTRL.APPLY`` write must be chosen in the address phase, before the write data is seen.
     - low
     - Every write to ``CTRL`` while the apply is blocked gets ERROR.
     - top ``ahb_errors``
   * - DR-19
     - A lane's credit and buffer state reaches the route control a few cycles late, so a write-back beat sent in that window after looking idle is not protected by the routing-change rule.
     - medium
     - The contract allows a route change only while the lanes it touches are disabled and idle.
     - top ``disable_route``; the race itself is not tested
   * - DR-20
     - A lane that is disabled while a request arrives took the request two cycles after ``cfg_enable`` fell (found by the lane bench).
     - medium
     - ``cfg_enable`` gates the grant from the port, so ``ld_req_ready`` stops one cycle after enable is seen low.
     - lane ``disable`` and ``random``
   * - DR-21
     - An apply that changes a lane's source and enables it in one step enables the lane while the change is pending, and a beat of the old source still on the crossbar is stored as beat 0 of the new image (found by the Murphi message model).
     - medium
     - The contract's procedure changes the route with the lanes disabled and enables them with a second apply once ``ROUTE_PENDING`` has fallen, and states the outcome of the one-step apply.
     - Murphi ``linebuf_msgs`` (fault target ``model-faults``); top ``disable_route``
   * - DR-22
     - Synthesis merged the nine equal site registers of the core reset tree into one flop, which then drove the reset of all eight lanes across the 860 um strip, against the plan's registered distribution (found in the first top synthesis: 19 flops became 3).
     - medium
     - Each site has its own reset stage instance, which the kept hierarchy does not merge.
     - top synthesis cell count (19 reset flops kept); top bench ``core_reset``

Review of the routed top
------------------------

After the first full pass at both levels, the reports, scripts and run records of the routed top were read again for faults, with nothing run. The cases below came from that reading, and each was then traced or tried in the runs that the last column names (``runs/top_closure.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-23
     - The top's power (34.3 mW) and drop (0.97% VDD, 1.23% VSS) in run 37 carry no lane current, because the rebuilt lane had no sign-off of its own yet and a hardened block's power in the top's analysis is its own run's. The command said so in a note and failed ``levels``.
     - high
     - ``make top-signoff`` waits for a lane sign-off that passed on the GDS the top reads, and runs it first otherwise. With the lanes' 8 x 24.13 mW the top draws 227.3 mW, and the drop is 1.31% VDD and 1.48% VSS against 1.6%, worst at lane 0.
     - run 40; run 44
   * - DR-24
     - Setup on the DMA's input paths (-171.7 ps in run 37) comes from hold buffers on those paths, because the port registers spread around the mean clock arrival that the port budgets count from (59.7 ps at SS, 85.3 ps at FF against 45 ps) and every input has a minimum delay of 0.
     - high
     - Traced in run 35 (``dma_in_valid`` to ``u_dma/credits_q[3]`` through six hold buffers, the register clocked 47 ps before the reference). Moving whole late branches up the tree (run 39) took setup at the end of the global-route stage from -196.2 to -97.5 ps but spread the port registers further (628.4 to 755.5 ps) and made local skew that hold repair could not mend (-122.8 ps at FF), so it was not kept. The ECO on the routed top (run 43) closed hold at FF (-50.8 to -0.2 ps) but left setup at -200.5 ps and its route stalled at 1,760 markers, so it was not kept. The miss stays open at -171.7 ps (run 44). A trial in the tree stage (``dev12p``, not kept) gave each group of at most eight port registers a leaf buffer of its own on the nearby leaf nearest the mean of every register: on placement estimates no port register stood over 45 ps at SS (-50.1 to +31.9 ps became -7.5 to +36.5 ps), but the late side at FF stayed at +44 ps, where the DMA's and the port-8 slice's clock gates carry whole late subtrees, and setup after the tree fell from -65.3 to -95.3 ps on the two port-fed gate enables; it was not judged at global route. The tree stage's re-homing aims the port registers at their own mean, about 14 ps from the mean of every register that the budgets count from; not yet changed. The cause of the padding is the register tree's last upper nets, each one buffer driving up to 22 leaf buffers over up to 170 um (``clknet_4_0__leaf`` spread its loads over 112 ps on run 57's route, with the DMA at its far end): with a buffer for each group of their loads within 25 um (``clock_split.tcl``, run 66), hold before the repair on the global routes is -42.3 ps at FF in place of -206.5 ps, and the routed top (run 70) reads setup -36.8 ps at SS with the DMA's input paths no longer among the ten worst. After the top's ECO in two passes, sign-off reads setup -13.1 ps at SS on 21 endpoints, the worst ``dma_in_data[122]`` to the port-8 slice's ``launch_data[122]`` through 11 hold buffers, and hold met at every corner (run 74). Open at -13.1 ps.
     - runs 35, 39, run 43, run 44; ``runs/kit_eco_clock.rst`` (trials); runs 65, 66, 70 (``runs/top_clock_split.rst``); runs 73, 74 (``runs/top_eco_passes.rst``)
   * - DR-25
     - The clock gates of the DMA's output load and of the port-8 slice's input see their clock 112 to 147 ps ahead of their registers (run 36), and their enables come from ``dma_out_ready`` and ``dma_in_valid`` through two gates, so they miss setup at SS by 30.8 and 21.5 ps.
     - medium
     - Clones of each gate, one for each group of 16 registers (run 41), saw their clock about 60 ps later, but the enable's wider fanout took back most of it (port-8 gate -21.1 to at best -6.9 ps) and hold buffers rose from 3,795 to 5,107, so the trial was not kept. Registering the enables at the ports needs an RTL change after the freeze and its own review; not made. Open.
     - run 41; run 44
   * - DR-26
     - The strip's leaf clock nets take the signal layers and detour to two or three times their bounding box, which drives the port skew, the 166.6 ps clock slew at lane 5's link registers and many of the hold buffers.
     - medium
     - Tried at global route against a control that repeats run 35 (``dev12n`` and ``dev12a``, not kept): double spacing for the leaf nets on M4 to M7 and double width and spacing for the upper nets, with the leaf nets routed again after the signal nets. The clock slew halved (253 to 127 ps) as the leaf wire moved to M4 and M5, but 20 upper nets came out with 857 um on M2 and M3, which spread the port registers (late side +70.8 to +155.8 ps) and cost setup (-130.9 to -425.5 ps); that cause is not traced. On the control the leaf nets run 1.37 times their half perimeter at the median and 2.18 at worst. The next trial is the upper nets' rule alone. The upper nets of the last level are now split by a buffer for each group of their loads within 25 um (run 66): the port registers after the moves on the global routes lie between 650.9 and 699.9 ps, against 638.3 to 728.0 ps. Sign-off on the new tree after the top's ECO (run 74): port skew met at SS, 59.1 ps at TT (72 of 299 port registers over) and 68.9 ps at FF (180 over), all on the late side, and a clock slew of 71.3 ps at one pin at TT. The latest port register's arrivals at SS, TT and FF fit a clock path with about 115 ps more corner-independent wire delay than the mean's, so a register aimed at the slow corner's mean drifts late at FF; the register moves on the global routes aim at the slow corner only, and choosing each port register's leaf by its worst offset over SS and FF is the next attempt (run 74 record). Open.
     - run 44 (clocks); ``runs/kit_eco_clock.rst`` (trials); runs 65, 66 (``runs/top_clock_split.rst``); run 74 (``runs/top_eco_passes.rst``)
   * - DR-27
     - 587 pins over the 0.32 ns slew limit at SS in run 37, the worst (0.743 ns) on ``u_cfg_core/sts_hold_sheets[81]``, whose held status copy runs from the lanes to the west band.
     - medium
     - The ECO on the routed top (run 43) took the pins over the limit at SS from 587 to 82, but left a worst slew of 0.886 ns and a stalled route, so it was not kept. A maximum wire length for the repair at placement has not been tried. The top's ECO in two passes took the routed top's 457 slew faults at SS to 4 (worst 0.3258 ns), with none at TT or FF (sign-off, run 74). Open at 4 pins.
     - run 43, run 44; run 74 (``runs/top_eco_passes.rst``)
   * - DR-28
     - The top's ECO (``make top-eco``) was outside ``top-final``, and its count of added cells (9,425 against the repair's 1,788 in run 33) was not explained.
     - medium
     - The ECO compares every cell by name with a snapshot of the routed top taken after the fill is removed, and lists added cells by master. On run 36 it counted 3,938 added cells, exactly the repair's 830 slew, 14 setup and 3,094 hold buffers (run 43); run 33's 9,425 stays unexplained, since its log is gone. Its router stalled at 1,760 markers on the changed nets alone, so the ECO now takes every signal net's wiring off and routes from the global routes, and it is part of ``top-final`` (commit 3cf720e). Its first full run (run 48) was cut off in the router's second pass, so its count from the databases is still to come. Its first complete run (run 71, on run 70's route) added 3,719 cells (1,627 slew, 2,088 hold) and 76 resized, matching its log, and converged to no marker; but setup at SS fell from -36.8 to -125.3 ps while hold at FF rose from -21.9 to -7.9 ps. The setup loss was one path: setup repair had taken out a buffer 222 um before lane 6's link register ``height_q[2]``, which met setup on estimates and left a ``BUFx3`` driving 50 fF once routed (647 ps slew). Setup repair now keeps every buffer, slew is repaired again after the timing repair, and the ECO runs a second pass on the first pass's own extraction with its changed nets routed alone (run 73: after the first pass setup -26.7 ps at SS, hold -9.5 ps at FF, 8 slew pins at SS).
     - run 43; run 48 (``runs/eco_route.rst``); run 71 (``runs/top_clock_split.rst``); run 73 (``runs/top_eco_passes.rst``)
   * - DR-29
     - Flat timing misses by 218.4 ps setup and 50.8 ps hold (run 36), and hold from the port-2 slice into lane 2 by 40.3 ps.
     - high
     - On the top after its ECO in two passes (run 74) flat timing reads setup -28.8 ps at SS in ``func`` (the DMA input path with 11 hold buffers, as at the top) and hold -3.5 ps at FF from lane 6's writeback into the port-6 slice, where the top's own analysis with the lane's views reads +1.6 ps; ``shift`` is met at both corners. Open.
     - ``make flat-timing`` on run 36 and on run 73 (run 74)
   * - DR-30
     - The top has 33,781 cells at synthesis and 56,810 routed, against the plan's 14,000 (about 20,000 with port buffers).
     - low
     - The specification gives the measured counts and what makes them up (crossbar 18,962 and DMA 6,402 cells at synthesis; 7,708 repair, 6,913 hold, 3,681 port and 2,314 clock buffers routed). Nothing was padded or cut.
     - ``runs/synth_counts.txt``; run 36
   * - DR-31
     - The README gave the lane's utilization as 54.3% "when placed" on run 15, while the 52% target is read on the placed netlist.
     - low
     - The specification defines the 52% on the placed, scan-inserted netlist with the banks, before the clock tree, and gives 50.6% placed (``make lane-check``) and 54.4% routed (``make lane-targets``) on the current lane build.
     - ``make lane-check`` and ``lane-targets`` on the lane of run 38
   * - DR-32
     - The kit ECO repairs hold before it routes every signal net again, and the new wiring moves the coupling of every net, the clock nets included, so hold on a short scan path fell to -1.8 ps at FF after the route (run 56), below the repair's 6 ps margin.
     - high
     - Keeping the clock wiring did not mend it (run 55). A second stage repairs hold on the routed ECO's own extracted parasitics, legalizes the new cells with every other cell locked and routes only the changed nets; on the lane 7 buffers and 15 nets took hold to +5.7 ps, and the ECO'd lane signs off (run 61). At the top the kit ECO's second stage is the top's own ECO script on the kit ECO's extraction (slew, setup and hold, the banned cells kept out), since the full route moves the top's setup as well (runs 71 and 73).
     - runs 55, 56, 59 to 61 (``runs/kit_eco_hold.rst``)
   * - DR-33
     - The top ECO's bypass of hold buffers on setup-failing paths judged each buffer's hold by a pattern that never matched the report's endpoint line, which names the cell after the pin, so every candidate passed the hold check; its setup test also multiplied slack in ps by 1e12, so that only paths that already failed were candidates.
     - high
     - Found on reading the script again for the repair on the global routes. The bypass is now one script (``hold_trim.tcl``) for both stages; it reads the endpoint line, stops on a report with neither an endpoint line nor ``No paths found``, and takes slack in ps. On a copy of the lane's global routes with a wide margin the old check bypassed 581 buffers and took hold to -38.8 ps, the new one 154 with hold unchanged. Run 48's bypass (31 of 65 buffers on run 36) ran with the old check, so its per-buffer hold test did nothing there; hold read on the copy after that bypass happened to be unchanged, and nothing of run 48 was kept.
     - development run on the lane's global routes; run 64 (``runs/top_clock_split.rst``)

Review of the credit loop and reset repair
------------------------------------------

The crossbar's credit loop was longer than its 16 credits on links over two or three lane pairs (17 to 19 cycles), the DMA ports followed the core reset between clock edges, a fall of ``fab_rst_n`` inside a setup window could split the fabric side's state, and ``CONFIG_DIFFERS`` took a different view of the core than ``CORE_RESET`` at the end of a fabric reset. The repair takes three registers out of the credit loop at the top, gates the DMA ports with registered samples only, synchronizes the fall of ``fab_rst_n`` and makes the two flags sample the same level. The changed plan was reviewed by hand from the requirements alone, with the cases below. Where a row rests on a part of the design that the changed plan left out, the fix column says so and nothing was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-34
     - A 300 ps core reset between two edges might keep ``CORE_READY`` low for only two core cycles, which a 2.5 ns fabric clock can miss.
     - none
     - Not a fault. After a reset the core keeps its ready level low for at least 16 cycles and until the fabric side has seen it low (section "Register file and configuration crossing").
     - top ``core_reset`` and ``dma_reset`` runs (one-edge and longer resets); a pulse between edges is not run
   * - DR-35
     - The credit path from one lane's credit register through the strip's select into another lane's write-back register crosses two lane boundaries in one cycle, and the lanes' 50% budgets on both pins leave no time to the top.
     - medium
     - Open. The real path is about 400 ps at SS, and the top's timing with the lanes' own views and flat timing judge it. A budget split of the credit pins would change the lane's constraints and was not made. On the global routes with propagated clocks the credit path into the strip keeps about 30 ps after the clock balance, while the ``xin`` paths from the strip miss (runs 84 and 86), so the lanes' clock cannot be skewed to help the ``xin`` paths. With the clock tree of run 91 the repair on the global routes takes every path to within 16.7 ps of setup at SS, the ``xin`` paths included. On the routed top after its ECO the top's sign-off with the lanes' views meets setup on every path between the strip and the lanes (run 108: +2.4 ps at SS on an ``xin`` path of lane 1), but flat timing reads an ``xin`` path from the DMA slice into lane 1 at -31.1 ps at SS (run 109; -10.3 ps in run 103, before the ECO's third stage delayed the slice's registers; -22.8 ps in run 97), and the credit paths from the lanes into the strip at +117.9 ps. Part of that difference lies in the lane's timing views: ``write_timing_model`` leaves out the lane's 5% derates, so the slow view's setup arc at ``xin_data[90]`` (-53.3 ps for a falling input) equals the lane's own path read without derates, while with them the same path reads -35.5 ps, 17.7 ps less room (a development read of run 110's lane: 7.1 ps on the data side, 10.7 ps on the clock tree inside the lane). The top read with the views is that much optimistic on each path into a lane; the views were not changed.
     - top sign-off ``slack`` (runs 104 and 108) and ``make flat-timing`` (runs 103 and 109) on the routed top after its ECO
   * - DR-36
     - After a core reset the DMA input would hold credits with no route and accept beats that the slice drops.
     - none
     - Not a fault. ``dma_in_ready`` is low while the DMA input's route names no destination, and a disabled lane drops stored and arriving beats and returns their credits (Interface).
     - top ``core_reset`` and ``route`` runs
   * - DR-37
     - A route change could pend for ever behind a disabled lane that holds beats, or behind a DMA that keeps streaming.
     - none
     - Not a fault. A disabled lane drops its stored beats and returns their credits, and ``dma_in_ready`` is low while a pending change touches the DMA input (Interface).
     - top ``route`` and ``disable_route`` runs
   * - DR-38
     - An apply or a status read while the core stays in reset would hold ``ahb_hreadyout`` low for the length of the reset.
     - none
     - Not a fault. The slave has no wait states and answers an apply to a core in reset with ERROR (Interface, "AHB-Lite slave").
     - top ``ahb_errors`` run
   * - DR-39
     - A link runs at one beat per cycle only while its destination lane issues no reads, since a read wins until 8 beats are stored. At three hops during a sheet load a lane link carries about 0.67 beat per cycle, 49 beats per 64 cycles overall against the 32 that a lane needs. At three hops the loop uses all 16 credits, so one cycle more anywhere costs a sixteenth of the rate. The stated latency to the destination was one cycle short for the DMA output.
     - low
     - The specification states the loop and that a waiting segment write slows the link with its destination. The Interface gives 4 cycles to a lane's ``xin`` port and one more to ``dma_out_valid``.
     - top ``link_rate`` run (no reads) and ``workload`` (``sheet_cycles``)
   * - DR-40
     - The DMA port statement was inexact. A fall inside an edge's setup window closes the ports one edge later, a pulse low at no edge still closes them, and an output beat taken at the closing edge is delivered. The first history register samples an asynchronous level and acts as a synchronizer stage, and it is neither named nor constrained as one.
     - low
     - The Interface gives both edges, a reset of any length and the outcome in each direction. The history register is left as it was, as before this repair, and is listed here.
     - top ``dma_reset`` run (its rounds with resets inside a cycle)
   * - DR-41
     - Two history registers cover the gap only while the DMA's strip reset is at most four registers behind the synchronizer.
     - none
     - The reset tree has three stages to every site (section "Resets").
     - top ``dma_reset`` run
   * - DR-42
     - The register file runs normally for two or three edges after ``fab_rst_n`` falls, so a transfer that ends then completes, and an ERROR response then keeps ``ahb_hreadyout`` low for up to a cycle into the bus reset. A new fall within two edges of a rise passes the synchronizer at once and can split the state as before. A pulse over two edges or fewer resets nothing.
     - low
     - The Interface and the integration notes require ``fab_rst_n`` low over at least four rising edges and high over at least two after a rise. A transfer in the first edges of the reset is left as it is, since a master in reset drives no transfer.
     - top ``fabric_reset`` run and ``make fabric-split``; pulses shorter than the contract are not run
   * - DR-43
     - A core reset that starts and ends inside a fabric reset would set ``CONFIG_DIFFERS`` with both sides at their defaults.
     - none
     - Not a fault. The core does not raise its ready level until the fabric side shows that it saw the reset, which it does not during its own reset, so ``CORE_READY`` is low at the last edge of the fabric reset.
     - top ``fabric_reset`` run (its releases during a core reset)


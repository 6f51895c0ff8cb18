Richelieu-SHG specification
===========================

Richelieu-SHG feeds and drains the eight stencil processors of the camera image processor. Each processor is a 16 x 16 PE array inside a shift-register array with a two-pixel halo. The block holds one lane partition per processor, ``shg_lane``, hardened once and placed eight times, and a top level, ``shg_top``, with the AHB-Lite register file, the DMA stream ports and a 9 x 9 result crossbar. It is built on ASAP7 and closes at 1.1 GHz at the slow corner (SS, 0.63 V, 100 C) with on-chip variation. What is seen at the ports and registers is specified in ``interface.rst``, and this note describes how the block is built and where its sizes and margins come from.

Data flow
---------

An image strip, 64 pixels wide, enters on the DMA input stream or as the results of another lane, and is written into a lane's line buffer. The lane's sheet generator cuts the buffered strip into overlapping 20 x 20 sheets and sends each to its processor as 25 load beats of 256 bits. The processor drains a 16 x 16 result tile as 32 beats of 128 bits, and write-back sends them through the crossbar to the line buffer of another lane or to the DMA output. The routing is static for a job and set in the register file. A typical job chains lanes: DMA input to lane 0, lane 0 to lane 1, and so on to the DMA output.

Every stream that carries an image uses one beat order, tiles in sheet order and rows within a tile, so that a lane's input looks the same whether it comes from the DMA or from another lane. The last band is always sent whole. This keeps the line buffer's position counter simple and gives the DMA engine one rule to follow.

Lane
----

Line buffer
^^^^^^^^^^^

The line buffer holds 64 rows of the strip in four banks of 256 x 64 bits (``fakeram_256x64``, each behind the wrapper ``shg_sram_256x64``). A word holds four 16-bit pixels and a row 16 words. Pixel ``(x, y)`` lies in buffer row ``r = y mod 64`` and word ``w = x / 4``. Its bank is ``(w + r) mod 4`` and its address is ``{r, w[3:2]}``. Four consecutive rows at one word column, and four aligned words of one row, therefore always fall in four different banks, so every access uses all four banks in one cycle:

* a tile read fetches one word from each of four consecutive rows at one word column;
* a segment write stores one 16-pixel row segment, four words of one row.

Write data arrives as 128-bit beats of two words. Each beat is written straight into its rotated word positions of the tail entry of the write FIFO, rotated by ``r mod 4`` into bank order, so a segment is ready for the banks when its second beat arrives. The FIFO has eight segment entries, 16 beats, which covers the crossbar's credit loop and a read burst. A beat's credit goes back to the source when its segment is written. Read words are put back in row order by a rotation of ``(w + r) mod 4`` word positions, built as two mux stages (by one word and by two words). This is the same bit-field rotation in multiplexers as the address generator of "Transport Triggered Architecture processor for Mixed-Radix FFT" (section on address generation).

The bank controller decides in one cycle between the head tile read and the head segment write, from registered requests only, and drives the macro address, ``ce_in``, ``we_in`` and write data through one 2:1 mux level placed at the macro pins. A segment write joins the arbitration only while the registered free bit of its cell is set. Among eligible requests, reads win unless the FIFO holds eight or more beats. A write that waits for its cell therefore never holds the banks (DR-1).

Bank occupancy at full rate is 27.5 tile reads and 16 segment writes in each 64-cycle sheet period, 43.5 of 64 cycles or 68%.

Sheet generator and scoreboard
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sheet ``(j, k)`` produces the output tile at ``x = 16k``, ``y = 16j``. Its window starts at ``x0 = 16k - 2``, ``y0 = 16j - 2`` and is 20 pixels square. Sheets go out in order ``(j, k)``, four to a band.

The scoreboard tracks 16 cells, one for each band slot (4) and segment (4). A cell is written, read by up to nine sheets (bands ``j-1`` to ``j+1``, segments ``k-1`` to ``k+1``) and freed when the last of them retires. Because sheets retire in order, cell ``(b, k)`` is freed when sheet ``(b+1, min(k+1, 3))`` retires. The last band ``B-1`` of an image has no band ``B``, so its cell ``(B-1, k)`` is freed when sheet ``(B-1, min(k+1, 3))`` retires (DR-2). The slot ring runs on across images.

Each cell keeps a free bit and a written flag for each of its 16 rows. The free bit is set at reset and when the cell is freed, and cleared when row 15 of the cell is written. The written flags are cleared when the cell is freed.

In a partial last band the sheets need only the rows inside the image, so they can retire, and free the cell, before the rows at or below ``H`` have arrived. Those rows still come and are written, because every tile is sent whole, and the late row-15 write would then clear the free bit of a cell that no sheet will ever free again, which stops the lane after its second image. So a cell that is freed before its row 15 is written keeps its free bit and its written flags, and the write of row 15 then clears the flags and leaves the cell free. If row 15 is written in the cycle in which the cell is freed, the cell is freed with its flags cleared.

A retiring sheet's table entry can be taken by a new request from the next cycle on, never in the retirement cycle, because the cells that it frees keep their written flags until that cycle ends. Six entries is the most that per-row flags allow: sheets ``(j, 0)`` and ``(j, 1)`` read halo rows in cells freed by ``(j-2, 2)`` and ``(j-2, 3)``, exactly six sheets earlier, so a seventh entry would need flags that also carry the pass of the slot ring.

A sheet starts once the rows that it reads inside the image are written in its segments ``k-1`` to ``k+1`` inside the strip, so it waits only for the rows it needs (DR-3).

Sheet state (issued, loaded, kernel done, drained) sits in a table of six entries, allocated in order when a request is taken and retired in order. At one sheet per 64 cycles a sheet can take up to 384 cycles from request to retirement (DR-8).

Load network
^^^^^^^^^^^^

The read sequencer walks a sheet's tiles with tile column ``c`` outer and tile row ``t`` inner. Each 4 x 4 tile of the window straddles two word columns, because ``x0`` always lies two pixels into a word. In the first tile column both word columns are read for each tile row, and in the others only the new one, while the previous column of all five tile rows waits in an align buffer. The plan sized that buffer at 1,280 bits for whole words, but only pixels 2 and 3 of the previous word are ever used, so it holds 640 bits. Word columns outside the strip and tile rows entirely outside the image are not read. Sheets in the strip's two middle segments read 30 words, those at the edges 25, on average 27.5.

The read data then goes through bank rotate, align (pixels 2 and 3 of the previous word and 0 and 1 of the current one), fill (any pixel outside the strip or the image takes the fill value) and transpose to column-major order, and leaves on the 256-bit load port.

Load latency
^^^^^^^^^^^^

The planned pipeline from a load request to the first beat, without a waiting write, is:

=====  ==========================================================
cycle  step
=====  ==========================================================
1      request register at the port
2      sheet start check, table entry and ``ld_req_ready``
3      read operation register, grant of the word column ``4k-1``
4      grant of word column ``4k``
5      SRAM read
6      read register
7      rotate register
8      align, fill and transpose into the output register
=====  ==========================================================

That is 8 cycles against the limit of 12. A segment write that is already granted when the request arrives adds one cycle. The load latency measured by the lane bench is in ``runs/``.

Write-back
^^^^^^^^^^

Drain beats carry eight results of one row, two beats to a row, 32 to a sheet. Write-back takes them through a two-entry skid buffer (``dr_ready`` comes from a register), sends each unchanged as a crossbar beat under 16 credits, counts the sheet's beats and closes its drain in the sheet table.

Top
---

Register file and configuration crossing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``shg_ahb_regs`` is the AHB-Lite slave on ``fab_clk``. The bus reset ``fab_rst_n`` may fall at any time but is released synchronously by the system. Its fall reaches the register file and the fabric side of the crossings through a two-flop synchronizer, so all their registers enter reset at one edge and never hold a mix of reset and next values. Its rise acts at once, so the slave can take an address phase in the first cycle after reset (DR-6). It has no wait states: a transfer that cannot be served, such as an apply while the core is in reset, gets the ERROR response, so the bus is never held by a core in reset.

``shg_cfg_cdc`` carries the configuration to ``core_clk`` by a four-phase request and acknowledge through two-flop synchronizers. The held copy has no reset and changes only while the request and the synchronized acknowledge are both low, and the core side captures it when its synchronized request rises, so a capture never sees bits changing (DR-5). Status returns the same way.

After a core reset the core side keeps its ready level low until the fabric side has seen it low, dropped its request and said so. A core reset of any length is therefore seen by the fabric side, and a request that was raised before the reset is never captured after it. The fabric side clears its staged lane enables when it sees the core reset, and sends its configuration again once the core is ready.

Crossbar and DMA
^^^^^^^^^^^^^^^^

``shg_xbar`` connects nine sources (eight write-back outputs and the DMA input) to nine destinations (eight line buffers and the DMA output), 128 bits and ``last``. Each destination selects one source. Each source is registered in its slice above its lane and broadcast east and west along the top strip, with a register every two lanes (about 210 um). The destination's select feeds the line buffer's input register, or the DMA's output buffer, without a register of its own. Credits come back through the same kind of pipeline, and a credit passes the slices without a register. The longest route, from the DMA at the west end to lane 7, has four stages each way. The credit loop is at most 16 cycles (see "Credits"), so a link runs at one beat per cycle.

A routing change is applied only once every source that it touches holds all its credits and every destination that it touches has an empty buffer (DR-4). An apply that names a source twice, or a source that does not exist, is refused in the fabric domain before anything is sent.

Resets
^^^^^^

The core reset enters through a synchronizer with asynchronous assertion and synchronous release, the only asynchronous flops in the design, and reaches the lanes and the strip through registers. The DMA's port gate samples the synchronizer's output, so its ports close at a clock edge like every other register. The fabric reset's fall passes a two-flop synchronizer and its rise does not (see "Register file and configuration crossing"). All other resets are synchronous, because the scan flop ``SDFHx1`` has no reset pin. Only control state is reset. Data registers (crossbar stages, FIFOs, the align buffer and pixel pipelines) have none. ``test_mode`` holds every synchronized reset inactive in scan shift.

Clocking
--------

=============  ==========  =================================  ====================================
clock          period      domain                             notes
=============  ==========  =================================  ====================================
``core_clk``   0.909 ns    lanes, crossbar, DMA, core CDC     1.1 GHz
``fab_clk``    2.5 ns      register file, fabric CDC          400 MHz, asynchronous to ``core_clk``
both, shift    10 ns       every scan chain                   100 MHz
=============  ==========  =================================  ====================================

Clock gates are inferred in synthesis (``ICGx1_ASAP7_75t_L``) with the test enable on ``scan_en``; the top's ECO makes a gate whose enable comes late an ``ICGx2_ASAP7_75t_L`` (section "Kit update"). In the lane, ``core_clk`` enters at the centre of the north edge, and the SRAM clock pins join the register tree after it is built, which keeps the macros from getting a tree of their own. Each bank gets its own clock buffer beside its pin, fed from the net above the nearest leaf buffer, because a bank hung on a leaf net was clocked 60 to 80 ps after the registers against its 50 ps of hold. The planned insertion delay is about 250 ps.

At the top, the lane clock pins are taken off ``core_clk`` before the tree builder runs, so it builds a tree for the strip's registers alone. The lanes then get a trunk of their own: a binary tree of buffers from the middle of the lane row, each at the midpoint of the lanes it serves, with repeaters on branches longer than 110 um and a buffer just above each lane clock pin. The trunk runs 60 um above the lanes, near the strip's north edge. Placed just above the lanes, among the wires into their pins, its branches were routed at twice their length and reached the lanes 210 ps after their estimate. With equal lanes on an equal pitch every lane pin sees the same stages, wire and load. The tree builder's leaf clusters hold at most 8 registers within 20 um, because global routing keeps only the upper clock nets on M4 and above, and leaf nets on M2 and M3 in the strip ran two to three times their bounding box. The tree builder clusters the strip and the west band together, and it once hung ten DMA and port-8 slice registers on a strip branch that reached them 190 ps after the mean. Hold repair then buffered DMA inputs that those registers share with the rest of the DMA, which cost the others their setup. So every branch whose registers all arrive more than 50 ps after the mean takes its clock from an earlier net of its own path, by their mean lateness, in two passes. The register tree's last level of upper nets, which drive the leaf buffers, spans up to 170 um, because the tree is centred on the bounding box that the west band stretches to the full height and its buffers move up out of the channels; one such net clocked its loads from 507 to 619 ps on run 57's routed top. Where the worst of them spreads over 40 ps, every net of that level gets a buffer for each group of its loads within 25 um, at the group's centre (``flow/scripts/clock_split.tcl``), so that each long wire ends in one buffer input; the level count stays the same for every leaf. The lane's own tree is taken as the mean clock arrival at its registers at the slow corner, which the lane's final stage measures (231 ps), and buffers are added ahead of the register tree, or ahead of the trunk, until the top registers and the lane registers see the clock within one buffer delay of each other. Once the design is globally routed, the two are compared again on the global routes, and buffers are added at the root, or taken out, until they agree within half a buffer delay. Still on the global routes, a register that lies far from the mean (a register on a port path more than 30 ps from the port registers' mean, any other more than 50 ps late) moves to a leaf within 30 um, behind the same clock gate, whose registers lie near it. Slew, setup and hold are then repaired on the global routes' parasitics, so that the repair cells are routed with the rest. Each repair step is legalised and its nets are routed again before the next, with repair cells that fall in a channel moved up into the strip first, and setup is repaired once more after hold: in run 35 one legalisation after all three steps cost 156 ps of setup, which no later step saw. Between the slew repair and the setup repair, a hold buffer of the tree stage whose path now misses setup (within the 5 ps setup margin) comes out where every path through it keeps the 6 ps hold margin at each corner after losing at most 50 ps at SS and 25 ps at FF, the most that one buffer with its wire took on run 36 (``flow/scripts/hold_trim.tcl``, which the routed top's ECO also uses). Moving whole late branches up their own path as well, with each repair step legalised before the next, was tried in run 39 and not kept: setup at the end of the stage improved from -196.2 to -97.5 ps, but hold at FF fell from -34.5 to -122.8 ps and the port registers spread further (``runs/top_closure.rst``). A flat timing script checks the skew across the boundary.

The crossing between ``core_clk`` and ``fab_clk`` is bounded by ``set_max_delay`` without clock latency, one ``core_clk`` period, and its hold check is removed, because the synchronizers and the held copy make the exact arrival irrelevant within that bound.

Floorplan
---------

Lane
^^^^

At eight lanes the lane is about 96 x 140 um. The four SRAMs stand in two columns in the north part, flush with the west and east core edges, with the west pair mirrored (MY) and the east pair in R0, so that all their pins, which are on one long edge, face the centre channel. The channel holds the bank controller, the write FIFO and the read registers. The south band, about 50 um deep, holds the load network, write-back and the port registers. Processor ports are on the south edge in the processors' order, and the crossbar, configuration, clock, reset and scan pins on the north edge. The east and west edges carry no pins.

The two banks of a column stand 2.16 um apart. Stacked without a gap, the top pins of the lower bank lay within M4 spacing of the upper bank, and the router left two spacing errors there.

The outline is set from the synthesized cell area at 52% utilization. The 52% is measured on the placed, scan-inserted netlist with the banks, before the clock tree: the area of every placed cell and bank over the core area, with taps counted and fill and decap left out. The clock tree, hold and repair buffers add to it later. On the current lane build (the one that run 38 signs off) the placed figure is 50.6% (``make lane-check``) and the routed one 54.4% (``make lane-targets``), with standard cells at 30.9% and banks at 23.5% of the core. The figures measured at the first synthesis are in ``runs/``.

Top
^^^

The top is about 876 x 218 um, close to 4:1. The lanes stand in a row about 6 um above the south edge, 8 um apart, which keeps the channels under the limit of 10 um. The band below them holds the top's port buffers, so each processor pin runs straight up to its lane pin, and one pin-order file sets the order at both levels. The DMA ports and the DMA slice take the west end, in a band 44 um wide. The strip above the lanes, about 78 um deep, holds the crossbar slices above their lanes and the register file and CDC at the west end. Its depth is set by the 1,190 bus wires that cross its centre on M2, M4 and M6. AHB, clock, reset and test pins are on the north edge.

Each crossbar slice, lane link and reset stage is fenced into the strip above its own lane, 40 um wide and centred on it, so that the slice taps the broadcast buses where they pass. Without fences the placer drew every slice towards the middle of the strip, since each slice reads all nine buses. The DMA, its slice, the register file, the CDC and the reset logic are fenced into the west band, with a free column of 8 um on each side of the fence. The cells cover about 7% of the strip and a third of the west band's fence, and placement spreads them to a density of 0.30 with a free site on each side of every cell, since at 0.60 they packed into the strip's lower half beside the lanes' pins, where the detailed router left most of its markers, and at 0.35 without that padding the router's markers in each 10 um square still followed the cells' density there (run 29). Spreading and padding the cells did not lower the router's first-pass count (run 31), but it leaves room beside every cell for the repair buffers of the ECO. The detailed placer's improvement step is off, since it ignores the padding. The detailed router then runs until it converges, and took the first pass's 23,528 markers to none in seven passes (run 33). Each bus is registered where it enters the next lane pair, and the beat, valid and last registers of all nine buses at a pair boundary are fenced into a column 32 um wide above the gap between the two lanes, 1,170 registers each. From there a beat reaches the farthest slice of the pair and its lane's ``xin`` pins within half a cycle, because the slice's select has no register after the repair of commit ac8ce0e. Left free, the placer put these registers beside their sources, up to 350 um from the slices that they feed (run 84), and in a column at the middle of each pair each bus crossed the column's edge twice and global routing did not converge (run 85). Synthesis would merge the first hops east and west of an interior pair, which take the same beats, so the top's netlist marks every hop register ``keep`` before synthesis. The credit registers of the hops, the middle stages of the route distribution, the clock buffers and all repair buffers stay free, and the columns between the fences leave them room within the detailed placer's reach. The top has no horizontal track over a lane, so a net between cells in two different channels, or between a channel and the west band, must detour through the strip, and global routing overflowed on such nets. Cells that placement, the clock tree builder or timing repair put in a channel below the strip are therefore moved up into the strip: after global placement, after the tree is built (the tree builder centres its tree on the sinks' bounding box, which the west band stretches to the full height) and before global routing. Hard blockages over the channels were tried and made the global placer diverge.

Signals use M1 to M6 in the lane and M1 to M7 at the top. M8 and M9 carry power only.

Power
-----

The lane grid has M1 and M2 rails and M5 and M6 straps, with the SRAMs' M4 supply pins joined to M5. The M6 straps are the lane's supply pins. Most of a lane's static drop is in the M1 and M2 rails between a cell and the nearest M2-to-M5 via stack, so the M5 pairs stand 2.064 um (43 tracks) apart and no cell is more than about 1 um of rail from a stack. The rows beside the banks stop at the bank halo, where the banks' clock buffers sit, and a pair must stand just inside each such row end. The floorplan stops (``FLW-0912``) if one does not. At the top, M7 straps join the lanes' M6 pins and the strip's own grid. M8 and M9 carry no signal, so they form a dense mesh of 1.6 um straps (the deck allows 2.0 um at most): M8 pairs 10.8 um apart, and M9 straps of the two rails alternating every 3.125 um, so that each rail has an M9 strap every 6.25 um. Rows beside a lane stop at its halo, and each such row end has an M5 pair within 0.6 um inside it, added where the regular 5.4 um pattern has none, so that no rail runs on past its last via stack. Bumps of each rail stand 50 um apart, and each bump feeds the M9 straps at several points under its pad rather than at one point. Every eighth M9 strap of a rail carries a column of bumps, and the rows of the two rails are offset by 25 um. Each bump feeds every strap of its rail under its 16 um pad (three straps) at five points 4 um apart. ``flow/scripts/top_bumps.tcl`` writes these points from the floorplan's grid into ``signoff/shg_top.power.toml``, which sign-off takes as the power sources, and ``make top-bumps`` fails when the committed file differs from the grid.

The static IR-drop limit is 2% of the supply per rail, and the drops of the two levels add. It is split 0.4% to the lane and 1.6% to the top. The lane's share is small because its current flows only from the M6 pins down to the cells over at most half a lane, while the top carries the current of all eight lanes from the bumps. Each SRAM counts at 3 mW. The kit's SRAM Liberty already carries placeholder clock energy of about 3 mW at 1.1 GHz, so power and drop are judged on a run-time copy of that view without its power tables, plus the 3 mW per SRAM (DR-7). That view has one corner, so its timing carries a 10% derate, and every figure that rests on it is an estimate.

At the top the lanes are hardened blocks, so the 3 mW rule finds no SRAM there. The top's drop analysis therefore loads each lane's M6 supply pins with that lane's own measured power, its four SRAMs included (about 27 mW a lane at 2 W/mm\ :sup:`2`), and a lane that draws no current fails the run.

Budgets
-------

Port budgets
^^^^^^^^^^^^

At the top, the processor ports have 40% of the core period outside the block (364 ps), the DMA streams 50% and the AHB-Lite port 50% of the fabric period, as the requirements set. The lane's own budgets follow from them. Between a top processor pin and the lane pin there is one port buffer and about 10 um of wire, roughly 5% of the period at the slow corner, so the lane would see 45%. We give every signal port of the lane 50% (455 ps) outside, in and out, which leaves the top a further 5% of margin. The configuration and status ports and the crossbar outputs of the lane face registers in the top's strip about 70 um away. Clock-to-output, that wire and its repeater take about 14%, well inside 50%. The crossbar inputs (``xin``) and the credit ports face a bus register up to one and a half lane pitches away through a slice's select (DR-35). Inside the lane every port is registered at the boundary, so 50% leaves over 400 ps for a port buffer and the wire to the register. The lane's ``core_rst_n`` comes from the registers of the top's reset tree and is timed like any other input. Every minimum delay is 0.

In the ``shift`` mode every clock runs at 10 ns. The lane keeps 50% on every port. The top gives its scan pins and processor ports 40% and its DMA, AHB-Lite and ``fab_rst_n`` pins 50%, which leaves at least 1 ns for the wire from the top's north-edge scan pins to the lane pins. In ``func`` the top's scan pins take 40% of their own clock, and ``fab_rst_n`` takes 50% of the fabric period, like the AHB-Lite signals.

Line-buffer slack
^^^^^^^^^^^^^^^^^

The writer runs about two bands ahead of the sheets. The write of tile ``(b+4, k)`` must wait for sheet ``(b+1, k+1)`` to retire, and at full rate it is due about six sheet periods (384 cycles) after that sheet was issued, less the 64 cycles that the tile's own write takes. A sheet can therefore take about 300 cycles from issue to retirement without slowing the lane. The load itself takes about 40 cycles, so the processor's kernel and drain together must stay under about 250 cycles. The six-entry sheet table allows 384 cycles, so the buffer, not the table, sets this limit.

Credits
^^^^^^^

A link runs at one beat per cycle when its credit loop, from the cycle in which a source spends a credit to the first cycle in which it can spend it again, is at most 16 cycles. These registers make up the loop:

.. list-table::
   :header-rows: 1

   * - stage
     - lane source
     - DMA source
   * - write-back output register
     - 1
     - 
   * - launch register in the source's slice
     - 1
     - 1
   * - pair hops toward the destination (0 to 3)
     - 3
     - 3
   * - line buffer input register
     - 1
     - 1
   * - second beat of the segment
     - 1
     - 1
   * - stored count, write request with its grant, count after the grant
     - 3
     - 3
   * - line buffer credit register
     - 1
     - 1
   * - pair hops back (0 to 3)
     - 3
     - 3
   * - write-back credit input register
     - 1
     - 
   * - credit counter
     - 1
     - 1
   * - loop over three pair hops each way
     - 16
     - 14

The loop is ``10 + 2h`` cycles from a lane and ``8 + 2h`` from the DMA, over ``h`` pair hops each way, so the longest links (lanes 0 and 1 with lanes 6 and 7) use all 16 credits. A segment write that waits for a read or for room adds to the loop, and the link then slows with its destination. The DMA output buffer returns its credits from a register of its own, so a link into it is shorter.

Size
^^^^

The plan estimated 23,000 instances for a lane and 14,000 for the top without its 3,700 port buffers, about 20,000 with them. At eight lanes that is about 200,000 placed instances and 32 SRAM macros. ``LANES`` is set at the first synthesis to come nearest 200,000 instances, and the counts are recorded in ``runs/``.

The top's estimate was low. Synthesis gave it 33,721 cells (``runs/synth_counts.txt``), of which the crossbar took 18,962 (its bus stages 6,596 and the nine slices 12,366) and the DMA 6,402. The repair of commit ac8ce0e took the destination and credit registers out of the slices, and synthesis now gives 31,433 cells, the nine slices 9,981 of them (run 77). The routed top of run 36 has 56,810 cells besides fill, taps and decap:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - logic from synthesis, after sizing (crossbar 22,540, DMA 6,016, register file 2,089, the rest 5,546)
     - 36,191
   * - repair buffers (slew, capacitance and setup, at placement and on the global routes)
     - 7,708
   * - hold buffers (after the tree and on the global routes)
     - 6,913
   * - port buffers
     - 3,681
   * - clock tree, trunk and balance buffers
     - 2,314
   * - tie cells
     - 3

The hold buffers follow from the spread of the clock arrivals at the strip's registers and are expected to fall as the clock closes. The function is neither cut nor padded to meet the estimate. The whole block then holds about 8 x 25,000 + 57,000, or 257,000 placed instances.

Test
----

The design has full scan with ``SDFHx1``, which has no reset, so control state takes a synchronous reset. Each lane has four chains and the top four more on ``core_clk`` and one on ``fab_clk``, 37 in all. Chains never mix clocks and never end on a synchronizer's first stage. The scan ports are declared in the RTL, with outputs tied low, and the flow swaps the flops and stitches the chains by location after global placement. Once the clock tree exists, each chain is ordered again by leaf clock net, keeping the groups in their order along the chain. A link between two leaf nets needs a hold buffer or two, and the new order cut such links in the lane from 3,590 to 696. In ``shift``, ``test_mode`` holds every synchronized reset inactive and ``scan_en`` opens every clock gate.

Protocol models
---------------

The line-buffer protocol is model-checked with two Murphi models in ``murphi/``. ``make model`` runs them with rumur on four threads, each within five minutes, and fails on any error, time-out or memory exhaustion. ``make model-faults`` takes each fix below out of a model in turn and requires a counterexample.

The message model holds one source with its credits, the crossbar as two bounded channels (beats and credits), the receiving lane's write FIFO and bank arbitration, its cells and sheet table, a second source for routing changes, and one lane disable. A beat that a state does not expect is an error. The cycle model holds the lane's bank controller and scoreboard as registers, updated once per cycle from registered requests, with free choice of source beats, load requests, kernel done and drain.

=============================  ==========  ==========
quantity                       design      models
=============================  ==========  ==========
credits, write FIFO beats      16          4
write priority from            8 beats     2 beats
segments per band              4           2
rows per band, halo rows       16, 2       2, 1
band slots                     4           4
sheet table entries            6           3
bands per image                1 to 256    1 to 3
bank reads per sheet           27.5        1 or 2
=============================  ==========  ==========

The table is cut with the segment count so that it still spans one and a half bands, which is the length that matters for stale flags.

Both models check that no row is overwritten while a held sheet reads it and that no write enters a cell that is not free. Every buffer row carries the band it holds, and every read and every sheet start must find its own band. Beats must arrive in position order, credits are conserved for each source, and no source holds more than its credits. From every reachable state the job can still finish.

===================  ==========  ===========
model                states      time
===================  ==========  ===========
``linebuf_msgs``     5,060,060   193 to 211 s
``scoreboard_pipe``  917,475     144 to 150 s
===================  ==========  ===========

These figures are from ``make model`` on a loaded machine, four threads.

The models fixed these rules, which the sections above state: a write joins arbitration only while its cell is free; the last band is freed by its own sheets; every row of a tile is written and a cell freed before its row 15 stays free; a retiring entry is reused from the next cycle only; six table entries; a routing change waits for credits and an empty buffer; and a lane whose source changes is enabled only by a later apply.

=============================================  ==================================================
fix taken out                                  first failure
=============================================  ==================================================
write joins arbitration only with a free cell  the source fills four slots with the processor
                                               idle, the head write keeps the banks, deadlock
last band freed by its own sheets              a sheet of a later image starts on the first
                                               image's flags and reads its rows
routing change waits                           a beat in flight is lost, or the new source
                                               overruns the FIFO
enable waits for the routing change            the old source's beat is stored as beat 0 of a
                                               new image
cell freed before its row 15 stays free        the late row-15 write clears a released free
                                               bit, deadlock
row 15 clears the flags of such a cell         a sheet of a later image starts on the old flags
entry reused only from the next cycle          a sheet starts on flags of the band four earlier
one more table entry                           the same
=============================================  ==================================================

Each of these is covered at full size by a bench run (``design_review.rst``). The models leave out pixel data, the load beat order, framing errors, resets and the fabric side. They have one destination, two sources and one disable per run, only the last row of a band can arrive late, and they check no rate, which the bench figure ``sheet_cycles`` covers.

Verification
------------

* A Python reference model (``model/``) of geometry, bank addressing and rotation, fill, align and transpose, write packing and crossbar routing. It generates the vectors that the benches read.
* Two Murphi models of the line-buffer protocol (``murphi/``, run by ``make model``): the messages between write-back, crossbar credits, the consumer's writer and scoreboard, and the scoreboard pipeline cycle by cycle.
* A lane bench and a top bench written from ``interface.rst``. Each has a sustained workload that prints ``sheet_cycles`` and a run without bank contention that prints ``load_latency``, and runs for each reset alone in mid-traffic and for the review findings.
* Own scripts for what ``signoff`` does not measure: scan shift through every chain, a four-state reset simulation, flat timing, utilization, SLVT share, channel width, outline ratio, pin order and sides.
* A bench of its own for a fabric reset that falls inside an apply (``make fabric-split``). It writes the mix of reset and next values that a fall inside a setup window can leave into the fabric side's registers, wherever their reset is already low at that edge, and checks that the core takes only the configuration it had or the one that was sent. It reaches inside the design, so it is not part of the top bench.

RTL freeze
----------

The RTL was frozen at commit 9c19ad8, and both levels were synthesized, routed and judged by ``signoff`` from that RTL. From this point an RTL change needs a reason from a report, a review finding or a failing test, and its commit says which. Coverage of lines and branches (at least 90%) runs in CI at both levels.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - files
     - change
     - reason
   * - ``shg_scoreboard.sv``, ``shg_loadnet.sv``
     - the written flags are one 256-bit vector, and the load network stores no bit that is always constant
     - the lane sign-off run's ``rtl`` report (71 registers that synthesis renamed or folded)
   * - ``shg_dma.sv``
     - ``dma_in_ready`` and ``dma_out_valid`` stay low until the DMA's strip reset has been applied and released after every low sample of the core reset synchronizer, which two registers of history in the DMA track
     - a probe found that a core reset over a single clock edge let ``dma_out_valid`` deliver a beat from before the reset and let ``dma_in_ready`` take a beat that was then lost, and the top bench now tests it (run ``dma_reset``)
   * - ``shg_xbar_slice.sv``, ``shg_dma.sv``
     - the destination's select and the credit paths pass the slice without registers, and the DMA output buffer returns its credit from a register of its own
     - links over two or three pair hops ran below one beat per cycle, because their credit loop (17 to 19 cycles) was longer than the 16 credits (top bench run ``link_rate``)
   * - ``shg_dma.sv``
     - the ports close at the first edge that samples the core reset synchronizer low, and no longer follow its asynchronous clear between edges
     - ``dma_in_ready`` and ``dma_out_valid`` fell between ``core_clk`` edges when ``core_rst_n`` fell (top bench run ``dma_reset``)
   * - ``shg_top.sv``, ``shg_cfg_fab.sv``
     - the fall of ``fab_rst_n`` reaches the register file and the fabric side through a two-flop synchronizer, and the held copy never loads during a fabric reset
     - a fall of ``fab_rst_n`` inside a setup window could leave a mix of reset and next values that the core then captured (``make fabric-split``)
   * - ``shg_cfg_fab.sv``
     - the previous-ready flag samples the core's ready level during a fabric reset, as the differs flag does
     - a fabric reset that ended about three cycles into a core reset left ``CONFIG_DIFFERS`` set with no ``CORE_RESET`` and no automatic send (top bench run ``fabric_reset``)

Kit update
----------

The late kit update bans the SLVT flip-flops and the lowest-drive AOI and OAI cells, whose models proved optimistic, and raises the capacitance per unit length of M2 to M5 by 12%. It is taken as an ECO on the frozen routed database of each level, so the RTL and the frozen flow stay as they are.

The platform's dont-use list already keeps the flow off the ``xp`` sizes, which are the lowest drive of every AOI and OAI function in the kit, so the lowest drive that a routed database can hold is ``x1``. We read the ban as both: every ``xp`` and ``x1`` size of every AOI and OAI function in every Vt flavour, and every SLVT cell with a flip-flop group, scan flip-flops included. The kit has no AOI or OAI cell above ``x1``, so this reading bans every AOI and OAI cell. The ECO therefore replaces each banned gate by the AND-OR or OR-AND cell of the same inputs and flavour followed by an inverter, and each banned flip-flop by the same flip-flop in LVT or RVT. Nine banned ``xp`` masters (three-level AOI and OAI functions such as ``OAI321xp33``) have no such replacement; neither frozen database holds one, and the ECO stops if it meets one. ``make kit-update`` lists the banned cells from the kit's Liberty files (``flow/scripts/kit_update.py``) and counts them in the frozen databases:

.. list-table::
   :header-rows: 1

   * - kind
     - banned masters
     - frozen lane
     - frozen top, lanes aside
   * - SLVT flip-flops
     - 26
     - 0
     - 0
   * - AOI and OAI ``xp``
     - 102
     - 0
     - 0
   * - AOI and OAI ``x1``
     - 18
     - 2,618
     - 330

The flops of both levels are LVT already (the flow's dont-use list bars the other flavours), so the ban changes only the AOI and OAI gates. The raised capacitance goes into the flow's layer RC values and into a scaled copy of the kit's extraction rules, which the ECO's sign-off configurations read. Both are written under ``build/kit`` at build time.

The ECO swaps the banned cells, repairs slew, capacitance, setup and hold on the scaled parasitics, and legalizes with every unchanged cell locked, so only new and resized cells move. The changed nets are then routed globally, and every signal net is routed again in detail from the global routes, with placement, macros, pins and the supply grid kept. A detailed route of the changed nets alone, around the old wiring, stalled at both levels (685 markers on the lane in run 42, 1,760 on the top in run 43), while the route from the global routes converged on the lane in seven passes (run 46, ``runs/eco_route.rst``).

The new wiring changes the coupling of every net, the clock nets included, so the hold repair before the route, on Steiner estimates, did not hold after it: the lane missed hold by 1.8 ps at FF on a scan path (run 56, ``runs/kit_eco_clock.rst``). A second stage (``flow/scripts/kit_eco_hold.tcl``, ``6_2_kit_hold``) therefore reads the routed ECO's own parasitics, which the first stage extracts with the scaled rules once its database is written, repairs hold with the same margins and setup guarded, legalizes the new cells with every other cell locked, and routes only the changed nets, around the kept wiring, before fill. On a few nets that route converges, unlike the ECO's thousands; where the router meets a pin without an access point (DRT-1231), the net is cleared and routed again, as in the lane's repair ECO. On the lane it added 7 buffers, rerouted 15 nets, took hold at FF from -1.8 to +5.7 ps with setup unchanged, and the ECO'd lane signs off (runs 60 and 61, ``runs/kit_eco_hold.rst``).

At the top the route of every signal net moves setup as well as hold: the top's own repair ECO lost 88 ps of setup at SS on one path whose buffer its setup repair had taken out on estimates (run 71). The top therefore repairs in two passes of one script (``flow/scripts/top_eco.tcl``), in the frozen flow (``6_1_eco``, then ``6_1_eco2``) and in the kit ECO (``6_2_kit_hold``, with the banned cells on the flow's dont-use list): each pass reads its input's own extraction, repairs slew, setup (keeping every buffer) and hold, then slew once more, and routes its changed nets alone around the kept wiring where there are at most 2,000 of them, otherwise every signal net from the global routes (run 73, ``runs/top_eco_passes.rst``). Before the repair, each leaf clock net that reaches more than 30 um from its buffer to a register, with more than 50 ps of clock slew at a register at SS, gets a leaf buffer beside each group of its registers within 20 um, so that the old leaf is routed as an upper clock net on M4 and above (run 101, ``runs/rtl_repair.rst``). Each detailed route and the final extraction run in a session of their own, since a route stopped on a pin without an access point left its marker count to every later route in the same session (run 93). A third stage (``flow/scripts/top_eco_last.tcl``; ``6_1_eco3`` in the frozen flow, ``6_3_kit_last`` in the kit ECO, which has not run it yet) then mends the setup misses that the second pass's route left, on that pass's own extraction and with the committed SDC read again, as sign-off reads it, so that the port budgets count from the register that sign-off picks. Each register or clock gate under 10 ps of setup slack at SS gets up to six ``BUFx2`` between its leaf net and its clock pin, each kept only where it raises the smaller of that slack and the worst slack of the paths from the registers that the pin clocks, with 6 ps of hold left at their inputs at every corner. A clock gate becomes an ``ICGx2`` while it takes buffers: its stronger output clocks its registers about 10 ps earlier, so the buffer ahead of it moves the gate's own clock, against which its enable is checked, more than theirs. A register's scan input, which its neighbour in the chain drives, gets a buffer of the same cell with each clock buffer, so that its hold stays as it was. Setup repair, hold repair to 6 ps and slew repair follow, and the changed nets are routed alone (runs 105 and 106, ``runs/rtl_repair.rst``). On run 106 the scan inputs at the ends of the chains behind two later gates missed hold by up to 3.8 ps at FF once routed, though they had met 6 ps on the stage's estimates; a further run of the script on the stage's own database, to repair hold on routed parasitics, stopped in the resizer (run 107). On run 106 the stage also delayed a port register and the port registers behind two of the DMA's gates out of the 45 ps window, and one clock pin on a changed leaf reached 60.181 ps of slew at TT (run 108). Since commit 12b8c51 the stage therefore also: keeps a buffer only where each of core_clk's registers on a port path behind it stays within 40 ps of the mean clock arrival of all registers at both corners loaded, or no further out than before (sign-off's window is 45.45 ps, 5% of the period, at every corner); gives no buffer to a register on a leaf whose registers already see more than 45 ps of clock slew at SS, since that leaf is routed again, nor to the register that the port budgets count from; gives each scan input where a chain enters a gate's registers from outside them a buffer with each of the gate's clock buffers, as it does for a single register; and reports the worst clock slew of its changed clock nets on the new global routes. That version has not yet run on a routed top. The second pass had met those paths on estimates (+5.3 ps) and missed them once routed (-35.6 ps, run 101).

The project's own netlist checks run again on the ECO'd levels (``make eco-netlist-checks``): flat timing of the ECO'd top with eight copies of the ECO'd lane, scan shift through every chain of both, and the four-state reset check on the gate-level netlists with the kit's cell models. In a netlist the reset check holds ``scan_en`` at 0, since scan enable selects every flop's scan input and is not part of the reset sequence. It also reads ``scan_out`` as data, because each chain ends on a flop without reset, which the RTL's ``scan_out`` does not have.

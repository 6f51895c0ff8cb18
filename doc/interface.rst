Interface
=========

Richelieu-SHG is seen from outside as one block, ``shg_top``, with eight processor port groups on its south edge, two DMA streams, an AHB-Lite slave and an interrupt. Inside, each lane partition ``shg_lane`` has its own ports, listed below because the partition is hardened and verified on its own. Everything in this note can be observed at these ports, and a testbench needs nothing else.

All data ports are on ``core_clk`` (1.1 GHz). The AHB-Lite slave and ``irq`` are on ``fab_clk`` (400 MHz), which is asynchronous to ``core_clk``. Every signal is active high unless its name ends in ``_n``. Pixels are 16-bit unsigned values. In every bus that carries pixels, pixel ``p`` sits at bits ``[16p+15:16p]``.

Image geometry
--------------

An image is a strip 64 pixels wide and ``H`` rows high, with ``1 <= H <= 4095``. It is cut into bands of 16 rows, ``B = ceil(H/16)`` of them, and each band into four segments of 16 columns. A tile is one band and one segment, 16 x 16 pixels, and tile ``(j, k)`` holds the pixels with ``16j <= y < 16j+16`` and ``16k <= x < 16k+16``.

The lane makes one sheet for each tile. Sheet ``(j, k)`` is the 20 x 20 window whose top-left pixel is ``(x0, y0) = (16k-2, 16j-2)``. A window pixel with ``x < 0``, ``x > 63``, ``y < 0`` or ``y >= H`` takes the lane's fill value. The processor returns one 16 x 16 result tile for each sheet, and that tile becomes tile ``(j, k)`` of the lane's output image, which has the same geometry as its input.

Sheets are produced in the order ``(0,0), (0,1), (0,2), (0,3), (1,0), ...``, band by band. Images follow each other without a gap while the lane is enabled: after sheet ``(B-1, 3)`` of one image comes sheet ``(0, 0)`` of the next.

Stream beat order
-----------------

Every stream that carries an image (``dma_in_*``, ``dma_out_*``, and inside the top ``xin_*`` and ``xout_*``) uses one beat order, so a lane can take its input from the DMA or from any other lane. A beat is 128 bits, eight pixels of one row. Tiles are sent in sheet order. Within a tile the rows go from 0 to 15, and each row takes two beats, the left half (``x = 16k`` to ``16k+7``) first. So beat ``n`` of tile ``(j, k)``, ``0 <= n < 32``, carries row ``16j + n/2`` and columns ``16k + 8(n mod 2)`` to ``16k + 8(n mod 2) + 7``.

Every tile is sent whole, with 32 beats, including the rows at or below ``H`` in the last band. Their content is not used by a receiving lane, and an output stream carries whatever the processor drained for them. ``last`` is high on beat 31 of every tile. An image of height ``H`` is therefore ``128 B`` beats long.

The processor's drain stream uses the same order for one tile: 32 beats, row by row, left half first, ``dr_last`` on beat 31.

Lane ports (``shg_lane``)
-------------------------

Clock, reset and test
^^^^^^^^^^^^^^^^^^^^^

=================  ====  =====  ======================================================
port               dir   width  description
=================  ====  =====  ======================================================
``core_clk``       in    1      core clock
``core_rst_n``     in    1      synchronous reset, active low, already synchronized
``scan_en``        in    1      scan shift enable
``test_mode``      in    1      holds the reset inactive in scan shift
``scan_in``        in    4      scan chain inputs
``scan_out``       out   4      scan chain outputs, tied low in the RTL
=================  ====  =====  ======================================================

In the ``func`` mode ``scan_en`` and ``test_mode`` are low. The lane is in reset in every cycle in which ``core_rst_n`` is sampled low, and it leaves reset in the first cycle that samples it high. That cycle may already carry a request on any input.

Load port
^^^^^^^^^

===================  ====  =====  =====================================================
port                 dir   width  description
===================  ====  =====  =====================================================
``ld_req_valid``     in    1      the processor asks for the next sheet
``ld_req_ready``     out   1      the lane takes the request (one cycle)
``ld_beat_valid``    out   1      a load beat is on ``ld_beat_data``
``ld_beat_data``     out   256    one 4 x 4 tile of the sheet, column-major
``ld_beat_last``     out   1      the sheet's 25th and last beat
===================  ====  =====  =====================================================

A request is made by holding ``ld_req_valid`` high, and it is taken in the cycle in which ``ld_req_ready`` is also high. Each request asks for exactly one sheet, the next one in sheet order. ``ld_req_ready`` is high for one cycle only, in a cycle that samples ``ld_req_valid`` high, and it is never high while the lane is in reset or disabled. Because ``ld_req_ready`` comes from a register, "in reset" and "disabled" count from the cycle after the first cycle that samples ``core_rst_n`` low or ``cfg_enable`` low.

The lane takes a request only when the sheet's input rows are all in its line buffer, when it has a free entry for the sheet, and when the previous sheet's reads are done. The lane takes the next request at the earliest in the cycle after the previous sheet's ``ld_beat_last``, so the beats of two sheets are never interleaved.

After the request is taken, the lane sends 25 beats. There is no back-pressure. The beats may have gaps, up to one after each of beats 0 to 3, and more where writes take the banks. Beat ``m = 5c + t`` (``0 <= c, t < 5``) is tile column ``c``, tile row ``t``. Its lane ``4i + j`` (``0 <= i, j < 4``) carries window pixel ``(x0 + 4c + i, y0 + 4t + j)``. ``ld_beat_last`` is high with beat 24 only.

The load latency is the number of cycles from the cycle in which a request is taken to the cycle of its first beat. When the sheet's rows are written and no segment write is waiting, the lane takes a request within two cycles of ``ld_req_valid`` rising, and the load latency counted from ``ld_req_valid`` rising is at most 12 cycles.

Kernel handshake
^^^^^^^^^^^^^^^^

=================  ====  =====  ========================================================
port               dir   width  description
=================  ====  =====  ========================================================
``kn_start``       out   1      the sheet is loaded, the kernel may run (one cycle)
``kn_band``        out   8      band ``j`` of the sheet within its image
``kn_seg``         out   2      segment ``k`` of the sheet
``kn_border``      out   4      window sides that reach fill: [0] north, [1] south,
                                [2] west, [3] east
``kn_done``        in    1      the kernel of the oldest running sheet is done (one cycle)
=================  ====  =====  ========================================================

``kn_start`` is high in the cycle of the sheet's ``ld_beat_last``, and ``kn_band``, ``kn_seg`` and ``kn_border`` are valid in that cycle only. The border bits are north ``j = 0``, south ``16j + 18 > H``, west ``k = 0`` and east ``k = 3``.

The processor pulses ``kn_done`` once for each started sheet, in the order of ``kn_start``. It may be high in consecutive cycles, and each cycle counts as one. A ``kn_done`` with no sheet started and not yet done is ignored and sets the lane's framing error.

Drain port
^^^^^^^^^^

=================  ====  =====  ===============================================
port               dir   width  description
=================  ====  =====  ===============================================
``dr_valid``       in    1      a result beat is on ``dr_data``
``dr_ready``       out   1      the lane takes the beat
``dr_data``        in    128    eight results of one row
``dr_last``        in    1      beat 31 of the result tile
=================  ====  =====  ===============================================

A beat moves in a cycle in which ``dr_valid`` and ``dr_ready`` are both high. ``dr_ready`` comes from a register and may be high while ``dr_valid`` is low. The processor drains 32 beats for each started sheet, in the order of ``kn_start``, in the stream beat order above. The drain of a sheet may begin before its ``kn_done`` and may end after it. A beat whose ``dr_last`` does not match its position (high on a beat other than 31, or low on beat 31) sets the framing error, and the lane keeps counting by position.

A sheet retires when its ``kn_done`` has arrived and its last drain beat has been taken. Sheets retire in order. The lane holds at most six sheets between taking the request and retiring. A sheet may take about 300 cycles from request to retirement before it slows the lane, a limit that the line buffer's room sets. ``dr_ready`` is low in reset (counted as for ``ld_req_ready``), while the lane holds no started sheet whose drain is open, and while write-back has no room. It is high for a sheet at the earliest in the cycle after its ``kn_start``.

Crossbar ports
^^^^^^^^^^^^^^

=================  ====  =====  ==============================================================
port               dir   width  description
=================  ====  =====  ==============================================================
``xin_valid``      in    1      a beat of the input image
``xin_data``       in    128    beat data
``xin_last``       in    1      beat 31 of a tile
``xin_credit``     out   1      one line-buffer entry freed: one credit back to the source
``xout_valid``     out   1      a beat of the output image
``xout_data``      out   128    beat data
``xout_last``      out   1      beat 31 of a tile
``xout_credit``    in    1      one credit back from the destination
=================  ====  =====  ==============================================================

Both links use credits and have no ready signal. A sender starts with 16 credits, spends one on each beat, and gets one back for each ``credit`` pulse. A receiver has room for 16 beats and pulses ``credit`` once for each beat that leaves that room. A credit may return one cycle after the beat arrived, or many cycles later. A sender never sends with no credit.

Write-back sends each drain beat unchanged as an ``xout`` beat, in order, with ``xout_last`` copied from beat position 31. In reset write-back holds 16 credits and sends nothing.

The line buffer stores each ``xin`` beat by its position in the stream beat order, which it counts from its first beat after reset or after the lane is enabled. ``xin_last`` is only checked: a mismatch on a stored beat sets the framing error, and beats that are dropped are not checked. A beat leaves the line buffer's room when its row is written into the banks, which is at most one cycle after a segment write is granted. The write of a row waits while its buffer rows are still in use by sheets that have not retired (see Scheduling).

Configuration and status
^^^^^^^^^^^^^^^^^^^^^^^^

==================  ====  =====  ==============================================================
port                dir   width  description
==================  ====  =====  ==============================================================
``cfg_enable``      in    1      lane enabled
``cfg_height``      in    12     image height ``H``, 1 to 4095
``cfg_fill``        in    16     fill value
``sts_idle``        out   1      disabled, with no sheet held and no input beat stored
``sts_error``       out   1      framing error seen since the lane was last enabled
``sts_sheets``      out   16     sheets retired since reset, modulo 2^16
``sts_xin_empty``   out   1      no input beat stored and no credit owed to the source
``sts_xout_full``   out   1      write-back holds all 16 credits and no beat
==================  ====  =====  ==============================================================

The lane leaves the idle state in the first cycle in which ``cfg_enable`` is high while ``sts_idle`` is high. It takes ``cfg_height`` and ``cfg_fill`` from that cycle only and keeps them while enabled, ``sts_idle`` is low from the next cycle on, and an ``xin`` beat in that cycle is beat 0 of the new image. A height of 0 is taken as 1.

Disabling a lane (``cfg_enable`` low) stops new requests. Sheets already taken finish: their beats are sent, their ``kn_done`` and drain beats are taken, and their results go out on ``xout``. Input beats stored in the line buffer, and every ``xin`` beat that arrives while the lane is disabled, are dropped, and their credits are returned. The line-buffer state and the position counters are cleared. When no sheet is held and no beat is stored, ``sts_idle`` rises. Enabling the lane again starts a new image at sheet ``(0, 0)`` and beat 0. A lane enabled again before ``sts_idle`` rises finishes as when disabled, shows ``sts_idle`` for one cycle and leaves the idle state in that cycle. ``sts_error`` is cleared when the lane leaves the idle state.

Scheduling
^^^^^^^^^^

These rules decide the order wherever requests meet in one lane.

* Line buffer room. Bands are counted along the stream, on across images, and a band shares its buffer rows with the band four before it in the stream. The rows of a band in segment ``k`` may be written once every sheet that reads the band four before it in segment ``k`` has retired. In order, those are the sheets up to ``(b + 1, min(k + 1, 3))``, where ``b`` is that earlier band, or up to ``(b, min(k + 1, 3))`` when ``b`` was the last band of its image.
* Sheet start. Sheet ``(j, k)`` can be taken once rows ``16j - 2`` to ``16j + 17`` that lie inside the image have been written in segments ``k - 1`` to ``k + 1`` that lie inside the strip.
* Bank arbitration. A sheet read and a row write meet on the four banks. The write goes first only while eight or more beats are stored. Otherwise the read goes first. A write that must wait for room never blocks a read.
* Input and output. A beat that arrives on ``xin`` in the same cycle in which a stored beat is written is stored. Beats are never reordered.

The lane sustains one sheet per 64 cycles when its processor takes 25 load beats and returns 32 drain beats and a ``kn_done`` within about 250 cycles of ``kn_start``, and when its input arrives at the same rate.

Top ports (``shg_top``)
-----------------------

Clock, reset and test
^^^^^^^^^^^^^^^^^^^^^

=================  ====  =====  ===========================================================
port               dir   width  description
=================  ====  =====  ===========================================================
``core_clk``       in    1      core clock, 1.1 GHz
``fab_clk``        in    1      fabric clock, 400 MHz, asynchronous to ``core_clk``
``core_rst_n``     in    1      core reset, active low, asynchronous assertion
``fab_rst_n``      in    1      fabric (bus) reset, active low, asserted at any time and
                                released synchronously to ``fab_clk``
``scan_en``        in    1      scan shift enable
``test_mode``      in    1      holds every synchronized reset inactive in scan shift
``scan_in``        in    37     chain inputs: ``[4i+3:4i]`` lane ``i``, ``[35:32]`` top core
                                chains, ``[36]`` top fabric chain
``scan_out``       out   37     chain outputs, same order, tied low in the RTL
=================  ====  =====  ===========================================================

Processor ports
^^^^^^^^^^^^^^^

For each lane ``i`` from 0 to 7 the top has the lane's load, kernel and drain ports under the prefix ``sp<i>_``: ``sp<i>_ld_req_valid``, ``sp<i>_ld_req_ready``, ``sp<i>_ld_beat_valid``, ``sp<i>_ld_beat_data[255:0]``, ``sp<i>_ld_beat_last``, ``sp<i>_kn_start``, ``sp<i>_kn_band[7:0]``, ``sp<i>_kn_seg[1:0]``, ``sp<i>_kn_border[3:0]``, ``sp<i>_kn_done``, ``sp<i>_dr_valid``, ``sp<i>_dr_ready``, ``sp<i>_dr_data[127:0]``, ``sp<i>_dr_last``. They behave exactly as the lane ports above, with the same cycle timing, because the top passes them straight to the lane.

DMA streams
^^^^^^^^^^^

==================  ====  =====  ===========================================
port                dir   width  description
==================  ====  =====  ===========================================
``dma_in_valid``    in    1      an input beat
``dma_in_ready``    out   1      the top takes it
``dma_in_data``     in    128    beat data
``dma_in_last``     in    1      beat 31 of a tile (carried, not checked)
``dma_out_valid``   out   1      an output beat
``dma_out_ready``   in    1      the consumer takes it
``dma_out_data``    out   128    beat data
``dma_out_last``    out   1      beat 31 of a tile
==================  ====  =====  ===========================================

Both are valid and ready streams in the stream beat order. A beat moves in a cycle in which valid and ready are both high. The DMA input is crossbar source 8 and holds 16 credits. ``dma_in_ready`` is high while it has a credit, its route names a destination, and the core is out of reset. The DMA output is crossbar destination 8, with a buffer of 16 beats. ``dma_out_valid`` stays high, with its data unchanged, until the beat is taken.

AHB-Lite slave
^^^^^^^^^^^^^^

===================  ====  =====  ============================================
port                 dir   width  description
===================  ====  =====  ============================================
``ahb_hsel``         in    1      slave select
``ahb_haddr``        in    12     byte address
``ahb_htrans``       in    2      transfer type
``ahb_hwrite``       in    1      write
``ahb_hsize``        in    3      transfer size, only word (2) is legal
``ahb_hwdata``       in    32     write data
``ahb_hready``       in    1      the bus is ready (previous transfer ends)
``ahb_hreadyout``    out   1      this slave's transfer ends
``ahb_hresp``        out   1      0 OKAY, 1 ERROR
``ahb_hrdata``       out   32     read data
``irq``              out   1      interrupt, level, active high
===================  ====  =====  ============================================

An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Every transfer ends in its first data-phase cycle with OKAY, except those named below, which get the two-cycle ERROR response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high) and have no effect:

* a size other than word, or an address with bits 1:0 not zero;
* an address that is not in the register map;
* any write to ``CTRL`` while ``STATUS.CORE_READY`` is low or ``STATUS.APPLY_BUSY`` is high. The response must be chosen before the write data arrives, so the data is not looked at.

The slave never holds a transfer with wait states beyond the ERROR response, so a core held in reset never stalls the bus. The register file is reset by ``fab_rst_n`` alone, and it takes an address phase in the first cycle after ``fab_rst_n`` rises.

Register map
------------

All registers are 32 bits. Fields not listed read as 0 and ignore writes.

=========  =================  ======  ==========================================================
offset     name               access  fields
=========  =================  ======  ==========================================================
0x000      ``CTRL``           W       [0] ``APPLY``: write 1 to send the staged configuration
0x004      ``STATUS``         R       [0] ``CORE_READY``, [1] ``APPLY_BUSY``, [2] ``CONFIG_DIFFERS``,
                                      [3] ``ROUTE_PENDING``
0x008      ``IRQ_STATUS``     R/W1C   [0] ``APPLY_DONE``, [1] ``APPLY_ERROR``, [2] ``CORE_RESET``,
                                      [3] ``FRAME_ERROR``
0x00C      ``IRQ_ENABLE``     RW      same bits as ``IRQ_STATUS``
0x010      ``ROUTE_LANES``    RW      [4d+3:4d] source of destination ``d`` (lane ``d`` line
                                      buffer), ``d`` = 0 to 7
0x014      ``ROUTE_DMA``      RW      [3:0] source of destination 8 (DMA output)
0x020+16i  ``LANE_CTRL``      RW      [0] ``ENABLE``, [27:16] ``HEIGHT`` of lane ``i``
0x024+16i  ``LANE_FILL``      RW      [15:0] ``FILL`` of lane ``i``
0x028+16i  ``LANE_STATUS``    R       [0] ``IDLE``, [1] ``ERROR``, [31:16] ``SHEETS`` of lane ``i``
=========  =================  ======  ==========================================================

Lane registers exist for ``i`` below ``LANES``. ``0x02C+16i`` and every other offset are unmapped. The reset values are 0, except ``ROUTE_LANES``, which resets to 0xFFFF_FFFF, ``ROUTE_DMA``, which resets to 0xF, and ``HEIGHT``, which resets to 64.

Source codes are 0 to 7 for lane ``i``'s write-back, 8 for the DMA input, and 15 for no source. ``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. ``CTRL`` reads as 0. ``IRQ_STATUS.FRAME_ERROR`` is set when a lane's ``LANE_STATUS.ERROR`` rises. ``STATUS.CONFIG_DIFFERS`` is set only by a fabric reset (see Resets).

Staged configuration and apply
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The RW registers hold a staged configuration in the fabric domain. Writing them changes nothing in the core. A write of 1 to ``CTRL.APPLY`` sends the whole staged configuration (``ROUTE_*`` and every lane's ``ENABLE``, ``HEIGHT`` and ``FILL``) to the core as one unit.

The apply is first checked. A routing that names one source for two destinations, or names a code from 9 to 14, or a lane code at or above ``LANES``, or gives a lane destination at or above ``LANES`` a source other than 15, refuses the apply: ``IRQ_STATUS.APPLY_ERROR`` is set and nothing is sent. Otherwise ``STATUS.APPLY_BUSY`` rises in the next cycle, and when the core has captured the configuration ``APPLY_BUSY`` falls and ``IRQ_STATUS.APPLY_DONE`` is set. An apply takes at most 16 ``fab_clk`` cycles while the core runs. Writes to staged registers while ``APPLY_BUSY`` is high are taken and go out with the next apply.

In the core, the lane fields take effect in the cycle after the capture. A routing change takes effect only when every source whose destination changes holds all its credits and every destination whose source changes has an empty buffer (``sts_xin_empty``, or an empty DMA output buffer). Until then ``STATUS.ROUTE_PENDING`` is high and the old routing stays. A disabled lane drops its input beats and returns their credits, so disabling the lanes on a route always lets a routing change complete. A route change is safe only while the lanes that it touches are disabled and show ``IDLE``, because a lane's credit and buffer state reaches the route control a few cycles late. To change a route in mid-job, software disables those lanes, waits for their ``IDLE``, applies the new routing with the lanes still disabled, waits for ``ROUTE_PENDING`` to fall and then enables them with a further apply. ``ROUTE_PENDING`` and ``IDLE`` are read from 64 ``fab_clk`` cycles after ``APPLY_DONE`` on, because the copies can be that old. If one apply both changes a lane's source and enables it, the enable takes effect at once while the change is still pending, and beats of the old source that are still on their way are stored as the start of the lane's new image.

A lane write-back that has no destination drops its beats at its crossbar slice and gets their credits back at once, so it never stalls and a later route change can complete. A destination with no source receives nothing. While a pending change touches the DMA input, ``dma_in_ready`` is low.

``STATUS`` and ``LANE_STATUS`` are copies of core-domain state that the top refreshes at least every 64 ``fab_clk`` cycles while the core runs. They can always be read.

Resets
^^^^^^

Both resets together return the whole block to the reset values above.

A fabric reset alone (``fab_rst_n`` low) returns the register file to its reset values. ``fab_rst_n`` must be low over at least four rising edges of ``fab_clk``, and once it has risen it must stay high over at least two before it falls again. The register file and the fabric side enter reset together at the third edge that samples it low (the fourth if it falls inside the setup window of the first), and leave it as soon as it rises. The core keeps running on the configuration it has applied, and DMA and processor traffic go on. After the reset, ``STATUS.CONFIG_DIFFERS`` is high until the next apply completes if ``CORE_READY`` was high at the last ``fab_clk`` edge of the fabric reset, because the staged registers no longer show what the core runs. A fall of ``CORE_READY`` after that edge is a core reset as below, and the ``APPLY_DONE`` of its automatic send clears ``CONFIG_DIFFERS``. ``LANE_STATUS`` and ``ROUTE_PENDING`` read 0 until the first status refresh, within 64 ``fab_clk`` cycles. An apply that was in flight when the fabric reset came either completes in the core with the configuration that was sent, or has no effect.

A core reset alone (``core_rst_n`` low) returns the core to its defaults: all lanes disabled and idle, no routes, every buffer empty, every source with 16 credits, and ``dma_in_ready``, ``ld_req_ready`` and ``dr_ready`` low. ``STATUS.CORE_READY`` falls within 8 ``fab_clk`` cycles of the start of a core reset of any length, while ``core_clk`` runs, and ``IRQ_STATUS.CORE_RESET`` is set. The register file then clears every staged ``ENABLE`` and abandons an apply in flight. When the core has left reset and has seen the fabric side acknowledge the reset, ``CORE_READY`` rises, and the register file sends its staged configuration again by itself (with every lane disabled, whatever ``ENABLE`` is staged by then), which sets ``APPLY_BUSY`` and later ``APPLY_DONE``. A configuration sent before the core reset is never applied after it. An apply written in the few ``fab_clk`` cycles before ``CORE_READY`` falls can still get OKAY, and is then abandoned like any apply in flight. Software re-enables the lanes with another apply.

The processor and DMA ports of the core see the core reset through the top's synchronizer and pipeline. ``dma_in_ready`` and ``dma_out_valid`` keep their values until the first rising edge of ``core_clk`` after ``core_rst_n`` falls (the second, if the fall is inside the first one's setup window), and fall just after it, for a reset of any length. An input beat taken at that edge is lost with the reset, and an output beat taken at that edge is delivered. The beats still in the DMA output buffer are lost. They stay low until the DMA's own part of the strip has been reset and released, so a reset that spans a single clock edge neither shows a beat from before it nor takes a beat that it then loses. Each lane enters reset within 4 ``core_clk`` cycles of ``core_rst_n`` falling and leaves it within 8 cycles of ``core_rst_n`` rising. A beat or request taken before a lane enters reset is lost. The first cycle in which the lane's ``ld_req_ready`` or ``dr_ready`` can be high is its first cycle out of reset.

Crossbar
^^^^^^^^

Each destination takes one source and each source feeds at most one destination. A source's beats reach its destination in order, with the latency of the top's strip pipeline (at most 4 ``core_clk`` cycles from a source's port to its destination lane's ``xin`` port, one more to ``dma_out_valid``). Credits return by the same path. Lanes and the DMA share nothing else, so beats on different routes never wait for each other.

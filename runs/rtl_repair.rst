The top's RTL repair and its new layout
=======================================

Runs 76 onward in ``README.rst``. The build folder started empty on a new machine, so the lane and the top were built again from the committed files. The top's RTL changed at commit ac8ce0e (four repairs, ``doc/spec.rst``, section "RTL freeze"); the lane's did not.

Bench before and after the repair
---------------------------------

The top bench of commit 57bb16c, built once on the RTL of 213a41b and once on the repaired RTL (``make bench-top``, Verilator). Each new check fails on the old RTL and passes on the new:

.. list-table::
   :header-rows: 1

   * - check
     - RTL of 213a41b
     - repaired RTL
   * - ``link_rate``, DMA to each lane
     - 512 cycles for lanes 0 to 5, 543 for lanes 6 and 7
     - 512 for every lane
   * - ``link_rate``, 192 drain beats
     - 192 cycles to lane 1, 203 to lanes 4 and 5, 225 to lanes 6 and 7, the same back
     - 192 on every link
   * - ``dma_reset``, 12 resets inside a cycle
     - both ports low before the next edge in 12 of 12
     - pass
   * - ``fabric_reset``, 20 releases during a core reset
     - 4 read ``STATUS`` 0x5 and ``IRQ_STATUS`` 0
     - pass (13 count the core reset, 7 do not)
   * - ``make fabric-split``, 16 rounds
     - 3 rounds end on a mix of reset and sent values
     - pass (no round splits a flop)
   * - ``workload``, ``sheet_cycles``
     - 48.41
     - 50.98

The drain figures count from the first taken beat to the last, both included. Every other run of the top bench passes on both.

The workload's figure rose by 2.6 cycles per sheet, still inside 64. It grows along the chain of lanes (lane 0 46.53 on both, lane 7 48.41 and 50.98), and every link of the chain already ran at one beat per cycle before the repair (loops of 13 and 15 cycles). The figure is taken from each lane's fourth sheet on. Run 82 below traces the rise to the end of the job.

Run 76: the lane again
----------------------

``make lane-abstract LANE_THREADS=12``, then ``make lane-clock LANE_THREADS=12``. The lane came out as in runs 23, 50 and 69, figure for figure: its repair ECO added the same 52 cells (4 slew, 48 hold) and reads setup +23.5 ps at SS and hold +5.5 ps at FF on its own extraction, and its mean register clock arrival is 229.2 ps. On this machine the detailed route took 76 minutes (``5_route 4581 s``) and the repair ECO 47 (``6_1_eco 2805 s``); its router went 696, 479, 476 and 0 markers, as before.

Run 77: the top placed
----------------------

``make top-place TOP_THREADS=3`` beside run 76. Synthesis gives 31,433 cells besides the lanes (33,781 before), since each slice lost its 131 destination and credit registers: a slice is 1,109 cells against 1,374. The fabric reset synchronizer adds two flops. Read with ideal clocks on placement parasitics at SS (a development script, not in the flow), the placed top meets setup, worst +21.8 ps on ``dma_out_valid``. The paths that the repair made single-cycle have room there:

==============================================================  ==============
path, worst endpoint                                            slack at SS
==============================================================  ==============
strip register through a slice's select to ``xin_data``          +193.2 ps
same to ``xin_valid``                                            +294.1 ps
a lane's credit through the strip to another lane's              +296.6 ps
``xout_credit``
the DMA's credit counter, worst of every path into it           +67.7 ps
==============================================================  ==============

Run 78: functional sign-off of the repaired RTL
-----------------------------------------------

``signoff run signoff/shg_top.toml --only lock,design,bench,mutants,coverage`` on commit 005f5a0.

The command's verdict: ``SIGNOFF PARTIAL shg_top (not signed off): 5 passed``, with lock, design, bench (16 items, every run), coverage and mutants passing. The bench's figures are ``bench_sheet_cycles=50.76`` and ``bench_load_latency=9``, and every ``link_*`` figure is 512 from the DMA and 192 between lanes. Of 53 mutants, 44 were caught, one proved equivalent, one set aside and six survived::

    survivor 9 (all): rtl/shg_scoreboard.sv:84: bit 0 of a constant inverted in '{1'b0, cand_seg} <= 3'(s + 1)', in the logic of u_lane2.u_scoreboard.seg_used
    survivor 12 (all): rtl/shg_reset_sync.sv:10: u_core_reset_sync.meta_q stuck at 1
    survivor 94 (control): rtl/shg_xbar_slice.sv:80: 'in_valid & routed' stuck at 1 as the condition of 'if (in_valid & routed) begin', in the logic of u_xbar.g_port[2].g_on.u_slice.launch_data_q
    survivor 96 (control): rtl/shg_writeback.sv:88: u_lane1.u_linebuf.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_lane1.u_writeback.skid_head
    survivor 102 (control): rtl/shg_cfg_fab.sv:158: 'fab_rst_n & (state_q == ARM) & ~ack_sync & ready_sync' inverted as the condition of 'if (fab_rst_n & (state_q == ARM) & ~ack_sync & ready_sync) begin', in the logic of u_cfg_fab.hold_fill
    survivor 109 (control): rtl/shg_linebuf.sv:95: 'bank_hi == 2'(b)' stuck at 1, in the logic of u_lane4.u_linebuf.fifo_data

Mutants 9 and 12 survived the earlier draws as well and are explained in the README. Mutant 94 loads the launch data register in cycles without a beat; every register and port after it takes that data only with its valid, so no port can show it, although the command's proof did not finish. Mutants 96 and 102 change what a port shows under legal inputs that the bench did not make, and the bench gained tests for them (commit 7e847e4, in the ``core_reset`` run):

- 96 (lane 1's write-back skid pointer not reset). Lane 1 feeds a stalled DMA output until its write-back holds two beats, 19 beats are then let out one at a time, so that the pointer ends odd, and the core is reset and the stall repeated. On a copy of the RTL with that one reset removed, beats 16 and 17 come out swapped (``dma_out beat 16 (image 0 tile 0 beat 16) is fff5a1a5..., expected 5d78f2f6...``).
- 102 (the held fill copy loading in every cycle but the right one). Each job-start apply is followed at once by a new ``LANE_FILL``, written while ``APPLY_BUSY`` is high, which must go out only with the next apply. On the mutated copy the core takes the new fill (``lane 0: sheet 0 load beat 0 pixel (0, 0) is f5af, expected 0a50``).

Mutant 109 stuck the write of a beat's high word for one entry and bank of lane 4's write queue, entry 5 and bank 0 in the command's netlist. An entry only ever holds rows of one residue modulo 8, and for that pair the high word of the segment's second beat rewrites the bank before the segment can be written to the banks, so no port can show it. A copy with bank 1 instead fails 9 of the 12 runs (``lane 4: sheet 0 load beat 1 pixel (2, 7) is c5e8, expected bfc4``).

Run 80: functional sign-off with the new tests
-----------------------------------------------

The same command on commit 7e847e4: lock, design, bench, coverage and mutants pass, the figures are those of run 78, and mutants 96 and 102 are caught. The survivors are 9, 12, 94 and 109, each explained above.

Run 79: the top's tree and global routes
----------------------------------------

``make top-grt TOP_THREADS=8 TOP_CTS_THREADS=4`` once run 76 had finished. The tree stage added 3,693 hold buffers and ended at setup -79.9 ps and hold -0.8 ps on placement parasitics (run 66: 3,577, -70.2 ps and +3.4 ps).

Read after the tree with propagated clocks on placement parasitics at SS (the development script), the worst setup paths are the DMA's and the port-8 slice's clock-gate enables (-54.4 and -28.0 ps), known from runs 36 to 74, and then one of the repair's new single-cycle paths: from the DMA slice's launch register through slice 1's select into lane 1's ``xin_data[122]`` (-18.7 ps). The DMA slice sits in the west band and shares pair 0 with lanes 0 and 1, so its launch register reaches their pins without a hop, and the port-8 slice's registers see their clock late (717.6 ps here against 399.7 ps at the lane's clock pin). Before the repair the slice's destination register took that path in two cycles.

At the start of the repair on the global routes the stage reads (``FLW-1021``)::

    Repair on global routes, before  slow  setup   -335.5 ps, hold   -148.1 ps,  3119 slew faults
    Repair on global routes, before  fast  setup    -50.2 ps, hold   -170.4 ps,  1338 slew faults

Run 66 read -93.5 ps, -25.7 ps and 1,282 slew faults at SS at the same point. The repair's slew step runs on one thread and was at 33,000 of 53,780 nets after 75 minutes on this machine.

The stage was cut off with the machine during this repair step, and the build folder was lost with it.

Run 81: the lane again
----------------------

On a new machine and an empty build folder, ``make lane-abstract LANE_THREADS=8``, then ``make lane-clock LANE_THREADS=12``. The lane repeats run 76: its router went 696 markers after the first pass of the repair ECO to 0, the ECO added 52 cells, and its mean register clock arrival is 229.2 ps. The detailed route took 31 minutes here (``5_route 1844 s``).

Run 82: why the workload's sheet_cycles rose
--------------------------------------------

We ran the top bench's ``workload`` run on both RTLs with private probes on each lane's line buffer, sheet generator and write-back (not committed), and with seeds 1 to 12 for the drain gaps. The old RTL reads 48.29 to 48.44 and the repaired one 50.71 to 51.41, so the rise is systematic. Over sheets 16 to 80 of a seven-image stream, every lane runs at 48.17 to 48.77 cycles a sheet on both RTLs. The rise is a fixed delay at the end of a job, about 160 to 185 cycles over the run, and the steady rate is unchanged.

The delay appears at sheet 48, the first sheet of the last image, which needs rows from the upstream lane's sheets 52 and 53. While a lane loads its sheets 48 to 53, the lane before it works through its last sheets, which need no writes, so its drains come at about 0.9 beats a cycle. In that window:

.. list-table::
   :header-rows: 1

   * - lanes 1 to 7, over the downstream lane's sheets 48 to 53
     - RTL of 213a41b
     - repaired RTL
   * - span of the window (cycles)
     - 301 to 315
     - 326 to 332
   * - beats received
     - 202 to 260
     - 253 to 294
   * - segment writes that took a read cycle
     - 61 to 99
     - 87 to 116
   * - cycles the upstream write-back waited for credits
     - 17 to 46
     - 0 to 14

With the old loops of 13 and 15 cycles, the upstream lane ran out of credits while the downstream lane read, which paced the burst. With loops of 10 and 12 the burst arrives at full rate, the write queue reaches eight beats, and the writes take the banks, as the Interface's bank arbitration prescribes. The window grows by about as many cycles as the extra writes that took a read cycle, and each hop adds about 25 cycles of lag from lane 2 on (+150 cycles at lane 7, 2.57 a sheet over the 59 sheets of the figure). In a window inside an image (sheets 20 to 25) the spans, beats and writes agree on both RTLs.

No credit is lost or withheld. Each lane received 2,048 ``xin`` beats and returned 2,048 credits, sent 2,048 ``xout`` beats and got 2,048 back, and every write-back ended holding its 16 credits. The crossbar's latency from ``xout`` to ``xin`` fell from 2 or 3 cycles to 1 or 2. We count this a property of the bank arbitration at the end of a job, not a fault, and made no change. Only the workload run at eight lanes was traced, with the bench's processor settings.

Run 83: the lane's sign-off again
---------------------------------

``make lane-signoff`` on run 81's lane: ``SIGNOFF PASS``, with every figure of run 69 (setup +24.5 ps at SS, hold +4.2 ps at FF, port skew 24.1 ps, drop 0.26%).

Run 84: why the repaired top misses setup on the global routes
---------------------------------------------------------------

``make top-place``, then ``make top-grt TOP_THREADS=8 TOP_CTS_THREADS=4``, on the flow of run 79. The tree stage repeated run 79 exactly (3,693 hold buffers, setup -79.87 ps, hold -0.80 ps), and so did the global-route stage up to its repair (setup -335.5 ps at SS, hold -170.4 ps at FF, 3,119 slew faults). We stopped it in the repair's slew step and read the paths with a development script on the tree stage's database, with propagated clocks on fresh global routes and before the stage's clock balance:

==========================  ====================  ================
paths, start to end          setup at SS           hold at FF
==========================  ====================  ================
strip to lane (``xin``)      -415.0 ps, 472 fail   -10.6 ps, 139 fail
lane to strip                +136.2 ps             -194.4 ps, 2,663 fail
strip to strip               -295.3 ps, 163 fail   -126.1 ps, 688 fail
lane to lane (credits)       +221.9 ps             +198.8 ps
==========================  ====================  ================

The worst path starts at a bus register of pair 1 that carries lane 4's beats and ends at lane 2's ``xin_data[20]``::

    740.7   clock network delay (propagated)
    893.7 ^ u_xbar/bus_data[1684]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   1276.6 v place32415/Y (BUFx3_ASAP7_75t_L)
   1588.8 v u_xbar/g_port[2].g_on.u_slice/_1503_/Y (AO222x2_ASAP7_75t_SL)
   1654.4 v u_lane2/xin_data[20] (shg_lane)
   1193.1   lane 2's clock pin, after uncertainty
   -415.0   slack (VIOLATED)

Before the repair the slice's destination register ended this path, a full cycle between strip registers. Now it ends in the lane, whose clock pin is balanced 229 ps ahead of the lane's own registers and whose input takes its part of the cycle, so the strip has a little over half a cycle for it. With ideal clocks the same path showed +193 ps at placement, which is why the placement did not see it.

The bus registers are placed next to their sources, not next to the slices that they feed. Pair 1's registers for lane 4's beats stand at x = 544 to 591 um, above lane 5, while pair 1 spans x = 254 to 455 um:

=====  ===============================  ==========================
pair   lanes, x (um)                    its bus registers, median x
=====  ===============================  ==========================
0      0 and 1, 45 to 246               248 to 332
1      2 and 3, 254 to 455              225 to 586
2      4 and 5, 464 to 664              442 to 686
3      6 and 7, 673 to 873              638 to 685
=====  ===============================  ==========================

The stage's balance then moves the lanes about 107 ps later (``FLW-1013``: lane registers 580.7 ps against 698.1 ps before, 687.1 against 694.0 after), which leaves the lanes' credits into the strip about 30 ps of setup. A further skew of the lanes' clock therefore cannot mend the ``xin`` paths.

Run 85: bus registers in the middle of each pair
------------------------------------------------

Two changes to the top's flow. Synthesis had merged the first hops east and west of pairs 1 and 2, whose registers take the same beats, so lanes 2 to 5 each fed both neighbouring pairs from one register: pair 1's bus for lane 4 and pair 3's were one register at x = 586 um. The top's canonical netlist now marks every hop register ``keep`` before synthesis (``flow/scripts/top_hop_keep.tcl``), and synthesis gives 27 hop buses of 130 registers where it gave 23. Each pair's hop registers were then fenced into a column 24 um wide in the middle of the pair (780 registers for pair 0 and 910 for the others).

The tree stage took 7,102 hold buffers (3,693 before) and ended at setup -143.4 ps on placement parasitics, and the register tree came out 175 ps later (top registers at 742.6 ps before its balance, 567.6 ps in run 84). Global routing did not converge: after 19 of its 30 extra iterations, in 45 minutes, it still reported overflow, in tiles along the columns' edges (x = 156 and 761 um, capacity 15 to 21, one or two over). A register in the middle of a pair takes its beats from one side and sends them both ways, so each bus crosses the column's edge twice. We stopped the run.

Run 86: bus registers at the pair boundaries
--------------------------------------------

The hop registers of each pair boundary, nine buses of 130 beat, valid and last registers, are fenced into a column 32 um wide above the gap between the two lanes, where the plan puts them, with the ``keep`` of run 85. Each bus then crosses every column once. ``make top-grt TOP_THREADS=8 TOP_CTS_THREADS=4``:

- global routing ended with no overflow after 9 extra iterations, where run 85 had not converged after 19;
- the tree stage took 4,948 hold buffers and ended at setup -156.3 ps on placement parasitics, on the DMA's clock-gate enables (known from runs 36 to 74), and its register tree again came out late (top registers 760.7 ps after its balance);
- at the start of the repair on the global routes::

    Repair on global routes, before  slow  setup   -389.7 ps, hold   -171.7 ps,  1961 slew faults
    Repair on global routes, before  fast  setup     -2.3 ps, hold   -184.3 ps,   592 slew faults

- on the global routes the register tree reads 928.9 ps before the balance (698.1 ps in run 84), and the port registers 1,033.2 ps on average, from 983.4 to 1,196.3 ps (719.3 ps, 702.8 to 774.0 ps, in run 84).

The paths into the lanes' ``xin`` pins, read as in run 84 before the stage's balance (the lanes 169 ps early against 118 ps in run 84), by their start:

==========================================  ===================  ================
start                                       run 84               run 86
==========================================  ===================  ================
bus register of a hop                       -415.0 ps            -198.8 ps, 119 fail
DMA slice's launch register (west band)     not read             -280.5 ps, 137 fail
a lane slice's launch register                                   -156.9 ps, 24 fail
a slice's select register (``feed_q``)                           -123.5 ps
==========================================  ===================  ================

The stage's repair went on to the end of the session and did not finish. Its figures so far::

    Repair on global routes, trim    slow  setup   -433.4 ps, hold   -203.5 ps,    85 slew faults
    Repair on global routes, setup   slow  setup   -182.8 ps, hold   -203.5 ps,   136 slew faults
    Repair on global routes, setup   fast  setup    -12.3 ps, hold   -209.2 ps,    83 slew faults

Hold repair then worked on the lanes' status paths into the link registers (``g_link[1].g_on.u_link/status_q[4]``, -173.9 ps at FF, -46.7 ns in all after 540 iterations). The clock balance is made at SS only, and how the lanes and the strip stand against each other at FF with the later tree has not been read.

The boundary columns take about 200 ps off the hop paths, and the stage's balance (about 155 ps on the lanes' side) leaves them within reach of the repair. The DMA slice's launch registers are now the worst: they are port registers of ``dma_in_data`` in the west band, and the register tree reaches the west band about 100 ps after the rest of the strip, so a beat from the DMA to lanes 0 and 1 starts late and has half a cycle to reach the lanes. Why the register tree is about 170 ps later than in run 84 from the tree stage on has not been traced; the sinks that moved are the 3,510 hop registers, now in three dense columns, and the 520 registers that the ``keep`` added.

Runs 87 and 88: where the later register tree comes from
--------------------------------------------------------

Two trials to the end of the tree stage in a copy of the tree, on the netlist with every hop register kept:

.. list-table::
   :header-rows: 1

   * - run
     - bus registers
     - tree builder's latency buffers
     - top registers at the balance
     - hold buffers
     - setup after the tree
   * - 84
     - free, merged hops
     - 
     - 567.6 ps
     - 3,693
     - -79.9 ps
   * - 87
     - free
     - 52
     - 560.8 to 595.1 ps
     - 4,680
     - -64.3 ps
   * - 86
     - boundary columns
     - 87
     - 760.7 ps
     - 4,948
     - -156.3 ps
   * - 88
     - boundary columns, each column's registers behind a clock gate of its own
     - 100
     - 766.2 ps
     - 5,549
     - -166.4 ps

So the columns, not the kept registers, make the tree late. The tree builder builds one tree for the 53 clock gates, whose sinks lie 531 um from the root on average, and a register tree 10 to 11 buffers deep, and then delays the register tree's root by a chain of buffers until the two match: 15 such buffers, about 310 ps, sit ahead of the west band's registers in run 86. The four gates that drive registers in two columns 210 to 235 um apart (the merged valid of pairs 1 and 2's first hops) were a likely cause, but giving each column its own gate (run 88) added latency buffers rather than removing them, and it is not in the flow. Which gate tree sets the delay has not been read yet.

Run 89: the clock gates' tree
-----------------------------

The tree of the 53 clock gates, read on run 86's tree database (a development script, placement parasitics, SS). The tree builder had clustered the gates four to a cluster within 264 um, a size it chose itself, and that tree stopped after one level: one of its leaf buffers, at x = 565 um, drove both the DMA's gate ``u_dma/_10356_`` at x = 24 um, through four wire buffers that the clock-net repair put on 540 um, and the port-7 slice's gate at x = 837 um. That gate's clock input saw the clock 848.7 ps after the root, and its registers 1,008 ps. The builder's latency balance then delayed every other branch to that: the register tree's root carried 15 latency buffers (357.2 ps at its input), and most gates a chain of their own.

Two trials of the tree stage on run 86's placement, in a copy, with the builder's clustering of the gates fixed:

.. list-table::
   :header-rows: 1

   * - gate clusters
     - latency buffers
     - top registers at the balance
     - hold buffers
     - setup, hold after the tree
   * - builder's choice, 4 within 264 um (run 86)
     - 88
     - 760.7 ps
     - 4,948
     - -156.3 ps, +1.9 ps
   * - 4 within 40 um
     - 28
     - 570.5 ps
     - 5,371
     - -49.8 ps, +1.1 ps
   * - 2 within 30 um
     - 30
     - 573.9 ps
     - 4,525
     - -50.4 ps, +3.8 ps

One gate to a cluster crashed the tree builder (signal 11 while writing its nets), and one tree for gates and registers together (``-no_insertion_delay``) stopped the flow's own split of the upper clock nets, which looks for the register tree by name. The flow now pairs the gates within 30 um (commit e22d88a), and ``make top-grt TOP_THREADS=8 TOP_CTS_THREADS=4`` repeated that trial's tree stage to the figure.

The global-route stage that followed (``5_1_grt 5826 s``, the repair alone 5,336 s) converged with no overflow after 9 extra iterations. On the global routes the register tree read 683.0 ps against 579.5 ps for the lanes, and four balance buffers brought the lanes to 684.2 ps; the 290 port registers stood at 728.2 ps on average (707.8 to 735.9 ps), and 1,581 registers more than 50 ps late found no earlier leaf within reach. The repair, step by step::

    Repair on global routes, before  slow  setup   -240.7 ps, hold   -234.7 ps,  1801 slew faults
    Repair on global routes, before  fast  setup     41.9 ps, hold   -232.5 ps,   552 slew faults
    Repair on global routes, design  slow  setup   -185.7 ps, hold   -234.7 ps,    33 slew faults
    Repair on global routes, setup   slow  setup    -27.5 ps, hold   -234.7 ps,    65 slew faults
    Repair on global routes, hold    slow  setup    -60.5 ps, hold    -29.0 ps,   104 slew faults
    Repair on global routes, hold    fast  setup     61.8 ps, hold   -132.2 ps,    54 slew faults
    Repair on global routes, routed  slow  setup    -27.9 ps, hold    -29.0 ps,   104 slew faults
    Repair on global routes, routed  fast  setup     61.8 ps, hold   -132.2 ps,    55 slew faults
    Repair on global routes: 6291 cells added (design 2192, hold buffers out 0, setup 0, hold 4110, setup again -11) in 5336 s.

Hold repair started on 1,510 endpoints (-234.7 ps, -34.9 ns in all), the worst between the two stages of lane 3's link status register, from ``status_q[9]`` to ``sheets[7]`` (the same bit a cycle later), two registers that sit on two branches of the register tree about 90 ps apart on placement parasitics. It ended unable to repair all of them (RSZ-0064) at -135.8 ps and -1.8 ns in all, on ``g_link[3].g_on.u_link/status_q[11]``.

``make top-final TOP_THREADS=12`` then routed run 89 in detail: 26,857, 4,756, 3,297, 193, 16 and 0 markers after passes 0 to 5 (``5_route 3537 s``, 28.2 GB at peak), 1.82 m of wire with 786,135 vias. The ECO's first pass (``top_eco.tcl``) added 1,464 cells and resized 100 on the routed extraction, changing 2,868 nets, so it took the wiring of 58,014 signal nets off and routed them again; it was stopped in its router's second pass, when run 91 had shown a better tree, and its figures were not reached. Reading the routed extraction, the timer warned that it found no instance ``clone_1_u_xbar/_7874_`` (and three more, ``_7854_``, ``_7856_``, ``_7858_``): these are clock gates that placement cloned at the top level with a slash in their names, which the parasitics file reads as a hierarchy, so their pins carry no extracted parasitics in the ECO's timing.

Run 90: the DMA slice's launch registers in a column of their own (trial)
-------------------------------------------------------------------------

On run 89's global routes, before the stage's balance (a development script, SS), the paths into the lanes' ``xin`` pins read, by their start: the DMA slice's launch registers -322.7 ps (108 fail), a hop's bus register -170.1 ps (85), a lane slice's launch register -160.7 ps (20), a slice's ``feed_q`` -96.5 ps. The worst, ``launch_data[109]`` to lane 1's ``xin_data[109]``, starts at 750.6 ps of clock in the west band and spends 822 ps to the pin, 209 ps of it on one net of 48 fF that an INVx2 drives at 307 ps of slew; on placement parasitics the same paths miss by 13.6 ps at worst.

In a trial the launch registers of the DMA slice and their clock gate took a column 32 um wide above the gap between lanes 0 and 1 (``top_regions.tcl``, to the end of the tree stage in a copy). The launch paths then read -232.4 ps on the global routes before the balance, but the hop paths got worse (-217.1 ps), and on placement parasitics after the tree the gate's enable from ``dma_in_valid`` missed by 165.6 ps (24.3 ps with the gate in the west band), with 57 latency buffers. The change was not kept. The repair on the global routes of run 89 takes those paths to within 27.5 ps (below).

Run 91: the register tree's buffers off the strip's bottom edge
---------------------------------------------------------------

On run 89's global routes at FF (a development script), the upper clock net ``clknet_4_2__leaf_core_clk_regs`` took 245 ps from its driver to its furthest load, a split buffer 108 um away, on a net whose loads span 197 by 3 um; its driver saw 104 fF. Most of the other slow clock nets were the roots of the gated trees of the bus registers (``clknet_0_u_xbar/_3922_``, 129 ps over 33 by 39 um). These buffers all stood in the strip's lowest rows, about 2 um above the lanes, where the tree stage puts every clock buffer it takes out of the channels, beside the wires that crowd onto the lanes' pins. The hold misses of run 89 follow from it: lane 1's ``sts_xin_empty`` reaches ``g_link[1].g_on.u_link/status_q[1]`` at 541.2 ps at FF, and that register sees its clock at 652.2 ps, 282.3 ps of it from the split buffer behind the slow net; hold -123.2 ps after seven hold buffers.

In a copy, the tree stage moved every clock buffer in a channel or in the strip's lowest 50 um to 50 um above the lanes (``top_post_cts.tcl``; 904 buffers against 46), and on the tree database the slowest clock net at FF on global routes took 90.0 ps (168.3 ps on run 89's tree database, read the same way). The tree stage ended with 30 latency buffers, top registers at 585.3 ps after its balance, setup -42.1 ps and hold +2.0 ps on placement parasitics, and 6,813 hold buffers (4,525 in run 89). ``make top-grt TOP_THREADS=3`` in the copy:

.. list-table::
   :header-rows: 1

   * - on the global routes
     - run 89
     - run 91
   * - register tree before the balance, lanes
     - 683.0 ps, 579.5 ps
     - 625.8 ps, 569.2 ps
   * - balance buffers
     - 4
     - 2
   * - port registers
     - 728.2 ps mean, 707.8 to 735.9 ps
     - 629.7 ps mean, 618.5 to 645.1 ps, against 621.1 ps for all
   * - registers over 50 ps late with no leaf in reach
     - 1,581
     - 129
   * - start of the repair, SS
     - setup -240.7 ps, hold -234.7 ps, 1,801 slew faults
     - setup -228.0 ps, hold -90.9 ps, 1,523 slew faults
   * - start of the repair, FF hold
     - -232.5 ps
     - -68.1 ps
   * - end of the repair, SS
     - setup -27.9 ps, hold -29.0 ps, 104 slew faults
     - setup -16.7 ps, hold +8.6 ps, 63 slew faults
   * - end of the repair, FF
     - setup +61.8 ps, hold -132.2 ps, 55 slew faults
     - setup +70.9 ps, hold -0.4 ps, 27 slew faults
   * - cells the repair added, time
     - 6,291 (hold 4,110), 5,336 s
     - 3,248 (hold 1,326), 2,689 s

Global routing converged with no overflow after 8 extra iterations. The change went into the flow (commit 8b588e3). In the main build the tree stage ran again and wrote a database identical byte for byte to the copy's (``cmp``), so the copy's global-route database (made on three threads, where ``make top-grt`` in the main build uses eight) was taken into the build with the hash that ``make`` computes for it, rather than repeating 45 minutes of repair.

Run 92: the repaired top routed
-------------------------------

``make top-route TOP_THREADS=12`` on run 91's global routes, alone on the machine but for development reads. The detailed router converged: 26,214, 4,112, 3,166, 141, 7, 3, 3 and 0 markers after passes 0 to 7, in 62 minutes (``5_route 3838 s``, 28.6 GB at peak), and the flow's DRC report after it is empty. The wire is 1.82 m with 781,479 vias.

The routed top on its own extraction (the file that the ECO's first pass extracts, ``6_1_eco_routed.spef``), read in a separate OpenROAD session at each corner (a development script, not in the flow)::

    ROUTED SS: setup -83.3 ps (tns -1.07 ns) hold -19.0 ps slew faults 335
    ROUTED FF: setup 136.9 ps (tns 0.00 ns) hold -17.1 ps slew faults 77

The setup misses at SS are the configuration paths from the register file's core side in the west band to the links of lanes 6 and 7, 700 to 800 um away (``g_link[7].g_on.u_link/height_q[10]``, -83.3 ps), and two strip paths (``u_xbar/g_port[7].g_on.feed_mid_q[6]``, -57.1 ps); the hold misses are scan inputs of bus registers (``u_xbar/bus_data[774]``, -19.0 ps at SS, -17.1 ps at FF). No path into the lanes' ``xin`` pins is among the ten worst. The same read warned 188 times of pins of the four cloned clock gates that it could not find (STA-1648, STA-1650), so those nets are timed without their parasitics here. For comparison, run 70's routed top (the RTL before the repair) read setup -36.8 ps, hold -21.9 ps and 457 slew faults at SS before its ECO.

``make top-final TOP_THREADS=12`` then started the ECO: its first pass added 1,533 cells and resized 118 on that extraction, changing 2,975 nets, so it took the wiring of 57,216 signal nets off to route them again. It was stopped in that route at the end of this pass of work, so the ECO's figures, the final report, the GDS and the top's sign-off on the repaired RTL are still to come; ``make top-final`` restarts at the ECO.

``runs/shg_top_routed.png`` now shows run 92's routed database (``scripts/layout_picture.py`` on ``5_route.odb``, 1000 by 260 pixels), in place of run 73's.

Run 93: the repaired top's ECO and final report
-----------------------------------------------

``make top-final TOP_THREADS=12`` on run 92's route, with commit e4c1ecc: the ECO now gives the four cloned clock gates of the crossbar and their output nets an underscore for the plain slash in their names before anything is extracted (``top_flat_names.tcl``, 8 names in the first pass, none left for the second), and the extracted parasitics are read without a warning of an instance or net not found (376 such warnings when the same pass had been started without it). The ECO's reports, ``6_1_eco.rpt`` and ``6_1_eco2.rpt``, on each pass's own extraction:

.. list-table::
   :header-rows: 1

   * - 
     - routed (run 92)
     - after the first pass
     - after the second pass
   * - setup at SS
     - -83.3 ps
     - -42.9 ps
     - -56.3 ps
   * - hold at SS, FF
     - -5.0 ps, -16.6 ps
     - +6.9 ps, -0.4 ps
     - +15.8 ps, +2.7 ps
   * - slew faults at SS, FF
     - 336, 77
     - 7, 2
     - 0, 0

The first pass added 1,559 cells (slew 1,108, setup 9, hold 441, recheck 1) and resized 118, changing 3,023 nets, so it took the wiring of 57,194 signal nets off (1,596 clock nets kept). Its router converged: 27,818, 3,367, 2,126, 139, 9, 3, 3 and 0 markers (``6_1_eco 5216 s``).

The second pass added 207 cells (slew 170, setup 9, hold 28) and resized 18, changing 423 nets, few enough to route alone around the kept wiring. The router stopped 30% into its first pass on a pin without an access point (DRT-1231, ``u_xbar/bus_data[986]$_DFF_P_/SE``), with 1,859 markers counted by then; the script cleared that pin's net and routed again in the same session, and the count went 7,984, 2,253, 2,126, 1,877, 1,872, 1,868 and then 1,859 in every pass up to the twentieth. The script then took every signal net's wiring off (60,422 nets, 1,598 clock nets kept) and routed from the global routes: 30,017, 4,992, 3,802, 1,995, 1,868 and 1,859 again, unchanged until the 64th pass (``6_1_eco2 7049 s``). The report's ``router markers 1859`` and its ``6_1_eco2_drc.rpt`` (1,312 shorts, 357 end-of-line keep-outs and others) hold the count of the stopped attempt, which the router seems to have carried through the same session: ``drt::check_drc`` in a fresh session (a development read) finds no short on the written database (``6_1_fill.odb``), and 841 markers of the five kinds that it also finds on databases that the router finished at zero (745 on ``5_route.odb``, 783 on the first pass's ``6_1_eco.odb``: end-of-line keep-outs, metal spacing, end-of-line spacing, corner spacing, minimum width). The full route that the stale count set off took about an hour, and over the second pass setup at SS went from -42.9 to -56.3 ps, where a route of the changed nets alone would have kept the first pass's wiring. Sign-off's routing and DRC checks judge the route (run 96).

The final report (``6_report``, on the flow's own extraction): setup -56.3 ps at SS (TNS -0.151 ns), on ``u_cfg_core/lane_height[90]`` in the west band to ``g_link[7].g_on.u_link/height_q[6]`` at lane 7, 750 um east through ten buffers, with the launch clock at 633.4 ps and the capture clock at 475.8 ps; hold +2.7 ps. The GDS followed (``6_final_gds``).

``runs/shg_top_routed.png`` now shows run 93's final database (``scripts/layout_picture.py`` on ``6_final.odb``, 1000 by 260 pixels).

Runs 94 and 95: the lane's kit ECO rebuilt and signed off
---------------------------------------------------------

The build folder held no kit ECO (the machine had been replaced), so ``make kit-rules`` and ``make lane-kit-eco KIT_THREADS=3`` rebuilt it on the frozen lane signed off in run 83, beside run 93 on the same machine (the lane's run in a memory group of 17 GB, which it kept under: 11.2 GB at peak). It repeats run 68 on three threads where run 68 ran on twelve: the kit ECO's router went 10,267, 1,115, 766, 19, 3, 3 and 0 markers (``6_1_kit_eco 7608 s``); the hold stage added the same 7 ``BUFx2``, stopped once on a pin without an access point and routed again to 0 markers (``6_2_kit_hold 3398 s``); its report reads setup +13.7 ps at SS and hold -1.8 to +5.7 ps at FF; and ``kit_changes.txt`` reads 2,632 added, 2,618 resized, 21.0% of 25,001.

``signoff run signoff/shg_lane_eco.toml -j 3 --record --out build/signoff/shg_lane_eco`` (run directly, since ``make lane-kit-signoff`` would first run the lane's own sign-off again, which is current) ends ``SIGNOFF PASS shg_lane_eco: 29 passed`` in 14 minutes, with setup +10.1 ps and hold +5.5 ps, as in run 69. ``make scan-shift-lane-eco`` passes (4 chains, 1,277 shift cycles), and the lane part of the four-state reset check on the ECO'd netlist passes (``scripts/reset_xcheck.py designs/shg_lane.json --netlist`` the ECO'd ``6_final.v``: 19 outputs on ``core_clk`` over 352 edges).

Run 96: the repaired top's sign-off
-----------------------------------

``make top-signoff SIGNOFF_JOBS=12`` on run 93 (36 minutes, DRC the longest at 2,144 s) ends ``SIGNOFF FAIL shg_top (not signed off): 25 passed; failed: gatesim, electrical; open: slack, clocks``. Passed among others: routing (0 of 62,021 signal nets open, 0 shorts, 0 violations, 1.81 m of wire, 768,838 vias), which settles run 93's stale marker count; DRC (0 judged markers on 388 of 1,936 windows); LVS; the static drop with every lane drawing its own power (1.31% VDD, 1.48% VSS, at most 1.6%); power (226.7 mW at TT on the workload); equivalence; levels; and the bench (every link at one beat per cycle: 512 cycles from the DMA to each lane, 192 between lanes 0 and 1, 4, 5, 6 and 7 both ways). Hold is met at every corner (+2.3 ps at FF, ``ahb_hwdata[7]`` into ``u_regs/fill_staged[71]``; +15.8 ps at SS), and port skew is met at every corner (43.7 ps at SS, 43.4 ps at TT, 41.9 ps at FF against 45.45 ps, no port register over; 68.9 ps at FF in run 74).

- ``slack``: setup -56.3 ps at SS in ``func`` (9 of 20,691 endpoints, 0.151 ns in all): ``u_cfg_core/lane_height[90]`` to ``g_link[7].g_on.u_link/height_q[6]`` (-56.3 ps), ``height_q[0]`` (-37.5 ps) and ``height_q[7]`` (-11.1 ps) of lane 7's link, and two strip registers, ``u_xbar/g_port[6].g_on.feed_mid_q[7]`` (-14.9 ps) and ``u_xbar/g_port[7].g_on.credit_mid_q[6]`` (-14.5 ps). The worst path's capture clock comes 158 ps before its launch clock.
- ``clocks``: clock slew at TT 151.6 ps against 60 ps at ``g_link[6].g_on.u_link/xout_full``, 953 of 9,132 clock pins over, in ``func`` and ``shift``. A development read of the final database finds that pin's leaf net, ``clknet_leaf_160_core_clk_regs``, driven from y = 190.9 um, 40 to 46 um above its 8 sinks, which span 75 um in x; of the register tree's 197 leaf nets, 123 (973 sinks) have their buffer more than 30 um from the centre of their sinks. The tree stage's move of commit 8b588e3 takes every clock buffer in the strip's lowest 50 um to 50 um above the lanes, leaf buffers included, so the leaves of the registers in those rows now run long. The count matches the 953 pins over the limit closely, but the pins themselves were not compared.
- ``electrical``: every pin meets its slew and capacitance limits, so the pending row ``shg_top:electrical`` had nothing left under it and the check fails on the row; the row was removed.
- ``gatesim``: all 24 runs of the top bench on the synthesized netlist fail at fab cycle 2 with ``HREADYOUT low or HRESP high in fabric reset``. The bench checked the two outputs from the second edge that samples ``fab_rst_n`` low, but since commit ac8ce0e the reset's fall passes a two-flop synchronizer, and the register file enters reset at the third such edge (Interface, section "Resets"). The RTL runs passed the same check; why the register file's outputs before its reset differ between the RTL and the netlist was not traced, since neither is defined there. The bench now checks from the fourth edge (commit 6a32976).

Run 97: the project's own checks on the repaired top
-----------------------------------------------------

On run 93, beside run 96:

- ``make top-targets`` passes: 57,973 cells besides taps, fill and decap, 9,388 of them SLVT (16.2%, at most 25%), outline 876.5 x 218.2 um (4.02:1), 8 lanes, no signal wire above M7.
- ``make scan-shift-top`` passes: 37 chains, 2,164 shift cycles.
- ``make reset-xcheck`` failed at first on the top: ``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` unknown at fab_clk edges 2 and 3, while ``fab_rst_n`` is low, and known from the fourth edge on. The check judged the fabric outputs from the second edge, as before the synchronizer; it now judges them from the fourth (commit 90b23de), and passes at both levels (top: 77 outputs on ``core_clk`` over 349 edges, 4 on ``fab_clk`` over 126 edges). ``make reset-xcheck-fault`` still finds its lost reset.
- ``make flat-timing FLAT_JOBS=2`` fails: setup -56.3 ps at SS in ``func`` (TNS -194.0 ps; the top's own worst path), hold -4.7 ps at FF in ``func`` and ``shift`` from lane 5's ``u_sheetgen/sheets_retired[14]`` to ``g_link[5].g_on.u_link/status_q[16]`` (TNS -74.5 ps in ``func``), shift setup met. On the crossbar paths at SS: lane to strip setup +126.3 ps; strip to lane setup -22.8 ps, from the port-8 slice's ``launch_data[54]`` into lane 1's ``u_linebuf/in_data[54]`` (an ``xin`` path of DR-35, whose capture clock in the lane comes 71.5 ps before the launch clock). At FF: lane to strip hold -3.6 ps (lane 4's write-back into the port-4 slice), strip to lane hold +0.8 ps. The top with the lanes' views reads these paths met (run 96: setup misses only on the paths above, hold +2.3 ps at FF at worst).
- ``make handoff-lane``, ``make handoff-lane-eco`` and ``make handoff-top`` wrote the hand-off views of the frozen lane, the lane's rebuilt kit ECO and the repaired top under ``build/handoff`` (the top's in 6.4 minutes). The top's pin file has the counts and x ranges of every pin group that the integration notes list.

Run 98: the top bench and gate-level simulation after the bench fix
-------------------------------------------------------------------

``signoff run signoff/shg_top.toml --only bench,gatesim -j 3 --out build/signoff/shg_top_gatesim`` with commit 6a32976: ``bench`` 16 of 16 and ``gatesim`` 24 of 24 pass (a partial run, which signs nothing off).

Run 99: the repaired top's sign-off with the bench fix
------------------------------------------------------

``signoff run signoff/shg_top.toml -j 12 --record --out build/signoff/shg_top`` on run 93 with commit 6a32976 (the pending row ``shg_top:electrical`` removed, the bench checking the fabric reset from its fourth edge), 36 minutes: ``SIGNOFF OPEN shg_top (not signed off): 27 passed; open: slack, clocks``. Every figure is that of run 96: setup -56.3 ps at SS on 9 endpoints, hold +2.3 ps at FF, port skew met at every corner, clock slew 151.6 ps at TT (953 pins over), static drop 1.48% VSS and 1.31% VDD, 226.7 mW at TT, routing and DRC clean. ``gatesim`` passes 24 of 24 and ``electrical`` 13 of 13. The mutant draw passes with the four survivors of run 80 (mutants 9, 12, 94 and 109), which no port can see (README, weak points). ``runs/signoff.csv`` holds its figures.

Run 100: trial, leaf clock buffers left by their registers
-----------------------------------------------------------

In a copy at commit a854d9e, the tree stage's move of clock buffers out of the channels and the strip's lowest 50 um (``top_post_cts.tcl``, commit 8b588e3) was changed to leave a leaf buffer, whose loads are all registers, where it stands in the strip, and to take a leaf buffer out of a channel only to the lanes' top edge; buffers that drive other buffers or clock gates still move 50 um above the lanes. ``make top-cts TOP_CTS_THREADS=4`` (293 s) then moved 199 buffers (904 in run 91) and no leaf buffer out of a channel. Of the register tree's 197 leaf nets none has its buffer more than 30 um from the centre of its registers on the tree database (a development read), against 123 nets (973 registers) on the tree database of runs 91 to 99. The tree stage ended much as run 91's did: top registers at 587.2 ps after the balance (585.3 ps), setup -41.9 ps (-42.1 ps) and hold +2.9 ps (+2.0 ps) on placement parasitics, 7,074 hold buffers (6,813). Its global-route stage (``make top-grt TOP_THREADS=4`` in the copy) had reached its repair when these records were written. On the global routes before the repair it reads worse than run 91 where the move of commit 8b588e3 had helped:

.. list-table::
   :header-rows: 1

   * - on the global routes
     - run 91
     - run 100
   * - port registers after the re-homing
     - 629.7 ps mean, 618.5 to 645.1 ps
     - 606.5 ps mean, 563.8 to 669.8 ps; 32 more than 30 ps from the mean with no leaf in reach
   * - registers over 50 ps late with no leaf in reach
     - 129
     - 226, after 258 were moved to other leaves
   * - start of the repair, SS
     - setup -228.0 ps, hold -90.9 ps, 1,523 slew faults
     - setup -252.7 ps, hold -40.1 ps, 1,991 slew faults
   * - start of the repair, FF hold
     - -68.1 ps
     - -52.0 ps

The spread of the port registers (106 ps against 27 ps) would put port skew, which runs 96 and 99 meet, at risk, so the change is not in the flow. A fix of the clock slew has to keep the leaves' buffers near their registers without bringing back the late upper nets, for example by moving only the buffers that drive other buffers and sizing or splitting the long leaves; that is still to be tried.

Top with fences, lane clock trunk and routing
=============================================

Runs 10 to 12 in ``README.rst``. ``make top-grt`` and on, with the lanes as the routed lane's views (run 8), one corner a session.

Placement
---------

Run 4 had placed the crossbar slices in one mound over the middle lanes. Each slice, lane link and reset stage is now fenced into the strip above its own lane (``top_regions.tcl``), and the DMA, its slice, the register file, the CDC and the reset synchronizer into the west band. Three placements failed on the way, and each changed the fences:

- Fences 80 um wide: the detailed placer could not place 183 free cells (bus stages and repair buffers) that global placement had left inside them (``DPL-0034``), more than 27 um from free rows. The fences are now 40 um wide and centred on their lanes.
- Fence edges off the site and row grid: 519 cells were reported outside their regions after legalization (``DPL-0008``). The boxes are now snapped inward to whole sites and rows.
- A west fence over the whole band: the tree builder's buffers for the DMA had nowhere to go (``DPL-0036``). The west fence now leaves a free column of 8 um.

The crossbar's middle stages of the route distribution (``feed_mid_q``, ``credit_mid_q``) first sat in their slices' fences and missed setup by over 1 ns between the west band and lane 7. They are free now, and the placer puts them between the two.

Clock tree
----------

The lane clock pins come off ``core_clk`` before the tree builder runs. Afterwards a trunk of seven ``BUFx16f`` buffers drives them, and buffers at the roots match the two sides (``top_post_cts.tcl``)::

    [INFO FLW-0971] Lane clock trunk of 7 buffers for 8 lanes.
    [INFO FLW-0973] Balance  0: lane registers 569.6 ps, top registers 592.9 ps
    [INFO FLW-0973] Balance  1: lane registers 599.7 ps, top registers 588.9 ps

The lane pins see the clock within 2 ps of each other, and the lane registers (pin arrival plus the lane's measured 231 ps) within 11 ps of the top registers' mean. The top registers themselves spread from about 500 to 781 ps at SS: the DMA in the west band is last, about 190 ps after the mean. On that path the tree builder added three wire buffers (155 ps) on a long net down the west band, on top of nine delay buffers that it put ahead of the register tree to match its own gated branches. The DMA's input paths therefore carry hold buffers and miss setup, which is the worst setup path of the top (-90 ps after the tree). ``-obstruction_aware`` and ``-balance_levels`` did not change this.

The scan links lost the 53 wire buffers of placement before the chains were ordered by leaf net, which cut links between leaf nets from 6,598 to 1,205.

Global routing
--------------

The first global routes overflowed on a handful of nets and stopped converging. Every overflow lay over a lane, where the top has no horizontal track: the tree builder had put the middle levels of its tree in the channels between lanes at half height, since the west band stretches the sinks' bounding box to the full height, and repair had put buffers in the channels beside the west band's cells. Those nets could only reach each other across a lane. Clock buffers in the channels now move up into the strip after the tree, and any cell there moves up before global routing (``top_post_gpl.tcl``, ``top_pre_grt.tcl``). Hard blockages over the channels were tried first: the placer diverged (``GPL-0305``) and the blockages covered the channels' taps and end caps.

With every layer held back by a quarter (as in the lane), about 40 places in the strip stayed 1 to 3 tracks over after five extra passes, each of about two minutes. Held back by 15%, the global route converged::

    Total         13414770       3588666           26.75%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2271403 um

The flow's repair with global-route parasitics then worked through the top's nets at about 300 a minute and was stopped after 15 minutes. It is skipped at the top (``SKIP_INCREMENTAL_REPAIR``): the top is repaired after its tree, and the remaining misses go to an ECO on the routed database. With that setting the global-route stage took 811 s on eight threads (pin access 5 minutes, then five extra passes) and ended with the same figures. Timing at global route was not reported (``SKIP_REPORT_METRICS``).

Results after the clock tree (``4_1_cts.log``)::

    Top registers mean 589.9 ps, lane registers mean 600.0 ps
    [INFO RSZ-0032] Inserted 4129 hold buffers.
    tns max -923.69
    worst slack max -90.11
    worst slack min 2.44

The top has 51,656 standard cells after the tree (33,762 at synthesis), 14.8% of them SLVT.

A first detailed route was started on seven threads at low priority and stopped for the landing: the router had 4,854 markers at 10% of its first pass after 6.5 minutes, which puts the first pass alone at about an hour.

Not run yet: a complete detailed routing, fill, the final report with its drop analysis, GDS, ``signoff run signoff/shg_top.toml``, flat timing, the routed-top targets and the scan shift on the routed top. The DMA's late clock is the first thing to fix, by a clock entry for the west band of its own or by taking its leaf buffers from a higher level of the tree.

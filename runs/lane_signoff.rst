Lane to GDS and its first sign-off run
======================================

Runs 7 to 9 in ``README.rst``. ``make lane-route``, ``make lane-views`` and ``make lane-signoff`` from the floorplan on, after two changes that run 6 called for.

Changes
-------

The two banks of each column now stand 2.16 um apart (``SHG_BANK_GAP`` in ``lane_macros.tcl``). In run 6 the top pins of the lower banks lay within M4 spacing of the upper banks, and the router left two markers there.

After the tree is built, ``scan_leaf_order.tcl`` orders each chain again by leaf clock net. The location stitch of run 2 had put 3,647 of the lane's 4,856 links between two different leaf nets, and 1,976 of those links had hold buffers, while no link inside one leaf net had any. The clock-tree log of this run::

    [INFO FLW-0943] Scan links between leaf clock nets: 3590 before, 696 after ordering by leaf.
    [INFO RSZ-0032] Inserted 3385 hold buffers.

The chain file ``scan_chains.txt`` is written again in the new order, and the placement's order is kept in ``scan_chains_placed.txt`` for the placed-database checks.

Results
-------

=========================  ======================  ======================
stage                      run 5 and 6 (no gap)     this run
=========================  ======================  ======================
hold buffers at the tree   4,922                   3,385
setup after the tree       +15.0 ps                +2.4 ps
global route overflow      0                       0 (22.7% of resources)
setup after global route   +6.3 ps                 -6.9 ps, +0.2 ps after repair
hold buffers at global     219                     337
route
detailed route             2 markers, 84 min       0 markers, 98 min
final setup / hold         not run                 +9.3 ps / +0.2 ps
=========================  ======================  ======================

The final figures are from ``6_timing.rpt`` (the flow's extraction, read for each corner). The routed lane has 27,011 instances, 5,296 of them repair buffers and 644 clock buffers, and 55% of its core is covered by cells and banks. The register clock arrives at 192 to 273 ps at SS (mean 231 ps, ``6_clock_arrival.txt``, which the top's clock balance reads), and the banks' own buffers at up to 308 ps. The detailed router took 5,852 s on eight threads: 7,415 markers after the first pass, 518 after the third, 0 after the sixth.

Sign-off
--------

``signoff run signoff/shg_lane.toml`` with every check::

    SIGNOFF FAIL shg_lane (not signed off): 25 passed; failed: rtl, ir, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.006284 hold_slack_ns=0.00156 power_mw=24.178 ...

Setup (+6.3 ps) and hold (+1.6 ps) pass in both modes at every corner with extracted parasitics, and so do equivalence with the synthesized netlist, crossings, clocks, routing, DRC, LVS (metal traced to the cells' pins, the kit has no LVS deck), power, the benches on the netlist and the mutants. Three checks fail:

- ``ir``: the static drop is 0.88% on VSS and 0.68% on VDD against the lane's share of 0.4%, worst at the north edge between the banks (a bank clock buffer at (75.3, 129.1) and a hold buffer at (20.2, 129.3)). The lane's M5 and M6 straps (0.12 and 0.288 um every 5.4 um) are too thin for the banks' 3 mW each, fed only from the M6 pins. The fix is a denser or wider strap pair over the bank region, which reruns the lane from the floorplan.
- ``electrical``: 14 to 26 pins exceed the 0.32 ns slew limit by up to 20 ps, all loads of a few buffered high-fanout nets in the line buffer (``u_linebuf/net3400`` and its neighbours, 0.34 ns at FF), and ``scan_out[1]`` to ``scan_out[3]`` reach their last flop without a port buffer. The chain stitch connects each ``scan_out`` straight to its last flop, because the flow's port buffering skips these outputs, which the RTL ties low. Sign-off flags three of the four; the fourth was not looked into. Both are for an ECO on the routed lane: the repair of those nets, and an output buffer on each scan output.
- ``rtl``: 71 of 4,894 registers are reported as differing from the RTL: 49 in the scoreboard (``written_q[1]`` to ``written_q[3]`` and ``rows_ready``) and 22 in the load network reported as unmatched. The cause is naming, not function. Synthesis infers the scoreboard's ``logic [15:0] written_q [16]`` as a memory and merges its four read ports, so the netlist's flops are named ``written_q[slot][segment*16+row]`` (4 x 64), while the RTL's are ``written_q[cell][row]`` (16 x 16). Only ``written_q[0]`` means the same on both sides. With the right pairing, a separate ``equiv_induct`` run in Yosys proves all 305 points of the scoreboard, and random simulation from reset (16 seeds of 20,000 cycles) finds no difference. In the load network, synthesis turned register bits that are always loaded with constants (``sheet_row0[3:0]``, ``gen_row_base[1:0]``) into constants and merged others; simulation from reset finds no difference there either, but no proof was completed. The fix is to declare ``written_q`` as a packed array, which synthesis does not infer as a memory (tried on a copy: every point then proves by name). It is an RTL change with this report as its reason, and reruns the lane.

Not run: the ECO for the slew and scan-output misses, a new power grid for the drop.

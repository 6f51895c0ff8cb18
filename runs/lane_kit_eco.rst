Kit update on the frozen lane
=============================

Run 42 in ``README.rst``. The late kit update bans the SLVT flip-flops and the lowest-drive AOI and OAI cells, and raises the capacitance per unit length of M2 to M5 by 12%. We took it as an ECO on the frozen routed lane (run 23's ``6_final.odb``, signed off in run 24) on 23 December 2026: ``make -f Makefile -f mk/kit.mk kit-update``, then ``make -f Makefile -f mk/kit.mk lane-kit-eco KIT_THREADS=4``, beside the top's global-route stage and the top's ECO on the same machine. Results are in ``build/flow/results/asap7/shg_lane/kit_eco``. The run finished, but its detailed route did not converge, so the ECO'd lane is not clean. Run 46 replaced it with a route of every signal net from the global routes, which converged (``eco_route.rst``).

Kit update
----------

``flow/scripts/kit_update.py`` reads the kit's Liberty files at the slow corner. It lists every SLVT cell with a flip-flop group and every xp and x1 AOI and OAI cell in every flavour, gives each a replacement, scales the M2 to M5 capacitance of the platform's layer RC by 1.12, and writes a copy of ``rcx_patterns.rules`` (the rules with which sign-off extracts on ASAP7) whose coupling and fringe columns are scaled by 1.12 in every M2 to M5 table. Resistance tables and the other layers are copied unchanged.

The kit has no AOI or OAI cell above x1, so the ban takes all 120 AOI and OAI masters of its 28 functions, and no cell of the same function remains. Each banned gate therefore becomes the AND-OR or OR-AND cell of the same inputs and flavour (AO21x1 for AOI21, OA21x2 for OAI21) followed by an INVx1 of that flavour. Eight xp functions have no such cell (AOI311, AOI321, AOI331, OAI31, OAI311, OAI32, OAI321, OAI322), the platform already keeps the flow off them, and the ECO stops if it meets one.

=======================  =======  ==================  =================
banned                   masters  frozen lane         frozen top
=======================  =======  ==================  =================
SLVT flip-flops          26       0                   0
AOI and OAI, xp          102      0                   0
AOI and OAI, x1          18       2,618               330
=======================  =======  ==================  =================

Of the 26 flip-flop masters, 17 are in the sequential library and 9 are the platform's multi-bit flops. The lane's 2,618 gates are 2,571 AOI21x1 (1,339 of them SLVT), 37 OAI21x1, 4 AOI211x1, 3 AOI22x1, 2 AOI221x1 and 1 OAI22x1. The top's 330, its lanes aside, are mostly OAI21x1 (278). Every flop in both levels is LVT.

ECO
---

``flow/scripts/kit_eco.tcl`` extracts a copy of the frozen lane with the scaled rules in a session of its own, times it at SS and FF with the banned cells marked dont_use, swaps the banned gates and adds their inverters, repairs slew, capacitance, setup and hold with the margins of the lane's repair ECO, legalizes only new and resized cells, takes the wires off the touched nets and routes them again. Its report (``6_1_kit_eco.rpt``)::

    banned before      slvt_flop 0, aoi_oai_xp 0, aoi_oai_x1 2618
    banned after       slvt_flop 0, aoi_oai_xp 0, aoi_oai_x1 0
    kit swaps          0 flops to L, 2618 AOI and OAI gates, 2618 inverters
    cells added        2625 (kit 2618, slew 4, setup 0, hold 3)
    nets rerouted      8901
    router attempts    2
    router markers     685

The detailed router left 7,097 and 826 markers after its first two passes. In its third pass a D pin of a write FIFO flop lost its access point (DRT-1231), and the script started it again with 295 more nets cleared. The second attempt went 8,897, 1,337, 1,011, 691 and 685, and passes 5 to 64 ended within seconds each at exactly 685. Of those, 381 are M2 spacing and end-of-line keep-out and 203 are against a supply rail, and 560 lie in the north part of the lane (y above 70 um), around the centre channel between the banks.

Before and after
----------------

The first column is the frozen lane extracted with the platform's own rules and timed as the ECO times it (a scratch ``openroad`` script on the frozen database, the same day), which shows the effect of the capacitance alone.

==========================  ================  ================  ================
figure                      frozen, platform  frozen, kit       ECO, kit
==========================  ================  ================  ================
setup at SS                 +23.5 ps          +13.7 ps          +9.1 ps
hold at FF                  +5.5 ps           +5.5 ps           +5.3 ps
setup at FF, hold at SS     +165.9, +15.4 ps  +159.4, +15.6 ps  +160.5, +14.6 ps
worst slew, SS (320 ps)     288.0 ps          307.7 ps          280.4 ps
slew and cap over limit     0, 0              0, 0              0, 0
banned instances            2,618             2,618             0
cells (signal pins)         25,001            25,001            27,626
SLVT share                  19.4%             19.4%             22.5%
router markers              0                 0                 685
==========================  ================  ================  ================

The flow's final report on the ECO'd lane (``6_timing.rpt``) reads the same slack, +9.14 ps and +5.27 ps. Compared by instance name with the frozen database (``kit_changes.txt``), 2,625 cells were added (2,618 INVx1, 7 repair buffers), 2,618 resized, none removed or moved, so the ECO changed 21.0% of the frozen lane's 25,001 cells. The ECO'd lane's LEF is byte for byte the frozen lane's, and its three timing views were written. Stage times on four threads: ECO 109 min (6,546 s, nearly all of it detailed routing, 12.3 GB at peak), final report 128 s, GDS 7 s, views 57 s.

What failed and what was not run
--------------------------------

- The detailed route did not converge. Its 685 markers did not change over 60 passes, so more passes will not clear them. The next attempt should spread the new inverters (placement padding on new cells in the centre channel, or legalizing them with the improvement step) and route the touched nets from their guides again, rather than run the router longer.
- Slack and slew above are on a layout with 685 markers and are not final. Hold at FF (+5.3 ps) is less than the 6 ps by which flat timing at the top reads hold inside a lane worse than the lane alone, so flat timing may miss.
- The top's ECO (``make top-kit-eco``) was written but not run.
- The check that leaves no banned instance was seen to fail on the frozen lane (2,618 found). The ECO's own stop on a remaining banned cell has not met one.

Run 45: sign-off of the ECO'd lane
----------------------------------

``signoff run signoff/shg_lane_eco.toml -j 4 --record`` (the recipe of ``make lane-kit-signoff``, run by hand because the ECO's stage hash had changed since run 42) judged this database with the frozen limits, the scaled extraction rules at every corner and the ``[frozen]`` table against the frozen lane::

    PASS  routing      6 of 6 items passed, 379 s
    PASS  drc          3 of 3 items passed, 780 s
            note: the deck ran on 36 of the die's 140 windows; --seed draws others
    SIGNOFF PASS shg_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup reads +8.2 ps at SS and hold +5.3 ps at FF, the worst slew 0.280 ns, the drop 0.26% on VDD and 0.20% on VSS, and ``eco_changed_pct`` 21.0. Sign-off's ``routing`` finds no rule violation, short or open, and its ``drc`` none in the 36 windows that it drew, where the router's own count ended at 685. That difference has not been traced, and the other 104 windows have not been checked. The five AND-OR cells that detailed placement moved by up to 0.81 um are named under ``except`` in the ``[frozen]`` table; they belong to this run and must be checked again when the ECO runs again. The own checks (``make eco-checks-lane``) pass on this database: no banned instance, banks, outline and 732 pins as frozen, SLVT share 22.5%.

# Richelieu-SHG

Richelieu-SHG is the sheet-generator complex of the camera image processor. It feeds and drains the eight stencil processors: each lane partition (`shg_lane`) buffers a 64-pixel strip in four 256x64 SRAM banks, cuts it into overlapping 20x20 sheets for its processor and sends the 16x16 results on. The top level (`shg_top`) holds the AHB-Lite register file on the fabric clock, the 128-bit DMA stream ports and a 9x9 result crossbar. The target is ASAP7 at 1.1 GHz at the slow corner (SS, 0.63 V, 100 C).

![Routed lane](runs/shg_lane_routed.png)

The picture shows the routed lane (96 x 132 um): the four SRAMs in two columns in the north, 2.16 um apart, logic in the centre channel and the south band, processor pins on the south edge.

![Routed top](runs/shg_top_routed.png)

The top (862 x 218 um, run 26) has the eight lanes in a row, the crossbar strip above them and the DMA, register file and CDC in the west band; the strip and the west band are dark with their wiring.

## Status

The lane goes from RTL to GDS with `make`, including the ECO on the routed lane (`make lane-eco`), and `signoff run` gives **SIGNOFF PASS** for the lane's own build with every check (run 24: setup +24.5 ps, hold +4.2 ps).

The top goes from RTL through placement on the placed lane's views, the clock tree, global routing without overflow, the detailed router's first pass (27,602 markers), fill and GDS (runs 25 and 26), and `signoff run` has judged it with every check (run 27). Power, the mutant draw and 17 other checks pass, and equivalence with the synthesized netlist, proof against the RTL and gate-level simulation pass every item of their own (their pending rows, with nothing left to excuse, are removed). It fails setup and hold, slew, clock skew and slew, the static drop from the bumps, routing, LVS shorts and DRC, each in `signoff/pending` with its figure. The design is not signed off at the top. The RTL was frozen at commit 9c19ad8, and two changes with a report or a probe as their reason followed (see `doc/spec.rst`, section "RTL freeze"). Every figure below names the run that made it; `runs/README.rst` has the run table.

| target | limit | measured | run |
|---|---|---|---|
| cycles per 16x16 result sheet, lane | at most 64 | 49 | lane sign-off run 24, `bench` |
| cycles per sheet, eight lanes from the DMA | at most 64 | 48.3 | top bench `workload`, `signoff --only bench` |
| load request to first beat | at most 12 | 9 | lane sign-off run 24, top bench `latency` |
| lane setup slack at SS, func and shift | at least 0 | +24.5 ps | lane sign-off run 24 (`runs/lane_rebuild.rst`) |
| lane hold slack at FF | at least 0 | +4.2 ps (-0.74 ps before the ECO, run 16) | lane sign-off run 24 |
| lane static IR drop | 0.4% per rail (lane share of 2%) | 0.26% VDD, 0.21% VSS | lane sign-off run 24 |
| lane slew | 0.32 ns | 0.288 ns worst | lane sign-off run 24 |
| lane DRC, LVS, routing | clean | pass | lane sign-off run 24 |
| partition utilization | 52% | 54.3% of the core when placed (cells 30.9%, banks 23.5%) | `make lane-targets` on run 15 |
| SLVT share | at most 25% | lane 19.4%, top 15.0% of routed cells | `make lane-targets` on run 23, `make top-targets` on run 26 |
| top outline | about 4:1 | 862.3 x 218.2 um, 3.95:1 | `make top-targets` on run 26 |
| channels between lanes | at most 10 um | 8.42 um | `make top-targets` on run 26 |
| lane instances | 23,000 planned, 46,000 limit | 21,224 at synthesis, 26,493 routed after the ECO | runs 15, 23 |
| top instances besides the lanes | 14,000 planned, 28,000 limit | 52,120 routed besides fill and taps, with 4,533 hold buffers among them (sign-off's `size` passes on the synthesized netlist) | top runs 25, 26, 27 |
| top setup slack at SS | at least 0 | -91.6 ps after the clock tree (clock-gate enables from the DMA inputs); -364.4 ps after routing (-573.8 ps in run 19), the same at sign-off (miss) | top runs 25, 26, 27 |
| top hold slack at FF | at least 0 | +2.6 ps after the clock tree; -206.7 ps after routing on the flow's extraction, -198.3 ps at sign-off (miss) | top runs 25, 26, 27 |
| top static IR drop | 1.6% per rail | 2.27% VDD, 2.58% VSS from the bumps, worst at the pins of lanes 5 and 2 (miss); the flow's own, fed over all top straps, 1.34% and 1.47% | top runs 26, 27 |
| timing flat across the hierarchy | at least 0 | -364.4 ps setup at SS, -206.2 ps hold at FF in func, -163.6 ps hold in shift (miss) | `make flat-timing` on top run 26 |

Known weak points, each also in `signoff/pending`, `doc/design_review.rst` or `runs/`:

- Chain 35 of the top of run 26 has a branch of 21 flops (`g_link[6]` and `g_link[7]` fill registers) beside its path to `scan_out[35]` (`make scan-shift-top`, `make top-targets`). The tree stage's chain order traces each chain flop to flop, and it stopped at a placement buffer that drives logic as well as the next scan input. The tree stage now moves such scan inputs to the buffer's input and stops when a chain loses flops (commit 4a221cc); on run 25's placement the old scripts stop, and the tree stage with the new ones keeps every chain whole (floorplan check of a scratch run). The top has not been routed with it. Functional equivalence is not affected (sign-off's `equiv` and `rtl` pass their own items in run 27).
- The top's detailed route is not clean: the router's first pass left 27,602 markers (34,180 in run 19), most on M2 to M4 in the strip, and the route stops after that pass (`DETAILED_ROUTE_END_ITERATION = 0`). LVS traces 1,192 shorts from them, and sign-off's DRC fails 17 of its 20 rule items in the windows it ran (run 27).
- Clock on routed wires. Global routing keeps only the upper clock nets on M4 and above, and the strip's leaf nets ran on M2 and M3 at two to three times their bounding box. Smaller leaf clusters (8 registers within 20 um) took the register clock spread from 476 to 397 ps at SS (run 26). The lane trunk, in turn, read 210 ps later on global routes than its estimate after the tree, so the lane registers now see the clock up to 320 ps after the strip registers that feed them, and hold into the lanes misses by up to 206 ps (`make flat-timing` on run 26). The trunk's routed delay must be measured and balanced after global routing, or its wires held to the upper layers.
- Long single-cycle paths run from the west band to the route stages of ports 5 to 7 through chains of small placement buffers (the worst, -364 ps, has five of 110 to 160 ps each). Repair after global routing is off (`SKIP_INCREMENTAL_REPAIR`) and the top has no ECO yet, which also leaves 5,156 pins over the slew limit.
- The clock gates of the DMA and of the port-8 slice see their clock about 230 ps before the register on which the port budgets are counted, so their enables from `dma_in_valid` and `dma_out_ready` miss setup by up to 92 ps after the tree (run 25).
- Sign-off's static drop from the bumps reads 2.27% on VDD and 2.58% on VSS against 1.6%, with the worst points at the pins of lanes 5 and 2 and 2.0% at the worst top cell (run 27). The flow's own analysis, fed over all top straps, reads 1.34% and 1.47%. The cause is not yet looked into.
- The lane's mutant draws passed their limits with survivors that no port can see: two in run 9, and in run 22 only the second of them. In `shg_scoreboard.sv` line 50 (the value after the clear condition inverted, in the logic of `written_q`) the mutant only touches the flags of cell 4 (slot 1, segment 0), and every sheet that reads segment 0 also reads segment 1, whose rows arrive later in the stream. In `shg_linebuf.sv` line 173 (`wr_grant` stuck at 0 in `~wr_grant`) an extra load of the read-data register lands outside the cycles in which that register is used. Lock-step runs of the lane against each mutant over 309 seeds showed no port difference. The bench gained a check that a sheet is taken only after the last input beat that it reads, which catches the same flag fault on cells 5 to 7.
- Mutants that no port can see survive: in the lane a one-cycle-late start check on a sheet that cannot be taken yet, and a read-data register load that a retry overwrites. At the top, with the new scoreboard flags, the draw left four survivors. The bench gained a check that a sheet is taken only after its last input beat entered the top, and a run that holds back late rows, which catch the forced flag of cell 1, row 12 (mutant 22). Two are equivalent: the segment-0 start check of sheet (j,1) (mutant 9), whose rows are always written before the segment-1 rows it also reads, and write-queue entry 5 taking the high word in bank 0 (mutant 107), which only ever holds rows whose second beat puts it there. A port digest of every cycle matched a control build over the ten runs and stress seeds 3 to 16. The fourth releases every core reset one cycle earlier (mutant 12), inside the interface's bound of 8 cycles.
- After a core reset that spans a single clock edge, the DMA ports used to reopen for one cycle before the strip reset reached the DMA, sending a stale output beat and taking an input beat that was then lost. The DMA now keeps `dma_in_ready` and `dma_out_valid` low until its strip reset has been applied and released after every low sample of the core reset synchronizer (commit 474dfae, a change after the freeze with the probe as its reason). The top bench's `dma_reset` run tests this with one-edge and longer resets under traffic both ways, and it fails on the old RTL with 30 errors. A top mutant draw on the new RTL passed with the three survivors listed above (9, 12 and 107).
- A lane's credit and buffer state reaches the route control a few cycles late, so a routing change is safe only with the touched lanes disabled and idle, as the contract says. The race itself is not tested.
- Timing of the SRAMs rests on the kit's single typical view with a 10% derate, so every figure that depends on it is an estimate.

## Building and testing

The test command is `.ci/run`, which runs `make ci`:

- `signoff run` of `lock`, `design`, `bench`, `mutants` and `coverage` at both levels;
- the lane flow through global placement, held to its constraints, macros and supplies (`flow-check`);
- `signoff run --early` on the placed lane, and on the synthesized top with the placed lane's views;
- the floorplan and scan check of the placed lane (`floorplan-check`);
- the reference model's own test and its vectors.

`make signoff` builds every level from a clean checkout to GDS, runs `signoff` at each level and then the project's own checks, and fails if any of them fails. It takes hours and runs outside CI. Its steps also run alone:

| target | what it does |
|---|---|
| `make lane-route`, `lane-eco`, `lane-final`, `lane-views` | the lane's clock tree and routing; the ECO on the routed lane (repair on its extracted parasitics, the changed nets routed again, fill); final report, GDS and timing views (one corner a session) |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the same for the top, placed on the placed lane's views and timed on the routed lane's from the clock tree on |
| `make lane-signoff`, `top-signoff` | `signoff run` with every check; figures go to `runs/signoff.csv` |
| `make top-bumps` | the bump feed points from the top's grid, compared with `signoff/shg_top.power.toml` |
| `make flat-timing` | the top and all eight lanes timed flat in `sta`, every mode and corner (`flat-timing-fault` shows it failing) |
| `make lane-targets`, `top-targets` | outline, pins, layers, utilization, SLVT share and chains on the routed databases (`targets-fault`) |
| `make scan-shift-lane`, `scan-shift-top` | scan shift simulation through every chain of the routed netlists (`scan-shift-lane-fault`) |
| `make reset-xcheck` | four-state simulation in Icarus: no control output unknown after reset (`reset-xcheck-fault`) |
| `make model` | the Murphi protocol models (rumur, about five minutes) |

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its built-in slang front end, OpenROAD, Verilator, Icarus Verilog 13, Python 3 with NumPy, and rumur (Debian package) for `make model`. `build/` holds every result and is not committed.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | benches and the vectors that `model/gen_*vectors.py` generates |
| `model/` | Python reference model |
| `murphi/` | protocol models |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS configuration and hook scripts, pin order |
| `scripts/` | own checks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |

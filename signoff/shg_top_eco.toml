include = ["signoff/shg_top.limits.toml", "signoff/shg_top.power.toml"]
design = "design.json"
patience = 2                       # eight hardened lanes under a 20,000-cell strip

# The kit update is an ECO on the frozen top, under a flow variant of its
# own, on the ECO'd lane. Its netlist keeps the frozen synthesis as the
# reference.
[vars]
variant = "kit_eco"
frozen = "build/flow/results/asap7/shg_top/base"
lane_views = "build/flow/results/asap7/shg_lane/kit_eco"
rules = "build/kit/rcx_patterns.rules"

[files]
synth = "$frozen/1_2_yosys.v"
odb = "build/flow/results/asap7/shg_top/$variant/6_final.odb"
gds = "build/flow/results/asap7/shg_top/$variant/6_final.gds"

# KIT UPDATE
# Every corner is extracted with the updated rules, whose M2 to M5
# capacitance is 12% above the kit's.
[[corner]]
name = "SS"
rcx = "$rules"

[[corner]]
name = "TT"
rcx = "$rules"

[[corner]]
name = "FF"
rcx = "$rules"

# FROZEN
# The processors have frozen their floorplans, so outline, pins and their
# order stay as routed. Cells may only be swapped, resized or buffered, and
# no frozen cell moves.
[frozen]
start = "$frozen/6_final.odb"
keep = ["outline", "pins", "pin_order", "logic", "placement"]

# Recorded, not bounded: added, removed, resized and moved cells as a share
# of the frozen count. The whole block's share is in make eco-changes.
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/shg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shg_top.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

# The ECO'd lane's views and layout.
[[macro]]
name = "shg_lane"
lef = "$lane_views/shg_lane.lef"
gds = "$lane_views/6_final.gds"
lib = { slow = "$lane_views/shg_lane_slow.lib", typical = "$lane_views/shg_lane_typical.lib", fast = "$lane_views/shg_lane_fast.lib" }

# PORT BUDGETS
# The scan chains and the fabric reset have no budget of the specification.
# Scan pins take the processor ports' 40%, which leaves the top 10% to the
# lanes' own 50%. The fabric reset comes from the bus system with the AHB-Lite
# signals and takes their 50% of the fabric period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["fab_rst_n"]
modes = ["func"]
input_pct = [0, 50]

# In shift every clock runs at 10 ns and each port keeps its functional share.
[[timing.port]]
name = ["sp*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["dma_*", "ahb_*", "irq", "fab_rst_n"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the clock gates' test enable and the chains are added after the floorplan; the RTL ties scan_out[36:32] low and reads no scan_in[36:32]"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE; the register file takes single transfers and starts one whenever htrans[1] is high, so bit 0 is not needed"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in shift test_mode holds every synchronized reset inactive, and the tester holds core_rst_n high while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_fab.cfg_req", "u_cfg_fab.reset_seen", "u_cfg_fab.sts_ack"]
reason = "configuration request, reset-seen and status acknowledge levels from fab_clk, each into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.cfg_ack", "u_cfg_core.core_ready", "u_cfg_core.sts_req"]
reason = "configuration acknowledge, core-ready and status request levels from core_clk, each into a two-flop synchronizer on fab_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_fab.hold_*"]
reason = "held configuration copy; it changes only while the request and the synchronized acknowledge are low, and core_clk captures it when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_core.sts_hold_*"]
reason = "held status copy; it is loaded one core cycle before its request rises and stays until the synchronized acknowledge, and fab_clk captures it when the synchronized request rises"

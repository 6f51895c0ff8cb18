include = "signoff/shg_lane.limits.toml"
design = "designs/shg_lane.json"

# The kit update is an ECO on the frozen lane, under a flow variant of its
# own. Its netlist keeps the frozen synthesis as the reference.
[vars]
variant = "kit_eco"
frozen = "build/flow/results/asap7/shg_lane/base"
rules = "build/kit/rcx_patterns.rules"

[files]
synth = "$frozen/1_2_yosys.v"
odb = "build/flow/results/asap7/shg_lane/$variant/6_final.odb"
gds = "build/flow/results/asap7/shg_lane/$variant/6_final.gds"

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
# no frozen cell moves but the five below.
[frozen]
start = "$frozen/6_final.odb"
keep = ["outline", "pins", "pin_order", "logic", "placement"]
except = ["_246_", "u_linebuf._17817_", "u_linebuf._20023_", "u_linebuf._20319_", "u_loadnet._6350_"]
reason = "banned AOI gates that the kit update turned into an AND-OR cell with an inverter beside it. Where the pair did not fit, detailed placement moved the AND-OR cell by up to 0.81 um."

# Recorded, not bounded: added, removed, resized and moved cells as a share
# of the frozen count. The whole block's share is in make eco-changes.
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/shg_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shg_lane.shift.sdc"]

# MACROS
# The banks keep the frozen level's run-time view without power tables
# (make lane-signoff writes it), since the kit update leaves them alone.
[[macro]]
name = "fakeram_256x64"
lib = { slow = "$frozen/fakeram_256x64.lib", typical = "$frozen/fakeram_256x64.lib", fast = "$frozen/fakeram_256x64.lib" }

# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the clock gates' test enable and the chains are added after the floorplan; the RTL ties scan_out low and reads no scan_in"

# =============================================================================
# pcl_search_r2.toml : sign-off configuration of the partition, revision 2
# =============================================================================
include = "signoff/pcl_search.limits.toml"
design  = "designs/pcl_search_r2.json"
name    = "pcl_search-$rev"

[vars]
rev = "r2"

[files]
synth = "build/pcl_search_r2/1_synth.v"
def   = "build/pcl_search_r2/16_final.def"
gds   = "build/pcl_search_r2/16_final.gds"

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------
# Revision 2 is an ECO on the routed partition of revision 1, whose ports,
# pins, outline, clock tree and placement stay as they were.
[frozen]
start  = "build/pcl_search/16_final.def"
keep   = ["ports", "pins", "outline", "clock_tree", "placement"]
except = ["g_lane[*].g_used.u_lane.u_field_word.q[127]*"]
reason = "each lane gains the register of bank 2 bit 127, a new sink on the clock leaf of its field-word register"

# The change adds at most 50 gates and eight flops, and the partition keeps
# all but 300 cells where they were.
[[goal]]
figure = "cells_added"
max    = 58

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pcl_search.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pcl_search.shift.sdc"]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["east_slot_part[3]", "east_slot_tree[3]"]
reason = "the per-partition vectors shift one place on the way east, so their top bit leaves every partition as 0"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after synthesis"

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Near-side ports have their register beside the pin, far-side ports the
# wire across the partition. Minimum delays split the hold guarantee of the
# driving partition.
[[timing.port]]
name      = ["west_slot_*", "core_srst_n"]
modes     = ["func"]
input_ns  = [0.040, 0.520]

[[timing.port]]
name      = ["east_slot_*", "east_srst_n"]
modes     = ["func"]
output_ns = [-0.070, 0.220]

[[timing.port]]
name      = ["west_res_*", "east_r2_*"]
modes     = ["func"]
input_ns  = [-0.030, 0.250]

[[timing.port]]
name      = ["east_res_*", "west_r2_*"]
modes     = ["func"]
output_ns = [0.0, 0.490]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [-0.030, 0.520]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.520]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["west_slot_*", "core_srst_n"]
modes     = ["shift"]
input_ns  = [0.040, 2.0]

[[timing.port]]
name      = ["east_slot_*", "east_srst_n"]
modes     = ["shift"]
output_ns = [-0.070, 2.0]

[[timing.port]]
name      = ["west_res_*", "east_r2_*"]
modes     = ["shift"]
input_ns  = [-0.030, 2.0]

[[timing.port]]
name      = ["east_res_*", "west_r2_*"]
modes     = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [-0.030, 2.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# =============================================================================
# pcl_search.toml : sign-off configuration of the search partition
# =============================================================================
include = "signoff/pcl_search.limits.toml"
design  = "designs/pcl_search.json"

[files]
synth = "build/pcl_search/1_synth.v"
def   = "build/pcl_search/16_final.def"
gds   = "build/pcl_search/16_final.gds"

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

# =============================================================================
# pcl_search.toml : sign-off configuration of the search partition
# =============================================================================
include = "signoff/pcl_search.limits.toml"
design  = "designs/pcl_search.json"

[files]
synth = "build/pcl_search/1_synth.v"
def   = "build/pcl_search/15_final.def"
gds   = "build/pcl_search/15_final.gds"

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
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after synthesis"

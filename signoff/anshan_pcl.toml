# =============================================================================
# anshan_pcl.toml : sign-off configuration of the top level
# =============================================================================
include = ["signoff/anshan_pcl.limits.toml", "signoff/anshan_pcl.bumps.toml"]
design  = "designs/anshan_pcl.json"

[files]
synth = "build/anshan_pcl/1_synth.v"
def   = "build/anshan_pcl/16_final.def"
gds   = "build/anshan_pcl/16_final.gds"

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------
# The staging and read-data loads of the AHB-Lite slave were gated with its
# reset on the routed top. The start is the routed top before that change.
[frozen]
start  = "build/anshan_pcl/15_eco_hold.def"
keep   = ["ports", "pins", "outline", "clock_tree", "placement"]
reason = "the slave's staging and read-data load enables gain a gate with its synchronized reset, two gates added beside their drivers, no cell moved"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/anshan_pcl.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/anshan_pcl.shift.sdc"]

# -----------------------------------------------------------------------------
# Hardened partition and memories
# -----------------------------------------------------------------------------
[[macro]]
name = "pcl_search"
lef  = "build/pcl_search/abstract/pcl_search.lef"
gds  = "build/pcl_search/16_final.gds"
lib  = { slow = "build/pcl_search/abstract/pcl_search_ss.lib", typical = "build/pcl_search/abstract/pcl_search_tt.lib", fast = "build/pcl_search/abstract/pcl_search_ff.lib" }

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave needs only htrans[1]: NONSEQ and SEQ start a transfer alike, and IDLE and BUSY get the same zero-wait OKAY"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# The partitions' scan inputs are tied low in the RTL and joined to the top's
# chains at layout. A partition reads them only while scan_en is 1, so they
# are held at 0 for the functional comparison.
[[inserted]]
hold   = { scan_en = 0, "pcl_search/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 17 chains after synthesis, through the partitions' scan pins"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "pin resets, captured by reset synchronizers and released on clock edges"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req", "u_command.ack", "u_west_reset.srst_n"]
reason = "commit request, acknowledge and core-ready level of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.stage_*"]
reason = "staged data and target held from before the request rises until the acknowledge"

# -----------------------------------------------------------------------------
# Scan port budgets
# -----------------------------------------------------------------------------
# The scan ports take the key and result budgets in functional mode.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.280]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.310]

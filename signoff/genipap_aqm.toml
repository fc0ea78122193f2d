# ==============================================================================
# genipap_aqm.toml                            Genipap-AQM sign-off configuration
# ==============================================================================

include  = "signoff/genipap_aqm.limits.toml"
design   = "design.json"
patience = 2

[files]
synth = "build/synth/genipap_aqm.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/genipap_aqm.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/genipap_aqm.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

# ------------------------------------------------------------------------------
# Crossings and inserted logic
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axil_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, sampled on both edges by two-flop synchronizers without a clear"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added by the flow after the floorplan and global placement"

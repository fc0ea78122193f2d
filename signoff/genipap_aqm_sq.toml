# ==============================================================================
# genipap_aqm_sq.toml                         Square derivative sign-off configuration
# ==============================================================================

include  = "signoff/genipap_aqm_sq.limits.toml"
design   = "designs/genipap_aqm_sq.json"
patience = 2

# A run can be pointed at a saved copy of the layout with -D layout=DIR
[vars]
netlist   = "build/genipap_aqm_sq/synth"
layout    = "build/genipap_aqm_sq/pnr"

[files]
synth = "$netlist/genipap_aqm_sq.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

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
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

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

# ------------------------------------------------------------------------------
# Constant outputs and unread inputs
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access gets the OKAY response"

[[allow]]
what   = "constant_output"
names  = ["s_axil_rdata[25]", "s_axil_rdata[26]", "s_axil_rdata[27]", "s_axil_rdata[28]",
          "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "no register defines these bits, so they read as 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are decoded by word, so the byte offset within a word is ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
          "s_axil_wstrb[3]"]
reason = "no register has a writable bit in byte 3"

# ------------------------------------------------------------------------------
# Goals of the derivative, release 2.0's with its own cell area allowance
# ------------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 0.833

[[goal]]
figure = "setup_slack_ns"
min    = 0.015

[[goal]]
figure = "power_mw"
max    = 33.0

[[goal]]
figure = "cell_area_um2"
max    = 7600.0

# ------------------------------------------------------------------------------
# Map, shadow copy and commit fixes taken out, each of which a bench run
# must catch
# ------------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/map_output_reused.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/map_admission_unchecked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/copy_decided_while_waiting.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/commit_masked_before_reset.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Hand-off records, rebuilt from the routed database by make records
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "doc/records/genipap_aqm_sq/*.rst"
built     = "build/genipap_aqm_sq/records/*.rst"

# ==============================================================================
# genipap_aqm.toml                            Genipap-AQM sign-off configuration
# ==============================================================================

include  = "signoff/genipap_aqm.limits.toml"
design   = "design.json"
patience = 2

# A run can be pointed at a saved copy of the layout with -D layout=DIR,
# and at another build of release 1.0 with -D reference=DIR
[vars]
netlist   = "build/synth"
layout    = "build/pnr"
reference = "build/release_1.0/pnr"

[files]
synth = "$netlist/genipap_aqm.v"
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
# Release 1.0 boundary, built from commit 607694b by make release-1.0
# ------------------------------------------------------------------------------

[frozen]
start  = "$reference/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 takes the slot of releases 1.0 to 1.4 in the parent as it stands, so ports, pin shapes, pin order and outline stay those of commit 607694b"

# ------------------------------------------------------------------------------
# Release 2.0 goals, the 1.2 GHz grade, besides those of the limits
# ------------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 0.833

[[goal]]
figure = "setup_slack_ns"
min    = 0.015

[[goal]]
figure = "bench_gpixels_per_s"
min    = 4.78

[[goal]]
figure = "power_mw"
max    = 33.0

[[goal]]
figure = "cell_area_um2"
max    = 7385.0

# ------------------------------------------------------------------------------
# Shadow copy and commit fixes taken out, each of which a bench run must catch
# ------------------------------------------------------------------------------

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
committed = "doc/records/*.rst"
built     = "build/records/*.rst"

# ==============================================================================
# genipap_aqm_eco.toml                        Release 3.1 metal patch sign-off configuration
# ==============================================================================

include  = "signoff/genipap_aqm.limits.toml"
design   = "designs/genipap_aqm_eco.json"
patience = 2

# Release 3.0's layout built from commit cfe0b84 by make release-3.0 is the
# start of the patch and of the frozen check. A run can be pointed at a
# saved copy of the patched layout with -D layout=DIR.
[vars]
patch     = "build/genipap_aqm_eco/patch"
layout    = "build/genipap_aqm_eco/pnr"
base      = "build/genipap_aqm_eco/release_3.0/pnr"

# The reference is the base's synthesized netlist with the register unit
# synthesized alone from the patched RTL
[files]
synth = "$patch/reference.v"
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
# Release 3.0 as taped out
# ------------------------------------------------------------------------------

[frozen]
start  = "$base/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 3.1 is a metal patch on release 3.0's spare cells after tape-out, so every cell stays where it was, ports, pins, pin order and outline are release 3.0's, and the supply straps on M8 and M9 with their vias are untouched"

# ------------------------------------------------------------------------------
# Release goals, those of release 3.0 at this level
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
# Hand-off records, rebuilt from the patched database by make records
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "doc/records/genipap_aqm_eco/*.rst"
built     = "build/genipap_aqm_eco/records/*.rst"

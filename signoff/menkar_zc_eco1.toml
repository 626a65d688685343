# ============================================================================
# menkar_zc_eco1.toml : sign-off configuration of ECO 1 on the 1.0 layout
# ============================================================================

include = "signoff/menkar_zc.limits.toml"
design  = "build/eco1/design.json"

# axi_clk is divided from the core clock's source outside the block, and its
# rising edges coincide with those of clk
related_clocks = [["axi_clk", "clk"]]

[vars]
database = "build/eco1/final.odb"

# The reference of the equivalence proof is the patched RTL resynthesized.
[files]
synth = "build/eco1/synth/1_synth.v"
odb   = "$database"
gds   = "build/eco1/final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan and structure
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis by the flow's own scripts, and the ECO stitches its own"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "every register-port response is OKAY"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[24]", "axi_wdata[25]",
          "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
          "axi_wstrb[3]"]
reason = "address bits 1:0 are ignored, and no register has written bits above 23"

# ----------------------------------------------------------------------------
# Frozen 1.0 layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/final.odb"
keep   = ["ports", "placement", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# The synthesized new logic holds 874 cells and the stage adds a buffer at
# each of its 27 taps; the bound leaves 5% for repair buffers. The nets
# routed again are the new nets, the 1.0 nets whose pins change and those
# that detailed routing moves beside them (1,246 in the first ECO run); the
# bound leaves 20% for a rebuild of the 1.0 layout whose routes differ.
[[goal]]
figure = "cells_added"
max    = 950

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1500

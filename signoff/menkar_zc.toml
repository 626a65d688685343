# ============================================================================
# menkar_zc.toml : sign-off configuration of the menkar_zc block
# ============================================================================

include = "signoff/menkar_zc.limits.toml"
design  = "design.json"

# axi_clk is divided from the core clock's source outside the block, and its
# rising edges coincide with those of clk
related_clocks = [["axi_clk", "clk"]]

# The database may be named on the command line (-D database=...) to judge
# an earlier stage.
[vars]
database = "build/flow/final.odb"

[files]
synth = "build/flow/1_synth.v"
odb   = "$database"
gds   = "build/flow/final.gds"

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
reason = "scan flops are swapped and stitched after synthesis by the flow's own scripts"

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
# Goals of release 2.0
# ----------------------------------------------------------------------------
# Workload power at most 52.0 mW, and at most 25.0 mW outside the macros
# (Menkar-ZC power plan)

[[goal]]
figure = "power_mw"
max    = 52.0

[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 25.0

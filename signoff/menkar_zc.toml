# ============================================================================
# menkar_zc.toml : sign-off configuration of the menkar_zc block
# ============================================================================

include = "signoff/menkar_zc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/flow/final.odb"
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

# ============================================================================
# menkar_zc.toml : sign-off configuration of the menkar_zc block
# ============================================================================

include = "signoff/menkar_zc.limits.toml"
design  = "design.json"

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

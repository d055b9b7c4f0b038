# ==============================================================================
# natrolite_hpe.toml
# Sign-off configuration of the Natrolite-HPE block
# ==============================================================================

include  = ["signoff/natrolite_hpe.limits.toml", "signoff/natrolite_hpe.sources.toml",
            "signoff/natrolite_hpe.common.toml"]
design   = "design.json"
# Every tool's time-out is multiplied by 8, since whole runs of this
# design go side by side and slow each other's tools down.
patience = 8

# The flow's build folder and its final stage; a run on an earlier database
# names them with -D (for example -D stage=global_route).
[vars]
flow  = "build/flow"
stage = "final"

[files]
synth = "$flow/synth/natrolite_hpe.v"
odb   = "$flow/$stage/natrolite_hpe.odb"
gds   = "$flow/$stage/natrolite_hpe.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/natrolite_hpe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/natrolite_hpe.shift.sdc"]

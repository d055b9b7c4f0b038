# ==============================================================================
# natrolite_hpe_revb.toml
# Sign-off configuration of Natrolite-HPE revision B
# ==============================================================================

include  = ["signoff/natrolite_hpe_revb.limits.toml", "signoff/natrolite_hpe.sources.toml",
            "signoff/natrolite_hpe.common.toml"]
design   = "design.json"
# Every tool's time-out is multiplied by 8, since whole runs of this
# design go side by side and slow each other's tools down.
patience = 8

# Revision A's flow folder, and revision B's rounds below it
[vars]
flow = "build/flow"
revb = "build/flow/revb/final"

[files]
synth = "$flow/synth/natrolite_hpe.v"
odb   = "$revb/natrolite_hpe.odb"
gds   = "$revb/natrolite_hpe.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["eco/natrolite_hpe_revb.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/natrolite_hpe_revb.shift.sdc"]

# ==============================================================================
# Frozen from revision A
# ==============================================================================

# M8 and M9 and the cuts onto them carry only the power grid
[frozen]
start  = "$flow/final/natrolite_hpe.odb"
keep   = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "revision B is a timing ECO on revision A's signed-off database"

# ==============================================================================
# Power
# ==============================================================================

# The workload runs at revision B's clock
[power]
workload = "test=workload +period_ns=0.8889"

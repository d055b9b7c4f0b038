# ==============================================================================
# natrolite_hpe_revc.toml
# Sign-off configuration of Natrolite-HPE revision C
# ==============================================================================

include  = ["signoff/natrolite_hpe_revc.limits.toml", "signoff/natrolite_hpe.sources.toml",
            "signoff/natrolite_hpe.common.toml"]
design   = "design.json"
# Every tool's time-out is multiplied by 8, since whole runs of this
# design go side by side and slow each other's tools down.
patience = 8

# Revision A's flow folder, and revision C's rounds below it
[vars]
flow = "build/flow"
revc = "build/flow/revc/final"

[files]
synth = "$flow/synth/natrolite_hpe.v"
odb   = "$revc/natrolite_hpe.odb"
gds   = "$revc/natrolite_hpe.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["eco/natrolite_hpe_revc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/natrolite_hpe_revc.shift.sdc"]

# ==============================================================================
# Frozen from revision A
# ==============================================================================

# M8 and M9 and the cuts onto them carry only the power grid. The macros and
# their places, the keep-out and the grid below V7 are held by the project's
# revision C check against revision A.
[frozen]
start  = "$flow/final/natrolite_hpe.odb"
keep   = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "revision C is a timing ECO on revision A's signed-off database, so that all three grades share one outline, pin map, macro placement, keep-out, power grid and clock tree"

# ==============================================================================
# Power
# ==============================================================================

# The workload runs at revision C's clock
[power]
workload = "test=workload +period_ns=0.8333"

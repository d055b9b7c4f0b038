# ==============================================================================
# natrolite_hpe.common.toml
# Macros, scan, ports, crossings and goals of every revision
# ==============================================================================

# ==============================================================================
# Macros
# ==============================================================================

# The kit ships no model of the 64x256 memory, and its 256x128 model ORs writes
[[macro]]
name  = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# ==============================================================================
# Port budgets in scan shift
# ==============================================================================

# The specification gives the functional interfaces no budget in shift mode.
# They keep their functional shares, of the 10 ns shift period.
[[timing.port]]
name       = ["lookup_*", "result_*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["req_*", "rsp_*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ==============================================================================
# Scan port budgets in the functional mode
# ==============================================================================

# The specification budgets the scan ports in shift mode only. In the
# functional mode scan_en is 0, so scan_in reaches no capture, and the
# constraints keep the ports' shift-mode shares of the chain's clock period.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ==============================================================================
# Clock and reset crossings
# ==============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.bridge_req", "u_regs.bridge_ack"]
reason = "request and acknowledge of the four-phase register bridge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, asserted and released through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.bridge_write", "u_apb.bridge_addr", "u_apb.bridge_wdata"]
reason = "held stable while the request is up, and used only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.bridge_rdata", "u_regs.bridge_error"]
reason = "held stable while the acknowledge is up, and used only behind the synchronized acknowledge"

# ==============================================================================
# Lookup rate near the longest round trip
# ==============================================================================

# Round trip of 1,019 cycles, every read waiting at least that long
[[goal]]
figure = "bench_rt1019_cycles_per_lookup"
max    = 4.0

# Round trip of 1,020 cycles, every read waiting at least that long
[[goal]]
figure = "bench_rt1020_cycles_per_lookup"
max    = 4.0

# Round trip of 1,020 cycles, the first read of a lookup answered one cycle early
[[goal]]
figure = "bench_rt1020e_cycles_per_lookup"
max    = 4.0

# Round trip of 1,021 cycles, the first read of a lookup answered one cycle early
[[goal]]
figure = "bench_rt1021e_cycles_per_lookup"
max    = 4.0

# ===========================================================================
# qdec_tile.toml : sign-off configuration of the hardened tile
# ===========================================================================

include = "signoff/qdec_tile.limits.toml"
design  = "designs/qdec_tile.json"

# Power run, the dense workload unless -D names another. Tile 0 is judged
# over its own decode phase of the busiest round, the specification's peak.
[vars]
power_mode     = "func"
power_workload = "test=workload"
power_from     = "decode_start_ns"
power_to       = "decode_end_ns"
power_corner   = "SS"

[files]
synth = "build/tile/synth/qdec_tile.v"
def   = "build/tile/final/qdec_tile.def"
gds   = "build/tile/final/qdec_tile.gds"

# Power and drop over tile 0's decode phase of the busiest round, at the
# corner of the specification's targets
[power]
corner   = "$power_corner"
mode     = "$power_mode"
workload = "$power_workload"
from_ns  = "$power_from"
to_ns    = "$power_to"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/qdec_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qdec_tile_shift.sdc"]

# Tile port budgets, derived in the specification (section 10)
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name     = ["rst_n", "round_flush", "round_x*", "round_z*"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name     = ["round_valid", "corr_ready"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.30]

[[timing.port]]
name      = ["round_ready", "corr_valid", "corr_x*", "corr_z*", "busy", "flushing", "phase_done", "phase_cycles*"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name       = ["scan_out*"]
modes      = ["shift"]
output_pct = [0.0, 50.0]

# Scan chains are stitched in the layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

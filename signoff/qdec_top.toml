# ===========================================================================
# qdec_top.toml : sign-off configuration of the block top level
# ===========================================================================

include = "signoff/qdec_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/top/synth/qdec_top.v"
def   = "build/top/final/qdec_top.def"
gds   = "build/top/final/qdec_top.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/qdec_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qdec_top_shift.sdc"]

# Hardened tile
[[macro]]
name = "qdec_tile"
lef  = "build/tile/views/qdec_tile.lef"
gds  = "build/tile/final/qdec_tile.gds"
lib  = { slow = "build/tile/views/qdec_tile_ss.lib", typical = "build/tile/views/qdec_tile_tt.lib", fast = "build/tile/views/qdec_tile_ff.lib" }

# Ports outside their own mode
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.333]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.333]

[[timing.port]]
name      = ["syn_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = ["corr_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name      = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hready", "hwdata*", "hrdata*", "hreadyout", "hresp"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous core reset, asserted at once and released through the synchronizer"

# Scan chains are stitched in the layout
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

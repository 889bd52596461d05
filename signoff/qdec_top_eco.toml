# ===========================================================================
# qdec_top_eco.toml : sign-off of the top level after the ECO
# ===========================================================================

# The released top with the INTAKE_STALLS ECO. The limits are the top's own,
# unchanged; the design is the patched copy of the RTL and testbench.
include  = ["signoff/qdec_top.limits.toml", "$power_file"]
name     = "qdec_top_eco"
design   = "designs/qdec_top_eco.json"
patience = 4

# Power run, the dense workload unless -D names another. The power file holds
# the bump feed points, and in a shift run the tiles' own shift power, both
# written by scripts/bump_sources.py. The spine is judged over tile 0's
# decode phase of the busiest round, as the tile is, which drew more than
# the whole round (35.833 against 35.789 mW, runs/power_peak.rst).
[vars]
power_mode     = "func"
power_workload = "test=workload"
power_from     = "decode_start_ns"
power_to       = "decode_end_ns"
power_corner   = "SS"
power_file     = "signoff/qdec_top_bumps.toml"

# The patched synthesis is the reference for equivalence
[files]
synth = "build/eco/synth/qdec_top.v"
def   = "build/eco/final/qdec_top.def"
gds   = "build/eco/final/qdec_top.gds"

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

# Structure
[[allow]]
what   = "constant_output"
names  = ["hreadyout", "hresp"]
reason = "zero-wait AHB-Lite slave that always answers OKAY (interface section 5.1)"

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "haddr[12]", "haddr[13]", "haddr[14]",
          "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]",
          "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]",
          "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]",
          "haddr[30]", "haddr[31]", "hburst", "hprot", "hmastlock",
          "htrans[0]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]",
          "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]",
          "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]",
          "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]",
          "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]",
          "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]",
          "syn_data[60]", "syn_data[61]", "syn_data[62]", "syn_data[63]"]
reason = "ignored by the interface: address bits outside the register map, burst, protection and lock attributes, the sequential bit of htrans, write data above the registers' fields, and the syndrome beat's spare bits"

# Clock-domain crossings of the register block
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.config_req", "u_reg_cdc.config_ack", "u_reg_cdc.status_req", "u_reg_cdc.status_ack", "u_reg_cdc.config_valid"]
reason = "four-phase request and acknowledge levels and the core's configuration-valid level, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.hold_enable", "u_reg_cdc.hold_enable_update", "u_reg_cdc.hold_flush", "u_reg_cdc.hold_clear"]
reason = "configuration word held unchanged while the request is high; the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.snapshot_*"]
reason = "status snapshot held unchanged while its request is high; the fabric side takes it on the synchronized request"

[[crossing]]
scheme = "other"
from   = ["u_ahb_regs.*"]
to     = ["scan_out"]
modes  = ["func"]
reason = "spine chain 33 ends on a fabric-tree register of the AHB slave, which the stitcher picks by location, and that register drives scan_out[33], which only the shift mode reads"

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

# Mutants of the hardened tile are drawn and judged at the tile's own level
[[mutants.keep]]
module = "qdec_tile"
reason = "hardened partition, whose mutants the tile level draws and judges"

# ECO against the released routed top. The new registers join leaf nets of
# the clock tree, so they are excepted by name; every start cell, pin and
# the outline stay.
[frozen]
start  = "build/top/final/qdec_top.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_intake.stall_armed*", "u_intake.stall_event_*", "u_intake.u_stall_counter.*",
          "u_reg_cdc.snapshot_intake_stalls*", "u_ahb_regs.status_intake_stalls*"]
reason = "the ECO's 100 new registers are sinks added to existing leaf nets of the core and fabric trees, next to registers of the same clock"

# ECO goals. The patched synthesis is 386 cells larger than the released
# one. The stage copies the new registers' cones from it whole (377 cells,
# which repeat a few gates of the old logic such as the counter clear),
# adds 40 cells of read path in place of the synthesized read multiplexer's
# change, and allows 40 for repair: 457 at most. Nothing of the start is
# moved or removed, since an ORed read term needs no removed cell.
[[goal]]
figure = "cells_added"
max    = 457

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

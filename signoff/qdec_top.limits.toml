# Cumnock-QDEC top level: the specification's limits

kind  = "block"
kit   = "asap7"
cells = 44000

# Static drop at the workload's own power. The block allows 3% at 1.25 times
# that power (2.4% at 1.0 times); the top takes 1.8% and each tile 0.6%.
[limits]
ir_drop_pct = 1.8

# Signals on M1 to M7; M8 and M9 carry power only.
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.833333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Syndrome stream from the adjacent readout aggregator
[[timing.port]]
name      = ["syn_*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Correction stream to the Pauli-frame unit across the die
[[timing.port]]
name      = ["corr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.415]
output_ns = [0.0, 0.415]
load_ff   = 10.0

# AHB-Lite on the fabric clock; hresetn is released in step with hclk
[[timing.port]]
name      = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hready", "hwdata*", "hrdata*", "hreadyout", "hresp"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan ports, 40% of the shift period
[[timing.port]]
name       = ["scan_*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput on the dense workload
[[goal]]
figure = "bench_decode_cycles"
max    = 900

[[goal]]
figure = "bench_intake_stall_cycles"
max    = 0

# Outline: four tiles at 68% utilization and three channels of at most
# 12 um wide, two tiles and a spine of at most 25 um tall.
[[goal]]
figure = "die_area_um2"
max    = 59700

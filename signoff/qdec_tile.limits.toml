# Cumnock-QDEC tile: the specification's limits for one hardened tile

kind  = "block"
kit   = "asap7"
cells = 64000

# Static drop at the workload's own power. The block allows 3% at 1.25 times
# that power (2.4% at 1.0 times); the tile takes 0.6% and the top 1.8%.
[limits]
ir_drop_pct = 0.6

# Tiles route signals and supplies on M1 to M6.
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Functional clock on the tile's clock pin
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.833333
uncertainty_ns = [0.008, 0.025]

# Scan shift clock on the same pin
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline at the specification's 68% tile utilization: 3,912 um2 of placed
# cells on the routed tile at the RTL freeze give 5,753 um2.
[[goal]]
figure = "die_area_um2"
max    = 5760

kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# The speed grade keeps release 1.2's outline and pins: 852,349 um2 of cells after scan replacement and 496,721 um2
# of SRAMs at 52% starting utilization give a 2.594 mm2 core, 2.614 mm2 with the row and site margins; 1% is left
# for snapping to rows and sites.
[[goal]]
figure = "die_area_um2"
max = 2640000

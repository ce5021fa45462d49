# Clew-DMS sign-off limits of the 133 MHz speed grade: the same block,
# outline, pins and port budgets as the 120 MHz grade, at a 7.5 ns period

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock in functional mode, 133 MHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

# Scan shift on the same port
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Raw stream from the adjacent sensor front end
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# RGB stream to the color pipeline
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

# SRAM test ports to the memory test controller
[[timing.port]]
name = ["bist_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained throughput of two pixels per clock
[[goal]]
figure = "bench_pixels_per_clock"
min = 1.999

# The outline of the 120 MHz grade, so that either grade drops into the
# same place: 2,185.92 x 1,564.92 um
[[goal]]
figure = "die_area_um2"
max = 3420790.0

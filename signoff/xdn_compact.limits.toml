# Chilcotin-XDN compact derivative sign-off limits

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 8.695

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Stream and scan ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Signal and supply layers
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Tile throughput
[[goal]]
figure = "bench_tile_cycles"
max = 13200

# Outline of the compact derivative: at most 3.150 mm2 at 1.5:1
[[goal]]
figure = "die_area_um2"
max = 3150000

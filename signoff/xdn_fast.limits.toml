# Chilcotin-XDN 130 MHz grade sign-off limits

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 7.692

# Core clock, 130 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692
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

# Outline of xdn, frozen at RTL freeze: die 2,316.48 x 1,546.02 um
[[goal]]
figure = "die_area_um2"
max = 3581325

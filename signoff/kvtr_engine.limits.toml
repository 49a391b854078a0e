# Kankakee-VTR engine: the specification's limits
kind = "block"
kit = "sky130hd"

# Ceiling on synthesized cells: twice the planned 37,000 instances
cells = 74000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 26.667
uncertainty_ns = [0.05, 0.4]

# Both clock ports carry the 25 MHz tester clock in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Clock ports are driven by the chip's clock tree
[[timing.port]]
name = ["clk", "cfg_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# Sample stream: the front end is adjacent
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

# Decision stream: the ECC is across the die
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
load_ff = 20

# AXI4-Lite on the configuration clock
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# Test ports, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Sustained throughput: one 512-symbol sector every 560 cycles at most
[[goal]]
figure = "bench_sector_cycles"
max = 560

# The macros of the smallest accepted configuration (six phase offsets)
[[goal]]
figure = "macro_area_um2"
min = 1588000

# Eight SRAM macros at six phase offsets, 4 mW each; each macro's own figure is checked by the project
[[goal]]
figure = "macro_power_mw"
max = 32.0

# Outline fixed at RTL freeze: 45% utilization at 1.6:1, cells with scan flops and macros over the
# core, a 2,587.2 um x 1,617 um die
[[goal]]
figure = "die_area_um2"
max = 4184000

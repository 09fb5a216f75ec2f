# Linlithgow-BF sign-off limits, wide-bank derivative at 135 MHz, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 42667                  # synthesis may hold 1.5 times this: 64,000, twice the planned 32,000

[limits]
ir_drop_pct = 3                # static drop on each supply net

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1, TopMetal2 belongs to the chip

[timing]
max_slew_ns = 1.2              # core nets, base revision
max_delay_ns = 7.0             # crossings and asynchronous inputs, below one clk_core period

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.407              # 135 MHz, pixel ADC clock up to 135 MS/s, frames back to back
uncertainty_ns = [0.04, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 40.0               # 25 MHz, asynchronous to clk_core
uncertainty_ns = [0.04, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.04, 0.25]

# Ports by interface, functional mode
[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"
load_ff = 20

[[timing.port]]
name = "spec_*"
modes = ["func"]
input_ns = [0.0, 3.3]          # the range FFT abuts the west edge

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 3.75]         # the point-cloud packer lies across the core
output_ns = [0.0, 3.75]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 20.0]         # register port, 20 ns of clk_cfg
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Ports in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput: one range bin of eight beams per clock, 512 bins every 512 cycles
[[goal]]
figure = "bench_frame_cycles"
max = 512

# Outline: 1.4:1 at 53% utilization, sixteen 256x64 banks (1.491 mm2) and about 0.80 mm2 of cells
[[goal]]
figure = "die_area_um2"
max = 4470000

# Fixed thermal budget of the module, full load at 135 MHz
[[goal]]
figure = "power_mw"
max = 123.0

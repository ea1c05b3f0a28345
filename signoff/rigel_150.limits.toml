# Rigel-DSP 150 MHz speed grade: the limits of rigel with the core clock at 6.667 ns
# (crossings bounded to one core period); every other limit as rigel's
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.667

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "done"
modes = ["func"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Two MAC slots were accepted at trial synthesis (two MACs per slot per cycle)
[[goal]]
figure = "bench_macs_per_cycle"
min = 4.0

# Outline at RTL freeze: die 1,684.32 x 1,134.00 um, core 1,664.16 x 1,111.32 um; it never grows
[[goal]]
figure = "die_area_um2"
max = 1910100.0

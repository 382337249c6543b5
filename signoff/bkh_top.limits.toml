kind = "block"
kit = "asap7"
cells = 16000  # twice the 8,000-cell estimate, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2.5  # 3% per rail, split 2.5% top and 0.5% partition
clock_slew_ps = 60

[timing]
max_slew_ns = 0.150
max_delay_ns = 5.0  # one apb_clk period: the bound from apb_rst_n to the APB outputs, output budget included

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888  # 1.125 GHz, rounded down to the picosecond
uncertainty_ns = [0.005, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.005, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0  # scan shift at 100 MHz on every clock
uncertainty_ns = [0.005, 0.027]

[[timing.port]]
name = "s_pix_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "m_out*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_row_cycles"
max = 4192

[[goal]]
figure = "die_area_um2"
max = 141000  # outline at RTL freeze, 529.63 x 264.82 um, with channels of at most 12 um

[[goal]]
figure = "outline_ratio"
value = "die_width_um / die_height_um"  # twice as wide as tall
min = 1.99
max = 2.01

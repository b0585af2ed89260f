kind = "block"
kit = "asap7"
cells = 96000                  # twice the planned 48,000 placed instances

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "M7"               # signals and clocks on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
corner = "SS"                  # the targets' corner
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 3.0

# clocks in the functional mode, setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["clk_in"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["clk_div2"]
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.0533]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 3.5556
uncertainty_ns = [0.008, 0.1067]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# scan shift at 100 MHz on clk_in, dividers bypassed
[[timing.clock]]
name = ["clk_in"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# only where the shift constraints create divided clocks of their own
[[timing.clock]]
name = ["clk_div2", "clk_div4"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
optional = true

# port budgets against each port's own clock
[[timing.port]]
name = ["adc_data*", "adc_valid", "record_start"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["tie_t*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput: every word's crossings captured at the peak rate, and one loop update per clk_div4 cycle
[[goal]]
figure = "capture_rate_ratio"
value = "bench_capture_edges_per_cycle / bench_crossings_per_word"
min = 1.0

[[goal]]
figure = "bench_loop_edges_per_cycle"
min = 1.0

# outline fixed at RTL freeze: 233.226 x 145.800 um from 53% of the free core on the frozen netlist, 1.6:1
[[goal]]
figure = "die_area_um2"
min = 34000.0
max = 34010.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61

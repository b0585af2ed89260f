# clk_in, shifting at 100 MHz
create_clock -name clk_in -period 10000 [get_ports clk_in]
set_clock_uncertainty -setup 300 [get_clocks clk_in]
set_clock_uncertainty -hold 8 [get_clocks clk_in]

# shift mode
# test_mode at 1 lets both divider gates pass every clk_in pulse and switches the APB clock mux to clk_in,
# so clk_in is the only clock
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, so its paths to the scan flops' SE pins are timed against the port budget below,
# along with both inputs of every scan flop

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical-only, so their cells carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# every data port, 40% of the period
set clk_in_ports [at_mean_arrival clk_in]
set data_inputs [get_ports {adc_data[*] adc_valid record_start tie_tready apb_paddr[*] apb_psel apb_penable
    apb_pwrite apb_pwdata[*] test_mode scan_en scan_in[*]}]
set data_outputs [all_outputs]
set_input_delay {*}$clk_in_ports -max 4000 $data_inputs
set_input_delay {*}$clk_in_ports -min 0 $data_inputs
set_output_delay {*}$clk_in_ports -max 4000 $data_outputs
set_output_delay {*}$clk_in_ports -min 0 $data_outputs

# asynchronous resets
# rst_n only clears synchronisers, so its assertion is bounded by one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous assertion has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]
# presetn only clears the pclk reset synchronisers, which run on clk_in while shifting
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# an asynchronous assertion has no hold relation to any clock
set_false_path -hold -from [get_ports presetn]

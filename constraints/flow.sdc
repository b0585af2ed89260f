# clk_in family
create_clock -name clk_in -period 888.9 [get_ports clk_in]
set_clock_uncertainty -setup 26.7 [get_clocks clk_in]
set_clock_uncertainty -hold 8 [get_clocks clk_in]

# The dividers are clock gates, so the divided clocks are created on the gate outputs. Flat synthesis
# may turn the hierarchy separator into '.', hence the wildcard between the instance names.
create_generated_clock -name clk_div2 -source [get_ports clk_in] -master_clock clk_in -edges {1 2 5} \
    [get_pins u_clkgen?u_gate_div2?u_cell/GCLK]
set_clock_uncertainty -setup 53.4 [get_clocks clk_div2]
set_clock_uncertainty -hold 8 [get_clocks clk_div2]

# every fourth clk_in pulse, on the second gate
create_generated_clock -name clk_div4 -source [get_ports clk_in] -master_clock clk_in -edges {1 2 9} \
    [get_pins u_clkgen?u_gate_div4?u_cell/GCLK]
set_clock_uncertainty -setup 106.7 [get_clocks clk_div4]
set_clock_uncertainty -hold 8 [get_clocks clk_div4]

# apb clock
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# apb clock mux
# test_mode and scan_en stay free so that shift paths get hold repair. The mux's clk_in input (B1) is
# disabled, because the flow would otherwise time the APB registers at the clk_in period, and two clocks
# on the mux output stop the tree builder.
set_disable_timing [get_pins u_clkgen?u_pclk_mux?u_cell/B1]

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

# adc word and trigger
set clk_in_ports [at_mean_arrival clk_in]
set adc_inputs [get_ports {adc_data[*] adc_valid record_start}]
set_input_delay {*}$clk_in_ports -max 400 $adc_inputs
set_input_delay {*}$clk_in_ports -min 0 $adc_inputs

# tie stream
set_input_delay {*}$clk_in_ports -max 445 [get_ports tie_tready]
set_input_delay {*}$clk_in_ports -min 0 [get_ports tie_tready]
set stream_outputs [get_ports {tie_tdata[*] tie_tkeep[*] tie_tvalid tie_tlast}]
set_output_delay {*}$clk_in_ports -max 445 $stream_outputs
set_output_delay {*}$clk_in_ports -min 0 $stream_outputs

# scan and test, 40% of the clk_in period
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$clk_in_ports -max 355.6 $test_inputs
set_input_delay {*}$clk_in_ports -min 0 $test_inputs
set_output_delay {*}$clk_in_ports -max 355.6 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_in_ports -min 0 [get_ports {scan_out[*]}]
# scan_en and test_mode are held in func and change only at the 10 ns shift clock, so here their setup is
# bounded by eleven clk_in periods (9,778 ps) while hold stays at the launch edge
set_max_delay 9778 -from [get_ports {scan_en test_mode}]

# apb
set pclk_ports [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_ports -max 2000 $apb_inputs
set_input_delay {*}$pclk_ports -min 0 $apb_inputs
set_output_delay {*}$pclk_ports -max 2000 $apb_outputs
set_output_delay {*}$pclk_ports -min 0 $apb_outputs

# asynchronous resets
# rst_n only clears synchronisers (the clk_in reset and its pclk view), so its assertion is bounded by one
# clk_in period
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous assertion has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]
# presetn only clears the pclk reset synchronisers, so its assertion is bounded by one pclk period
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
# an asynchronous assertion has no hold relation to any clock
set_false_path -hold -from [get_ports presetn]

# pclk crossings
# pclk is asynchronous to the clk_in family and every transfer is a cdr_sync input or a bus held under one,
# so the bound of one clk_in period keeps a held bus within one destination cycle of its request
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks {clk_in clk_div2 clk_div4}]
# hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk_in clk_div2 clk_div4}]
# status and acknowledge into cdr_sync stages on pclk, bounded like the other direction
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks {clk_in clk_div2 clk_div4}] -to [get_clocks pclk]
# hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks {clk_in clk_div2 clk_div4}] -to [get_clocks pclk]

set_input_delay 400 -clock [get_clocks {clk_in}] [get_ports {adc_strobe}]

# the clocks alone, with no port budgets, leave the outputs and the crossings unconstrained
create_clock -name clk_in -period 888.9 [get_ports clk_in]
create_generated_clock -name clk_div2 -source [get_ports clk_in] -edges {1 2 5} [get_pins u_clkgen?u_gate_div2?u_cell/GCLK]
create_generated_clock -name clk_div4 -source [get_ports clk_in] -edges {1 2 9} [get_pins u_clkgen?u_gate_div4?u_cell/GCLK]
create_clock -name pclk -period 5000 [get_ports pclk]

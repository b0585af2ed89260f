# constraints of the flow's stages: func, and the APB clock mux cut from clk_in
# ORFS copies this file into its results, so func.sdc is found through the project folder
source $::env(PROJECT_DIR)/constraints/func.sdc

# OpenSTA keeps the mux's clk_in arc (B1 to Y) live with test_mode at 0, since the output still follows
# pclk, so clk_in would reach the 311 APB registers as a second clock and the tools would time them at
# the clk_in period. In func the mux passes pclk alone.
set_disable_timing [get_pins u_clkgen?u_pclk_mux?u_cell/B1]

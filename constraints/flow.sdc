# constraints of the flow's stages: func, with scan_en free and the APB clock mux cut from clk_in
# ORFS copies this file into its results, so func.sdc is found through the project folder
source $::env(PROJECT_DIR)/constraints/func.sdc

# OpenSTA keeps the mux's clk_in arc (B1 to Y) live with test_mode at 0, since the output still follows
# pclk, so clk_in would reach the 311 APB registers as a second clock and the tools would time them at
# the clk_in period. In func the mux passes pclk alone.
set_disable_timing [get_pins u_clkgen?u_pclk_mux?u_cell/B1]

# scan enable
# Held at 0 by func.sdc, the scan_en net carries no slew for repair, and r10 left it a single net of
# 6,607 SE pins with a transition of 250 ns. It is freed here so that it is buffered as a tree. It changes
# only at the 10 ns shift clock, so its setup is bounded by eleven clk_in periods (9,778 ps) while hold
# stays at the launch edge.
unset_case_analysis [get_ports scan_en]
set_max_delay 9778 -from [get_ports scan_en]

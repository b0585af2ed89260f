source $::env(PROJECT_DIR)/constraints/flow.sdc

# a port that the block does not have
set_false_path -hold -from [get_ports adc_strobe]

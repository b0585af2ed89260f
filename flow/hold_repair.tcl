# hold repair at the fast corner alone
# With both corners in one session a divided clock takes the slow corner's latency up to its gate at
# the fast one too, which asks for some 70 ps of hold on every clk_in to divided-clock path that neither
# corner needs on its own, so hold is repaired in a session that loads only the fast corner.
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(HOLD_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
global_connect
write_db $::env(HOLD_OUT)

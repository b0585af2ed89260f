# leakage of the spare cells at SS, against the block's
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(POWER_ODB)
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/func.sdc

set corner [sta::cmd_scene]
set spares [get_cells spare_c*]
set leakage 0.0
foreach cell $spares {
    set leakage [expr {$leakage + [lindex [sta::instance_power $cell $corner] 2]}]
}
set block [lindex [sta::design_power $corner] 2]
set out [open $::env(POWER_REPORT) w]
puts $out [format "spare cells %d, leakage at SS %.4f uW; block leakage at SS %.4f uW (default activity)" \
    [llength $spares] [expr {$leakage * 1e6}] [expr {$block * 1e6}]]
close $out

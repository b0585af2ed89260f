# hold repair, one corner and one mode a session
# With both corners in one session a divided clock takes the slow corner's latency up to its gate at
# the fast one too, which asks for some 70 ps of hold on every clk_in to divided-clock path that neither
# corner needs on its own.
set corner $::env(HOLD_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(HOLD_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(HOLD_SDC)

# divided clocks in shift
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so under shift.sdc the 3,276 clock
# pins of the divided domains and the SRAMs have no clock. test_mode is freed instead, and the gates then
# pass every clk_in edge as they do in shift. Its own paths end at the gates and the APB clock mux, where
# it is static.
if {$::env(HOLD_FREE_TEST_MODE)} {
    unset_case_analysis [get_ports test_mode]
    set_false_path -from [get_ports test_mode]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_DIR)/flow/clock_tree.tcl

# SRAM inputs
# From the placement estimate to extraction, hold at the SRAM address inputs lost up to 31.5 ps in r08
# (-11.5 ps at sign-off after a 20 ps margin), so their clock pins carry 20 ps more hold uncertainty here.
set sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sram_clock_pins $pin
    }
}
set_clock_uncertainty -hold 28 $sram_clock_pins

# every register and SRAM must be clocked, or its paths are not repaired
# The spare flops' clocks are tied low by design.
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {[string match spare_c*_dff [get_full_name [get_cells -of_objects $pin]]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    utl::error FLW 942 "hold_repair: [llength $unclocked] clock pins without a rising clock, such as [lindex $unclocked 0]"
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 940 "hold_repair: no clocked pin among [llength $pins]"
    }
    return [expr {$sum / $count}]
}

# APB clock tree against clk_in in shift
# In shift the APB clock mux passes clk_in, and its small tree reaches the APB registers well before the
# clk_in trees reach theirs. The mux output is padded with tree buffers until the two means agree within
# half a pad, which costs only APB clock latency in func, where pclk is asynchronous.
if {$::env(HOLD_BALANCE_PCLK)} {
    set block [ord::get_db_block]
    set pclk_mux [sta::sta_to_db_inst [lindex [get_cells u_clkgen?u_pclk_mux?u_cell] 0]]
    set pclk_root [[$pclk_mux findITerm Y] getNet]
    set pclk_root_name [$pclk_root getName]
    set pclk_pins [tree_sink_pins $pclk_root]
    set other_pins {}
    foreach pin [all_registers -clock_pins] {
        if {[lsearch -exact $pclk_pins $pin] < 0} {
            lappend other_pins $pin
        }
    }
    set pad_step 15.0
    for {set round 0} {$round < 16} {incr round} {
        set pclk_mean [mean_arrival $pclk_pins]
        set other_mean [mean_arrival $other_pins]
        utl::info FLW 941 [format "hold_repair: APB tree mean %.1f ps, others %.1f ps (%s, round %d)" \
            $pclk_mean $other_mean $corner $round]
        if {$other_mean - $pclk_mean <= $pad_step / 2} {
            break
        }
        pad_clock_root $pclk_root_name $round
        global_connect
        estimate_parasitics -placement
    }
}

# repair and its result
# The balancing session only pads, so that every repair sees the padded tree.
report_worst_slack -min -digits 1
report_tns -min -digits 1
if {!$::env(HOLD_BALANCE_PCLK)} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1

detailed_placement
check_placement -verbose
global_connect
write_db $::env(HOLD_OUT)

# clocks, timing and size of a stage after the tree
# Each session loads one corner, because with several loaded a divided clock takes the slow corner's
# latency up to its gate at the fast one too.
set corner $::env(REPORT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(PARASITICS) {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    extraction {
        # the timer sees an extraction only once its SPEF is read back
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        set spef_path "[file rootname $::env(REPORT_FILE)].spef"
        write_spef $spef_path
        read_spef $spef_path
        file delete $spef_path
    }
}

set out [open $::env(REPORT_FILE) w]
puts $out "[file tail $::env(LAYOUT_ODB)], [file tail $::env(MODE_SDC)], $corner corner, $::env(PARASITICS) parasitics"

# size
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set instances 0
set cell_area 0.0
set macro_area 0.0
set counts [dict create clkbuf 0 hold 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    incr instances
    set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[regexp {^(clkbuf|hold)} [$inst getName] -> prefix]} {
        dict incr counts $prefix
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $scale / $scale}]
puts $out [format "instances %d without fillers, clock tree buffers %d, hold buffers %d" \
    $instances [dict get $counts clkbuf] [dict get $counts hold]]
puts $out [format "standard cell area %.1f um2, %.1f%% of the core less macros" \
    $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# clock arrival
# Late arrival of the rising edge at every register and macro clock pin, from the clock's own pin.
# The divider gates' clock pins are left out.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell_name]} {
        continue
    }
    set kind [expr {[string match fakeram* $cell_name] ? "macro" : "flop"}]
    foreach clock [get_property $pin clocks] {
        dict lappend arrivals [get_name $clock] $kind [get_property $pin arrival_max_rise]
    }
}

puts $out "\nclock arrival (ps): clock sinks earliest latest skew, flops only: earliest latest skew, macros: count earliest latest"
foreach clock {clk_in clk_div2 clk_div4 pclk} {
    set times [dict create flop {} macro {}]
    foreach {kind time} [dict get $arrivals $clock] {
        dict lappend times $kind $time
    }
    set flop_times [dict get $times flop]
    set macro_times [dict get $times macro]
    set all_times [concat $flop_times $macro_times]
    set earliest [tcl::mathfunc::min {*}$all_times]
    set latest [tcl::mathfunc::max {*}$all_times]
    set flop_earliest [tcl::mathfunc::min {*}$flop_times]
    set flop_latest [tcl::mathfunc::max {*}$flop_times]
    set line [format "  %-9s %5d %7.1f %7.1f %6.1f   %7.1f %7.1f %6.1f" $clock [llength $all_times] \
        $earliest $latest [expr {$latest - $earliest}] \
        $flop_earliest $flop_latest [expr {$flop_latest - $flop_earliest}]]
    if {[llength $macro_times]} {
        append line [format "   %2d %7.1f %7.1f" [llength $macro_times] \
            [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
    }
    puts $out $line
}

# slack by clock
proc slack_by_group {side} {
    sta::redirect_string_begin
    report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -format end
    set text [sta::redirect_string_end]
    set figures {}
    set group ""
    foreach line [split $text "\n"] {
        if {[regexp {^\S+ group (\S+)$} $line -> group]} {
            dict set figures $group [list 1e9 0.0 0]
            continue
        }
        if {$group ne "" && [regexp {(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack]} {
            lassign [dict get $figures $group] worst total failing
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
            dict set figures $group [list [expr {min($worst, $slack)}] $total $failing]
        }
    }
    return $figures
}

foreach {side label} {max setup min hold} {
    puts $out "\n$label (ps): group worst total violating"
    dict for {group figure} [slack_by_group $side] {
        puts $out [format "  %-12s %9.1f %12.1f %6d" $group {*}$figure]
    }
}
close $out

# worst paths of each group
sta::redirect_file_begin $::env(PATHS_FILE)
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1
sta::redirect_file_end

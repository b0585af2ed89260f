# Each session loads one corner, because with several a divided clock takes the slow corner's latency up
# to its gate at the fast one too.

set family {clk_in clk_div2 clk_div4}
# insertion is bounded for the clk_in family, skew in every domain
set domains [concat $family pclk]
set insertion_limit 420.0
set skew_limit 80.0
set pair_limit 80.0
set side_limit 25.0
set means_limit 20.0
set port_limit 25.0
set items {insertion skew crossings groups ports}

set corner $::env(CLOCK_CORNER)
set report_path $::env(CLOCK_REPORT)
set pairs_path [expr {[info exists ::env(CLOCK_PAIRS)] ? $::env(CLOCK_PAIRS) : "[file rootname $report_path]_pairs.tsv"}]
set db_path $::env(CLOCK_DB)
set project [file dirname [file dirname [file normalize [info script]]]]
set sdc_path [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$project/constraints/func.sdc"}]
file mkdir [file dirname $report_path] [file dirname $pairs_path]
file delete -force $report_path $pairs_path

set verdicts {}
set header {}
set body {}

proc verdict {item passed text} {
    dict set ::verdicts $item "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc spread {values center} {
    return [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value - $center)} }]]
}

# first level of the instance name
proc unit_of {name} {
    return [lindex [split [string trimleft $name \\] ./] 0]
}

set step start
set failure [catch {
    set step "libraries"
    # The flow passes its corner lists, and without them the platform's cell families are read.
    set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
    set list_name [string toupper $corner]_LIB_FILES
    if {[info exists ::env($list_name)]} {
        set libraries $::env($list_name)
    } else {
        set tag [dict get {slow SS fast FF} $corner]
        set libraries {}
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            foreach threshold {LVT SLVT} {
                lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}_${tag}_nldm_*.lib*]
            }
        }
        lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib
    }
    foreach library $libraries {
        read_liberty $library
    }

    set step "database"
    if {![file readable $db_path]} {
        error "cannot read $db_path"
    }
    read_db $db_path

    set step "parasitics"
    # Wires in the database mean a detailed route, guides a global one.
    set block [ord::get_db_block]
    set routed 0
    set guided 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
        if {!$guided && [llength [$net getGuides]]} {
            set guided 1
        }
    }
    set parasitics [expr {$routed ? "extraction" : ($guided ? "global_route" : "placement")}]
    if {[info exists ::env(CLOCK_PARASITICS)]} {
        set parasitics $::env(CLOCK_PARASITICS)
    }
    set spef_path ""
    if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
        set parasitics spef
        set spef_path $::env(CLOCK_SPEF)
    }

    # The timer sees nothing of extract_parasitics until its SPEF is read back, so an extraction is
    # written out and read like any other SPEF.
    if {$parasitics eq "extraction"} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        set spef_path "[file rootname $report_path].spef"
        write_spef $spef_path
        set parasitics_text "extracted from the detailed route with the platform's rules"
    } elseif {$parasitics eq "spef"} {
        if {![file readable $spef_path]} {
            error "cannot read $spef_path"
        }
        set parasitics_text "read from [file tail $spef_path]"
    } elseif {$parasitics ni {placement global_route}} {
        error "unknown parasitics '$parasitics'"
    }
    if {$spef_path ne ""} {
        read_spef $spef_path
    }

    set step "constraints"
    set ::clock_tree_built 1
    source $sdc_path
    set_propagated_clock [all_clocks]
    if {[sta::unit_scale time] < 0.99e-12 || [sta::unit_scale time] > 1.01e-12} {
        error "the session's time unit is [sta::unit_scale time] s, not 1 ps"
    }

    # The port delays of the constraints ask for clock arrivals, after which set_load no longer reaches
    # the nets' reduced models, so the SPEF is read again as sign-off does.
    switch $parasitics {
        placement {
            source $platform/setRC.tcl
            set_wire_rc -clock -layer M5
            estimate_parasitics -placement
            set parasitics_text "estimated from placement, clock wires as M5"
        }
        global_route {
            source $platform/setRC.tcl
            estimate_parasitics -global_routing
            set parasitics_text "estimated from the global route guides"
        }
        default {
            read_spef $spef_path
            if {$parasitics eq "extraction"} {
                file delete $spef_path
            }
        }
    }

    set step "parasitics on the clock nets"
    # A clock net without parasitics times with pin loads alone, which reads the tree far too early.
    # Dummy loads of the tree drive no net and are left out.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "cannot read report_parasitic_annotation"
    }
    set bare_clocks {}
    foreach line [lrange [split $annotation \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "cannot find the driver $name of report_parasitic_annotation"
        }
        if {([$pin is_top_level_port] || [$pin net] ne "NULL") && [sta::is_clock $pin]} {
            lappend bare_clocks $name
        }
    }
    if {[llength $bare_clocks]} {
        error "[llength $bare_clocks] clock drivers have no parasitics, first [lindex $bare_clocks 0]"
    }

    lappend header "[file tail $db_path] at the $corner corner, constraints [file tail $sdc_path], propagated clocks"
    lappend header "parasitics $parasitics_text, $unannotated drivers without, none of them on a clock net"
    lappend header "arrivals are rising-edge clock arrivals at register and macro clock pins in ps, midway between early and late"
    lappend header "limits from the block specification (Clock tree) and the design review (DR9, DR10)"

    set step "register clock pins"
    # Every register of this library is clocked on the rising edge, so a cell outside the known
    # families stops the report instead of being read on the wrong edge. The divider gates are no sinks.
    set arrival {}
    set clock_of {}
    set kind_of {}
    set sinks {}
    set unclocked {}
    set spares 0
    foreach pin [all_registers -clock_pins] {
        set inst [$pin instance]
        set cell [get_property $inst ref_name]
        if {[string match ICG* $cell]} {
            continue
        }
        set name [get_full_name $inst]
        # spare flops, whose clock is tied low
        if {[string match spare_c*_dff $name]} {
            incr spares
            continue
        }
        if {![string match fakeram_* $cell] && ![regexp {^(DFFH|DFFASRH|SDFH)} $cell]} {
            error "$name is a $cell, whose active clock edge this report does not know"
        }
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {![llength $clocks]} {
            lappend unclocked $name
            continue
        }
        # Midway between early and late takes out the derates, which sign-off's clock figures do too.
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        foreach time [list $early $late] {
            if {![string is double -strict $time] || abs($time) > 1e6} {
                error "no clock arrival at [get_full_name $pin] ($time)"
            }
        }
        set time [expr {($early + $late) / 2.0}]
        dict set arrival $name $time
        dict set clock_of $name $clocks
        dict set kind_of $name [expr {[string match fakeram_* $cell] ? "macro" : "flop"}]
        foreach clock $clocks {
            dict lappend sinks $clock $name
        }
    }

    set step "insertion and skew"
    lappend body "" "insertion and skew (ps)" "clock      flops  macros      min     mean      max     skew"
    set clock_names $family
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        if {$clock ni $family} {
            lappend clock_names $clock
        }
    }
    set worst_insertion {}
    set worst_skew {}
    set missing {}
    set domain_skews {}
    foreach clock $clock_names {
        if {![dict exists $sinks $clock]} {
            if {$clock in $domains} {
                lappend missing $clock
            }
            lappend body [format "%-9s  no register" $clock]
            continue
        }
        set names [dict get $sinks $clock]
        set times [lmap name $names { dict get $arrival $name }]
        set macros [llength [lsearch -all [lmap name $names { dict get $kind_of $name }] macro]]
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        lappend body [format "%-9s %6d %7d %8.1f %8.1f %8.1f %8.1f" $clock [expr {[llength $names] - $macros}] \
            $macros $earliest [mean $times] $latest [expr {$latest - $earliest}]]
        if {$clock in $domains} {
            lappend domain_skews [format "%s %.1f" $clock [expr {$latest - $earliest}]]
            if {$worst_skew eq "" || $latest - $earliest > [lindex $worst_skew 0]} {
                set worst_skew [list [expr {$latest - $earliest}] $clock]
            }
        }
        if {$clock ni $family} {
            continue
        }
        set last [lindex $names [lsearch -exact $times $latest]]
        if {$worst_insertion eq "" || $latest > [lindex $worst_insertion 0]} {
            set worst_insertion [list $latest $clock $last]
        }
    }
    lappend body "" "$spares spare flops with the clock tied low left out"
    if {[llength $unclocked]} {
        lappend body "" "[llength $unclocked] registers without a clock, first [lindex $unclocked 0]"
    }
    if {[llength $missing] || [llength $unclocked]} {
        set text "[llength $unclocked] registers without a clock, no register of \[$missing\]"
        verdict insertion 0 $text
        verdict skew 0 $text
    } else {
        lassign $worst_insertion latest clock last
        verdict insertion [expr {$latest <= $insertion_limit}] [format "latest %.1f ps (%s at %s), limit %.0f ps" \
            $latest $clock $last $insertion_limit]
        lassign $worst_skew skew clock
        verdict skew [expr {$skew <= $skew_limit}] [format "largest %.1f ps (%s), limit %.0f ps; %s" $skew $clock \
            $skew_limit [join $domain_skews ", "]]
    }

    set step "crossing pairs"
    # A pair is a register of one clock of the family whose data reaches a register of another, through
    # logic that is not held constant by the mode's case analysis.
    set pairs {}
    foreach pin [all_registers -data_pins] {
        set capture [get_full_name [$pin instance]]
        set pin_name [get_property $pin lib_pin_name]
        if {![dict exists $clock_of $capture]} {
            continue
        }
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {[$start instance] eq "NULL"} {
                continue
            }
            set launch [get_full_name [$start instance]]
            if {![dict exists $clock_of $launch]} {
                continue
            }
            foreach launch_clock [dict get $clock_of $launch] {
                foreach capture_clock [dict get $clock_of $capture] {
                    if {$launch_clock ne $capture_clock && $launch_clock in $family && $capture_clock in $family} {
                        dict set pairs [list $launch_clock $capture_clock $launch $capture] $pin_name 1
                    }
                }
            }
        }
    }

    set rows {}
    set groups {}
    foreach key [dict keys $pairs] {
        lassign $key launch_clock capture_clock launch capture
        set launch_time [dict get $arrival $launch]
        set capture_time [dict get $arrival $capture]
        set launch_unit [unit_of $launch]
        set capture_unit [unit_of $capture]
        set unit [expr {$launch_unit eq $capture_unit ? $launch_unit : "$launch_unit>$capture_unit"}]
        lappend rows [list $launch_clock $launch $launch_time $capture_clock $capture $capture_time \
            [expr {$capture_time - $launch_time}] $unit [join [dict keys [dict get $pairs $key]] ,]]
        dict set groups [list $launch_clock $capture_clock $unit] launch $launch 1
        dict set groups [list $launch_clock $capture_clock $unit] capture $capture 1
    }
    set rows [lsort -decreasing -command {apply {{a b} {
        expr {abs([lindex $a 6]) < abs([lindex $b 6]) ? -1 : abs([lindex $a 6]) > abs([lindex $b 6])}
    }}} $rows]

    set out [open $pairs_path w]
    puts $out "launch_clock\tlaunch_register\tlaunch_arrival_ps\tcapture_clock\tcapture_register\tcapture_arrival_ps\tdifference_ps\tunit\tcapture_pins"
    foreach row $rows {
        lassign $row launch_clock launch launch_time capture_clock capture capture_time difference unit pins
        puts $out [join [list $launch_clock $launch [format %.1f $launch_time] $capture_clock $capture \
            [format %.1f $capture_time] [format %.1f $difference] $unit $pins] \t]
    }
    close $out

    set scan_only [llength [lsearch -all -exact -index 8 $rows SI]]
    lappend body "" "worst crossing pairs (ps, difference = capture - launch), [llength $rows] pairs in [file tail $pairs_path],\
        $scan_only of them only through the scan input"
    foreach row [lrange $rows 0 9] {
        lassign $row launch_clock launch launch_time capture_clock capture capture_time difference unit pins
        lappend body [format "  %7.1f  %-8s %7.1f %s" $difference $launch_clock $launch_time $launch]
        lappend body [format "           %-8s %7.1f %s (%s)" $capture_clock $capture_time $capture $pins]
    }
    if {![llength $rows]} {
        verdict crossings 0 "no crossing register pair found"
    } else {
        set difference [lindex $rows 0 6]
        verdict crossings [expr {abs($difference) <= $pair_limit}] [format \
            "largest difference %.1f ps over %d pairs (%s to %s), limit %.0f ps" $difference [llength $rows] \
            [lindex $rows 0 1] [lindex $rows 0 4] $pair_limit]
    }

    set step "crossing groups"
    # A group is one launch and one capture clock in one unit, or in one pair of units where the
    # registers of a pair lie in two (shown as launch>capture).
    lappend body "" "crossing groups (ps, spread = largest distance from the side's mean)"
    lappend body [format "%-8s %-8s %-28s %7s %7s %8s %8s %7s %7s %10s" launch capture "" launch capture \
        launch capture launch capture ""]
    lappend body [format "%-8s %-8s %-28s %7s %7s %8s %8s %7s %7s %10s" clock clock unit regs regs mean mean \
        spread spread difference]
    set group_failures {}
    set worst_group {}
    foreach key [lsort -index 0 [lsort -index 1 [lsort -index 2 [dict keys $groups]]]] {
        lassign $key launch_clock capture_clock unit
        set launch_times [lmap name [dict keys [dict get $groups $key launch]] { dict get $arrival $name }]
        set capture_times [lmap name [dict keys [dict get $groups $key capture]] { dict get $arrival $name }]
        set launch_mean [mean $launch_times]
        set capture_mean [mean $capture_times]
        set launch_spread [spread $launch_times $launch_mean]
        set capture_spread [spread $capture_times $capture_mean]
        set difference [expr {$capture_mean - $launch_mean}]
        set bad [expr {$launch_spread > $side_limit || $capture_spread > $side_limit || abs($difference) > $means_limit}]
        lappend body [format "%-8s %-8s %-28s %7d %7d %8.1f %8.1f %7.1f %7.1f %10.1f%s" $launch_clock $capture_clock \
            $unit [llength $launch_times] [llength $capture_times] $launch_mean $capture_mean $launch_spread \
            $capture_spread $difference [expr {$bad ? "  over" : ""}]]
        if {$bad} {
            lappend group_failures "$launch_clock>$capture_clock $unit"
        }
        set margin [tcl::mathfunc::max [expr {$launch_spread - $side_limit}] [expr {$capture_spread - $side_limit}] \
            [expr {abs($difference) - $means_limit}]]
        if {$worst_group eq "" || $margin > [lindex $worst_group 0]} {
            set worst_group [list $margin "$launch_clock>$capture_clock $unit" $launch_spread $capture_spread $difference]
        }
    }
    if {![dict size $groups]} {
        verdict groups 0 "no crossing group found"
    } else {
        lassign $worst_group margin label launch_spread capture_spread difference
        set text [format "%d of %d groups over, worst %s with spreads %.1f and %.1f ps and means %.1f ps apart, limits %.0f and %.0f ps" \
            [llength $group_failures] [dict size $groups] $label $launch_spread $capture_spread $difference \
            $side_limit $means_limit]
        verdict groups [expr {![llength $group_failures]}] $text
    }

    set step "port registers"
    # A port is timed by clk_in when its worst path starts (inputs) or ends (outputs) on that clock.
    set port_registers {}
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set timed_ports 0
    foreach port [all_inputs] {
        if {[get_full_name $port] in $clock_ports} {
            continue
        }
        set ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            continue
        }
        set clock [get_property [lindex $ends 0] startpoint_clock]
        if {$clock in {"" NULL} || [get_name $clock] ne "clk_in"} {
            continue
        }
        incr timed_ports
        foreach end [get_fanout -from $port -endpoints_only -flat] {
            set inst [$end instance]
            if {$inst ne "NULL" && [dict exists $clock_of [get_full_name $inst]]} {
                dict set port_registers [get_full_name $inst] 1
            }
        }
    }
    foreach port [all_outputs] {
        set ends [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            continue
        }
        set clock [get_property [lindex $ends 0] endpoint_clock]
        if {$clock in {"" NULL} || [get_name $clock] ne "clk_in"} {
            continue
        }
        incr timed_ports
        foreach start [get_fanin -to $port -startpoints_only -flat] {
            set inst [$start instance]
            if {$inst ne "NULL" && [dict exists $clock_of [get_full_name $inst]]} {
                dict set port_registers [get_full_name $inst] 1
            }
        }
    }

    set by_clock {}
    foreach name [dict keys $port_registers] {
        foreach clock [dict get $clock_of $name] {
            dict lappend by_clock $clock $name
        }
    }
    lappend body "" "port registers of $timed_ports ports timed by clk_in (ps, spread = largest distance from the mean)"
    lappend body "clock      count     mean      min      max   spread"
    set port_failures {}
    set worst_port {}
    foreach clock [lsort [dict keys $by_clock]] {
        set names [dict get $by_clock $clock]
        set times [lmap name $names { dict get $arrival $name }]
        set center [mean $times]
        set distance [spread $times $center]
        lappend body [format "%-9s %6d %8.1f %8.1f %8.1f %8.1f" $clock [llength $names] $center \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $distance]
        if {$distance > $port_limit} {
            lappend port_failures $clock
        }
        if {$worst_port eq "" || $distance > [lindex $worst_port 0]} {
            set farthest [lindex $names [lsearch -exact [lmap time $times { expr {abs($time - $center)} }] $distance]]
            set worst_port [list $distance $clock [llength $names] $farthest]
        }
    }
    if {![dict size $by_clock]} {
        verdict ports 0 "no register on a port timed by clk_in"
    } else {
        lassign $worst_port distance clock count farthest
        verdict ports [expr {![llength $port_failures]}] [format \
            "largest spread %.1f ps (%s, %d registers, at %s), limit %.0f ps" $distance $clock $count $farthest $port_limit]
    }
} message]

# report
set out [open $report_path w]
puts $out "clock report"
foreach line $header {
    puts $out $line
}
foreach line $body {
    puts $out $line
}
if {$failure} {
    puts $out "\nstopped at $step: $message"
}
puts $out ""
foreach item $items {
    if {[dict exists $verdicts $item]} {
        puts $out [dict get $verdicts $item]
    } else {
        puts $out "FAIL $item: not computed, the report stopped at $step ([lindex [split $message \n] 0])"
    }
}
close $out
if {$failure} {
    puts stderr "clock_report: stopped at $step: $message"
}

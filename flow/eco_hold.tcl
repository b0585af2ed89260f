# hold ECO on the routed database, at FF in func
# The database is never extracted in this session, because extract_parasitics drops the detailed
# router's patch wires (r10). Timing reads the FF session's SPEF instead.
set start [clock seconds]
set margin $::env(ECO_HOLD_MARGIN)
set limit $::env(ECO_HOLD_LIMIT)
set delay_master $::env(HOLD_BUF_CELL)

# the sessions' Liberty: the sequential views without the ICG clock-arc conditions
foreach lib $::env(FAST_LIB_FILES) {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set copy [file join $::env(ECO_LIBERTY) [file rootname [file tail $lib]].lib]
        if {[file extension $lib] ne ".gz"} {
            set copy [file join $::env(ECO_LIBERTY) [file tail $lib]]
        }
        if {![file exists $copy]} {
            error "eco_hold: no Liberty copy $copy from the sessions"
        }
        set lib $copy
    }
    read_liberty $lib
}

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
# the net names that the sessions' SPEF uses (flow/eco_repair.tcl)
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]

proc hold_slack {pin} {
    set value [get_property $pin slack_min]
    if {![string is double -strict $value]} {
        error "eco_hold: no hold slack at [get_full_name $pin] ($value)"
    }
    return $value
}

# endpoints below the margin
# Endpoints are kept as timer objects, whose names hold brackets that a pattern would read.
set endpoints {}
set seen {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    if {[llength [get_cells -quiet -of_objects $pin]] == 0} {
        utl::error FLW 962 "eco_hold: endpoint $name is a port, which this stage cannot mend"
    }
    lappend endpoints $pin
}
set record [open $::env(ECO_RECORD) a]
puts $record "\nhold ECO: fast corner, func mode, margin $margin ps, from [file tail $::env(ECO_IN)]"
puts $record "endpoints below the margin [llength $endpoints]"
if {[llength $endpoints] > $limit} {
    close $record
    utl::error FLW 960 "eco_hold: [llength $endpoints] endpoints below $margin ps, more than the limit of $limit"
}
if {![llength $endpoints]} {
    puts $record "buffers added 0"
    close $record
    write_db $::env(ECO_OUT)
    exit
}

# placement: fillers out, every cell fixed where it is
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# delay buffers
# The new cells are told apart from the old ones by name, since insert_buffer may qualify the name given.
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
set added {}
set index 0
foreach pin $endpoints {
    set before [hold_slack $pin]
    set slack $before
    set count 0
    while {$slack < $margin && $count < 4} {
        set net [get_nets -of_objects $pin]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        set name eco_hold_buffer_$index
        insert_buffer -buffer_cell $delay_master -net $net -load_pins $pin -location [list \
            [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
            -buffer_name $name -net_name eco_hold_net_$index
        incr index
        incr count
        set slack [hold_slack $pin]
    }
    puts $record [format "  %s: %.1f ps, %d buffers, %.1f ps before routing" [get_full_name $pin] $before $count $slack]
}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        lappend added $inst
    }
}
puts $record "buffers added [llength $added]: [join [lmap inst $added {$inst getName}] {, }]"
flush $record

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# routing of the nets whose pins changed
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $record "nets routed again [dict size $touched]"
flush $record
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    close $record
    utl::error FLW 961 "eco_hold: $unrouted nets without wires after routing"
}
puts $record "session time [expr {[clock seconds] - $start}] s"
close $record
write_db $::env(ECO_OUT)

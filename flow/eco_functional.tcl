# ECO steps on a routed database: placement of a patch, hold buffers and the route of the changed nets
# No session here extracts the database, because extract_parasitics drops the detailed router's patch
# wires (r10). The hold sessions read the SPEF that the report sessions wrote of the start database.
set start [clock seconds]
set step $::env(ECO_STEP)
set record [open $::env(ECO_RECORD) a]

proc touched_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict keys $nets]
}

proc lock_placed {block} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# placement of the patch
if {$step eq "place"} {
    read_db $::env(ECO_IN)
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    remove_fillers
    set new {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            lappend new $inst
        }
    }
    set locked [lock_placed $block]

    # Each new cell starts at the mean of the placed cells and ports on its nets. Cells of the patch
    # that only meet each other are placed in the order of the patch, so a later one sees the earlier.
    foreach inst $new {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell ne $inst && [$cell getPlacementStatus] ni {NONE UNPLACED}} {
                    lassign [$cell getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {![llength $xs]} {
            utl::error FLW 970 "eco_functional: [$inst getName] meets no placed cell"
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    puts $record "\npatch placement: [llength $new] cells"
    foreach inst $new {
        lassign [$inst getLocation] x y
        puts $record [format "  %s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    close $record
    write_db $::env(ECO_OUT)
    exit
}

# hold buffers, one corner and one mode a session
if {$step eq "hold"} {
    set corner $::env(ECO_CORNER)
    set mode $::env(ECO_MODE)
    set margin $::env(ECO_HOLD_MARGIN)
    set limit $::env(ECO_HOLD_LIMIT)
    set delay_master $::env(HOLD_BUF_CELL)

    # the report sessions' Liberty: the sequential views without the ICG clock-arc conditions
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set copy [file join $::env(ECO_LIBERTY) [file rootname [file tail $lib]].lib]
            if {[file extension $lib] ne ".gz"} {
                set copy [file join $::env(ECO_LIBERTY) [file tail $lib]]
            }
            if {![file exists $copy]} {
                error "eco_functional: no Liberty copy $copy from the report sessions"
            }
            set lib $copy
        }
        read_liberty $lib
    }
    read_db $::env(ECO_IN)
    set block [ord::get_db_block]
    remove_fillers
    # the net names that the report sessions' SPEF uses (flow/eco_repair.tcl)
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            $net rename ${name}_net
        }
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_spef $::env(ECO_SPEF)
    set ::clock_tree_built 1
    source $::env(PROJECT_DIR)/constraints/$mode.sdc
    set_propagated_clock [all_clocks]

    # transition: stronger drivers
    # A threshold-voltage swap at SS leaves the routing as it is, but it can fall short where the wire
    # is most of a net's load (r22: net4013, 58 loads and 27 fF of wire, 12 pins at 320.3 to 326.0 ps at
    # FF after the swap). Each session here therefore gives the driver of a net over the limit the
    # smallest stronger cell of the same function and threshold voltage that brings every pin of the net
    # under it, timed with the routed parasitics. The resized cell is legalized with the hold buffers,
    # and its nets are routed again. The limit is read 2% tighter than the Liberty's, as in the swap
    # session (flow/eco_repair.tcl).
    set slew_limit [expr {0.98 * $::env(ECO_SLEW_LIMIT)}]
    set_max_transition $slew_limit [current_design]
    proc slew_violators {} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators
        set text [sta::redirect_string_end]
        set pins {}
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin]} {
                lappend pins $pin
            } elseif {[regexp {VIOLATED} $line]} {
                error "eco_functional: unparsed slew line: $line"
            }
        }
        return $pins
    }
    proc worst_slew {net} {
        set worst 0.0
        foreach pin [get_pins -of_objects $net] {
            set value [get_property $pin slew_max]
            if {![string is double -strict $value]} {
                error "eco_functional: no slew at [get_full_name $pin] ($value)"
            }
            set worst [expr {max($worst, $value)}]
        }
        return $worst
    }
    # masters of the same function and threshold voltage with a larger drive, weakest first
    proc stronger_masters {master} {
        set pattern {^(.+)x([0-9]+)(p[0-9]+)?(f?)_(ASAP7_75t_[A-Z]+)$}
        if {![regexp $pattern $master -> function whole part fast flavor]} {
            return {}
        }
        set drive [expr {double($whole) + ($part eq "" ? 0 : double("0.[string range $part 1 end]"))}]
        set found {}
        foreach lib [[ord::get_db] getLibs] {
            foreach other [$lib getMasters] {
                set name [$other getName]
                if {![regexp $pattern $name -> f w p x v] || $f ne $function || $v ne $flavor} {
                    continue
                }
                set d [expr {double($w) + ($p eq "" ? 0 : double("0.[string range $p 1 end]"))}]
                set barred 0
                foreach rule $::env(DONT_USE_CELLS) {
                    if {[string match $rule $name]} {
                        set barred 1
                    }
                }
                if {$d > $drive && !$barred && [llength [get_lib_cells -quiet */$name]]} {
                    lappend found [list $d $name]
                }
            }
        }
        return [lmap entry [lsort -real -index 0 [lsort -index 1 $found]] {lindex $entry 1}]
    }
    set resized {}
    set drivers [dict create]
    foreach name [slew_violators] {
        set net [get_nets -of_objects [get_pins $name]]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] $net
        }
    }
    puts $record "\ntransition: $corner corner, $mode mode, [dict size $drivers] drivers of nets over\
        [format %.1f $slew_limit] ps"
    dict for {name net} $drivers {
        set inst [$block findInst $name]
        set old [[$inst getMaster] getName]
        set before [worst_slew $net]
        if {[$inst isDoNotTouch]} {
            close $record
            utl::error FLW 977 "eco_functional: $name drives a net at $before ps but is dont_touch"
        }
        set chosen ""
        foreach master [stronger_masters $old] {
            replace_cell $name [get_full_name [lindex [get_lib_cells */$master] 0]]
            if {[worst_slew $net] <= $slew_limit} {
                set chosen $master
                break
            }
        }
        if {$chosen eq ""} {
            close $record
            utl::error FLW 978 "eco_functional: no stronger cell than $old brings the net of $name under\
                $slew_limit ps ($before ps)"
        }
        lappend resized $inst
        puts $record [format "  %s %s -> %s: %.1f -> %.1f ps" $name $old $chosen $before [worst_slew $net]]
    }
    set left [slew_violators]
    if {[llength $left]} {
        close $record
        utl::error FLW 979 "eco_functional: [llength $left] pins over $slew_limit ps after resizing: $left"
    }
    puts $record "transition: no pin over [format %.1f $slew_limit] ps"

    proc hold_slack {pin} {
        set value [get_property $pin slack_min]
        if {![string is double -strict $value]} {
            error "eco_functional: no hold slack at [get_full_name $pin] ($value)"
        }
        return $value
    }

    # endpoints below the margin
    set endpoints {}
    set seen {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        if {[llength [get_cells -quiet -of_objects $pin]] == 0} {
            utl::error FLW 972 "eco_functional: endpoint $name is a port, which this stage cannot mend"
        }
        lappend endpoints $pin
    }
    puts $record "\nhold: $corner corner, $mode mode, margin $margin ps, from [file tail $::env(ECO_IN)]"
    puts $record "endpoints below the margin [llength $endpoints]"
    if {[llength $endpoints] > $limit} {
        close $record
        utl::error FLW 971 "eco_functional: [llength $endpoints] endpoints below $margin ps, more than $limit"
    }

    set existing [dict create]
    foreach inst [$block getInsts] {
        dict set existing [$inst getName] 1
    }
    set locked [lock_placed $block]
    foreach inst $resized {
        $inst setPlacementStatus PLACED
    }
    set index 0
    foreach pin $endpoints {
        set before [hold_slack $pin]
        set slack $before
        set count 0
        while {$slack < $margin && $count < 4} {
            set net [get_nets -of_objects $pin]
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            lassign [$inst getLocation] x y
            set units [$block getDbUnitsPerMicron]
            insert_buffer -buffer_cell $delay_master -net $net -load_pins $pin \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name eco_${mode}_${corner}_hold_$index -net_name eco_${mode}_${corner}_hold_net_$index
            incr index
            incr count
            set slack [hold_slack $pin]
        }
        puts $record [format "  %s: %.1f ps, %d buffers, %.1f ps before routing" [get_full_name $pin] $before \
            $count $slack]
    }
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $existing [$inst getName]]} {
            lappend added $inst
        }
    }
    puts $record "buffers added [llength $added]: [join [lmap inst $added {$inst getName}] {, }]"
    if {[llength $added] || [llength $resized]} {
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    set units [$block getDbUnitsPerMicron]
    foreach inst $resized {
        lassign [$inst getLocation] x y
        puts $record [format "resized %s at %.3f %.3f um" [$inst getName] [expr {double($x) / $units}] \
            [expr {double($y) / $units}]]
    }

    # nets for the route session
    set channel [open [file rootname $::env(ECO_OUT)].nets w]
    puts $channel [join [touched_nets [concat $added $resized]] \n]
    close $channel
    puts $record "session time [expr {[clock seconds] - $start}] s"
    close $record
    write_db $::env(ECO_OUT)
    exit
}

# routing of the nets whose pins changed
# The incremental global router routes only the nets that are created or connected in its own session,
# and a net made by an earlier session kept no guides (r15: 27 nets left without wires). Each listed net
# is therefore made again after the incremental route has begun: its pins move to a new net of the
# same name, and the old net goes with its wire.
# The detailed router can stop with DRT-1231 on a pin of a net that no session touched (r26:
# u_apb_regs.cfg_ki[7]$_DFFE_PP_/SI). flow/eco.mk then runs this step again with the named pins in
# ECO_PINS, and their nets are made again and routed with the listed ones.
if {$step eq "route"} {
    read_db $::env(ECO_IN)
    set block [ord::get_db_block]
    set names {}
    foreach file $::env(ECO_NETS) {
        set channel [open $file]
        foreach name [split [read $channel] \n] {
            if {$name ne ""} {
                dict set names $name 1
            }
        }
        close $channel
    }
    if {[info exists ::env(ECO_PINS)] && [file exists $::env(ECO_PINS)]} {
        set channel [open $::env(ECO_PINS)]
        foreach pin [split [read $channel] \n] {
            if {$pin eq ""} {
                continue
            }
            set cut [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
            set iterm NULL
            if {$cut > 0 && $inst ne "NULL"} {
                set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
            }
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                close $record
                utl::error FLW 980 "eco_functional: pin $pin without access is not on a net in the database"
            }
            set name [[$iterm getNet] getName]
            puts $record "route: net $name of pin $pin (no access point in an earlier attempt) is made again"
            dict set names $name 1
        }
        close $channel
    }
    remove_fillers
    set locked [lock_placed $block]
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    set count 0
    foreach listed [dict keys $names] {
        # the hold sessions give a net the name of an instance a suffix (flow/eco_repair.tcl)
        set name $listed
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set name ${listed}_net
            set net [$block findNet $name]
        }
        if {$net eq "NULL"} {
            close $record
            utl::error FLW 976 "eco_functional: listed net $listed is not in the database"
        }
        dict unset names $listed
        dict set names $name 1
        set fresh [odb::dbNet_create $block ${name}_eco_remade]
        $fresh setSigType [$net getSigType]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $fresh
        }
        foreach bterm [$net getBTerms] {
            $bterm connect $fresh
        }
        odb::dbNet_destroy $net
        $fresh rename $name
        incr count
    }
    puts $record "\nroute: $count nets routed again"
    flush $record
    global_route -end_incremental

    # a net without guides would be left unrouted by the detailed router
    set unguided {}
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
            ![llength [$net getGuides]]} {
            lappend unguided $name
        }
    }
    if {[llength $unguided]} {
        puts $record "  no guides: [join $unguided {, }]"
        close $record
        utl::error FLW 975 "eco_functional: [llength $unguided] nets without guides after the global route"
    }
    puts $record "global route: every listed net has guides"
    flush $record
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_functional_drc.rpt -droute_end_iter 64 -verbose 1
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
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
            puts $record "  no wire: [$net getName]"
        }
    }
    if {$unrouted} {
        close $record
        utl::error FLW 973 "eco_functional: $unrouted nets without wires after routing"
    }
    puts $record "session time [expr {[clock seconds] - $start}] s"
    close $record
    write_db $::env(ECO_OUT)
    exit
}

utl::error FLW 974 "eco_functional: unknown step $step"

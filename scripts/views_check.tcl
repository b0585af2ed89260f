# read-back of the views, one session a corner and item
set item $::env(CHECK_ITEM)
set views $::env(VIEWS_DIR)
set out $::env(CHECK_DIR)
set tag [expr {[info exists ::env(CHECK_MODE)] ? "$::env(CHECK_MODE)_" : ""}][dict get {slow ss fast ff} $::env(CHECK_CORNER)]

proc write_port_slacks {path} {
    set file [open $path w]
    set rows {}
    foreach port [get_ports *] {
        # A port that reaches no cell pin (the unused APB address and data bits) has no path; OpenSTA
        # gives it its input delay, negated, as a setup slack.
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        if {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
            lappend rows [join [list [get_full_name $port] INF INF] \t]
            continue
        }
        lappend rows [join [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]] \t]
    }
    puts $file [join [lsort $rows] \n]
    close $file
}

# abstract beside the kit's own LEF
if {$item eq "lef"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_lef $views/dragontail_cdr.lef
    set master [[ord::get_db] findMaster dragontail_cdr]
    set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set width [expr {[$master getWidth] / $scale}]
    set height [expr {[$master getHeight] / $scale}]
    set file [open $out/lef.tsv w]
    puts $file [join [list size $width $height [$master getType]] \t]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set edges {}
                if {[$box xMin] <= 0} { lappend edges west }
                if {[$box xMax] >= [$master getWidth]} { lappend edges east }
                if {[$box yMin] <= 0} { lappend edges south }
                if {[$box yMax] >= [$master getHeight]} { lappend edges north }
                puts $file [join [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
                    [[$box getTechLayer] getName] [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
                    [join $edges ,]] \t]
            }
        }
    }
    set layers {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
            dict set layers [$layer getName] [expr {[dict exists $layers [$layer getName]] ? \
                [dict get $layers [$layer getName]] + 1 : 1}]
        }
    }
    dict for {layer count} $layers {
        puts $file [join [list obstruction $layer $count] \t]
    }
    close $file
    exit
}

foreach lib $::env([string toupper $::env(CHECK_CORNER)]_LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# timing model in a wrapper
# The wrapper has only the ports, so the model session reads the port constraints of the model's SDC
# and no derate, which the model's arcs already carry.
if {$item eq "liberty"} {
    read_lef $views/dragontail_cdr.lef
    # the late model for max (setup) analysis and the early one for min (hold); CHECK_MODEL reads one
    # model for both, as the flow does for the raw model before it shifts its arcs
    if {[info exists ::env(CHECK_MODEL)]} {
        read_liberty $::env(CHECK_MODEL)
    } else {
        read_liberty -max $views/dragontail_cdr_func_${tag}_max.lib
        read_liberty -min $views/dragontail_cdr_func_${tag}_min.lib
    }
    read_verilog $out/wrapper.v
    link_design dragontail_cdr_wrapper
    set file [open $views/work/func_$::env(CHECK_CORNER).model.sdc]
    set lines [split [read $file] \n]
    close $file
    set ports {}
    foreach line $lines {
        if {[regexp {^(create_clock|set_clock_uncertainty|set_input_delay|set_output_delay|set_driving_cell|set_load) } $line]
                && ![regexp {clk_div} $line]} {
            lappend ports $line
        }
    }
    puts "views-check: reading [llength $ports] port constraints"
    eval [join $ports \n]
    set_propagated_clock [all_clocks]
    write_port_slacks $out/liberty_$tag.tsv
    exit
}

# netlist, parasitics and mode constraints
read_verilog $views/dragontail_cdr.v
link_design dragontail_cdr
set unlinked 0
foreach inst [get_cells *] {
    if {[get_lib_cells -quiet */[get_property $inst ref_name]] eq ""} {
        incr unlinked
    }
}
puts "views-check: link [llength [get_cells *]] instances, $unlinked without a Liberty cell"

read_spef $views/dragontail_cdr_[dict get {slow ss fast ff} $::env(CHECK_CORNER)].spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# A driver without a load (an unread input port, an unused macro output, a clock-tree dummy load) has
# no wire to extract, so only drivers with a load must be annotated.
set unannotated 0
set loaded 0
foreach line [split $annotation \n] {
    if {[regexp {^Found} $line]} {
        puts "views-check: annotation $line"
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    incr unannotated
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set pin [get_ports -quiet $name]
        set net [get_nets -quiet $name]
    }
    if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0)} {
        incr loaded
        puts "views-check: unannotated with a load $name"
    }
}
puts "views-check: loaded unannotated $loaded of $unannotated"

set sdc $views/dragontail_cdr_$tag.sdc
puts "views-check: sdc begin $sdc"
if {[catch {read_sdc $sdc} message]} {
    puts "views-check: sdc error $message"
}
puts "views-check: sdc end"
write_port_slacks $out/netlist_$tag.tsv

# views of the final database for the top level
# Each timing session loads one corner, because with several loaded the fast Liberty view takes the slow
# clock-to-output.
set step $::env(VIEWS_STEP)
set out $::env(VIEWS_DIR)
set work $out/work
file mkdir $work
set note $::env(VIEWS_NOTE)

proc ps {value} {
    return [format %.4f $value]
}

# per-port slack of the loaded constraints, for the comparison in views-check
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

if {$step eq "layout"} {
    read_db $::env(FINAL_ODB)
    set die [[ord::get_db_block] getDieArea]
    set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set file [open $work/outline.txt w]
    puts $file "[expr {[$die dx] / $scale}] [expr {[$die dy] / $scale}]"
    close $file

    # abstract
    # Occupied layers are blocked whole, so the top routes over the block only on layers it leaves free.
    write_abstract_lef -bloat_occupied_layers $work/abstract.lef

    # netlists
    source $::env(SCRIPTS_DIR)/util.tcl
    set physical [find_physical_only_masters]
    write_verilog -remove_cells $physical $out/dragontail_cdr.v
    write_verilog -include_pwr_gnd -remove_cells $physical $out/dragontail_cdr.pg.v
    exit
}

set corner $::env(VIEWS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)

# parasitics
# The platform's rules are one set, so the SS and FF files carry the same RC. The extraction goes
# through a SPEF file because the timer sees no extracted parasitics until one is read.
set spef $out/dragontail_cdr_[dict get {slow ss fast ff} $corner].spef
if {$step eq "func"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}
read_spef $spef

# timing model
# write_timing_model leaves the derates out of its arcs, so the block's port slacks are kept both with
# them and without, for the comparison in views-check.
if {$step eq "model"} {
    read_sdc $::env(MODEL_SDC)
    write_port_slacks $work/func_$corner.block.tsv
    write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name dragontail_cdr $work/$::env(MODEL_LIBRARY).lib
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
    set_timing_derate -late 1.0 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
    write_port_slacks $work/func_$corner.nominal.tsv
    exit
}

# mode constraints
# The mode's SDC counts port delays from a register near the mean clock arrival (-reference_pin). In the
# written copy each such delay becomes a number: the reference register's late clock arrival is added to
# a max input delay and taken from a max output delay, and its early arrival likewise for min delays,
# which is how the timer uses the reference pin.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/$step.sdc
write_port_slacks $work/${step}_$corner.source.tsv
write_sdc -no_timestamp -digits 4 $work/${step}_$corner.raw.sdc

set file [open $work/${step}_$corner.raw.sdc]
set text [string map [list "\\\n" ""] [read $file]]
close $file

set lines {}
set references {}
set port_references {}
foreach line [split $text \n] {
    if {[regexp {^#} $line] || $line eq ""} {
        continue
    }
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $line -> command direction delay clock side middle reference ports]} {
        set pin [get_pins $reference]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        dict set references $reference [list $early $late]
        regexp {get_ports \{([^\}]+)\}} $ports -> port
        dict set port_references $port $reference
        switch $direction/$side {
            input/max { set delay [expr {$delay + $late}] }
            input/min { set delay [expr {$delay + $early}] }
            output/max { set delay [expr {$delay - $late}] }
            output/min { set delay [expr {$delay - $early}] }
        }
        set line "$command [ps $delay] $clock -$side $middle$ports"
    }
    regsub -all {\s+} $line " " line
    lappend lines $line
}

# A bound that ignores clock latency ignores a reference pin's latency too, but not the number that
# replaced it. An output reached under such a bound gets the bound of its own, less the latency that
# its max delay lost, so that its required time stays the same.
set bounds {}
set outputs {}
foreach line $lines {
    if {[regexp {^set_max_delay -ignore_clock_latency -from (.*\[get_clocks .*) -to (.*) (\S+)$} $line -> from to value]} {
        foreach clock [regexp -all -inline {get_clocks \{[^\}]+\}} $to] {
            dict lappend bounds [string range $clock 12 end-1] [list $from $value]
        }
    }
}
foreach line $lines {
    if {[regexp {^set_output_delay \S+ -clock \[get_clocks \{([^\}]+)\}\] -max .*\[get_ports \{([^\}]+)\}\]$} $line -> clock port]
            && [dict exists $bounds $clock]} {
        lappend outputs $clock $port
    }
}
foreach {clock port} $outputs {
    set lost [lindex [dict get $references [dict get $port_references $port]] 1]
    foreach bound [dict get $bounds $clock] {
        lassign $bound from value
        lappend lines "set_max_delay -ignore_clock_latency -from $from -to \[get_ports {$port}\] [ps [expr {$value - $lost}]]"
    }
}

set file [open $out/dragontail_cdr_${step}_[dict get {slow ss fast ff} $corner].sdc w]
puts $file "# $step mode at [dict get {slow SS fast FF} $corner], $note"
dict for {reference times} $references {
    puts $file "# port delays count from the clock at $reference: [ps [lindex $times 0]] early, [ps [lindex $times 1]] late"
}
puts $file [join $lines \n]
close $file

# the timing model's constraints, without a driving cell on the clock ports
if {$step eq "func"} {
    set file [open $work/func_$corner.model.sdc w]
    foreach line $lines {
        if {[regexp {^set_driving_cell .*\[get_ports \{(clk_in|pclk)\}\]$} $line]} {
            continue
        }
        puts $file $line
    }
    close $file
}

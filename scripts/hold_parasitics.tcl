# hold at FF of the APB registers' worst endpoints, read as the ECO stage's sessions read them
# The first session picks the endpoints and writes the nets of their worst hold paths. The second reads a
# SPEF without those nets, as a hold session reads nets whose pins a patch changed, and the third gives
# those nets the placement estimate.
foreach lib $::env(FAST_LIB_FILES) {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set copy [file join $::env(ECO_LIBERTY) [file rootname [file tail $lib]].lib]
        if {[file extension $lib] ne ".gz"} {
            set copy [file join $::env(ECO_LIBERTY) [file tail $lib]]
        }
        set lib $copy
    }
    read_liberty $lib
}

read_db $::env(ECO_IN)
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
# estimated: the placement estimate first, so that the nets left out of the SPEF keep it
if {$::env(HOLD_STEP) eq "estimated"} {
    estimate_parasitics -placement
}
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/$::env(HOLD_MODE).sdc
set_propagated_clock [all_clocks]

set out [open $::env(HOLD_REPORT) w]
if {$::env(HOLD_STEP) eq "pick"} {
    set nets [open $::env(HOLD_NETS) w]
    set pins [open $::env(HOLD_PINS) w]
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {![string match u_apb_regs* $name] || [get_property $pin direction] ne "input"} {
            continue
        }
        puts $pins $name
        # the first point is the launching clock pin, whose net is the clock's
        foreach point [lrange [get_property $path points] 1 end] {
            set net [get_nets -quiet -of_objects [get_property $point pin]]
            if {[llength $net]} {
                puts $nets [get_full_name $net]
            }
        }
        if {[incr count] == $::env(HOLD_COUNT)} {
            break
        }
    }
    close $nets
    close $pins
}

report_parasitic_annotation
set input [open $::env(HOLD_PINS)]
foreach name [split [string trim [read $input]] "\n"] {
    set pin [get_pins $name]
    puts $out [format "%-60s %8.2f ps" $name [get_property $pin slack_min]]
}
close $input
close $out

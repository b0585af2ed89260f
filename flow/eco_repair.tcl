# timing repair on the routed database, one corner a session
# Arguments come from the environment: ECO_IN, ECO_OUT, ECO_CORNER (slow or fast), ECO_MODE (func or
# shift), ECO_REPAIR (hold, setup or none), the margins, ECO_RECORD, ECO_CELLS and ECO_LIBERTY.
set corner $::env(ECO_CORNER)
set repair $::env(ECO_REPAIR)
set start [clock seconds]

# liberty as sign-off reads it
# The kit's ICG views condition the clock arc on ENA or SE, so with test_mode held at 1 in shift no edge
# passes the divider gates and their registers go untimed. The sequential views are read from a copy
# without those conditions, as sign-off does.
file mkdir $::env(ECO_LIBERTY)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set copy [file join $::env(ECO_LIBERTY) [file rootname [file tail $lib]].lib]
        if {[file extension $lib] ne ".gz"} {
            set copy [file join $::env(ECO_LIBERTY) [file tail $lib]]
        }
        if {![file exists $copy]} {
            set channel [open $lib rb]
            if {[file extension $lib] eq ".gz"} {
                zlib push gunzip $channel
            }
            set text [read $channel]
            close $channel
            set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
            if {$count == 0} {
                error "no conditioned ICG arc found in $lib"
            }
            set channel [open $copy.new w]
            puts -nonewline $channel $text
            close $channel
            file rename -force $copy.new $copy
        }
        set lib $copy
    }
    read_liberty $lib
}

read_db $::env(ECO_IN)
set block [ord::get_db_block]

# net names apart from instance names
# A SPEF node name such as clk_in_root:99 reads as a pin of the buffer clk_in_root, so the trunk and
# root nets lost their parasitics. They take the suffix that the final stage gives them.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# parasitics
# Extraction reaches the timer only through a SPEF file. The placement estimate comes first, so that
# repair estimates the nets it changes. Nets that an earlier session changed have no wires, and
# extraction gives them pin loads only.
set spef [file rootname $::env(ECO_OUT)].spef
proc parasitics {} {
    estimate_parasitics -placement
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::spef
    read_spef $::spef
}
define_process_corner -ext_model_index 0 X
parasitics

set ::clock_tree_built 1
set mode $::env(ECO_MODE)
source $::env(PROJECT_DIR)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

proc figure {command side} {
    sta::redirect_string_begin
    $command $side
    set text [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+(e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
        error "unreadable $command output: $text"
    }
    return [expr {double($value)}]
}

proc figures {label} {
    global corner mode
    set lines {}
    foreach side {max min} check {setup hold} {
        set worst [figure report_worst_slack -$side]
        set total [figure report_tns -$side]
        set count [sta::endpoint_violation_count $side]
        lappend lines [format "%-6s %-6s %-5s %-5s %9.1f %10.1f %5d" $label $mode $corner $check \
            $worst $total $count]
    }
    return $lines
}

set record [open $::env(ECO_RECORD) a]
puts $record "\nsession: $corner corner, $mode mode, $repair repair, from [file tail $::env(ECO_IN)]"
puts $record "when   mode   corner check     worst      total count (ps)"
foreach line [figures before] {
    puts $record $line
}
flush $record

# cells before repair
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair
# Setup is mended by sizing alone, so that no net is split and no hold buffer goes. Hold in the same
# mode is reported after it.
if {$repair eq "hold"} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5 -verbose
} elseif {$repair eq "setup"} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_pin_swap -skip_size_down -verbose
}

# leftovers
# repair_timing can give up on a few hold endpoints. Each gets a delay buffer of its own ahead of its
# pin, repeated while the slack improves.
if {$repair eq "hold"} {
    for {set round 1} {$round <= 4} {incr round} {
        set ends [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]]
        set pins {}
        foreach end $ends {
            set pin [[$end path] pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            lappend pins [get_full_name $pin]
        }
        if {![llength $pins]} {
            break
        }
        set number 0
        foreach pin [lsort -unique $pins] {
            set name eco_hold_${round}_[incr number]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] -buffer_name $name \
                -net_name ${name}_net
        }
        puts "leftover round $round: [llength $pins] pins"
    }
}

# changed cells
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        lappend added $name $master
    } elseif {[dict get $masters $name] ne $master} {
        lappend resized $name [dict get $masters $name] $master
    }
}

# legalisation
# Fillers go until the route session puts them back. Unchanged cells are locked, so only new and
# resized cells move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# wires of changed nets
# Every net on a new or resized cell loses its wires, so that the route session reroutes it.
set changed {}
foreach {name master} $added {
    lappend changed $name
}
foreach {name old new} $resized {
    lappend changed $name
}
set cleared 0
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
}

parasitics
foreach line [figures after] {
    puts $record $line
}
puts $record "cells added [expr {[llength $added] / 2}], resized [expr {[llength $resized] / 3}], nets cleared $cleared"
foreach {name master} $added {
    puts $record "  added $name $master"
}
foreach {name old new} $resized {
    puts $record "  resized $name $old -> $new"
}
puts $record "session time [expr {[clock seconds] - $start}] s"
close $record

set cells [open $::env(ECO_CELLS) a]
foreach name $changed {
    puts $cells $name
}
close $cells

write_db $::env(ECO_OUT)

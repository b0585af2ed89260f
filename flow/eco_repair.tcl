# timing repair on the routed database, one corner a session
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
# Extraction reaches the timer only through a SPEF file.
set spef [file rootname $::env(ECO_OUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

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
# Only threshold-voltage swaps are made. An ASAP7 cell and its twin of another threshold voltage share
# footprint and pins, so the routing stands as it is. An incremental route of added hold buffers did not
# converge (r09: 575,979 violations at 30% of the first pass), so hold is reported here and not repaired.
# A swap marks its nets dirty for the global router, which crashes (signal 11 in addDirtyNet) unless it
# has routed in the session, so the nets are routed globally first. Their wires and parasitics stand.
if {$repair eq "setup"} {
    source $::env(FASTROUTE_TCL)
    global_route
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -verbose
}

# transition at SS
# A pin over its transition limit gets a stronger driver by the same kind of swap: the net's driver
# goes from LVT to its SLVT twin (r12: 8 pins at 323.8 to 333.2 ps against 320 ps on two flop outputs
# and a NOR2, all cleared by three swaps). The limit is read 2% tighter than the Liberty's, for the
# difference between this extraction and sign-off's.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[regexp {VIOLATED} $line]} {
            error "eco_repair: unparsed slew line: $line"
        }
    }
    return $pins
}
if {$repair eq "setup"} {
    set_max_transition [expr {0.98 * $::env(ECO_SLEW_LIMIT)}] [current_design]
    set rounds 0
    while {[llength [set pins [slew_violators]]] && $rounds < 3} {
        set drivers {}
        foreach name $pins {
            set net [get_nets -of_objects [get_pins $name]]
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set drivers [get_full_name $driver] [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            }
        }
        set swaps 0
        dict for {driver inst} $drivers {
            if {[$inst isDoNotTouch]} {
                continue
            }
            set master [[$inst getMaster] getName]
            set twin [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
            if {[regexp {_L$} $master] && $twin ne "NULL"} {
                $inst swapMaster $twin
                incr swaps
            }
        }
        puts $record [format "transition round %d: %d pins over %.1f ps, %d drivers swapped" $rounds [llength $pins] \
            [expr {0.98 * $::env(ECO_SLEW_LIMIT)}] $swaps]
        if {$swaps == 0} {
            break
        }
        incr rounds
    }
    set left [llength [slew_violators]]
    puts $record "transition: $left pins over after the swaps"
}

# changed cells
set swapped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        error "eco_repair: $name was added, but only swaps are allowed"
    }
    if {[dict get $masters $name] ne $master} {
        lappend swapped $name [dict get $masters $name] $master
    }
}
if {[dict size $masters] != [llength [$block getInsts]]} {
    error "eco_repair: an instance was removed"
}

foreach line [figures after] {
    puts $record $line
}
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
puts $record "pins over the transition limit of $::env(ECO_SLEW_LIMIT) ps: [llength [slew_violators]]"
puts $record "cells swapped [expr {[llength $swapped] / 3}]"
foreach {name old new} $swapped {
    puts $record "  swapped $name $old -> $new"
}
puts $record "session time [expr {[clock seconds] - $start}] s"
close $record

write_db $::env(ECO_OUT)

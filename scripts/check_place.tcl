set failures 0
set printed {}

# the first ten failures of an item are printed, the rest only counted
proc fail {item detail} {
    global failures printed
    incr failures
    dict incr printed $item
    if {[dict get $printed $item] <= 10} {
        puts "FAIL $item: $detail"
    } elseif {[dict get $printed $item] == 11} {
        puts "FAIL $item: and more"
    }
}

proc pass {item detail} {
    puts "PASS $item: $detail"
}

foreach name {CHECK_ODB CHECK_SDC} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL input: $name is not set or names no file"
        exit 1
    }
}

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# constraints that match nothing
# Every object query of the SDC is counted; one that finds nothing is a failure.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {![llength $found] && [lsearch -exact $args -quiet] < 0} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    fail sdc "reading $::env(CHECK_SDC) stopped: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::checked_$command ::$command
}
foreach query $unmatched {
    fail sdc "$query matches nothing"
}
if {![llength $unmatched]} {
    pass sdc "every object query of the constraints matches"
}

# unconstrained endpoints and other setup faults
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach {option item} {
    -unconstrained_endpoints unconstrained
    -no_clock unclocked
    -multiple_clock multiple_clocks
    -loops loops
    -generated_clocks generated_clocks
} {
    sta::redirect_string_begin
    check_setup -verbose $option
    set text [string trim [sta::redirect_string_end]]

    # spare flops have their clock tied low on purpose; any other unclocked pin still fails
    set spares 0
    if {$item eq "unclocked"} {
        set kept {}
        foreach line [split $text "\n"] {
            if {[regexp {^\s*spare_c[0-9]+_dff/CLK$} $line]} {
                incr spares
            } elseif {![regexp {^Warning: There (is|are) [0-9]+ unclocked register} $line]} {
                lappend kept $line
            }
        }
        set text [join $kept "\n"]
    }
    if {$text ne ""} {
        set lines [split $text "\n"]
        fail $item "[llength $lines] lines, first: [lrange $lines 0 4]"
    } elseif {$spares} {
        pass $item "none but the clock pins of $spares spare flops, which are tied low"
    } else {
        pass $item "none"
    }
}

# macros
set before $failures
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    fail macros "the database has no macro"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macros "$name is [$inst getPlacementStatus], not fixed in place"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail macros "$name is placed [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "$name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail macros "$name overlaps [$other getName]"
        }
    }
}
if {$failures == $before} {
    pass macros "[llength $macros] macros fixed, R0 or MY, inside the core, apart"
}

# supplies
set before $failures
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
# The kit gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail supply "no $net net"
    } elseif {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail supply "$net: $message"
    }
}
if {$failures == $before} {
    pass supply "every supply pin on its net, VDD and VSS grids connected"
}

puts "check_place: $failures failures"
exit [expr {$failures > 0}]

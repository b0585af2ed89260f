# placed timing, size and picture
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(PLACED_ODB)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# endpoint slack by clock
proc slack_by_clock {corner side} {
    sta::redirect_string_begin
    report_checks -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -format end
    set text [sta::redirect_string_end]
    set figures {}
    set group ""
    foreach line [split $text "\n"] {
        if {[regexp {^\S+ group (\S+)$} $line -> group]} {
            continue
        }
        if {$group ne "" && [regexp {(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack]} {
            if {![dict exists $figures $group]} {
                dict set figures $group [list $slack 0.0 0]
            }
            lassign [dict get $figures $group] worst total count
            dict set figures $group [list [expr {min($worst, $slack)}] \
                [expr {$total + min(0.0, $slack)}] [expr {$count + ($slack < 0)}]]
        }
    }
    return $figures
}

set block [ord::get_db_block]
set out [open $report_dir/place_report.txt w]

set instances 0
set cells 0
set cell_area 0.0
set macro_area 0.0
set scale [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
    incr instances
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $scale / $scale}]
puts $out [format "instances %d (standard cells without taps %d, macros 12)" $instances $cells]
puts $out [format "standard cell area %.1f um2, macro area %.1f um2, core %.1f um2" \
    $cell_area $macro_area $core_area]
puts $out [format "utilization %.1f%% of the core, %.1f%% of the core less macros" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

foreach {corner side label} {slow max "setup at SS" fast min "hold at FF" slow min "hold at SS"} {
    puts $out "\n$label (ps): group worst total violating"
    dict for {group figure} [slack_by_clock $corner $side] {
        puts $out [format "  %-12s %9.1f %12.1f %6d" $group {*}$figure]
    }
}
close $out

# outlines for the picture, grouped by the unit that each cell belongs to
set shapes [open $report_dir/3_place_shapes.tsv w]
set die [$block getDieArea]
puts $shapes "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set group macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        continue
    } elseif {[regexp {^spare_c[0-9]+_} [$inst getName]]} {
        set group spare
    } elseif {![regexp {^(u_[a-z_]+)[.\\/]} [$inst getName] -> group]} {
        set group other
    }
    puts $shapes "$group\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    puts $shapes "pin\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $shapes

# worst paths of each clock at SS
sta::redirect_file_begin $report_dir/place_paths.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1
sta::redirect_file_end

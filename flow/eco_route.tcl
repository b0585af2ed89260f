# incremental route of the repaired database
# Arguments come from the environment: ECO_IN, ECO_OUT, ECO_CELLS (new and resized cells, a name a
# line) and ECO_RECORD.
set start [clock seconds]
read_db $::env(ECO_IN)
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

set names [lsort -unique [split [string trim [read [set channel [open $::env(ECO_CELLS)]]]] "\n"]]
close $channel
set cells {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend cells $inst
    }
}

remove_fillers
global_connect

# global route of the changed nets
# The repair sessions cleared these nets' wires already. A move of one site and back tells the
# incremental router which nets changed.
global_route -start_incremental
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site}] $y
    $inst setLocation $x $y
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# detailed route
# DRT-1231 can stop the run on a pin without an access point, on a net that was never touched. That
# net's wires are cleared too, and the route runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
        break
    }
    if {$attempt == 3 || ![regexp {DRT-1231} $message]} {
        error $message
    }
    foreach {- name} [regexp -all -inline {net (\S+)} $message] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set record [open $::env(ECO_RECORD) a]
puts $record "\nroute: [llength $cells] cells rerouted around, [expr {[clock seconds] - $start}] s"
close $record
write_db $::env(ECO_OUT)

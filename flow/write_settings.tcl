# the flow's effective settings, for the floorplan check
set out [open $::env(SETTINGS_FILE) w]
foreach name {DIE_AREA CORE_AREA MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
              MAX_ROUTING_LAYER PDN_TCL SCAN_CHAINS CORNERS DONT_USE_CELLS ASAP7_USE_VT CORNER} {
    if {[info exists ::env($name)]} {
        puts $out "$name=$::env($name)"
    }
}
close $out

# swaps of the ECO sessions onto the routed database
# The sessions' databases went through extract_parasitics, which drops the detailed router's patch
# wires (r10: 15,916 M2 minimum-area markers and 3 wires missing from the GDS), so the swaps listed in
# the record are made on the routed database as it was written.
read_db $::env(ECO_ROUTED)
set block [ord::get_db_block]
set db [ord::get_db]

set channel [open $::env(ECO_RECORD)]
set swaps 0
foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s+swapped (\S+) (\S+) -> (\S+)$} $line -> name old new]} {
        continue
    }
    set inst [$block findInst $name]
    set master [$db findMaster $new]
    if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $old} {
        utl::error FLW 950 "eco_apply: cannot swap $name from $old to $new"
    }
    $inst swapMaster $master
    incr swaps
}
close $channel
utl::info FLW 951 "eco_apply: $swaps swaps"

write_db $::env(ECO_OUT)

# net names apart from instance names
# A Verilog netlist cannot declare a wire and a cell of one name, so any net named like an instance takes
# a suffix. The clock scripts name their nets apart, so none is expected.
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
utl::info FLW 940 "final_names: $renamed nets renamed"

write_db $::env(FINAL_ODB)
source $::env(SCRIPTS_DIR)/util.tcl
write_verilog -remove_cells [find_physical_only_masters] $::env(FINAL_VERILOG)

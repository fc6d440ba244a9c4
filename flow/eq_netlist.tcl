source flow/common.tcl

# the placed netlist less the scan output and the taps, for the equivalence check
read_libraries
read_db $build_dir/place.odb
odb::dbBTerm_destroy [[block] findBTerm scan_out]
write_verilog -remove_cells $tap_cell $build_dir/eq_netlist.v

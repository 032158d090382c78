source flow/settings.tcl
source flow/common.tcl
set netlist_dir $::env(NETLIST_DIR)

read_db [stage_file place odb]

# NETLISTS
# Tap cells have no logic and no Liberty view
write_verilog -remove_cells $tap_master $netlist_dir/$design_top.v

# The chains are not stitched at this stage and the RTL ties scan_out low, so the compared copy
# drops the scan outputs
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $tap_master $netlist_dir/$design_top.noscan.v

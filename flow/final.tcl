source flow/settings.tcl
source flow/common.tcl
file mkdir [file join $::env(BUILD_DIR) final]
set_thread_count $threads

# DESIGN
load_stage eco
set block [ord::get_db_block]

# FILL
# Every gap in the rows is filled; the taps stay where the floorplan put them
filler_placement $fill_cells
global_connect
check_placement -verbose

# Each row must be covered end to end by the cells that stand in it
set spans [dict create]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend spans $y [list [$box xMin] [$box xMax]]
  }
}
set empty 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $spans [$box yMin]]} {
    foreach span [dict get $spans [$box yMin]] {
      lassign $span x0 x1
      incr covered [expr {max(0, min($x1, [$box xMax]) - max($x0, [$box xMin]))}]
    }
  }
  if {$covered < [$box xMax] - [$box xMin]} {
    incr empty
  }
}
if {$empty} {
  fail "$empty rows are not filled"
}

# FINAL FILES
# The constraints are written as the sign-off reads them, without the flow's scan timing
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
save_stage final
write_verilog -remove_cells $netlist_skip [stage_file final v]
write_sdc [stage_file final sdc]

set channel [open [file join $::env(BUILD_DIR) final merge.txt] w]
puts $channel "top $design_top"
puts $channel "tech $klayout_tech"
puts $channel "empty $gds_empty"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $channel "lef $lef"
}
foreach gds $cell_gds {
  puts $channel "gds $gds"
}
close $channel

# REPORT
source $kit/setRC.tcl
set_extraction_rules_file $kit/rcx_patterns.rules
extract_parasitics -for_timing
report_stage final

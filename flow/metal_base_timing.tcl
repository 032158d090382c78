source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# DESIGN
# The released layout, to compare the slack through the nets that the change taps with its own
read_corners
read_db $::env(METAL_BASE)
utl::redirectStringBegin
report_worst_slack -max
utl::redirectStringEnd
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set_extraction_rules_file $kit/rcx_patterns.rules
extract_parasitics -for_timing

set block [ord::get_db_block]
set channel [open $::env(METAL_NETS)]
set changed [split [string trim [read $channel]] "\n"]
close $channel
set channel [open $::env(METAL_REPORT) w]
puts $channel [format "%-40s %10s %10s" net setup_ps hold_ps]
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} continue
  set slacks {}
  foreach kind {max min} {
    set worst "-"
    foreach path [find_timing_paths -through [get_nets $name] -path_delay $kind -group_path_count 50 \
      -endpoint_path_count 1] {
      if {[string match spare_* [get_full_name [get_property $path endpoint]]]} continue
      set worst [format %.1f [get_property $path slack]]
      break
    }
    lappend slacks $worst
  }
  puts $channel [format "%-40s %10s %10s" $name {*}$slacks]
}
close $channel

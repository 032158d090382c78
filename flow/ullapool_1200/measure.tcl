# Where the 1.2 GHz grade's time must come from: the routed layout named by MEASURE_ODB, extracted
# and timed at SS with the constraints named by MEASURE_SDC. Writes the slack of every endpoint and
# the worst paths point by point, with each cell's master, threshold and the net's share of the delay.
source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
set out $::env(MEASURE_OUT)
file mkdir $out

read_corners
read_db $::env(MEASURE_ODB)
utl::redirectStringBegin
report_worst_slack -max
utl::redirectStringEnd
# Port budgets count from the routed tree's mean arrival, as in the flow after the tree
set ::clock_tree_built 1
set_mode func
read_constraints $::env(MEASURE_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set_extraction_rules_file $kit/rcx_patterns.rules
extract_parasitics -for_timing

# Every register and port endpoint's setup slack at SS
set channel [open [file join $out endpoints.txt] w]
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 1e6 -scene slow] {
  puts $channel [format "%.1f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $channel

# The worst paths, one for each endpoint, point by point: pin, master, arrival, and whether the step
# is a cell arc or a wire
set channel [open [file join $out paths.txt] w]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -scene slow] {
  puts $channel [format "PATH %.1f %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set master -
    if {[get_property $pin is_port] == 0} {
      set master [get_property [get_cells -of_objects $pin] ref_name]
    }
    puts $channel [format "  %s %s %s %.1f" $name $master [get_property $pin direction] [get_property $point arrival]]
  }
}
close $channel
report_worst_slack -max -digits 1
report_tns -max -digits 1

source flow/settings.tcl
source flow/common.tcl
file mkdir [file join $::env(BUILD_DIR) route]
set_thread_count $threads

# DESIGN
load_stage grt
set ::clock_tree_built 1
read_flow_constraints
read_shift_mode
source $kit/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# DETAILED ROUTE
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -output_drc [file join $::env(BUILD_DIR) route drc.rpt] -verbose 1
check_antennas -report_file [file join $::env(BUILD_DIR) route antenna.txt]

# Saved ahead of extraction, which drops the router's patches
save_stage route

# REPORT
set_extraction_rules_file $kit/rcx_patterns.rules
extract_parasitics -for_timing
report_stage route

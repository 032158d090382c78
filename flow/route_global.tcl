source flow/settings.tcl
source flow/common.tcl
file mkdir [file join $::env(BUILD_DIR) grt]
set_thread_count $threads

# DESIGN
load_stage cts
set ::clock_tree_built 1
read_flow_constraints
read_shift_mode
source $kit/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# GLOBAL ROUTE
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $::env(BUILD_DIR) grt congestion.rpt] -verbose

# TIMING ON THE ROUTES
estimate_parasitics -global_routing
report_timing_summary [file join $::env(BUILD_DIR) grt timing_routed.txt]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(BUILD_DIR) grt congestion_repaired.rpt]
check_placement -verbose

# ANTENNAS
repair_antennas
check_antennas -report_file [file join $::env(BUILD_DIR) grt antenna.txt]

# REPORT
estimate_parasitics -global_routing
report_stage grt
save_stage grt

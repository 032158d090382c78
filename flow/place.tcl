source flow/settings.tcl
source flow/common.tcl
file mkdir [file join $::env(BUILD_DIR) place]
set_thread_count $threads

# DESIGN
read_kit SS
read_db [stage_file pdn odb]
read_constraints constraints/func.sdc
source $kit/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
check_constraints [file join $::env(BUILD_DIR) place check_setup.txt]

# PORT BUFFERS
# Every port that switches leaves through a buffer of its own; ports under case analysis get none
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# Timing-driven placement drops buffers that it takes for inner ones, among them the port buffers of
# some inputs, so the inputs left without one are buffered again
global_placement -timing_driven -routability_driven -density $place_density
buffer_ports -inputs
estimate_parasitics -placement
repair_design

# SPARE CELLS
source flow/spares.tcl
place_spares

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose
report_spares [file join $::env(BUILD_DIR) place spares.txt]

estimate_parasitics -placement
report_timing_summary [file join $::env(BUILD_DIR) place timing.txt]

# IR DROP
# Macros at their budgeted power, cells at the default activity, fed where the chip meets the M7 straps
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
utl::redirectStringBegin
foreach net $power_nets {
  analyze_power_grid -net $net -source_type STRAPS
}
set text [utl::redirectStringEnd]
set channel [open [file join $::env(BUILD_DIR) place ir.txt] w]
puts $channel $text
close $channel
puts [join [regexp -all -inline {Net +: \S+|Percentage drop +: \S+ %} $text] "\n"]

save_stage place

set work_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
source flow/settings.tcl
set input_dir $work_dir/in
file mkdir $input_dir

# REFERENCE
# The RTL instantiates kit cells for the reset bypass and the clock gates, so the cell libraries
# are read as well as the macros
set libraries [concat [kit_libraries $synth_corner] $macro_libs]
read_liberty {*}$libraries
read_rtl -top $design_top {*}$rtl_files

# The RTL ties scan_out low until the chains are stitched, so the outputs are compared on neither side
remove_ports scan_out
write_reference -findings $input_dir/findings.txt $input_dir/$design_top.ref.v

# JOB
# Paths are relative to the working folder, which the checker needs to hold its inputs one level down
set budget [expr {[info exists ::env(EQUIV_WALL)] ? $::env(EQUIV_WALL) : 1800}]
set boxes in/$design_top.ref.v.boxes
set quoted [lmap library $libraries { string cat ' $library ' }]

set channel [open $work_dir/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/$design_top.ref.v', '$boxes'\]"
puts $channel "  - \['in/$design_top.noscan.v', '$boxes'\]"
puts $channel "verilog_design1_top: $design_top"
puts $channel "verilog_design2_top: $design_top"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "coarse_cells: true"
puts $channel "clock: \[clk, ring_clk\]"
puts $channel "reset: {rst_n: 0, ring_rst_n: 0}"
puts $channel "reset_cycles: 4"

# The scan flops are swapped in but not stitched, so shift and test mode stay off
puts $channel "constants: {scan_en: 0, scan_mode: 0}"

# Two clocks need the pulse rule off, which leaves glitches and crossings unchecked. The output
# stage reads past the end of its aligned word, an x of the RTL that the netlist may fill freely.
puts $channel "control_rule: off"
puts $channel "golden_x: dont_care"

if {[file isdirectory $input_dir/stages]} {
  puts $channel "hints: \['in/stages'\]"
}
puts $channel "threads: $threads"
puts $channel "budget_wall_s: $budget"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"
close $channel

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
source flow/settings.tcl
file mkdir $out_dir

# LIBRARIES
# Standard cells first, since the first library sets the units (ps, fF); macros are in ns and pF
read_liberty {*}[kit_libraries $synth_corner] {*}$macro_libs
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
set_dont_use $dont_use
set_thread_count $threads

# RULES
# Registers keep their names and are neither joined nor dropped when constant from reset, so that the
# sign-off's register-by-register RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $design_top {*}$rtl_files
link_design

# The reset bypass selects stay whole, so that case analysis on scan_mode blocks the raw reset
set_dont_touch [get_cells -hierarchical {*u_rst_select *u_port_rst_select *u_scan_mode_n}]

read_sdc -read_dir /opt/signoff constraints/func.sdc

# The inner stages guide the equivalence check and leave the netlist as it is
# The grade searches harder than 1.3 (synth_effort in its settings)
synthesize -effort $synth_effort -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 4 > $out_dir/paths.txt
write_netlist $out_dir/$design_top.v

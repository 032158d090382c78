source flow/settings.tcl
source flow/common.tcl
set stage_dir [file join $::env(BUILD_DIR) metal]
set_thread_count $threads

# DESIGN
# The edited layout with the changed nets' new wiring, as the ECO stage's database
read_corners
read_def [file join $stage_dir spliced.def]
set block [ord::get_db_block]

# CHECKS
# The spliced wiring must connect every pin, and no antenna rule may break on the rerouted nets
check_placement -verbose
set channel [open [file join $stage_dir changed_nets.txt]]
set changed [split [string trim [read $channel]] "\n"]
close $channel
set unrouted 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    incr unrouted
    puts "not routed: $name"
  }
}
if {$unrouted} {
  fail "$unrouted changed nets have no wiring"
}
set violations [check_antennas -report_file [file join $stage_dir antenna.rpt]]
if {$violations} {
  fail "$violations antenna violations on the rerouted nets"
}

file mkdir [file join $::env(BUILD_DIR) eco]
write_db [stage_file eco odb]
write_def [stage_file eco def]

source flow/settings.tcl
source flow/common.tcl
source scripts/checks/common.tcl
set_thread_count $threads

set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
set out [file join $::env(BUILD_DIR) checks views]
set flat_file [file join $out flat_$corner.txt]
set view_file [file join $out ${design_top}_$corner.lib]
set sdc_file [file join $out func_no_drivers.sdc]
file mkdir $out

# Slack of each port that a path passes, and the delay of its worst setup path beyond the port's own delay
proc port_figures {} {
  set figures {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} continue
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    set delay 0.0
    set direction [get_property $port direction]
    set paths [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay max]
    foreach path $paths {
      set delay [expr {[get_property $path arrival] - [get_property [get_property $path startpoint] arrival_max_rise]}]
    }
    lappend figures [list $name $direction $setup $hold $delay]
  }
  return $figures
}

# SDC WITHOUT DRIVERS AND DERATES
# write_timing_model counts the clock port's driving cell into every arc, so the views come from a copy
# of the functional constraints without set_driving_cell. Derates are left out too, because the top
# applies its own to the view's arcs.
proc write_sdc_variant {path} {
  set channel [open constraints/func.sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set dropped 0
  set continued 0
  foreach line $lines {
    if {$continued || [regexp {^\s*(set_driving_cell|set_timing_derate)\y} $line]} {
      set continued [string match {*\\} $line]
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {!$dropped} {
    check_fail views "constraints/func.sdc has no set_driving_cell to leave out"
  }
  set channel [open $path w]
  puts $channel [join $kept "\n"]
  close $channel
}

if {$step eq "write"} {
  # FLAT BLOCK AT ONE CORNER
  set database [newest_database views {final route}]
  puts "views: $corner from $database"
  write_sdc_variant $sdc_file
  read_kit $corner
  read_db $database
  read_constraints $sdc_file
  source $kit/setRC.tcl
  set_propagated_clock [all_clocks]
  set parasitics [load_parasitics views [file join $out $corner.spef]]
  puts "views: $corner with $parasitics parasitics"

  write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $view_file

  set channel [open $flat_file w]
  foreach figure [port_figures] {
    puts $channel $figure
  }
  close $channel
  puts "views: wrote $view_file and $flat_file"
  exit 0
}

# VIEW IN A SHELL
# The view stands as the only cell of a shell with the block's ports, timed by the same constraints
if {![file exists $view_file] || ![file exists $flat_file]} {
  check_fail views "no view or flat figures for $corner; the write step has not run"
}
set channel [open $flat_file]
set flat {}
foreach line [split [string trim [read $channel]] "\n"] {
  if {[llength $line] != 5} {
    check_fail views "unparsed line in $flat_file: $line"
  }
  dict set flat [lindex $line 0] [lrange $line 1 end]
}
close $channel

set ports {}
foreach name [concat clk ring_clk [dict keys $flat]] {
  set base [regsub {\[\d+\]$} $name ""]
  set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}]
  set direction [expr {$name in {clk ring_clk} ? "input" : [lindex [dict get $flat $name] 0]}]
  if {![dict exists $ports $base] || $index > [lindex [dict get $ports $base] 1]} {
    dict set ports $base [list $direction $index]
  }
}
set shell [file join $out shell_$corner.v]
set channel [open $shell w]
puts $channel "module ${design_top}_shell ([join [dict keys $ports] {, }]);"
dict for {base port} $ports {
  lassign $port direction index
  puts $channel "  $direction [expr {$index >= 0 ? "\[$index:0\] " : ""}]$base;"
}
puts $channel "  $design_top u_block ([join [lmap base [dict keys $ports] {string cat . $base ( $base )}] {, }]);"
puts $channel "endmodule"
close $channel

read_liberty $view_file
read_verilog $shell
link_design ${design_top}_shell
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# COMPARISON
# Each port's setup and hold slack through the view against the flat block's; the same constraints on
# both sides make a slack difference the difference of the arc
set worst 0.0
set worst_port ""
set faults {}
set compared 0
foreach figure [port_figures] {
  lassign $figure name direction setup hold
  if {![dict exists $flat $name]} {
    lappend faults "$name is not a port of the flat block"
    continue
  }
  lassign [dict get $flat $name] flat_direction flat_setup flat_hold delay
  set tolerance [expr {max(5.0, 0.03 * abs($delay))}]
  foreach {kind view_slack flat_slack} [list setup $setup $flat_setup hold $hold $flat_hold] {
    set view_timed [expr {[string is double -strict $view_slack] && abs($view_slack) < 1e9}]
    set flat_timed [expr {[string is double -strict $flat_slack] && abs($flat_slack) < 1e9}]
    if {$view_timed != $flat_timed} {
      lappend faults "$name $kind timed in [expr {$view_timed ? "the view" : "the flat block"}] alone"
      continue
    }
    if {!$view_timed} continue
    incr compared
    set difference [expr {$view_slack - $flat_slack}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_port "$name $kind"
    }
    if {abs($difference) > $tolerance} {
      lappend faults [format "%s %s: view %.1f ps, flat %.1f ps" $name $kind $view_slack $flat_slack]
    }
  }
}
dict for {name figure} $flat {
  if {![llength [get_ports -quiet $name]]} {
    lappend faults "$name is missing from the view"
  }
}
puts [format "views: %s %d arcs compared, largest difference %.1f ps at %s, %d outside 5 ps or 3%%" \
  $corner $compared $worst $worst_port [llength $faults]]
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "views: $fault"
  }
  check_fail views "$corner view differs from the flat block at [llength $faults] arcs"
}
puts "views: $corner PASS"

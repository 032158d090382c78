source flow/settings.tcl
source flow/common.tcl
source flow/spares.tcl
file mkdir [file join $::env(BUILD_DIR) final]
set_thread_count $threads

# DESIGN
# The metal-only change is complete after the splice: fill and every cell are those of the base
load_stage eco
set block [ord::get_db_block]
check_placement -verbose

# The DEF carries no dont-touch marks, so the spare gates get theirs again
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match DFF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# FINAL FILES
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

# Worst setup and hold through each net that the change taps or reroutes, to the endpoints of the
# released layout, so that the figures compare with the same report on it
set channel [open [file join $::env(BUILD_DIR) metal changed_nets.txt]]
set changed [split [string trim [read $channel]] "\n"]
close $channel
set channel [open [file join $::env(BUILD_DIR) final changed_timing.txt] w]
puts $channel [format "%-40s %10s %10s" net setup_ps hold_ps]
foreach name $changed {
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

# SPARES
# Each island's spare cells, used and free, and whether a second change of the same size still
# finds its gates and flops within reach everywhere
set used [dict create]
set channel [open $::env(METAL_PLAN)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "use"} {
    dict set used [lindex $line 3] [lindex $line 1]
  }
}
close $channel
set dbu [$block getDbUnitsPerMicron]
set islands [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_\w+$} [$inst getName] -> island]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} continue
  set box [$inst getBBox]
  if {![dict exists $islands $island]} {
    dict set islands $island [dict create box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      gates 0 used_gates 0 flops {} used_flops 0]
  }
  set entry [dict get $islands $island]
  lassign [dict get $entry box] x0 y0 x1 y1
  dict set entry box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  set taken [dict exists $used [$inst getName]]
  if {[string match DFF* $master]} {
    if {$taken} {
      dict incr entry used_flops
    } else {
      set flops [dict get $entry flops]
      dict incr flops [clock_root [[$inst findITerm CLK] getNet]]
      dict set entry flops $flops
    }
  } elseif {$taken} {
    dict incr entry used_gates
  } else {
    dict incr entry gates
  }
  dict set islands $island $entry
}
set cover {}
set channel [open [file join $::env(BUILD_DIR) final spares.txt] w]
puts $channel [format "%-7s %8s %8s %10s %10s  %s" island x_um y_um used_gates free_gates "used flops, free flops"]
foreach island [lsort -integer [dict keys $islands]] {
  set entry [dict get $islands $island]
  lassign [dict get $entry box] x0 y0
  puts $channel [format "%-7s %8.2f %8.2f %10d %10d  %d, %s" $island [expr {double($x0) / $dbu}] \
    [expr {double($y0) / $dbu}] [dict get $entry used_gates] [dict get $entry gates] \
    [dict get $entry used_flops] [dict get $entry flops]]
  lappend cover [list [dict get $entry box] [dict get $entry gates] [dict get $entry flops]]
}
lassign [spare_misses $cover [spare_samples [local_registers]]] misses worst_reach
puts $channel "\nspare cells used: [dict size $used] (ties included)"
puts $channel "sites where a second change of $spare_change_gates gates and $spare_change_flops flops of each\
  local clock no longer finds them within $spare_change_reach um: [llength $misses]"
foreach miss [lrange $misses 0 19] {
  lassign $miss x y nearest gates flops short
  puts $channel [format "  (%.2f, %.2f) um: %d gates, flops {%s}, short of {%s}" [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $gates $flops $short]
}
close $channel
# SCAN ENABLE
# The buffered tree from the scan_en port, and its worst paths in shift at both corners
proc enable_nets {net depth} {
  set nets [list [list $net $depth]]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend nets {*}[enable_nets [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $nets
}

proc report_scan_enable {path} {
  set block [ord::get_db_block]
  set nets [enable_nets [$block findNet scan_en] 0]
  set fanouts [lmap item $nets { expr {[llength [[lindex $item 0] getITerms]] - ([lindex $item 1] > 0)} }]
  set levels [tcl::mathfunc::max {*}[lmap item $nets { lindex $item 1 }]]
  set sinks 0
  foreach item $nets {
    foreach term [[lindex $item 0] getITerms] {
      if {[[$term getMTerm] getName] eq "SE"} {
        incr sinks
      }
    }
  }
  set channel [open $path w]
  puts $channel "scan_en tree: [expr {[llength $nets] - 1}] cells, $levels levels, largest fanout\
    [tcl::mathfunc::max {*}$fanouts], $sinks SE pins"
  foreach {scene kind} {shift_slow max shift_fast min shift_slow min shift_fast max} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $kind -scene $scene]
    if {![llength $paths]} {
      fail "no $kind path from scan_en in $scene"
    }
    set path [lindex $paths 0]
    puts $channel [format "%-10s %-4s worst slack %8.1f ps, arrival %8.1f ps at %s" $scene $kind \
      [get_property $path slack] [get_property $path arrival] [get_full_name [get_property $path endpoint]]]
  }

  # Capture paths between the two clocks, which the tester pulses together in shift; their hold
  # slack bounds the skew that the chip may leave between the two clock pins
  set_mode shift
  foreach {from to} {clk ring_clk ring_clk clk} {
    foreach scene {shift_fast shift_slow} {
      set paths [find_timing_paths -from [all_registers -clock $from -clock_pins] -to [get_clocks $to] \
        -path_delay min -scene $scene]
      if {![llength $paths]} {
        fail "no hold path from $from registers to $to in $scene"
      }
      set path [lindex $paths 0]
      puts $channel [format "%-10s hold %s to %s registers, worst slack %6.1f ps at %s" $scene $from $to \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  set_mode func
  with_output_to_variable limits {
    foreach item $nets {
      report_check_types -violators -max_slew -max_capacitance -max_fanout -net [get_nets [[lindex $item 0] getName]]
    }
  }
  puts $channel "limit violations on the tree: [expr {[string trim $limits] eq "" ? "none" : "\n$limits"}]"
  close $channel
}

# Shift is read apart from the functional report above, whose figures it would otherwise mix in
read_shift_mode
extract_parasitics -for_timing
report_scan_enable [file join $::env(BUILD_DIR) final scan_en.txt]

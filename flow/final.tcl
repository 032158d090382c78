source flow/settings.tcl
source flow/common.tcl
file mkdir [file join $::env(BUILD_DIR) final]
set_thread_count $threads

# DESIGN
load_stage eco
set block [ord::get_db_block]

# FILL
# Every gap in the rows is filled; the taps stay where the floorplan put them
filler_placement $fill_cells
global_connect
check_placement -verbose

# Each row must be covered end to end by the cells that stand in it
set spans [dict create]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend spans $y [list [$box xMin] [$box xMax]]
  }
}
set empty 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $spans [$box yMin]]} {
    foreach span [dict get $spans [$box yMin]] {
      lassign $span x0 x1
      incr covered [expr {max(0, min($x1, [$box xMax]) - max($x0, [$box xMin]))}]
    }
  }
  if {$covered < [$box xMax] - [$box xMin]} {
    incr empty
  }
}
if {$empty} {
  fail "$empty rows are not filled"
}

# FINAL FILES
# The constraints are written as the sign-off reads them, without the flow's scan timing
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
source flow/spares.tcl
report_spares [file join $::env(BUILD_DIR) final spares.txt]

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

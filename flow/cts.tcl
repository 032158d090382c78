source flow/settings.tcl
source flow/common.tcl
file mkdir [file join $::env(BUILD_DIR) cts]
set_thread_count $threads

# DESIGN
load_stage stitch
read_flow_constraints
source $kit/setRC.tcl
# The tree is routed on M5, whose resistance is well under the kit's clock estimate
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well ahead of the flops, so their
# pins wait outside it and join the register tree's leaves afterwards
set root_nets [lmap port $clock_ports { [$block findBTerm $port] getNet }]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[$term getNet] in $root_nets} {
      lappend macro_clocks [list $term [$term getNet]]
      $term disconnect
    }
  }
}

# TREE
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
  -no_gate_clones
report_cts -out_file [file join $::env(BUILD_DIR) cts cts.txt]

# Leaves of a tree: nets that drive flop clock pins, found from the root through buffers
proc tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set master [[$term getInst] getMaster]
    if {[string match BUF* [$master getName]] && [[$term getMTerm] getName] eq "A"} {
      lappend leaves {*}[tree_leaves [[[$term getInst] findITerm Y] getNet]]
    } elseif {[[$term getMTerm] getName] eq "CLK" && [$master findMTerm SE] ne "NULL" && ![string match ICG* [$master getName]]} {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc distance {box inst} {
  set other [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$other xMin] + [$other xMax]) / 2) +
                abs(([$box yMin] + [$box yMax]) / 2 - ([$other yMin] + [$other yMax]) / 2)}]
}

# Each macro clock pin gets a leaf buffer of its own beside it, fed by the net that feeds the nearest
# leaf of the registers, so that it sits at the registers' depth in the tree
set macro_buffers 0
foreach item $macro_clocks {
  lassign $item term root
  set box [$term getBBox]
  set best {}
  foreach leaf [tree_leaves $root] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL"} continue
    set length [distance $box $driver]
    if {$best eq {} || $length < [lindex $best 0]} {
      set best [list $length $driver]
    }
  }
  if {$best eq {}} {
    fail "no leaf of [$root getName] for [[$term getInst] getName]"
  }
  set parent [[[lindex $best 1] findITerm A] getNet]
  set macro_box [[$term getInst] getBBox]
  set master [[ord::get_db] findMaster $cts_macro_buffer]
  set gap [expr {round($dbu)}]
  if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
    set x [expr {[$macro_box xMin] - [$master getWidth] - $gap}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  set name "clkbuf_macro_$macro_buffers"
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x [[$term getBBox] yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_macro_$macro_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $term connect $net
  incr macro_buffers
  puts "[[$term getInst] getName]/[[$term getMTerm] getName] on $name from [$parent getName]"
}
detailed_placement

estimate_parasitics -placement
set tree_cells [expr {[llength [$block getInsts]] - $start_cells}]
with_output_to_variable tree_report {
  foreach corner [dict keys $corners] {
    puts "CORNER $corner"
    report_clock_latency -corner $corner -digits 1
  }
}
puts $tree_report

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_flow_constraints
read_shift_mode
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $before_hold}]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# SPARE FLOPS
# The tree builder stops at a sink that may not be touched, so the spare flops are held only now
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# REPORT
estimate_parasitics -placement
report_stage cts
set channel [open [file join $::env(BUILD_DIR) cts tree.txt] w]
puts $channel "tree cells $tree_cells, macro clock buffers $macro_buffers, hold cells $hold_cells"
puts $channel $tree_report
close $channel
save_stage cts

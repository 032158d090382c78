source flow/settings.tcl
source flow/common.tcl
file mkdir [file join $::env(BUILD_DIR) stitch]
set_thread_count $threads

# DESIGN
read_kit SS
read_db [stage_file place odb]
read_flow_constraints
source $kit/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
set domains [dict create]
set excluded {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[llength [lmap pattern $scan_excluded { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
    lappend excluded $inst
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni $clock_ports} {
    fail "[$inst getName] is clocked from '$root'"
  }
  dict lappend domains $root $inst
}

# Synchronizer flops load their own D on SI, so that shift leaves them in step and they feed
# nothing but the next stage
foreach inst $excluded {
  set data [[$inst findITerm D] getNet]
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $data
}

# CHAIN COUNTS
# Chains of one domain differ by one flop at most; the split between domains keeps the longest short
set best {}
set ring_count [llength [dict get $domains ring_clk]]
set core_count [llength [dict get $domains clk]]
for {set ring_chains 1} {$ring_chains < $scan_chains} {incr ring_chains} {
  set core_chains [expr {$scan_chains - $ring_chains}]
  set longest [expr {max(($ring_count + $ring_chains - 1) / $ring_chains, ($core_count + $core_chains - 1) / $core_chains)}]
  set shortest [expr {min($ring_count / $ring_chains, $core_count / $core_chains)}]
  if {$best eq {} || $longest < [lindex $best 1] || ($longest == [lindex $best 1] && $shortest > [lindex $best 2])} {
    set best [list $ring_chains $longest $shortest]
  }
}
lassign $best ring_chains longest shortest
set chain_counts [dict create clk [expr {$scan_chains - $ring_chains}] ring_clk $ring_chains]

# ORDER
# Each chain takes a band of its domain's flops by height and snakes through it in narrow columns
# from west to east, so that it starts near its west pin's edge and ends near the east one
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {flops} {
  global scan_column_flops
  set xs [lmap inst $flops { lindex [centre $inst] 0 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(1, [llength $flops] / $scan_column_flops)}]
  set width [expr {max(1.0, double($x1 - $x0 + 1) / $columns)}]
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set column [expr {int(($x - $x0) / $width)}]
    lappend keyed [list $column [expr {$column % 2 ? $y : -$y}] $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed { lindex $item 2 }]
}

set chains {}
foreach clock $clock_ports {
  set count [dict get $chain_counts $clock]
  set flops [lmap inst [dict get $domains $clock] { list [lindex [centre $inst] 1] $inst }]
  set flops [lmap item [lsort -integer -decreasing -index 0 $flops] { lindex $item 1 }]
  set size [llength $flops]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $size / $count}]
    set last [expr {($band + 1) * $size / $count - 1}]
    lappend chains [list $clock [snake [lrange $flops $first $last]]]
  }
}

# STITCH
# The kit's scan flops have QN alone, so each link inverts; the shift test counts the parity
proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc add_buffer {name master x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set tie_nets {}
set channel [open [file join $::env(BUILD_DIR) scan chains.txt] w]
set index 0
foreach chain $chains {
  lassign $chain clock flops

  # Input port buffer beside the west pin
  set port_net [$block findNet "scan_in\[$index\]"]
  set pin [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]
  set box [$pin getBBox]
  set buffer [add_buffer "scan_in_buffer_$index" $scan_port_buffer [$box xMax] [$box yMin]]
  [$buffer findITerm A] connect $port_net
  set previous [new_net "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $previous
  # Repair may not take the port buffers out
  $buffer setDoNotTouch 1

  set position 0
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [new_net "scan_link_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
    puts $channel "$index $position [$inst getName]"
    incr position
  }

  # The output port keeps its buffer, which read the tie cell until now
  set port_net [$block findNet "scan_out\[$index\]"]
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal]} {
      set input [[$term getInst] findITerm A]
      lappend tie_nets [$input getNet]
      $input disconnect
      $input connect $previous
      [$term getInst] setDoNotTouch 1
    }
  }
  puts "chain $index: $clock, [llength $flops] flops"
  incr index
}
close $channel

# Tie cells left without a load go
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# SCAN ENABLE TREE
# Placement left a deep chain of small buffers and inverter pairs on scan_en, grown while it was held
# by case analysis. It is taken out, and repair builds a tree over all SE pins afresh.
proc enable_tree {net inverted} {
  set cells {}
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      lappend cells $inst
      lassign [enable_tree [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]] below_cells below_loads
      lappend cells {*}$below_cells
      lappend loads {*}$below_loads
    } else {
      lappend loads [list $term $inverted]
    }
  }
  return [list $cells $loads]
}
set enable [$block findNet scan_en]
lassign [enable_tree $enable 0] tree_cells enable_loads
foreach load $enable_loads {
  lassign $load term inverted
  set name [[$term getInst] getName]/[[$term getMTerm] getName]
  if {$inverted || [[$term getMTerm] getName] ne "SE"} {
    fail "scan_en reaches $name with inversion $inverted"
  }
}
set expected [llength [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] findMTerm SE] ne "NULL" ? $inst : [continue]}
}]]
if {[llength $enable_loads] != $expected} {
  fail "scan_en reaches [llength $enable_loads] of $expected SE pins"
}
foreach inst $tree_cells {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach load $enable_loads {
  set term [lindex $load 0]
  if {[$term getNet] eq "NULL"} {
    $term connect $enable
  }
}
set reached [llength $enable_loads]

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary [file join $::env(BUILD_DIR) stitch timing.txt]

# CHAIN CLOCKS
# The constraints give each scan port the clock of its own chain; a port budget on another clock
# would leave the port's path an untimed crossing
proc path_clock {paths property} {
  foreach path $paths {
    set clock [get_property $path $property]
    if {$clock ne {}} {
      return [get_name $clock]
    }
  }
  return {}
}
set index 0
foreach chain $chains {
  set clock [lindex $chain 0]
  set in_clock [path_clock [find_timing_paths -from [get_ports "scan_in\[$index\]"] -path_delay max] startpoint_clock]
  set out_clock [path_clock [find_timing_paths -to [get_ports "scan_out\[$index\]"] -path_delay max] endpoint_clock]
  if {$in_clock ne $clock || $out_clock ne $clock} {
    fail "chain $index shifts on $clock, but the constraints time scan_in\[$index\] on '$in_clock' and scan_out\[$index\] on '$out_clock'"
  }
  incr index
}

set channel [open [file join $::env(BUILD_DIR) stitch report.txt] w]
set index 0
foreach chain $chains {
  puts $channel "chain $index [lindex $chain 0] [llength [lindex $chain 1]]"
  incr index
}
puts $channel "synchronizer flops outside the chains [llength $excluded]"
puts $channel "SE pins on scan_en $reached"
close $channel
save_stage stitch

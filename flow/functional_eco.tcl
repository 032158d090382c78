source flow/settings.tcl
source flow/common.tcl
set stage_dir [file join $::env(BUILD_DIR) eco]
file mkdir $stage_dir
set_thread_count $threads

# DESIGN
# The routed database of the released layout, before fill
read_corners
read_db $::env(ECO_BASE)
utl::redirectStringBegin
report_worst_slack -max
utl::redirectStringEnd
set ::clock_tree_built 1
read_flow_constraints
read_shift_mode
source $kit/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set db [ord::get_db]
set_extraction_rules_file $kit/rcx_patterns.rules
extract_parasitics -for_timing

proc violations {} {
  with_output_to_variable limits { report_check_types -violators -max_slew -max_capacitance -max_fanout }
  set limit_count [llength [regexp -all -inline -line {VIOLATED} $limits]]
  return [list [sta::worst_slack -max] [sta::worst_slack -min] $limit_count]
}

# Each signal net's pins with their cells, masters and places
proc net_connections {} {
  set found [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

lassign [violations] setup hold limits
set before [format "setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold $limits]
puts "before: $before"
set start_connections [net_connections]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set start_nets {}
foreach net [$block getNets] {
  lappend start_nets [$net getName]
}

# Global routing follows every change from here on, so that only the touched nets are routed again
global_route -start_incremental

# PATCH
# One line a register or cell of the patched netlist: its pins name a new net, a pin of a layout cell,
# a layout net or a port
set registers {}
set cells {}
set channel [open $::env(ECO_PATCH)]
while {[gets $channel line] >= 0} {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    register { lappend registers [lrange $fields 1 end] }
    cell     { lappend cells [lrange $fields 1 end] }
    default  { fail "unparsed patch line: $line" }
  }
}
close $channel
puts "patch: [llength $registers] registers, [llength $cells] cells"

proc pin_map {fields} {
  set pins [dict create]
  foreach field $fields {
    set split [string first = $field]
    dict set pins [string range $field 0 [expr {$split - 1}]] [string range $field [expr {$split + 1}] end]
  }
  return $pins
}

# The database keeps the brackets of a flattened name escaped, as read from the netlist
proc escaped {name} {
  return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

# A source that the patch names in the layout
proc layout_net {source} {
  set kind [string range $source 0 [expr {[string first : $source] - 1}]]
  set name [string range $source [expr {[string first : $source] + 1}] end]
  switch $kind {
    pin {
      set split [string last / $name]
      set inst [find_inst [string range $name 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} { fail "no cell [string range $name 0 [expr {$split - 1}]] in the layout" }
      set term [$inst findITerm [string range $name [expr {$split + 1}] end]]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} { fail "no net on $name" }
      return [$term getNet]
    }
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} { fail "no net $name in the layout" }
      return $net
    }
    port {
      set term [$::block findBTerm $name]
      if {$term eq "NULL"} { fail "no port $name" }
      return [$term getNet]
    }
  }
  fail "source $source cannot be taken from the layout"
}

# NEW CELLS
# Cone cells get numbered names; new registers keep their synthesized names, as scan flops
set new_nets [dict create]
proc new_net {source} {
  if {![dict exists $::new_nets $source]} {
    dict set ::new_nets $source [odb::dbNet_create $::block "eco_net_[dict size $::new_nets]"]
  }
  return [dict get $::new_nets $source]
}

set new_cells {}
set clock_sources [dict create]
set cell_index 0
foreach entry $cells {
  set master [$db findMaster [lindex $entry 1]]
  if {$master eq "NULL"} { fail "no master [lindex $entry 1]" }
  set inst [odb::dbInst_create $block $master "eco_cell_$cell_index"]
  incr cell_index
  lappend new_cells $inst
  dict for {pin source} [pin_map [lrange $entry 2 end]] {
    set net [expr {[string match new:* $source] ? [new_net $source] : [layout_net $source]}]
    [$inst findITerm $pin] connect $net
  }
}

set new_flops {}
set changed_flops {}
set old_d_nets {}
foreach entry $registers {
  lassign $entry state name master_name
  set pins [pin_map [lrange $entry 3 end]]
  if {$state eq "changed"} {
    set inst [find_inst $name]
    if {$inst eq "NULL"} { fail "changed register $name is not in the layout" }
    set term [$inst findITerm D]
    lappend old_d_nets [$term getNet]
    $term disconnect
    $term connect [new_net [dict get $pins D]]
    lappend changed_flops $inst
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive threshold]} {
    fail "new register $name is a $master_name, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$threshold] [escaped $name]]
  [$inst findITerm D] connect [new_net [dict get $pins D]]
  [$inst findITerm QN] connect [new_net [dict get $pins QN]]
  [$inst findITerm SE] connect [$block findNet scan_en]
  dict set clock_sources [$inst getName] [dict get $pins CLK]
  lappend new_flops $inst
}

# DEAD LOGIC
# The old D cones of the changed registers lose every cell that nothing else reads
set removed {}
set queue [lmap net $old_d_nets { $net getName }]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr loads }
  }
  if {$loads || $driver eq "NULL"} continue
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|fake)} $master]} continue
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend queue [[$term getNet] getName]
    }
  }
  lappend removed "[$driver getName] $master"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "removed [llength $removed] cells of the old logic"

# PLACEMENT
# Each new cell goes to the mean place of the cells on its nets, by repeated averaging from the
# layout cells, which stay where they are
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placing [concat $new_cells $new_flops]
set place [dict create]
foreach inst $placing {
  dict set place [$inst getName] {}
}
# A port's input has the least time of all, so its cells pull harder, and a flop behind a clock gate
# is drawn to the gate
set port_weight 8
set anchors [dict create]
foreach inst $new_flops {
  set source [dict get $clock_sources [$inst getName]]
  if {[string match pin:* $source]} {
    set gate [find_inst [lindex [split [string range $source 4 end] /] 0]]
    dict lappend anchors [$inst getName] [list fixed {*}[cell_centre $gate] $port_weight]
  }
}
foreach inst [concat $placing $changed_flops] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [[$term getMTerm] getName] in {CLK SE SI}} continue
    set others [$net getITerms]
    set large [expr {[llength $others] >= 40}]
    set weight [expr {[llength [$net getBTerms]] ? $port_weight : 1}]
    foreach other $others {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $place [$neighbour getName]]} {
        dict lappend anchors [$inst getName] [list cell [$neighbour getName] 1]
      } elseif {!$large || [$other isOutputSignal]} {
        dict lappend anchors [$inst getName] [list fixed {*}[cell_centre $neighbour] $weight]
      }
    }
  }
}
set die [$block getDieArea]
foreach inst $placing {
  dict set place [$inst getName] [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}
for {set round 0} {$round < 60} {incr round} {
  foreach inst $placing {
    set name [$inst getName]
    if {![dict exists $anchors $name]} continue
    set x 0.0
    set y 0.0
    set count 0
    foreach anchor [dict get $anchors $name] {
      if {[lindex $anchor 0] eq "cell"} {
        lassign [dict get $place [lindex $anchor 1]] ax ay
      } else {
        lassign [lrange $anchor 1 2] ax ay
      }
      set weight [lindex $anchor end]
      set x [expr {$x + $weight * $ax}]
      set y [expr {$y + $weight * $ay}]
      incr count $weight
    }
    dict set place $name [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
  }
}
foreach inst $placing {
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# LAYOUT NETS NEAR THE NEW CELLS
# A source net with buffers after it is taken where its copy runs nearest to the new cell, so that
# the new loads do not lengthen the whole net
proc buffered_copies {net} {
  set copies [list $net]
  set index 0
  while {$index < [llength $copies]} {
    set current [lindex $copies $index]
    incr index
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {![regexp {^BUFx} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend copies [$output getNet] }
    }
  }
  return $copies
}

proc net_place {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [cell_centre [$term getInst]] }
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

set moved_loads 0
foreach inst [concat $new_cells $new_flops] {
  lassign [cell_centre $inst] x y
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [[$term getMTerm] getName] in {CLK SE SI}} continue
    if {[string match eco_net_* [$net getName]]} continue
    set best $net
    set best_distance inf
    foreach copy [buffered_copies $net] {
      set where [net_place $copy]
      if {$where eq {}} continue
      set distance [expr {abs([lindex $where 0] - $x) + abs([lindex $where 1] - $y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $term disconnect
      $term connect $best
      incr moved_loads
    }
  }
}
puts "$moved_loads new loads taken from a nearer buffered copy of their net"

# CLOCKS
# Each new flop joins the leaf net of the nearest layout flop clocked from the same source: the clock
# port through buffers alone, or the same clock gate
proc clock_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach term [$net getBTerms] {
      return "port:[$term getName]"
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return "pin:[plain [$inst getName]]/[[$driver getMTerm] getName]" }
    if {![string match BUF* $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set leaf_source [dict create]
set flops_by_source [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  if {![dict exists $leaf_source [$net getName]]} {
    dict set leaf_source [$net getName] [clock_source $net]
  }
  dict lappend flops_by_source [dict get $leaf_source [$net getName]] [list $inst {*}[cell_centre $inst]]
}
# No leaf takes more sinks than the fullest leaf of the released tree. The scan enable comes from the
# same neighbour, whose enable net is a leaf of the scan enable's own buffering.
set sinks [dict create]
dict for {name source} $leaf_source {
  set count 0
  foreach term [[$block findNet $name] getITerms] {
    if {[$term isInputSignal]} { incr count }
  }
  dict set sinks $name $count
}
set sink_limit [tcl::mathfunc::max {*}[dict values $sinks]]
foreach inst $new_flops {
  set source [dict get $clock_sources [$inst getName]]
  if {![dict exists $flops_by_source $source]} { fail "no layout flop is clocked from $source" }
  lassign [cell_centre $inst] x y
  set best NULL
  set best_distance inf
  foreach entry [dict get $flops_by_source $source] {
    lassign $entry flop fx fy
    set leaf [[$flop findITerm CLK] getNet]
    if {[dict get $sinks [$leaf getName]] >= $sink_limit} continue
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { fail "every leaf clocked from $source is full" }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  dict incr sinks [$leaf getName]
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  puts "clock and scan enable of [$inst getName] from [$best getName]: [$leaf getName], [[[$best findITerm SE] getNet] getName]"
}
puts "leaves hold at most $sink_limit sinks, as in the released tree"


# SCAN CHAIN
# The new flops are spliced, nearest first, into the chain of the nearest configuration-core flop on
# the ungated core clock, between it and its successor
set chain_file $::env(ECO_CHAINS)
set chains {}
set channel [open $chain_file]
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign $line chain position name
  lappend chains [list $chain $position [string map {\\ {}} $name]]
}
close $channel
set chain_of [dict create]
foreach entry $chains {
  dict set chain_of [lindex $entry 2] [lrange $entry 0 1]
}

proc si_successor {inst} {
  set queue [list [[$inst findITerm QN] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      set master [[$load getMaster] getName]
      if {[[$term getMTerm] getName] eq "SI"} { return $term }
      if {[regexp {^(BUF|HB)} $master]} {
        set output [[$load findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
  return NULL
}

set x 0
set y 0
foreach inst $new_flops {
  lassign [cell_centre $inst] fx fy
  set x [expr {$x + $fx / double([llength $new_flops])}]
  set y [expr {$y + $fy / double([llength $new_flops])}]
}
set head NULL
set head_distance inf
foreach entry [dict get $flops_by_source port:clk] {
  lassign $entry flop fx fy
  set name [$flop getName]
  if {![string match u_config_core.* $name] || ![dict exists $chain_of [plain $name]]} continue
  set distance [expr {abs($fx - $x) + abs($fy - $y)}]
  if {$distance < $head_distance && [si_successor $flop] ne "NULL"} {
    set head $flop
    set head_distance $distance
  }
}
if {$head eq "NULL"} { fail "no configuration-core flop on the core clock with a chain successor" }
set successor [si_successor $head]
set chain_net [$successor getNet]
lassign [dict get $chain_of [plain [$head getName]]] head_chain head_position
set listed_next {}
foreach entry $chains {
  if {[lindex $entry 0] == $head_chain && [lindex $entry 1] == $head_position + 1} {
    set listed_next [lindex $entry 2]
  }
}
if {$listed_next ne [plain [[$successor getInst] getName]]} {
  fail "the layout chains [$head getName] to [[$successor getInst] getName], the chain file to '$listed_next'"
}
puts "splice after [$head getName] (chain [dict get $chain_of [plain [$head getName]]]), before [[$successor getInst] getName]"

set order {}
set remaining $new_flops
set last $head
while {[llength $remaining]} {
  lassign [cell_centre $last] lx ly
  set best_index 0
  set best_distance inf
  foreach inst $remaining {
    lassign [cell_centre $inst] fx fy
    set distance [expr {abs($fx - $lx) + abs($fy - $ly)}]
    if {$distance < $best_distance} {
      set best_index [lsearch -exact $remaining $inst]
      set best_distance $distance
    }
  }
  set last [lindex $remaining $best_index]
  lappend order $last
  set remaining [lreplace $remaining $best_index $best_index]
}
$successor disconnect
set previous $chain_net
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
$successor connect $previous

file mkdir [file join $::env(BUILD_DIR) scan]
set channel [open [file join $::env(BUILD_DIR) scan chains.txt] w]
foreach entry $chains {
  lassign $entry chain position name
  if {$chain == $head_chain && $position > $head_position} {
    incr position [llength $order]
  }
  puts $channel "$chain $position $name"
  if {$chain == $head_chain && $position == $head_position} {
    foreach inst $order {
      incr position
      puts $channel "$chain $position [plain [$inst getName]]"
    }
  }
}
close $channel

# LEGALIZATION AND ROUTING
# The layout's cells are locked while the new ones are legalized, and the nets whose pins were added,
# removed, moved or resized lose their wires and are routed afresh
proc legalize {} {
  set standing [dict create]
  foreach name [dict keys $::start_cells] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      dict set standing $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $standing {
    [$::block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
}

proc route_changes {reference} {
  set changed {}
  dict for {name pins} [net_connections] {
    if {![dict exists $reference $name] || [dict get $reference $name] ne $pins} {
      set net [$::block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  puts "nets to route: [llength $changed]"
  global_route -end_incremental
  detailed_route -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end] \
    -output_drc [file join $::stage_dir drc.rpt] -verbose 1
  return $changed
}

legalize
set rerouted [route_changes $start_connections]

# REPAIR
# The count's path from pc_out_ready is the deepest that the patch brings, so the new cells are sized
# to 40 ps of setup slack at SS, which keeps every new path off the worst of the released block.
set eco_setup_margin 40

# On the extracted routes, with the layout's cells and untouched nets dont-touch, so that only the new
# logic and the nets it loads can change. Each round is legalized and routed like the first.
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -for_timing
  lassign [violations] setup hold limits
  puts [format "round %d: setup %.1f ps, hold %.1f ps, %d limit violations" $round $setup $hold $limits]
  if {$setup >= 0 && $hold >= 0 && $limits == 0} break
  set round_connections [net_connections]
  global_route -start_incremental
  set held {}
  foreach name [dict keys $start_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set touched [dict create]
  foreach name $rerouted {
    dict set touched $name 1
  }
  foreach name $start_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $touched $name]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  foreach object $held {
    $object setDoNotTouch 0
  }
  legalize
  set rerouted [lsort -unique [concat $rerouted [route_changes $round_connections]]]
}
check_antennas -report_file [file join $stage_dir antenna.txt]
save_stage eco
set rerouted [llength $rerouted]

# REPORT
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}
extract_parasitics -for_timing
lassign [violations] setup hold limits
set after [format "setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold $limits]
set channel [open [file join $stage_dir changes.txt] w]
puts $channel "before: $before"
puts $channel "after: $after"
puts $channel "nets routed afresh: $rerouted"
puts $channel "cells added: [llength $added]"
foreach line $added {
  puts $channel "  $line"
}
puts $channel "cells removed: [llength $removed]"
foreach line $removed {
  puts $channel "  $line"
}
close $channel
puts "after: $after"
report_stage eco

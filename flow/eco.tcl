source flow/settings.tcl
source flow/common.tcl
file mkdir [file join $::env(BUILD_DIR) eco]
set_thread_count $threads

# DESIGN
load_stage route
set ::clock_tree_built 1
read_flow_constraints
read_shift_mode
source $kit/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# PARASITICS
# Our own extraction of the routed layout, so that the result depends on nothing but its inputs
set_extraction_rules_file $kit/rcx_patterns.rules
extract_parasitics -for_timing

# VIOLATIONS
proc violations {} {
  with_output_to_variable limits { report_check_types -violators -max_slew -max_capacitance -max_fanout }
  set limit_count [llength [regexp -all -inline -line {VIOLATED} $limits]]
  return [list [sta::worst_slack -max] [sta::worst_slack -min] $limit_count]
}
# Each signal net's pins with their cells, masters and places
proc net_connections {} {
  global block
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

lassign [violations] setup hold limits
puts [format "before: setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold $limits]

# PORT HOLD
# The sign-off reads the hold of paths from the input ports a few ps lower than the flow does, so
# each end of such a path under the routed margin gets a buffer in front of it
set port_ends {}
foreach scene {fast shift_fast} {
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $routed_hold_margin -scene $scene] {
    lappend port_ends [get_full_name [get_property $path endpoint]]
  }
}
set port_ends [lsort -unique $port_ends]
puts "[llength $port_ends] port path ends under $routed_hold_margin ps of hold: $port_ends"

# REPAIR
# Only new and resized cells move: the others are locked around legalization
if {$setup < 0 || $hold < 0 || $limits > 0 || [llength $port_ends]} {
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend standing [$inst getName]
    }
  }
  set connections [net_connections]
  global_route -start_incremental
  foreach pin $port_ends {
    insert_buffer -buffer_cell $port_hold_buffer -load_pins [get_pins $pin] -buffer_name port_hold -net_name port_hold
  }
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 0
  foreach name $standing {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach name $standing {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  # Nets whose pins were added, removed, moved or resized lose their wires and are routed afresh
  set changed 0
  dict for {name pins} [net_connections] {
    if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed
      }
    }
  }
  puts "wires taken off $changed changed nets"
  global_route -end_incremental
  detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -output_drc [file join $::env(BUILD_DIR) eco drc.rpt] -verbose 1
  save_stage eco
  extract_parasitics -for_timing
  lassign [violations] setup hold limits
  puts [format "after: setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold $limits]
} else {
  puts "nothing to repair"
  save_stage eco
}
report_stage eco

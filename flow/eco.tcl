source flow/settings.tcl
source flow/common.tcl
file mkdir [file join $::env(BUILD_DIR) eco]
set_thread_count $threads

# DESIGN
load_stage route
set ::clock_tree_built 1
read_flow_constraints
source $kit/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# PARASITICS
# The sign-off's extraction serves when it is newer than the routed layout, else our own
proc signoff_parasitics {} {
  global eco_parasitics corners
  set routed [file mtime [stage_file route def]]
  set found [dict create]
  dict for {corner kit_corner} $corners {
    set path [file join $eco_parasitics $kit_corner.spef]
    if {![file exists $path] || [file mtime $path] < $routed} {
      return {}
    }
    dict set found $corner $path
  }
  return $found
}
set_extraction_rules_file $kit/rcx_patterns.rules
set spef_files [signoff_parasitics]
if {[dict size $spef_files]} {
  dict for {corner path} $spef_files {
    read_spef -corner $corner $path
  }
  puts "parasitics from the sign-off: [dict values $spef_files]"
} else {
  extract_parasitics -for_timing
  puts "parasitics extracted here"
}

# VIOLATIONS
proc violations {} {
  with_output_to_variable limits { report_check_types -violators -max_slew -max_capacitance -max_fanout }
  set limit_count [llength [regexp -all -inline -line {VIOLATED} $limits]]
  return [list [sta::worst_slack -max] [sta::worst_slack -min] $limit_count]
}
lassign [violations] setup hold limits
puts [format "before: setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold $limits]

# REPAIR
# Only new and resized cells move: the others are locked around legalization
if {$setup < 0 || $hold < 0 || $limits > 0} {
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend standing [$inst getName]
    }
  }
  global_route -start_incremental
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

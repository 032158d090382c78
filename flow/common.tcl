# KIT AND DESIGN
proc read_kit {corner} {
  global tech_lef cell_lefs macro_lefs macro_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [kit_libraries $corner] $macro_libs] {
    read_liberty $lib
  }
}

proc stage_file {stage extension} {
  global design_top
  return [file join $::env(BUILD_DIR) $stage $design_top.$extension]
}

proc save_stage {stage} {
  file mkdir [file join $::env(BUILD_DIR) $stage]
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}

# CHECKS
proc fail {message} {
  puts stderr "FLOW FAILED: $message"
  exit 1
}

# The constraints must read without a single warning, so that a name that matches nothing stops the flow
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set status [catch {read_sdc $sdc} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$status} {
    fail "$sdc: $message"
  }
  if {[regexp {WARNING STA-\d+} $text]} {
    fail "$sdc matches nothing or the wrong kind of object at the warnings above"
  }
}

proc check_constraints {report} {
  with_output_to_variable text { check_setup -verbose }
  set channel [open $report w]
  puts $channel $text
  close $channel
  if {[regexp {Warning} $text]} {
    puts $text
    fail "unconstrained or unclocked endpoints, see $report"
  }
}

proc report_timing_summary {report} {
  with_output_to_variable text {
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -max -digits 1
    report_design_area
    report_checks -path_delay max -group_path_count 5 -digits 1
  }
  set channel [open $report w]
  puts $channel $text
  close $channel
}

# A strap set with the offset "centred" leaves the middle of the die between two of its pairs
proc strap_settings {strap die_x margin} {
  if {[dict get $strap offset] ne "centred"} {
    return $strap
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {round([dict get $strap pitch] * $dbu)}]
  set centre [expr {round(([dict get $strap width] + [dict get $strap spacing]) * $dbu / 2)}]
  set offset [expr {($die_x / 2 - $margin + $pitch / 2 - $centre) % $pitch}]
  return [dict replace $strap offset [format %.3f [expr {double($offset) / $dbu}]]]
}

# Slow and fast corners from one session; the macros have one view, which serves both
proc read_corners {} {
  global tech_lef cell_lefs macro_lefs macro_libs corners
  define_corners {*}[dict keys $corners]
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  dict for {corner kit_corner} $corners {
    foreach lib [concat [kit_libraries $kit_corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Timing at both corners, clocks and limits, into the stage's report.txt and the log
proc report_stage {stage} {
  global corners
  report_timing_summary [file join $::env(BUILD_DIR) $stage timing.txt]
  with_output_to_variable text {
    foreach corner [dict keys $corners] {
      puts "CORNER $corner"
      report_clock_latency -corner $corner -digits 1
      report_clock_skew -corner $corner -digits 1
      report_clock_skew -hold -corner $corner -digits 1
    }
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
      puts "SCENE $scene"
      report_checks -path_delay max -scene $scene -digits 1
      report_checks -path_delay min -scene $scene -digits 1
    }
    report_tns -max -digits 1
    report_tns -min -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_check_types -violators -max_slew -max_capacitance -max_fanout
    report_design_area
  }
  set channel [open [file join $::env(BUILD_DIR) $stage report.txt] w]
  puts $channel $text
  close $channel
  puts $text
}

# A stage after placement: both corners, the previous stage's database
proc load_stage {stage} {
  read_corners
  read_db [stage_file $stage odb]
  # The fast libraries have arcs that some slow cells lack, which the timer reports at its first
  # run; that run is taken here so that the constraints read clean
  utl::redirectStringBegin
  report_worst_slack -max
  utl::redirectStringEnd
}

# Clock port that a net's clock comes from, through buffers and clock gates
proc clock_root {net} {
  set root {}
  foreach term [$net getBTerms] {
    set root [$term getName]
  }
  if {$root eq {}} {
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  return $root
}

# The functional constraints with the shift paths timed: scan_en is freed, and only its setup is
# left out, since shift gives it the whole period
proc read_flow_constraints {} {
  set_mode func
  read_constraints constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Scan shift as a second mode at both corners once the tree stands, so that repairs and reports
# see its paths too (the two clocks timed as one, and the resets as data under scan_mode)
proc read_shift_mode {} {
  global corners macro_libs
  set_mode shift
  dict for {corner kit_corner} $corners {
    define_scene shift_$corner -mode shift -liberty [concat [kit_libraries $kit_corner] $macro_libs]
  }
  read_constraints constraints/shift.sdc
  set_propagated_clock [all_clocks]
  set_mode func
}

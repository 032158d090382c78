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

source flow/settings.tcl
source flow/common.tcl
source scripts/checks/common.tcl
set_thread_count $threads

set corner $::env(ABUT_CORNER)
set mode $::env(ABUT_MODE)
# FINAL NETLIST AND PARASITICS
# The flow's final stage, else the sign-off's export; ASAP7 has one set of RC rules for every corner
set signoff [file join $::env(BUILD_DIR) signoff $design_top]
if {[info exists ::env(ABUT_NETLIST)]} {
  set netlist $::env(ABUT_NETLIST)
  set spef [file join $::env(ABUT_SPEF_DIR) $corner.spef]
} elseif {[file exists [stage_file final v]]} {
  set netlist [stage_file final v]
  set spef [stage_file final spef]
} else {
  set netlist [file join $signoff layout final.v]
  set spef [file join $signoff parasitics $corner.spef]
}
set out [file join $::env(BUILD_DIR) checks abutted]
file mkdir $out
foreach path [list $netlist $spef] {
  if {![file exists $path]} {
    check_fail abutted "$path does not exist"
  }
}
puts "abutted: $mode at $corner, $netlist with $spef"

# BLOCK PORTS
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp "module $design_top\\s*\\((.*?)\\);(.*?)endmodule" $text -> header body]} {
  check_fail abutted "$netlist has no module $design_top"
}
set ports {}
foreach {-> direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $body] {
  dict set ports $name [list $direction [string trim $range]]
}
if {![dict size $ports]} {
  check_fail abutted "$netlist declares no ports of $design_top"
}

# JOINT
# Every output of the west copy that has an input of the east copy's name with in for out meets it,
# and each east output named *_in_* meets the west input named *_out_*
set forward {}
set backward {}
dict for {name port} $ports {
  lassign $port direction range
  if {$direction ne "output"} continue
  set east [regsub {_out(_|$)} $name {_in\1}]
  set west [regsub {_in_} $name {_out_}]
  foreach {partner list} [list $east forward $west backward] {
    if {$partner ne $name && [dict exists $ports $partner]} {
      lassign [dict get $ports $partner] partner_direction partner_range
      if {$partner_direction ne "input" || $partner_range ne $range} {
        check_fail abutted "$name and $partner do not match"
      }
      lappend $list $name $partner
    }
  }
}
set joined [concat [dict keys $forward] [dict values $backward]]
foreach name {rpt_out_valid rpt_out_first rpt_out_last rpt_out_data ring_out_valid ring_out_load ring_out_capture ring_out_data scan_out rpt_out_ready} {
  if {$name ni $joined} {
    check_fail abutted "$name has no partner across the joint"
  }
}

# PAIR NETLIST
# West copy u_west, east copy u_east; clocks, resets and scan controls are shared, other ports are the pair's own
set shared {clk ring_clk rst_n ring_rst_n scan_en scan_mode}
set declarations {}
set wires {}
set west_pins {}
set east_pins {}
dict for {name port} $ports {
  lassign $port direction range
  if {$name in $shared} {
    lappend declarations "$direction $range $name;"
    lappend west_pins ".$name\($name\)"
    lappend east_pins ".$name\($name\)"
    continue
  }
  foreach side {west east} {
    set pins ${side}_pins
    if {[dict exists $forward $name] && $side eq "west"} {
      lappend wires "wire $range joint_$name;"
      lappend $pins ".$name\(joint_$name\)"
    } elseif {[dict exists $forward $name]} {
      lappend $pins ".$name\(${side}_$name\)"
      lappend declarations "$direction $range ${side}_$name;"
    } elseif {$name in [dict values $forward] && $side eq "east"} {
      set source [lindex [dict keys [dict filter $forward value $name]] 0]
      lappend $pins ".$name\(joint_$source\)"
    } elseif {[dict exists $backward $name] && $side eq "east"} {
      lappend wires "wire $range joint_$name;"
      lappend $pins ".$name\(joint_$name\)"
    } elseif {$name in [dict values $backward] && $side eq "west"} {
      set source [lindex [dict keys [dict filter $backward value $name]] 0]
      lappend $pins ".$name\(joint_$source\)"
    } else {
      lappend $pins ".$name\(${side}_$name\)"
      lappend declarations "$direction $range ${side}_$name;"
    }
  }
}
set pair [file join $out pair.v]
set channel [open $pair w]
set names [lmap line $declarations {lindex [regexp -inline {(\w+);$} $line] 1}]
puts $channel "module ${design_top}_pair ([join $names {, }]);"
foreach line [concat $declarations $wires] {
  puts $channel "  [regsub -all {\s+} $line { }]"
}
puts $channel "  $design_top u_west ([join $west_pins {, }]);"
puts $channel "  $design_top u_east ([join $east_pins {, }]);"
puts $channel "endmodule"
close $channel

# TIMING OF THE PAIR
foreach library [concat [kit_libraries $corner] $macro_libs] {
  read_liberty $library
}
read_verilog $netlist
read_verilog $pair
link_design -hier ${design_top}_pair

# Clocks, modes, derates and clock-to-clock exceptions of the block's own constraints; port budgets
# and drivers of the block do not apply inside the pair
set sdc [file join $out pair_$mode.sdc]
set channel [open constraints/$mode.sdc]
set lines [split [string map [list "\\\n" " "] [read $channel]] "\n"]
close $channel
set kept [lmap line $lines {
  expr {[regexp {^\s*(create_clock|set_clock_uncertainty|set_case_analysis|set_timing_derate)\y} $line]
        || [regexp {^\s*(set_max_delay|set_false_path)\y.*get_clocks} $line] && ![regexp {get_ports|\$} $line] ? $line : [continue]}
}]
set channel [open $sdc w]
puts $channel [join $kept "\n"]
close $channel
read_constraints $sdc
set_propagated_clock [all_clocks]

foreach instance {u_west u_east} {
  read_spef -path $instance $spef
}

# PATHS ACROSS THE JOINT
set joint_pins {}
foreach name [expr {$mode eq "shift" ? [list scan_out] : [lsearch -all -inline -not [concat [dict keys $forward] [dict values $backward]] scan*]}] {
  set pins [get_pins -quiet [list u_west/$name u_west/$name\[*\]]]
  if {![llength $pins]} {
    check_fail abutted "u_west/$name is not in the linked pair"
  }
  lappend joint_pins {*}$pins
}
set failures {}
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -through $joint_pins -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    check_fail abutted "no $kind path crosses the joint in $mode"
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  puts [format "abutted: %s %s %s worst slack %.1f ps, %s to %s" $mode $corner $kind $slack \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  report_checks -through $joint_pins -path_delay $delay -format full_clock_expanded -digits 1
  if {$slack < 0} {
    lappend failures [format "%s slack %.1f ps" $kind $slack]
  }
}
if {[llength $failures]} {
  check_fail abutted "$mode $corner: [join $failures {, }]"
}
puts "abutted: $mode $corner PASS"

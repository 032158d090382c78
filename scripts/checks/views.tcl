source flow/settings.tcl
source flow/common.tcl
source scripts/checks/common.tcl
set_thread_count $threads

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
set out [file join $::env(BUILD_DIR) checks views]
file mkdir $out

# The func views keep the names of release 1.1, and the views of any other mode carry its name
set view_name [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set view_file [file join $out ${design_top}_$view_name.lib]
set clock_file [file join $out clocks_$view_name.txt]
set flat_file [file join $out flat_${mode}_$corner.txt]
set source_sdc constraints/$mode.sdc
set sdc_file [file join $out ${mode}_no_drivers.sdc]
if {![file exists $source_sdc]} {
  check_fail views "$source_sdc does not exist"
}

# PORT FIGURES
# Worst setup and hold slack of each port per clock, the capturing clock of an input and the launching
# clock of an output, with the delay of the worst setup path beyond its start. A clock that times the
# port neither way gives no line, and a port that no clock times gets one line with the clock "-".
proc timed {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e9}
}

proc port_figures {} {
  set figures {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} continue
    set direction [get_property $port direction]
    set lines {}
    foreach clock [all_clocks] {
      set ends [expr {$direction eq "input" ? [list -from $port -to $clock] : [list -from $clock -to $port]}]
      set slacks {}
      set delay 0.0
      foreach kind {max min} {
        set worst -
        foreach path [find_timing_paths {*}$ends -path_delay $kind] {
          set slack [get_property $path slack]
          if {![timed $slack] || ([timed $worst] && $slack >= $worst)} continue
          set worst $slack
          if {$kind eq "max"} {
            set start [lindex [get_property $path points] 0]
            set delay [expr {[get_property $path arrival] - [get_property $start arrival]}]
          }
        }
        lappend slacks $worst
      }
      if {[timed [lindex $slacks 0]] || [timed [lindex $slacks 1]]} {
        lappend lines [list $name [get_name $clock] $direction {*}$slacks $delay]
      }
    }
    if {![llength $lines]} {
      set lines [list [list $name - $direction - - 0.0]]
    }
    lappend figures {*}$lines
  }
  return $figures
}

# SDC VARIANT OF THE VIEWS
# write_timing_model counts the clock port's driving cell into every arc, so the views come from a copy
# of the mode's constraints without set_driving_cell. Derates are left out too, because the top
# applies its own to the view's arcs.
# The latency-free bounds of rst_n and ring_rst_n are left out as well. A view can only state an input
# against its clock pin, with the tree's latency folded in, so both the flat block and the view time
# the two resets against their own clock, latency included: a recovery check in func, and a setup
# check in shift, where scan_mode takes them to every register as data. Their hold stays a false path
# on both sides.
set reset_ports {rst_n ring_rst_n}

proc write_sdc_variant {source path} {
  global reset_ports
  set channel [open $source]
  set lines [split [read $channel] "\n"]
  close $channel

  # Port groups of the file, so that a bound given by a group's name can be traced to its ports
  set groups {}
  foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[get_ports\s+\{?([^\]\}]*)\}?\]\s*$} $line -> name ports]} {
      dict set groups $name $ports
    }
  }

  set kept {}
  set drivers 0
  set bounds {}
  set continued 0
  foreach line $lines {
    if {$continued || [regexp {^\s*(set_driving_cell|set_timing_derate)\y} $line]} {
      set continued [string match {*\\} $line]
      incr drivers
      continue
    }
    set from {^\s*set_max_delay\y.*-ignore_clock_latency\y.*-from\s+(?:\$(\w+)|\[get_ports\s+\{?([^\]\}]*)\}?\])}
    if {[regexp $from $line -> group ports]} {
      if {$group ne "" && [dict exists $groups $group]} {
        set ports [dict get $groups $group]
      }
      set others [lsearch -all -inline -not -regexp $ports "^([join $reset_ports |])\$"]
      if {[llength $ports] && ![llength $others]} {
        lappend bounds {*}$ports
        continue
      }
    }
    lappend kept $line
  }
  if {!$drivers} {
    check_fail views "$source has no set_driving_cell to leave out"
  }
  foreach port $reset_ports {
    if {$port ni $bounds} {
      check_fail views "$source has no latency-free bound from $port to leave out, so the reset arcs of the views need a new review"
    }
  }
  set channel [open $path w]
  puts $channel [join $kept "\n"]
  close $channel
}

# CLOCK SINKS
# Register clock pins that are no clock gates, and the clock pins of the macros, each once
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
    if {1 ni [lmap output $outputs { get_property $output is_clock }]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock] && $clock in [lmap other [get_property $pin clocks] { get_name $other }]} {
        dict set sinks [get_full_name $pin] $pin
        incr macros
      }
    }
  }
  return [list [dict values $sinks] $macros]
}

if {$step eq "write"} {
  # FLAT BLOCK AT ONE CORNER
  # The final stage's database, or the one that CHECK_DB names
  set database [stage_file final odb]
  if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
    set database $::env(CHECK_DB)
  }
  if {![file exists $database]} {
    check_fail views "$database does not exist"
  }
  puts "views: $mode $corner from $database"
  write_sdc_variant $source_sdc $sdc_file
  read_kit $corner
  read_db $database
  read_constraints $sdc_file
  source $kit/setRC.tcl
  set_propagated_clock [all_clocks]
  set parasitics [load_parasitics views [file join $out $corner.spef]]
  puts "views: $mode $corner with $parasitics parasitics"

  write_timing_model -library_name ${design_top}_$view_name -cell_name $design_top $view_file

  set channel [open $flat_file w]
  foreach figure [port_figures] {
    puts $channel $figure
  }
  close $channel

  # CLOCK INSERTION
  # Rising edge from the clock port to each sink. The least insertion is the earliest early arrival
  # and the greatest the latest late one, as the view's clock tree paths state them.
  set channel [open $clock_file w]
  set source [file join {*}[lrange [file split $database] end-1 end]]
  puts $channel "Clock insertion of $design_top in mode $mode at $corner in ps, from $source with $parasitics parasitics and no derates."
  puts $channel "The rising edge is ideal at the port and reaches the register clock pins and the macro clock pins."
  puts $channel "Least is the earliest early arrival and greatest the latest late one. Mean and skew are over the late arrivals.\n"
  puts $channel [format "%-10s %7s %10s %9s %9s %9s %9s" clock sinks macro_pins least greatest mean skew]
  foreach clock $clock_ports {
    lassign [clock_sinks $clock] sinks macros
    if {![llength $sinks]} {
      check_fail views "$clock reaches no sink"
    }
    set source_early [get_property [get_ports $clock] arrival_min_rise]
    set source_late [get_property [get_ports $clock] arrival_max_rise]
    set early {}
    set late {}
    foreach pin $sinks {
      lappend early [expr {[get_property $pin arrival_min_rise] - $source_early}]
      lappend late [expr {[get_property $pin arrival_max_rise] - $source_late}]
    }
    set least [tcl::mathfunc::min {*}$early]
    set greatest [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set skew [expr {$greatest - [tcl::mathfunc::min {*}$late]}]
    puts $channel [format "%-10s %7d %10d %9.1f %9.1f %9.1f %9.1f" $clock [llength $sinks] $macros $least $greatest $mean $skew]
  }
  close $channel
  puts "views: wrote $view_file, $flat_file and $clock_file"
  exit 0
}

# VIEW IN A SHELL
# The view stands as the only cell of a shell with the block's ports, timed by the same constraints
foreach path [list $view_file $flat_file $clock_file] {
  if {![file exists $path]} {
    check_fail views "$path is missing; the write step has not run"
  }
}
set channel [open $view_file]
set head [read $channel 4096]
close $channel
if {![regexp {library\s*\(\s*"?(\w+)"?\s*\)} $head -> library] || $library ne "${design_top}_$view_name"} {
  check_fail views "$view_file is not the library ${design_top}_$view_name"
}
set channel [open $flat_file]
set flat {}
set directions {}
foreach line [split [string trim [read $channel]] "\n"] {
  if {[llength $line] != 6} {
    check_fail views "unparsed line in $flat_file: $line"
  }
  lassign $line name clock direction
  dict set flat $name $clock [lrange $line 3 end]
  dict set directions $name $direction
}
close $channel

set ports {}
foreach name [concat $clock_ports [dict keys $flat]] {
  set base [regsub {\[\d+\]$} $name ""]
  set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}]
  set direction [expr {$name in $clock_ports ? "input" : [dict get $directions $name]}]
  if {![dict exists $ports $base] || $index > [lindex [dict get $ports $base] 1]} {
    dict set ports $base [list $direction $index]
  }
}
set shell [file join $out shell_${mode}_$corner.v]
set channel [open $shell w]
puts $channel "module ${design_top}_shell ([join [dict keys $ports] {, }]);"
dict for {base port} $ports {
  lassign $port direction index
  puts $channel "  $direction [expr {$index >= 0 ? "\[$index:0\] " : ""}]$base;"
}
puts $channel "  $design_top u_block ([join [lmap base [dict keys $ports] {string cat . $base ( $base )}] {, }]);"
puts $channel "endmodule"
close $channel

read_liberty $view_file
read_verilog $shell
link_design ${design_top}_shell
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# ARCS LEFT OUT
# An arc that neither side times must have its reason here, and a reason whose arc is timed fails too.
# A mode without a list of its own fails, so that its arcs get a review. scan_en has no reason in
# shift, where it must be timed from its port, setup and hold.
switch $mode {
  func {
    set reset_reason "is asynchronous and reaches only the clear pins of its two-flop synchronizer, which\
      takes any release time, so its hold (removal) is a false path in the flat block and in the view"
    set scan_reason "is held at 0 by case analysis in func, so no path starts at it"
    set untimed [dict create \
      {rst_n hold} "rst_n $reset_reason" \
      {ring_rst_n hold} "ring_rst_n $reset_reason" \
      {scan_en setup} "scan_en $scan_reason" \
      {scan_en hold} "scan_en $scan_reason" \
      {scan_mode setup} "scan_mode $scan_reason" \
      {scan_mode hold} "scan_mode $scan_reason"]
  }
  shift {
    set reset_reason "acts on every register under scan_mode, but the tester changes it only between loads,\
      so its hold is a false path in the flat block and in the view"
    set mode_reason "is set for the whole test session and held at 1 by case analysis in shift, so no path\
      starts at it"
    set untimed [dict create \
      {rst_n hold} "rst_n $reset_reason" \
      {ring_rst_n hold} "ring_rst_n $reset_reason" \
      {scan_mode setup} "scan_mode $mode_reason" \
      {scan_mode hold} "scan_mode $mode_reason"]
  }
  default {
    check_fail views "mode $mode has no list of arcs left out"
  }
}

# COMPARISON
# Setup and hold slack of each port and clock through the view against the flat block's; the same
# constraints on both sides make a slack difference the difference of the arc
set view {}
foreach figure [port_figures] {
  lassign $figure name clock direction
  dict set view $name $clock [lrange $figure 3 end]
}

set worst 0.0
set worst_arc ""
set faults {}
set differences {}                            ;# arcs timed on both sides, beyond the tolerance
set pairs 0
set compared 0
set left_out 0
dict for {name view_clocks} $view {
  if {![dict exists $flat $name]} {
    lappend faults "$name is not a port of the flat block"
    continue
  }
  set flat_clocks [dict get $flat $name]

  # Clocks that time the port on either side
  set clocks [lsort -unique [concat [dict keys $view_clocks] [dict keys $flat_clocks]]]
  if {[llength $clocks] > 1} {
    set clocks [lsearch -all -inline -not -exact $clocks -]
  }
  foreach clock $clocks {
    set view_figures [expr {[dict exists $view_clocks $clock] ? [dict get $view_clocks $clock] : {- - 0.0}}]
    set flat_figures [expr {[dict exists $flat_clocks $clock] ? [dict get $flat_clocks $clock] : {- - 0.0}}]
    lassign $view_figures setup hold
    lassign $flat_figures flat_setup flat_hold delay
    set tolerance [expr {max(5.0, 0.03 * abs($delay))}]
    set arc [expr {$clock eq "-" ? $name : "$name $clock"}]
    set pair_compared 0
    foreach {kind view_slack flat_slack} [list setup $setup $flat_setup hold $hold $flat_hold] {
      set view_timed [timed $view_slack]
      set flat_timed [timed $flat_slack]
      set reason [expr {[dict exists $untimed [list $name $kind]] ? [dict get $untimed [list $name $kind]] : ""}]
      if {$view_timed != $flat_timed} {
        lappend faults "$arc $kind timed in [expr {$view_timed ? "the view" : "the flat block"}] alone"
        continue
      }
      if {!$view_timed} {
        if {$reason eq ""} {
          lappend faults "$arc $kind is timed on neither side and has no written reason"
        } else {
          puts "views: $arc $kind left out: $reason"
          incr left_out
        }
        continue
      }
      if {$reason ne ""} {
        lappend faults "$arc $kind is timed, but listed as left out"
      }
      incr compared
      set pair_compared 1
      set difference [expr {$view_slack - $flat_slack}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_arc "$arc $kind"
      }
      if {abs($difference) > $tolerance} {
        lappend differences [format "%s %s: view %.1f ps, flat %.1f ps" $arc $kind $view_slack $flat_slack]
      }
    }
    incr pairs $pair_compared
  }
}
dict for {name figure} $flat {
  if {![llength [get_ports -quiet $name]]} {
    lappend faults "$name is missing from the view"
  }
}

# CLOCK INSERTION IN THE VIEW
# The timer must read the view's clock tree paths as the latency inside the block, and they must
# equal the flat block's least and greatest insertion
with_output_to_variable report { report_clock_latency -include_internal_latency -digits 2 }
set report [split $report "\n"]
set channel [open $clock_file]
set clock_lines [split [read $channel] "\n"]
close $channel
foreach clock $clock_ports {
  set line [lsearch -inline -regexp $clock_lines "^$clock\\s+\\d"]
  if {[llength $line] != 7} {
    lappend faults "$clock has no figures in $clock_file"
    continue
  }
  lassign $line -> sinks macros flat_least flat_greatest

  # Rising edge, the first latency line of the clock's section
  set view_least {}
  set at [lsearch -exact $report "Clock $clock"]
  if {$at >= 0 && [lindex $report $at+1] eq "rise -> rise"} {
    foreach text [lrange $report $at+2 end] {
      if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+latency$} $text -> view_least view_greatest]} break
    }
  }
  if {$view_least eq ""} {
    lappend faults "the timer reports no latency of $clock through the view"
    continue
  }
  puts [format "views: %s insertion through the view %.1f to %.1f ps, flat %.1f to %.1f ps" \
    $clock $view_least $view_greatest $flat_least $flat_greatest]
  foreach {kind view_value flat_value} [list least $view_least $flat_least greatest $view_greatest $flat_greatest] {
    if {abs($view_value - $flat_value) > max(5.0, 0.03 * $flat_value)} {
      lappend faults [format "%s %s insertion: view %.1f ps, flat %.1f ps" $clock $kind $view_value $flat_value]
    }
  }
}

# Faults of a missing or one-sided arc are listed ahead of the differences, which can run to hundreds
set faults [concat $faults $differences]
puts [format "views: %s %s %d port and clock pairs with %d arcs compared, %d left out with reasons, largest difference %.1f ps at %s, %d faults" \
  $mode $corner $pairs $compared $left_out $worst $worst_arc [llength $faults]]
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "views: $fault"
  }
  check_fail views "$mode $corner view differs from the flat block: [llength $faults] faults"
}
puts "views: $mode $corner PASS"

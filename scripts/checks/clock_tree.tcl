source flow/settings.tcl
source flow/common.tcl
source scripts/checks/common.tcl
set_thread_count $threads

set limits {clk {350 80} ring_clk {350 80}}

# DESIGN AT SS
set database [newest_database clock_tree {final route cts}]
puts "clock_tree: $database"
read_kit SS
read_db $database
read_constraints constraints/func.sdc
# The limits are for the tree's own delays, without the margin of the on-chip variation derates
unset_timing_derate
source $kit/setRC.tcl
set_propagated_clock [all_clocks]
set parasitics [load_parasitics clock_tree [file join $::env(BUILD_DIR) checks clock_tree SS.spef]]
puts "clock_tree: SS, propagated clocks, $parasitics parasitics"

# SINKS
# Register clock pins on the clock's rising edge, clock gates left out, and every macro clock pin
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [$pin instance]
    set gating 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gating 1
      }
    }
    if {!$gating} {
      dict set sinks [get_full_name $pin] [list $pin 0]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clocked 0
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        set clocked 1
        if {$clock in [lmap other [get_property $pin clocks] {get_name $other}]} {
          dict set sinks [get_full_name $pin] [list $pin 1]
        }
      }
    }
    if {!$clocked} {
      check_fail clock_tree "macro [$inst getName] has no clock at any pin"
    }
  }
  return $sinks
}

# LATENCY AND SKEW
# Late arrivals of the rising edge at every sink, from the clock port
set failures {}
foreach {clock limit} $limits {
  lassign $limit latency_limit skew_limit
  set sinks [clock_sinks $clock]
  if {![dict size $sinks]} {
    check_fail clock_tree "$clock reaches no sink"
  }
  if {[llength [all_registers -fall_clock $clock]]} {
    check_fail clock_tree "$clock has falling-edge registers, which this check does not measure"
  }
  set source [get_property [get_ports $clock] arrival_max_rise]
  set arrivals {}
  set macro_arrivals {}
  dict for {name sink} $sinks {
    lassign $sink pin macro
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      check_fail clock_tree "$name has no arrival of $clock"
    }
    set latency [expr {$arrival - $source}]
    lappend arrivals [list $latency $name]
    if {$macro} {
      lappend macro_arrivals $latency
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "clock_tree: %s sinks %d (macro pins %d), insertion %.1f ps (limit %d), earliest %.1f ps, skew %.1f ps (limit %d)" \
    $clock [dict size $sinks] [llength $macro_arrivals] $latest $latency_limit $earliest $skew $skew_limit]
  puts "clock_tree: $clock latest at $latest_pin, earliest at $earliest_pin"
  if {[llength $macro_arrivals]} {
    puts [format "clock_tree: %s macro clock pins from %.1f to %.1f ps" $clock \
      [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  }
  if {$latest > $latency_limit} {
    lappend failures [format "%s insertion %.1f ps over %d" $clock $latest $latency_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps over %d" $clock $skew $skew_limit]
  }
}

if {[llength $failures]} {
  check_fail clock_tree [join $failures {, }]
}
puts "clock_tree: PASS"

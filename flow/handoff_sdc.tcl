source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

set mode $::env(SDC_MODE)
set step $::env(SDC_STEP)
set source_sdc constraints/$mode.sdc
set handoff_sdc [file join $::env(BUILD_DIR) handoff $mode.sdc]
set slack_file [file join $::env(BUILD_DIR) final handoff_$mode.slack]
file mkdir [file dirname $handoff_sdc]

# DESIGN
# Both flow corners and the routed wires, as the block was signed off
load_stage final
source $kit/setRC.tcl
set_extraction_rules_file $kit/rcx_patterns.rules
extract_parasitics -for_timing

# Setup and hold slack of every port, the figures that both SDC files must give alike
proc port_slacks {} {
  set slacks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    lappend slacks [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
  }
  return [lsort -index 0 $slacks]
}

if {$step eq "write"} {
  set ::clock_tree_built 1
  read_constraints $source_sdc
  set_propagated_clock [all_clocks]

  # REFERENCE PINS
  # Each call of at_mean_arrival is replaced by its answer on this layout, and the helper's source line
  # by a note, so that the file reads alone
  set channel [open $source_sdc]
  set text [read $channel]
  close $channel
  set resolved {}
  foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+(\w+)\]} $text] {
    set words [at_mean_arrival $clock]
    if {[dict exists $words -reference_pin]} {
      set pin [get_full_name [dict get $words -reference_pin]]
      set answer "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    } else {
      set answer "\[list -clock $clock\]"
    }
    puts "handoff: $mode $clock at [string range $answer 1 end-1]"
    lappend resolved $call $answer
  }
  set text [string map $resolved $text]
  set note "# Reference pins are the registers nearest the mean clock arrival of the routed block at the slow and fast corners"
  set text [regsub -all -line {^\s*source\s+\S*sdc\.tcl\s*$} $text $note]
  set channel [open $handoff_sdc w]
  puts -nonewline $channel $text
  close $channel

  set channel [open $slack_file w]
  puts $channel [join [port_slacks] "\n"]
  close $channel
  puts "handoff: wrote $handoff_sdc"
  exit 0
}

# CHECK
# The file must read alone and time every port exactly as the constraints it came from
set channel [open $handoff_sdc]
set text [read $channel]
close $channel
foreach word {source at_mean_arrival mean_clock_arrival} {
  if {[regexp -line "^\[^#\]*\\y$word\\y" $text]} {
    fail "$handoff_sdc still uses $word"
  }
}
read_constraints $handoff_sdc
set_propagated_clock [all_clocks]

set channel [open $slack_file]
set expected [split [string trim [read $channel]] "\n"]
close $channel
set differences 0
foreach line [port_slacks] expected_line $expected {
  if {$line ne $expected_line} {
    puts "handoff: $mode differs: $line against $expected_line"
    incr differences
  }
}
if {$differences} {
  fail "$handoff_sdc times $differences ports otherwise than $source_sdc"
}
puts "handoff: $mode SDC reads alone and gives the same slack at all [llength $expected] ports"

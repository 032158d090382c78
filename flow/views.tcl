source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# DESIGN
load_stage final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT
# The drawn shapes are kept, merged, rather than whole layers blocked: the chip's M8 and M9 grid
# then passes over all of the block but the keep-out, and reaches the M7 straps
write_abstract_lef [stage_file final lef]

# Each pin of the abstract must lie where the layout has it
set pins [dict create]
set channel [open [stage_file final lef]]
set pin {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin [string map {\\ {}} $name]
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && [string map {\\ {}} $name] eq $pin} {
    set pin {}
  } elseif {$pin ne {} && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set current $layer
  } elseif {$pin ne {} && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    dict lappend pins $pin [list $current [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  }
}
close $channel
set faults 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [string map {\\ {}} [$term getName]]
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![dict exists $pins $name] || $shape ni [dict get $pins $name]} {
        puts "pin $name: $shape is not in the abstract"
        incr faults
      }
    }
  }
}
if {$faults} {
  fail "$faults pin shapes of the abstract differ from the layout"
}
puts "abstract pins match the layout"

# PARASITICS
# The kit has one set of extraction rules, so one file serves both corners
source $kit/setRC.tcl
set_extraction_rules_file $kit/rcx_patterns.rules
extract_parasitics
write_spef [stage_file final spef]

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# DESIGN
load_stage final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT
# The writer's obstructions are replaced by flow/abstract.py, which closes M1 to M6 over the whole
# outline and M7 between the supply straps. M8 and M9 stay free for the chip's grid, and every
# layer stays free in the keep-out for the process monitor.
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
write_abstract_lef [file join $::env(BUILD_DIR) final abstract_raw.lef]

# Layout pins for the abstract and its check, in database units
set die [$block getDieArea]
set channel [open [file join $::env(BUILD_DIR) final layout_pins.txt] w]
puts $channel "top $design_top"
puts $channel "dbu $dbu"
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $channel "keepout [expr {round($keepout * $dbu)}]"
puts $channel "blocked $blocked_layers"
foreach term [$block getBTerms] {
  set name [string map {\\ {}} [$term getName]]
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel "pin $name [$term getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $channel

# PARASITICS
# The kit has one set of extraction rules, so one file serves every corner
source $kit/setRC.tcl
set_extraction_rules_file $kit/rcx_patterns.rules
extract_parasitics
write_spef [stage_file final spef]

source flow/settings.tcl
source flow/common.tcl
set stage_dir [file join $::env(BUILD_DIR) metal]
file mkdir $stage_dir
set_thread_count $threads

# DESIGN
# The released layout, fill included; nothing is placed, moved or resized here
read_db $::env(METAL_BASE)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# CONNECTIONS
# Each plan line moves one pin onto a net, made if new. The nets that gain or lose a pin are
# rerouted, and every other net keeps its wires.
set changed [dict create]
set spares_used {}
set channel [open $::env(METAL_PLAN)]
while {[gets $channel line] >= 0} {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    connect {
      lassign $fields - inst_name pin_name net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        fail "no cell $inst_name"
      }
      set term [$inst findITerm $pin_name]
      if {$term eq "NULL"} {
        fail "no pin $pin_name on $inst_name"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      $inst setDoNotTouch 0
      set old [$term getNet]
      if {$old ne "NULL" && [$old getName] ne $net_name} {
        $old setDoNotTouch 0
        $term disconnect
        dict set changed [$old getName] 1
      }
      if {$old eq "NULL" || [$old getName] ne $net_name} {
        $net setDoNotTouch 0
        $term connect $net
        dict set changed $net_name 1
      }
      if {[string match spare_* $inst_name]} {
        lappend spares_used $inst
      }
    }
    use - flop {}
    default { fail "unparsed plan line: $line" }
  }
}
close $channel
foreach inst [lsort -unique $spares_used] {
  $inst setDoNotTouch 1
}

# A net left with no load or no driver would float or hang
foreach net_name [dict keys $changed] {
  set net [$block findNet $net_name]
  set drivers 0
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { incr drivers } else { incr loads }
  }
  incr loads [llength [$net getBTerms]]
  if {$drivers != 1 || $loads == 0} {
    fail "net $net_name has $drivers drivers and $loads loads after the change"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  fail "the cell count changed"
}

set channel [open [file join $stage_dir changed_nets.txt] w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
puts "metal edit: [dict size $changed] nets changed, [llength [lsort -unique $spares_used]] spare cells used"
write_def [file join $stage_dir edited.def]
write_db [file join $stage_dir edited.odb]

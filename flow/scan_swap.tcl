source flow/settings.tcl
source flow/common.tcl

file mkdir [file join $::env(BUILD_DIR) scan]
read_kit SS
read_db [stage_file floorplan odb]
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable
}

# SWAP
# The kit's scan flops have no Q pin, so only the QN flops are swapped; their twin keeps the
# polarity (QN = !D with SE low). A master swap refuses the extra pins, so each flop is made anew
# under its own name. Until the chains are stitched, SI reads the flop's own QN, which loads it as
# a chain link will.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive threshold]} {
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$threshold] $name]
  dict for {term net} $nets {
    [$scan findITerm $term] connect $net
  }
  [$scan findITerm SE] connect $enable
  [$scan findITerm SI] connect [dict get $nets QN]
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}

set channel [open [file join $::env(BUILD_DIR) scan report.txt] w]
puts $channel "scan flops $swapped"
puts $channel "registers without a scan twin [llength $kept]"
foreach name $kept {
  puts $channel "  $name"
}
close $channel
puts "swapped $swapped flops, [llength $kept] without a scan twin"
save_stage scan

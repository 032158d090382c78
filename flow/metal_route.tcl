source flow/settings.tcl
source flow/common.tcl
set stage_dir [file join $::env(BUILD_DIR) metal]
set_thread_count $threads

# DESIGN
# A scratch session from the edited DEF, since the router rewrites any net it is given
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [file join $stage_dir edited.def]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed [dict create]
set channel [open [file join $stage_dir changed_nets.txt]]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set changed $name 1
}
close $channel

# HELD NETS
# Every other net becomes special, with its wires as special wires, so that the router sees
# them as fixed shapes and routes only the changed nets. A special net keeps only the layer's own
# spacing, so the wires of a net with a wider rule (the clock trunks) are grown by the difference.
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set rule [$net getNonDefaultRule]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set layer [$shape getTechLayer]
      set grow 0
      if {$rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
        set grow [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
      }
      odb::dbSBox_create $special $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
        [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal route: $held nets held with $shapes shapes, [dict size $changed] to route"

# ROUTING
# Signal layers only, so that M7 and the grid stay as they are
set_routing_layers -signal [join $signal_layers -]
set_global_routing_layer_adjustment [lindex $signal_layers 0]-[lindex $signal_layers 1] 0.1
global_route -verbose
detailed_route -output_drc [file join $stage_dir route_drc.rpt] \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -verbose 0
write_def [file join $stage_dir scratch.def]

# The grown trunks break width and spacing rules among the held shapes, which exist only in this
# session. A violation that touches a changed net is real, and stops the stage.
set channel [open [file join $stage_dir route_drc.rpt]]
set report [read $channel]
close $channel
set real 0
set held 0
foreach block [lrange [split [string map {"violation type:" "\x01"} $report] "\x01"] 1 end] {
  set touches 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $block] {
    if {[dict exists $changed [string map {"\\" ""} $name]]} {
      set touches 1
    }
  }
  if {$touches} { incr real } else { incr held }
}
puts "metal route: $real violations on changed nets, $held among held shapes only"
if {$real} {
  fail "$real routing violations on the changed nets, see route_drc.rpt"
}

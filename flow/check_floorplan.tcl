source flow/settings.tcl
set stage $::env(CHECK_STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [file join $::env(BUILD_DIR) $stage $design_top.def]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc covers {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx0 && $ay0 <= $by0 && $ax1 >= $bx1 && $ay1 >= $by1}]
}

# OUTLINE
lassign [box_of [$block getDieArea]] - - die_x die_y
lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
if {abs($die_y - $aspect * $die_x) > $height_step * $dbu / 2} {
  lappend faults "die [um $die_x] x [um $die_y] is not $aspect times as tall as wide"
}
if {$die_x % round($width_step * $dbu)} {
  lappend faults "die width [um $die_x] is no multiple of $width_step"
}

# The outline is frozen, so the die must be exactly the one that the settings give
if {![llength $die_width]} {
  lappend faults "the settings give no frozen die width"
} else {
  set step_x [expr {round($width_step * $dbu)}]
  set step_y [expr {round($height_step * $dbu)}]
  set frozen_x [expr {round(double($die_width) * $dbu / $step_x) * $step_x}]
  set frozen_y [expr {round($aspect * $frozen_x / $step_y) * $step_y}]
  if {$die_x != $frozen_x || $die_y != $frozen_y} {
    lappend faults "die [um $die_x] x [um $die_y] is not the frozen [um $frozen_x] x [um $frozen_y]"
  }
}

# UTILIZATION
set keep [expr {round($keepout * $dbu)}]
set keepout_box [list 0 [expr {$die_y - $keep}] $keep $die_y]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $tap_master} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set corner_x [expr {max(0, $keep - $core_x0)}]
set corner_y [expr {max(0, $core_y1 - ($die_y - $keep))}]
set core [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) - double($corner_x) * $corner_y}]
set fill [expr {$used / $core}]
if {$stage eq "floorplan" && abs($fill - $utilization) > 0.01} {
  lappend faults "starting utilization [format %.3f $fill], not $utilization"
}
if {$fill > $max_utilization} {
  lappend faults "utilization [format %.3f $fill] over $max_utilization"
}

# KEEP-OUT
set blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [box_of [$blockage getBBox]] $keepout_box]} {
    set blocked 1
  }
}
if {!$blocked} {
  lappend faults "no placement blockage over the keep-out"
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape getTechLayer] eq $layer && [covers [box_of $shape] $keepout_box]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    lappend faults "no [$layer getName] blockage over the keep-out"
  }
}
foreach inst [$block getInsts] {
  if {[overlap [box_of [$inst getBBox]] $keepout_box]} {
    lappend faults "[$inst getName] enters the keep-out"
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[overlap [box_of $shape] $keepout_box]} {
        lappend faults "[$net getName] grid enters the keep-out"
        break
      }
    }
  }
}

# PINS
proc pattern {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc matches {name patterns} {
  foreach item $patterns {
    if {[string match [pattern $item] $name]} {
      return 1
    }
  }
  return 0
}
set pins [dict create]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set shapes [concat {*}[lmap pin [$term getBPins] { $pin getBoxes }]]
  if {[llength $shapes] != 1} {
    lappend faults "$name has [llength $shapes] pin shapes"
    continue
  }
  set shape [lindex $shapes 0]
  lassign [box_of $shape] x0 y0 x1 y1
  set side [expr {$x0 == 0 ? "west" : $x1 == $die_x ? "east" : $y0 == 0 ? "south" : "inside"}]
  dict set pins $name [list $side [[$shape getTechLayer] getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $y1]
  if {[[$shape getTechLayer] getRoutingLevel] > 6} {
    lappend faults "$name is above M6"
  }
}
set west_patterns [concat {*}$west_groups]
set south_patterns [concat {clk pc_out_*} $south_controls]
dict for {name pin} $pins {
  lassign $pin side layer x y top
  if {[matches $name $west_patterns]} {
    if {$side ne "west" || $layer ni $side_layers || $top > $die_y - $keep} {
      lappend faults "$name is not in the west band below the keep-out on [join $side_layers /]"
    }
    regsub {_in(_|\[|$)} $name {_out\1} partner
    if {![dict exists $pins $partner]} {
      lappend faults "$name has no east partner $partner"
      continue
    }
    lassign [dict get $pins $partner] partner_side partner_layer - partner_y
    if {$partner_side ne "east" || $partner_layer ne $layer || $partner_y != $y} {
      lappend faults "$partner is not at the layer and offset of $name on the east edge"
    }
  } elseif {[matches $name $south_patterns]} {
    if {$side ne "south" || $layer ne $south_layer} {
      lappend faults "$name is not on the south edge on $south_layer"
    }
  } elseif {![regsub {_out(_|\[|$)} $name {_in\1} partner] || ![matches $partner $west_patterns]} {
    lappend faults "$name has no side"
  }
}
# Every pin must stand where the frozen pin table has it, so that neighbours still abut
if {[info exists ::env(PIN_TABLE_WRITE)]} {
  set channel [open $pin_table w]
  puts $channel "# Generated by flow/check_floorplan.tcl (make pin-table) from the placed layout: name, side, layer, x, y (um)"
  foreach name [lsort -dictionary [dict keys $pins]] {
    lassign [dict get $pins $name] side layer x y
    puts $channel "$name $side $layer [um $x] [um $y]"
  }
  close $channel
}
if {![file exists $pin_table]} {
  lappend faults "no frozen pin table $pin_table"
} else {
  set channel [open $pin_table]
  set frozen [dict create]
  foreach line [split [read $channel] "\n"] {
    if {$line eq {} || [string match #* $line]} continue
    if {[llength $line] != 5} {
      lappend faults "unparsed line in $pin_table: $line"
      continue
    }
    dict set frozen [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  dict for {name pin} $pins {
    lassign $pin side layer x y
    if {![dict exists $frozen $name]} {
      lappend faults "$name is not in the frozen pin table"
    } elseif {[dict get $frozen $name] ne [list $side $layer [um $x] [um $y]]} {
      lappend faults "$name at $side $layer [um $x] [um $y], frozen at [dict get $frozen $name]"
    }
  }
  dict for {name pin} $frozen {
    if {![dict exists $pins $name]} {
      lappend faults "$name of the frozen pin table is missing"
    }
  }
}
if {[dict exists $pins clk] && abs([lindex [dict get $pins clk] 2] - $die_x / 2) > round($south_pitch * $dbu)} {
  lappend faults "clk is not at the middle of the south edge"
}

# MACROS
lassign $macro_grid grid_x
set grid_x [expr {round($grid_x * $dbu)}]
set edge [expr {round($macro_edge * $dbu)}]
set channel [expr {round($macro_channel * $dbu)}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set name [$inst getName]
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    lappend faults "$name is turned $orientation"
    continue
  }
  foreach distance [list $x0 $y0 [expr {$die_x - $x1}] [expr {$die_y - $y1}]] {
    if {$distance > $grid_x && $distance < $edge} {
      lappend faults "$name stands [um $distance] from a die edge"
    }
  }
  # Pins lie on the west side of the master, so R0 faces west and MY east
  set pin_x [expr {$orientation eq "R0" ? $x0 : $x1}]
  set open [expr {$orientation eq "R0" ? $x0 : $die_x - $x1}]
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
    if {$oy0 >= $y1 || $oy1 <= $y0} continue
    set gap [expr {$orientation eq "R0" ? $x0 - $ox1 : $ox0 - $x1}]
    if {$gap >= 0} {
      set open [expr {min($open, $gap)}]
    }
  }
  if {$open < $channel} {
    lappend faults "pins of $name face only [um $open] um of room"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
    set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
    set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
    if {($gap_y < 0 && $gap_x > 0 && $gap_x < $edge) || ($gap_x < 0 && $gap_y > 0 && $gap_y < $edge)} {
      lappend faults "$name and [$other getName] leave a gap under [um $edge] um"
    }
  }
}

# Macros of one role in one row pair up from the west, each pair facing its channel
dict for {role rule} $macro_roles {
  lassign $rule master name_pattern
  set rows [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $name_pattern [$inst getName]]} {
      dict lappend rows [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
    }
  }
  dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    if {[llength $row] % 2} continue
    foreach {left right} $row {
      set left [lindex $left 1]
      set right [lindex $right 1]
      set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
      if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0" || $gap != $channel} {
        lappend faults "[$left getName] and [$right getName] do not face each other across a [um $channel] um channel"
      }
    }
  }
}

# ROUTING LAYERS
foreach range [list $signal_layers $clock_layers] {
  if {[[$tech findLayer [lindex $range end]] getRoutingLevel] > 6} {
    lappend faults "routing layers $range reach above M6"
  }
}
set supply_layers [dict create]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] >= 7} {
        dict set supply_layers [$net getName] [$net getSigType]
      }
    }
  }
}
dict for {name type} $supply_layers {
  if {$type ni {POWER GROUND}} {
    lappend faults "signal net $name on M7 or above"
  }
}
foreach name $power_nets {
  set term [$block findBTerm $name]
  set layers [expr {$term eq "NULL" ? {} : [lsort -unique [lmap shape [concat {*}[lmap pin [$term getBPins] { $pin getBoxes }]] { [$shape getTechLayer] getName }]]}]
  if {$stage ne "floorplan" && $layers ne "M7"} {
    lappend faults "supply pins of $name are on '$layers', not M7"
  }
}

# RESULT
puts "die [um $die_x] x [um $die_y], utilization [format %.3f $fill], [dict size $pins] pins, [llength $macros] macros"
if {[llength $faults]} {
  puts "FLOORPLAN CHECK FAILED"
  foreach text $faults {
    puts "  $text"
  }
  exit 1
}
puts "FLOORPLAN CHECK PASSED"

# SPARE CELLS
# Islands of spare gates and flops on a regular grid, so that a later change can be made in the metal
# layers alone. Each island has its own tie cell, and every spare input hangs on it.

proc spare_obstacles {} {
  global keepout macro_halo spare_clearance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set clear [expr {round($spare_clearance * $dbu)}]
  set keep [expr {round($keepout * $dbu)}]
  set boxes [list [list [expr {[$die xMin] - $clear}] [expr {[$die yMax] - $keep - $clear}] \
    [expr {[$die xMin] + $keep + $clear}] [expr {[$die yMax] + $clear}]]]
  set halo [expr {round($macro_halo * $dbu) + $clear}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

proc spare_free {x y bounds boxes} {
  lassign $bounds x0 y0 x1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    return 0
  }
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      return 0
    }
  }
  return 1
}

# Standard-cell sites of the core, sampled on every fourth row, each with the clocks of the registers
# that stand near it
proc spare_samples {registers} {
  global keepout macro_halo spare_local_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set keep [expr {round($keepout * $dbu)}]
  set halo [expr {round($macro_halo * $dbu)}]
  set blocked [list [list [$die xMin] [expr {[$die yMax] - $keep}] [expr {[$die xMin] + $keep}] [$die yMax]]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set step [expr {2 * $dbu}]
  set samples {}
  set index 0
  foreach row [$block getRows] {
    if {[incr index] % 4} continue
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $step / 4}]} {$x < [$box xMax]} {incr x $step} {
      set inside 0
      foreach other $blocked {
        lassign $other bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend samples [list $x $y [clocks_near $x $y $registers [expr {$spare_local_reach * $dbu}]]]
      }
    }
  }
  return $samples
}

# Nearest and farthest distance from a point to a box, in microns
proc box_distances {x y box dbu} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0, $y - $y1)}]
  set fx [expr {max(abs($x - $x0), abs($x - $x1))}]
  set fy [expr {max(abs($y - $y0), abs($y - $y1))}]
  return [list [expr {hypot($dx, $dy) / $dbu}] [expr {hypot($fx, $fy) / $dbu}]]
}

# Every sampled site needs an island within the reach, and enough spare gates entirely within the
# change's reach, and as many flops of the main clock and of any other clock whose registers stand
# near the site. Islands are given as {box gates {clock flops ...}}; the misses come back.
proc spare_misses {islands samples} {
  global spare_reach spare_change_reach spare_change_gates spare_change_flops spare_clock_ports
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set misses {}
  set worst_reach 0.0
  foreach sample $samples {
    lassign $sample x y clocks
    set nearest 1e9
    set gates 0
    set flops [dict create]
    foreach island $islands {
      lassign $island box island_gates island_flops
      lassign [box_distances $x $y $box $dbu] near far
      set nearest [expr {min($nearest, $near)}]
      if {$far <= $spare_change_reach} {
        incr gates $island_gates
        dict for {clock count} $island_flops {
          dict incr flops $clock $count
        }
      }
    }
    set worst_reach [expr {max($worst_reach, $nearest)}]
    set short {}
    foreach clock $clocks {
      if {![dict exists $flops $clock] || [dict get $flops $clock] < $spare_change_flops} {
        lappend short $clock
      }
    }
    if {$nearest > $spare_reach || $gates < $spare_change_gates || [llength $short]} {
      lappend misses [list $x $y $nearest $gates $flops $short]
    }
  }
  return [list $misses $worst_reach]
}

# Registers of every clock but the main one, as {x y clock}
proc local_registers {} {
  global spare_clock_ports
  set block [ord::get_db_block]
  set roots [dict create]
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots $net]} {
      dict set roots $net [clock_root $net]
    }
    set clock [dict get $roots $net]
    if {$clock ne [lindex $spare_clock_ports 0]} {
      set box [$inst getBBox]
      lappend registers [list [$box xMin] [$box yMin] $clock]
    }
  }
  return $registers
}

# Clocks whose registers lie within the distance of a point, the main clock always
proc clocks_near {x y registers distance} {
  global spare_clock_ports
  set clocks [list [lindex $spare_clock_ports 0]]
  foreach register $registers {
    lassign $register rx ry clock
    if {$clock ni $clocks && abs($rx - $x) <= $distance && abs($ry - $y) <= $distance
        && hypot($rx - $x, $ry - $y) <= $distance} {
      lappend clocks $clock
    }
  }
  return $clocks
}

proc spare_gate_count {} {
  global spare_mix
  set gates 0
  foreach {master count} $spare_mix {
    incr gates $count
  }
  return $gates
}

proc nearest_free {x y bounds boxes} {
  if {[spare_free $x $y $bounds $boxes]} {
    return [list $x $y]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  for {set radius $dbu} {$radius < 60 * $dbu && $best eq {}} {incr radius $dbu} {
    for {set angle 0} {$angle < 360} {incr angle 10} {
      set px [expr {round($x + $radius * cos($angle * 3.14159265 / 180))}]
      set py [expr {round($y + $radius * sin($angle * 3.14159265 / 180))}]
      if {[spare_free $px $py $bounds $boxes]} {
        set best [list $px $py]
        break
      }
    }
  }
  return $best
}

# PLACEMENT OF THE ISLANDS
# Grid points that fall on a macro, its halo or the keep-out move to the nearest free point beside it.
# Where the grid still leaves a site without its reach, an island is added at that site's nearest
# free point.
proc place_spares {} {
  global spare_mix spare_tie spare_tie_high spare_flop spare_flops spare_flop_reach spare_pitch spare_edge
  global spare_clearance spare_island_width
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set edge [expr {round($spare_edge * $dbu)}]
  set bounds [list [expr {[$core xMin] + $edge}] [expr {[$core yMin] + $edge}] \
    [expr {[$core xMax] - $edge}] [expr {[$core yMax] - $edge}]]
  lassign $bounds x0 y0 x1 y1
  set boxes [spare_obstacles]
  set pitch [expr {round($spare_pitch * $dbu)}]
  set columns [expr {int(ceil(double($x1 - $x0) / $pitch)) + 1}]
  set rows [expr {int(ceil(double($y1 - $y0) / $pitch)) + 1}]
  set step_x [expr {($x1 - $x0) / ($columns - 1)}]
  set step_y [expr {($y1 - $y0) / ($rows - 1)}]

  set centres {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set point [nearest_free [expr {$x0 + $column * $step_x}] [expr {$y0 + $row * $step_y}] $bounds $boxes]
      if {$point eq {}} continue
      lassign $point px py
      set crowded 0
      foreach other $centres {
        lassign $other ox oy
        if {hypot($px - $ox, $py - $oy) < $pitch / 2} {
          set crowded 1
        }
      }
      if {!$crowded} {
        lappend centres $point
      }
    }
  }
  set grid [llength $centres]

  # Planned islands, as boxes of the island's width around each centre. Each has flops of the main
  # clock, and of every other clock whose registers lie within the flop reach of its centre.
  set gates [spare_gate_count]
  set half_x [expr {round($spare_island_width * $dbu / 2)}]
  set half_y [expr {round(1.5 * 0.27 * $dbu)}]
  set registers [local_registers]
  set samples [spare_samples $registers]
  set flop_reach [expr {$spare_flop_reach * $dbu}]
  set added 0
  while {1} {
    set islands [lmap point $centres {
      lassign $point px py
      set flops [dict create]
      foreach clock [clocks_near $px $py $registers $flop_reach] {
        dict set flops $clock $spare_flops
      }
      list [list [expr {$px - $half_x}] [expr {$py - $half_y}] [expr {$px + $half_x}] [expr {$py + $half_y}]] $gates $flops
    }]
    lassign [spare_misses $islands $samples] misses
    if {![llength $misses] || $added >= 40} break
    lassign [lindex $misses 0] mx my
    set point [nearest_free $mx $my $bounds $boxes]
    if {$point eq {}} {
      fail "no free point for a spare island near ([expr {double($mx) / $dbu}], [expr {double($my) / $dbu}])"
    }
    lappend centres $point
    incr added
  }
  puts "spares: $grid islands on the grid of [format %.2f [expr {double($step_x) / $dbu}]] x\
    [format %.2f [expr {double($step_y) / $dbu}]] um, $added added where the grid left a site uncovered"

  # CELLS
  # Each island fills three rows from its centre, left to right; legalization moves them onto sites
  set row_height [expr {round(0.27 * $dbu)}]
  set island 0
  foreach point $centres {
    lassign $point px py
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${island}_tie]
    set tie_net [odb::dbNet_create $block spare_${island}_tie_lo]
    $tie_net setSigType SIGNAL
    [$tie findITerm L] connect $tie_net
    set cells [list $tie [odb::dbInst_create $block [$db findMaster $spare_tie_high] spare_${island}_tie_high]]
    set types [dict create]
    set kinds $spare_mix
    foreach clock [clocks_near $px $py $registers $flop_reach] {
      lappend kinds [list $spare_flop $clock] $spare_flops
    }
    foreach {kind count} $kinds {
      lassign $kind name clock
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        fail "spare master $name is not in the kit"
      }
      set type [string tolower [regsub {_ASAP7_75t_\w+$} $name ""]]
      for {set copy 0} {$copy < $count} {incr copy} {
        set number [expr {[dict exists $types $type] ? [dict get $types $type] : 0}]
        dict set types $type [expr {$number + 1}]
        set inst [odb::dbInst_create $block $master spare_${island}_${type}_$number]
        foreach term [$inst getITerms] {
          set mterm [$term getMTerm]
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
          if {[$mterm getName] eq "CLK"} {
            $term connect [[$block findBTerm $clock] getNet]
          } else {
            $term connect $tie_net
          }
        }
        lappend cells $inst
      }
    }
    set x [expr {$px - $half_x}]
    set line 0
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $px + $half_x} {
        set x [expr {$px - $half_x}]
        incr line
      }
      $inst setLocation $x [expr {$py + ($line - 1) * $row_height}]
      $inst setPlacementStatus PLACED
      incr x $width
      if {![string match DFF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
    incr island
  }
  return [list $grid $added]
}

# TABLE AND COVER
# One line a spare cell, then the islands, then the worst distances over the sampled sites
proc report_spares {path} {
  global spare_reach spare_change_reach spare_change_gates spare_change_flops
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set islands [dict create]
  set lines {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_(\w+)$} $name -> island kind]} continue
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {![dict exists $islands $island]} {
      dict set islands $island [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0 {}]
    }
    lassign [dict get $islands $island] bounds gates flops
    lassign $bounds x0 y0 x1 y1
    set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    if {[string match DFF* $master]} {
      dict incr flops [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {![string match TIE* $master]} {
      incr gates
    }
    if {![$inst isDoNotTouch] && ![string match DFF* $master]} {
      fail "spare $name may be touched by repair"
    }
    dict set islands $island [list $bounds $gates $flops]
    lappend lines [list $island $name $master [format %.3f [expr {double([$box xMin]) / $dbu}]] \
      [format %.3f [expr {double([$box yMin]) / $dbu}]] [$inst getOrient]]
  }
  if {![dict size $islands]} {
    fail "the layout has no spare cells"
  }
  set cover [lmap island [dict keys $islands] { lrange [dict get $islands $island] 0 2 }]
  lassign [spare_misses $cover [spare_samples [local_registers]]] misses worst_reach

  set channel [open $path w]
  puts $channel "# spare cells: [llength $lines] in [dict size $islands] islands"
  puts $channel [format "%-7s %-28s %-24s %9s %9s %s" island cell master x_um y_um orient]
  foreach line [lsort -integer -index 0 $lines] {
    puts $channel [format "%-7s %-28s %-24s %9s %9s %s" {*}$line]
  }
  puts $channel "\n# islands"
  puts $channel [format "%-7s %8s %8s %8s %8s %6s  %s" island x0_um y0_um x1_um y1_um gates flops]
  foreach island [lsort -integer [dict keys $islands]] {
    lassign [dict get $islands $island] bounds gates flops
    puts $channel [format "%-7s %8.2f %8.2f %8.2f %8.2f %6d  %s" $island \
      {*}[lmap value $bounds { expr {double($value) / $dbu} }] $gates [join [dict map {clock count} $flops {
        string cat $count
      }] " "]]
  }
  puts $channel "\n# cover"
  puts $channel [format "farthest site from an island %.2f um (limit %.1f)" $worst_reach $spare_reach]
  puts $channel "sites without $spare_change_gates gates and $spare_change_flops flops of each local clock within\
    $spare_change_reach um, or without an island within $spare_reach um: [llength $misses]"
  close $channel
  puts "spares: [llength $lines] cells in [dict size $islands] islands, farthest site [format %.2f $worst_reach] um,\
    [llength $misses] sites uncovered"
  if {[llength $misses]} {
    lassign [lindex $misses 0] x y nearest gates flops short
    fail [format "the site at (%.2f, %.2f) has its nearest island at %.2f um, %d gates and flops {%s} within reach,\
      short of %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $nearest $gates $flops $short]
  }
}

source flow/settings.tcl
source flow/common.tcl
file mkdir [file join $::env(BUILD_DIR) floorplan]
set_thread_count $threads

# DESIGN
read_kit SS
read_verilog [stage_file synth v]
link_design $design_top
read_constraints constraints/func.sdc
source $kit/setRC.tcl
check_constraints [file join $::env(BUILD_DIR) floorplan check_setup.txt]

# AREA
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core less the keep-out takes cells and macros at the starting utilization
set margin [expr {round($core_margin * $dbu)}]
set keep [expr {round($keepout * $dbu)}]
if {[llength $die_width]} {
  set width $die_width
} else {
  set needed [expr {($cell_area + $macro_area) / $utilization + ($keepout - $core_margin) ** 2}]
  set b [expr {-2 * $core_margin * (1 + $aspect)}]
  set c [expr {4 * $core_margin ** 2 - $needed}]
  set width [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
}
set step_x [expr {round($width_step * $dbu)}]
set step_y [expr {round($height_step * $dbu)}]
set die_x [expr {round(double($width) * $dbu / $step_x) * $step_x}]
set die_y [expr {round($aspect * $die_x / $step_y) * $step_y}]
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 [um $die_x] [um $die_y]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$die_x - $margin}]] [um [expr {$die_y - $margin}]]]
source $kit/openRoad/make_tracks.tcl

# KEEP-OUT
# The chip drops its process monitor here, so no cell, wire or grid may enter on any layer
set keepout_box [list 0 [expr {$die_y - $keep}] $keep $die_y]
create_blockage -region [lmap value $keepout_box { um $value }]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keepout_box
  }
}

# The tap step cuts rows at macros only, so the rows under the keep-out are shortened here
lassign $keepout_box keepout_x0 keepout_y0 keepout_x1
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site_width [[$row getSite] getWidth]
  if {$y + [[$row getSite] getHeight] <= $keepout_y0 || $x >= $keepout_x1} continue
  set skipped [expr {($keepout_x1 - $x + $site_width - 1) / $site_width}]
  set shortened [list [$row getName] [$row getSite] [expr {$x + $skipped * $site_width}] $y \
    [$row getOrient] [$row getDirection] [expr {[$row getSiteCount] - $skipped}] [$row getSpacing]]
  odb::dbRow_destroy $row
  odb::dbRow_create $block {*}$shortened
}

# MACROS
proc macros_of {role} {
  global macro_roles
  lassign [dict get $macro_roles $role] master pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [$master getWidth] [$master getHeight]]
}

lassign $macro_grid grid_x grid_y
set grid_x [expr {round($grid_x * $dbu)}]
set grid_y [expr {round($grid_y * $dbu)}]
proc snap {value grid {direction down}} {
  set low [expr {$value / $grid * $grid}]
  if {$direction eq "up" && $low < $value} {
    return [expr {$low + $grid}]
  }
  return $low
}

# Set through the database, since macros flush with the die stand in the core margin
proc put_macro {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# A pair faces its pins into the channel between its two macros
set channel [expr {round($macro_channel * $dbu)}]
set edge [expr {round($macro_edge * $dbu)}]
proc put_pair {left right x y} {
  global channel
  lassign [macro_size $left] width
  put_macro $left $x $y MY
  put_macro $right [expr {$x + $width + $channel}] $y R0
}

# Coefficient store flush with the north edge, east of a band beside the west pins that holds the report
# slice and unpacker at the placement density over the store's height; the IDFT lies east of the store
lassign [macros_of coefficient] coefficient_0 coefficient_1
lassign [macro_size $coefficient_0] coefficient_width coefficient_height
set band [expr {round($west_band_area / $place_density / $coefficient_height * $dbu * $dbu)}]
set x [expr {max($margin + $band + round($macro_halo * $dbu), $edge)}]
put_pair $coefficient_0 $coefficient_1 [snap $x $grid_x up] [expr {$die_y - $coefficient_height}]

# Channel buffers in one row above the lanes; the outer pairs go flush with the edges when the row
# leaves less than the edge distance beside it
lassign [macros_of buffer] buffer_0 buffer_1 buffer_2 buffer_3
lassign [macro_size $buffer_0] buffer_width buffer_height
set row_width [expr {4 * $buffer_width + 2 * $channel}]
set gap [expr {($die_x - $row_width) / 3}]
if {$gap < $edge} {
  set first 0
  set second [expr {$die_x - 2 * $buffer_width - $channel}]
} else {
  set first [snap $gap $grid_x]
  set second [snap [expr {2 * $gap + 2 * $buffer_width + $channel}] $grid_x]
}
set buffer_y [snap [expr {$die_y - $coefficient_height - round($idft_band * $dbu) - $buffer_height}] $grid_y]
put_pair $buffer_0 $buffer_1 $first $buffer_y
put_pair $buffer_2 $buffer_3 $second $buffer_y

# Factor store at the middle of the die, one edge distance below the buffers and so between the two
# middle lanes, so that its read reaches the four lanes alike; pins west to the LDL logic
set factor [lindex [macros_of factor] 0]
lassign [macro_size $factor] factor_width factor_height
put_macro $factor [snap [expr {($die_x - $factor_width) / 2}] $grid_x] \
  [snap [expr {$buffer_y - $edge - $factor_height}] $grid_y] R0

# Output staging above its south pins, centred on the die
lassign [macros_of staging] staging_0 staging_1
lassign [macro_size $staging_0] staging_width
set x [snap [expr {$die_x / 2 - $channel / 2 - $staging_width}] $grid_x]
put_pair $staging_0 $staging_1 $x [snap $edge $grid_y up]

# MACRO CHECK
set faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend faults "$name has no place"
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $corners x0 y0 x1 y1
  if {$x0 < 0 || $y0 < 0 || $x1 > $die_x || $y1 > $die_y} {
    lappend faults "$name lies outside the die"
  }
  if {$x0 % $grid_x || $y0 % $grid_y} {
    lappend faults "$name is off the macro grid at ([um $x0], [um $y0])"
  }
  lassign $keepout_box kx0 ky0 kx1 ky1
  if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
    lappend faults "$name enters the keep-out"
  }
  # The keep-out counts as a die edge, so that no short row is left between it and a macro
  set keepout_gap_x [expr {$x0 - $kx1}]
  set keepout_gap_y [expr {$ky0 - $y1}]
  if {($y1 > $ky0 && $keepout_gap_x > 0 && $keepout_gap_x < $edge) || ($x0 < $kx1 && $keepout_gap_y > 0 && $keepout_gap_y < $edge)} {
    lappend faults "$name leaves a gap under $macro_edge um to the keep-out"
  }
  # Rows between two macros, as between a macro and the die edge, get taps only from the edge distance on
  foreach {other other_corners} $boxes {
    lassign $other_corners ox0 oy0 ox1 oy1
    set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
    set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
    if {$gap_x < 0 && $gap_y < 0} {
      lappend faults "$name overlaps $other"
    } elseif {($gap_y < 0 && $gap_x > 0 && $gap_x < $edge) || ($gap_x < 0 && $gap_y > 0 && $gap_y < $edge)} {
      lappend faults "$name and $other leave a gap under $macro_edge um"
    }
  }
  lappend boxes $name $corners
}
if {[llength $faults]} {
  fail "illegal macros:\n  [join $faults "\n  "]"
}

# PINS
# Side and south pins keep off the tracks of the power straps that run over them
proc strap_clear {strap origin position half} {
  global dbu
  set width [expr {round([dict get $strap width] * $dbu)}]
  set spacing [expr {round([dict get $strap spacing] * $dbu)}]
  set pitch [expr {round([dict get $strap pitch] * $dbu)}]
  set start [expr {$origin + round([dict get $strap offset] * $dbu) - $width / 2}]
  set phase [expr {($position - $start) % $pitch}]
  set span [expr {2 * $width + $spacing}]
  return [expr {$phase >= $span + $half + $spacing && $phase <= $pitch - $half - $spacing}]
}

proc free_tracks {layer_name from direction pitch strap} {
  global block tech margin
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set tracks [expr {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set tracks [lsort -integer $tracks]
  if {$direction eq "down"} {
    set tracks [lreverse [lmap track $tracks { expr {$track <= $from ? $track : [continue]} }]]
  } else {
    set tracks [lmap track $tracks { expr {$track >= $from ? $track : [continue]} }]
  }
  set half [expr {[[$tech findLayer $layer_name] getWidth] / 2}]
  set free {}
  set last {}
  foreach track $tracks {
    if {$last ne {} && abs($track - $last) < $pitch} continue
    if {$strap ne {} && ![strap_clear $strap $margin $track $half]} continue
    lappend free $track
    set last $track
  }
  return $free
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  return $names
}

proc put_pin {name layer_name x y along} {
  global tech pin_length
  set width [um [[$tech findLayer $layer_name] getWidth]]
  set size [expr {$along eq "x" ? [list $pin_length $width] : [list $width $pin_length]}]
  place_pin -pin_name $name -layer $layer_name -location [list [um $x] [um $y]] -pin_size $size
}

# West in one band below the keep-out, on M4 and M6 in turn; each east partner at the same track
set pitch [expr {round($pin_pitch * $dbu)}]
set length [expr {round($pin_length * $dbu)}]
set band_top [expr {$die_y - $keep - round($pin_gap * $dbu)}]
set m5_strap [strap_settings $m5_strap $die_x $margin]
set straps [dict create M4 {} M5 $m5_strap M6 $m6_strap]
lassign $side_layers first_layer second_layer
set slots [dict create \
  $first_layer [free_tracks $first_layer $band_top down $pitch [dict get $straps $first_layer]] \
  $second_layer [free_tracks $second_layer [expr {$band_top - $pitch / 2}] down $pitch [dict get $straps $second_layer]]]
set west [port_names [concat {*}$west_groups]]
set index 0
foreach name $west {
  set layer_name [lindex $side_layers [expr {$index % 2}]]
  set y [lindex [dict get $slots $layer_name] [expr {$index / 2}]]
  put_pin $name $layer_name [expr {$length / 2}] $y x
  regsub {_in(_|\[|$)} $name {_out\1} partner
  put_pin $partner $layer_name [expr {$die_x - $length / 2}] $y x
  incr index
}

# South on M5: clk at the middle, the precoder stream either side of it, then the other controls
set south_step [expr {round($south_pitch * $dbu)}]
set middle [lindex [free_tracks $south_layer [expr {$die_x / 2 - $south_step / 2}] up $south_step $m5_strap] 0]
put_pin clk $south_layer $middle [expr {$length / 2}] y
set precoder [port_names {pc_out_valid pc_out_last pc_out_exp[*] pc_out_data[*] pc_out_ready}]
set half [expr {[llength $precoder] / 2}]
set west_slots [lreverse [lrange [free_tracks $south_layer [expr {$middle - $south_step}] down $south_step $m5_strap] 0 $half-1]]
set east_slots [free_tracks $south_layer [expr {$middle + $south_step}] up $south_step $m5_strap]
foreach name $precoder x [concat $west_slots [lrange $east_slots 0 [expr {[llength $precoder] - $half - 1}]]] {
  put_pin $name $south_layer $x [expr {$length / 2}] y
}
set controls [lrange $east_slots [expr {[llength $precoder] - $half + 4}] end]
foreach name [port_names $south_controls] x $controls {
  if {$name eq {}} break
  put_pin $name $south_layer $x [expr {$length / 2}] y
}

set unplaced [lmap term [$block getBTerms] { expr {[llength [$term getBPins]] ? [continue] : [$term getName]} }]
if {[llength $unplaced]} {
  fail "ports without a pin: $unplaced"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORT
set core_area [expr {double($die_x - 2 * $margin) * ($die_y - 2 * $margin) / $dbu / $dbu - ($keepout - $core_margin) ** 2}]
set channel [open [file join $::env(BUILD_DIR) floorplan report.txt] w]
puts $channel "die [um $die_x] x [um $die_y] um"
puts $channel "cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts $channel "utilization [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]] % of the core less the keep-out"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel "[$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]"
  }
}
close $channel
save_stage floorplan

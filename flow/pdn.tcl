source flow/settings.tcl
source flow/common.tcl
file mkdir [file join $::env(BUILD_DIR) pdn]

read_kit SS
read_db [stage_file scan odb]
set block [ord::get_db_block]

# SUPPLIES
lassign $power_nets power ground
add_global_connection -net $power -pin_pattern "^$power\$" -power
add_global_connection -net $ground -pin_pattern "^$ground\$" -ground
global_connect
set_voltage_domain -name CORE -power $power -ground $ground

# CORE GRID
# M7 straps are the block's supply pins, under the chip's M8 and M9 grid
proc strap {layer settings args} {
  add_pdn_stripe -grid core -layer $layer -width [dict get $settings width] -spacing [dict get $settings spacing] \
    -pitch [dict get $settings pitch] -offset [dict get $settings offset] {*}$args
}
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# M5 runs out to the die edge to reach the top supply pins of the macros flush with the north edge
strap M5 [strap_settings $m5_strap [[$block getDieArea] xMax] [[$block getCoreArea] xMin]] -extend_to_boundary
strap M6 $m6_strap
strap M7 $m7_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts between M6 and M7 are spread, as the kit's LEF spacing is under the rule deck's
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

# MACRO GRID
# The macros block M1 to M4 and have supply pins on M4, which the M5 straps above them pick up
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# The M5 straps at the die edge come out as pins as well, but the chip feeds the block through M7 alone
foreach net $power_nets {
  set term [$block findBTerm $net]
  foreach pin [$term getBPins] {
    set shapes [lmap shape [$pin getBoxes] {
      expr {[[$shape getTechLayer] getName] eq "M7" ? [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] : [continue]}
    }]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $term]
    foreach shape $shapes {
      odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus FIRM
  }
}

# SUPPLY CHECK
set faults {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
if {[llength $faults]} {
  fail "supply pins without a net: [lrange $faults 0 19]"
}
foreach net $power_nets {
  set errors [file join $::env(BUILD_DIR) pdn $net.errors]
  if {[catch {check_power_grid -net $net -error_file $errors} message]} {
    fail "$net is not connected throughout: $message"
  }
}
save_stage pdn

# KIT
set kit [file join $::env(FLOW_HOME) platforms asap7]
set design_top ullapool
set site asap7sc7p5t
set thresholds {LVT RVT SLVT}
set tap_master TAPCELL_ASAP7_75t_R
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc kit_libraries {corner} {
  global kit thresholds
  set dated {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
  set files {}
  foreach threshold $thresholds {
    foreach {group date} $dated {
      lappend files $kit/lib/NLDM/asap7sc7p5t_${group}_${threshold}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $kit/lib/NLDM/asap7sc7p5t_SEQ_${threshold}_${corner}_nldm_220123.lib
  }
  return $files
}

set macro_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag {R L SL} { string cat $kit/lef/asap7sc7p5t_28_ ${tag} _1x_220121a.lef }]
set macro_lefs [lmap master $macro_masters { string cat $kit/lef/ $master .lef }]
set macro_libs [lmap master $macro_masters { string cat $kit/lib/NLDM/ $master .lib }]

# SYNTHESIS
# The kit's weakest cells (xp, x1p) are barred to ease routing, as in its own flow. Flops with Q
# only (DFFHQx4, DFFLQx4) have no scan twin, so the scan swap could not take them.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}
set synth_corner SS

# FLOORPLAN
set utilization 0.52
set aspect 1.5                                ;# die height over width
set die_width 136.512                         ;# frozen at RTL freeze; the height follows from the aspect
set width_step 1.728                          ;# sites, M1, M3, M5 and M7 pitches all divide it
set height_step 2.16                          ;# rows and the M4 pitch divide it
set core_margin 1.08
set keepout 12.0                              ;# square at the north-west corner
set macro_edge 14.0                           ;# least distance from a die edge unless flush
set macro_channel 14.4                        ;# between the two macros of a facing pair
set macro_halo 2.0
set tap_distance 25
set macro_grid {0.008 0.048}                  ;# divides the macro widths and the die step; the M4 pitch
set idft_band 24.0                            ;# logic between the coefficient and buffer rows

# Macro roles by master and instance name
set macro_roles {
  coefficient {fakeram_256x64 *}
  buffer      {fakeram7_128x64 *channel*}
  staging     {fakeram7_128x64 *output*}
  factor      {fakeregfile_64x64 *}
}

# PINS
set pin_table flow/pins.txt                   ;# frozen pin offsets, held by the floorplan check
set pin_pitch 0.384                           ;# per layer; two layers interleave on the side edges
set pin_length 0.4
set pin_gap 1.0                               ;# below the keep-out
set side_layers {M4 M6}
set south_layer M5
set south_pitch 0.192
set west_groups {
  {rpt_in_valid rpt_in_first rpt_in_last rpt_in_data[*] rpt_in_ready}
  {ring_in_valid ring_in_load ring_in_capture ring_in_data[*]}
  {scan_in[*]}
}
set south_controls {ring_clk rst_n ring_rst_n scan_en scan_mode}

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 1.44 offset centred}   ;# clk gets the gap at the middle
set m6_strap {width 0.288 spacing 0.096 pitch 4.32 offset 1.5}
set m7_strap {width 0.544 spacing 0.224 pitch 4.32 offset 2.0}
set m7_cut_pitch {0.08 0.08}
set power_nets {VDD VSS}
set macro_power {fakeram_256x64 0.003 fakeram7_128x64 0.002 fakeregfile_64x64 0.002}   ;# W, for the drop

# PLACEMENT
set place_density 0.62
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set max_utilization 0.70                      ;# placed cells and macros, with room left for the tree

# SPARE CELLS
# Two islands must hold a change of 30 gates and 4 flops, and at the core's corners the second one
# lies a pitch and an edge away, so the pitch is at most 30 um less the edge and the island's width.
# The kit has no two-input multiplexer, so an AO22 with its own select inverter stands for one.
set spare_mix {
  INVx2_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI22x1_ASAP7_75t_R 2
  OAI22x1_ASAP7_75t_R 2
  XOR2x1_ASAP7_75t_R 2
  AO22x1_ASAP7_75t_R 1
  INVx1_ASAP7_75t_R 1
}
set spare_flop DFFHQNx1_ASAP7_75t_R
set spare_flops 2                             ;# of the main clock, and of any other clock near the island
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_pitch 22.0                          ;# greatest grid step; the grid spreads evenly below it
set spare_edge 4.32                           ;# from the core edge, clear of the port buffers' rows
set spare_clearance 3.0                       ;# from a macro halo or the keep-out to an island's centre
set spare_island_width 3.24                   ;# three rows of cells
set spare_reach 20.0                          ;# from any site to its nearest island
set spare_change_reach 30.0                   ;# a change of this many gates and flops lies within it
set spare_change_gates 30
set spare_change_flops 4                      ;# of each clock whose registers stand near the site
set spare_local_reach 10.0                    ;# a site needs flops of the clocks of registers this near
set spare_flop_reach 35.0                     ;# an island gets flops of the clocks of registers this near
set spare_clock_ports {clk ring_clk}          ;# the main clock first

# SCAN
set scan_chains 16
set clock_ports {clk ring_clk}
set scan_excluded {*.u_sync_*}                ;# bit synchronizers stay out of the chains
set scan_column_flops 16                      ;# flops in one column of a chain's snake
set scan_port_buffer BUFx3_ASAP7_75t_R

# TIMING CORNERS
set corners {slow SS fast FF}

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_max_skew 40                           ;# ps, half the limit, for routing and the macro pins
set cts_wire_layer M5
set cts_macro_buffer BUFx12f_ASAP7_75t_L      ;# leaf buffer of each macro clock pin, for its 25 fF
set hold_margin 10                            ;# ps at FF, above the macros' own 50 ps
set setup_margin 10                           ;# ps at SS, for routing
set routed_hold_margin 13                     ;# ps at FF on the extracted routes, for paths from input ports,
                                              ;# whose hold the sign-off reads about 3 ps lower than the flow
set port_hold_buffer BUFx2_ASAP7_75t_R

# ROUTING
# Share of each layer's tracks kept from the global router. M6 has no cell pins to reach, and over the
# macros it is the only horizontal layer left, so it keeps less.
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10}

# FILL AND VIEWS
# Fillers of each threshold voltage, since each row segment takes its neighbours' implant. No decap,
# whose M1 can come too near the wires.
set fill_cells [concat {*}[lmap tag {R L SL} { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
set netlist_skip [concat $fill_cells [lmap tag {R L SL} { string cat TAPCELL_ASAP7_75t_ $tag }]]
set klayout_tech $kit/KLayout/asap7.lyt
set cell_gds [lmap tag {R L SL} { string cat $kit/gds/asap7sc7p5t_28_ $tag _220121a.gds }]
set gds_empty {fake.*}                        ;# the kit's SRAMs have no layout


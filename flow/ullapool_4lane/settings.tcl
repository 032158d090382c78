# Read in place of the values of flow/settings.tcl that it names; a value not given here is that of
# release 1.3

# KIT
set design_top ullapool_4lane

# FLOORPLAN
set die_width 155.520                         ;# frozen from the first synthesis; the height follows from the aspect
set west_band_area 770                        ;# um2, report slice and unpacker at the first synthesis

# PINS
set pin_table flow/ullapool_4lane/pins.txt    ;# frozen pin offsets, held by the floorplan check

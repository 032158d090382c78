# Read after flow/settings.tcl; a value not given here is that of release 1.3

# SYNTHESIS
set synth_effort high                         ;# the search that builds both high and medium and keeps the better

# POWER GRID
# The specification's macro power for the drop, scaled by 1200/1062.5
set macro_power {fakeram_256x64 0.0034 fakeram7_128x64 0.0023 fakeregfile_64x64 0.0023}

# Floorplan and flow settings of the square stage block for the two-stage derivative

source [file join [file dirname [info script]] .. stage settings.tcl]

# floorplan
# Two blocks stand side by side in the derivative's 2:1 core with channels of
# at least 8 um north and south. Cells of every level and ten macros come to
# about 19,300 um2, so 54% asks for a core near 267 x 134 um. A core of 429
# rows (115.83 um) gives a die of 118.0 um, which with both channels and a
# row of slack takes 134.3 um of the top's height. At 66% the block's
# 8,150 um2 of cells and register files then need a core about 107 um wide,
# and two such blocks with the top's strips and the channel between them fit
# the top's width.
set core_rows 429
set core_utilization 0.66
set max_die_height 118.1

# placement
set place_density 0.72

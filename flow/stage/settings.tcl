# Floorplan and flow settings of the stage block

# floorplan
# The block stands in the middle of the top's core with channels of at least
# 8 um north and south. Cells of both levels (7,050 um2 here and 1,430 um2 at
# the top, as placed) and six macros (1,030 um2 here and 1,404 um2 of replay
# SRAMs) fill 54% of a 2:1 core of 201 x 100.5 um. A core of 305 rows
# (82.35 um) gives a die of 84.5 um, and with both channels and a row of
# slack for the row grid it needs 100.8 um of the top's height. Cells with
# their scan flops (7,120 um2) and the four macros (1,030 um2) at 62% then
# give a core 160 um wide, or a die of 162 x 84.5 um, which leaves the top
# the 40 um of west and east strips that its front end and output need.
set core_rows 305
set core_utilization 0.62
set core_margin 1.08
set max_die_height 84.6

# macros
set macro_halo 2.0
set macro_gap 4.0
set macro_orientations {
  fft_delay_128  MY
  fft_delay_64   MY
  ifft_delay_128 R0
  ifft_delay_64  R0
}

# pins
# The west edge above the FFT column holds about 15 um, too little for all 63
# inputs at two tracks a pin, so the configuration inputs, which the block
# samples once a block, enter on the north edge west of the clock.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
  in_valid     west
  in_start     west
  in_data      west
  rep_data     west
  core_rst_n   west
  cfg_band_lo  north
  cfg_band_hi  north
  cfg_scale    north
  out_valid    east
  out_start    east
  out_data     east
  core_clk     north
  scan_en      south
  scan_in      south
  scan_out     south
}

# power grid
set supply_pin_layer M6

# placement and routing
set place_density 0.70
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set reset_sync_patterns {}

# Floorplan and flow settings of the stage block

# floorplan
# Cells (with their scan flops) and the four macros fill 59% of a square
# core, which gives about 86 um a side at the plan's estimate.
set core_utilization 0.59
set utilization_band {0.55 0.70}
set core_margin 1.08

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
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
  in_valid     west
  in_start     west
  in_data      west
  rep_data     west
  cfg_band_lo  west
  cfg_band_hi  west
  cfg_scale    west
  core_rst_n   west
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

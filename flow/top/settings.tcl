# Floorplan and flow settings of the top level

# floorplan
# Cells of every level and the ten macros fill 54% of a core twice as wide as
# it is tall. The core grows where the blocks, strips and channels need more.
set core_utilization 0.54
set utilization_band {0.45 0.62}
set core_aspect 0.5
set core_margin 1.08
set lane_strip 8.0
set reader_strip 6.0
set stage_gap 6.0
set output_strip 6.0
set channel_min 8.0

# macros
set macro_halo 2.0
set block_halo 1.0
set macro_gap 4.0
set macro_orientations {
  replay_bank MY
  u_stage1    R0
  u_stage2    R0
}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
  lane0_strobe   west
  lane0_data     west
  lane0_start    west
  lane1_strobe   west
  lane1_data     west
  lane1_start    west
  lane2_strobe   west
  lane2_data     west
  lane2_start    west
  m_axis_tdata   east
  m_axis_tvalid  east
  m_axis_tlast   east
  m_axis_tready  east
  core_clk       north
  core_rst_n     north
  ctrl_clk       north
  ctrl_rst_n     north
  s_axil_*       north
  scan_en        south
  scan_in        south
  scan_out       south
}

# power grid
set supply_pin_layer M9

# placement and routing
set place_density 0.60
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set reset_sync_patterns {*u_core_reset_sync.* *u_ctrl_reset_sync.* *.u_reset_sync.*}

# Floorplan and flow settings of the top level

# floorplan
# With one stage the top holds 1,430 um2 of its own cells (scan flops
# counted, synthesis buffers removed) and 1,404 um2 of replay SRAMs, and the
# stage block 7,050 um2 of cells and 1,030 um2 of macros as placed. At 54%
# the 10,910 um2 need a 2:1 core of 201 x 100.5 um. West to east the core
# holds the lane receivers (6 um), the SRAM stack with its keep-outs
# (20.7 um), the aligner, replay writer and readers and block records (7 um
# or more), the stage block with its keep-outs (163.9 um) and the output unit
# (4 um), 201.6 um in all. The block's 84.5 um die with channels of 8 um and
# a row of slack takes 100.8 um. These set the core at 202 x 101 um, 53.5%
# full at the floorplan, and each channel comes out at 8.1 um or more. The
# rows stop 2 um from every macro, so the reader strip keeps 6.3 um of rows
# and the output strip 3 um.
set core_utilization 0.54
set core_aspect 0.5
set core_margin 1.08
set lane_strip 6.0
set reader_strip 7.0
set stage_gap 6.0
set output_strip 4.0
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

# clock root
set root_flop_pattern {*u_chain_control.chain_run*}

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

# clock tree
# The builder repairs its long clock wires before the tree step moves the
# leaves to their registers, so its repeaters come out then and the wires
# are repaired again (flow/top/cts.tcl).
set clock_wire_repair_after_leaves 1
set clock_inner_buffers_follow 1

# shift-mode hold (flow/top/lane_hold.tcl)
# The aligner's discard marks and the lane receivers' fall-marker flops sit a
# few gates from the FIFO's start bits. Delay cells on the lane side of
# their cones also sat on the one-period paths from the same start bits
# through the read mux into the read pointers, which then missed setup in
# func by up to 131 ps (run r34, first release top), so they take theirs at D.
set lane_hold_at_d {*u_aligner.discard*/D *fall_marker_before*/D}

# Grenadier in scan shift, for the block's Liberty model, in ps and fF

# The model is written in functional mode. Its arcs at scan_in and scan_out serve shift too, since the
# paths between those ports and the chain ends are the same in both modes.

# Clock
# One scan clock drives all five clock pins, and the block has no test clock multiplexer.
create_clock -name scan_clk -period 10000 [get_ports {core_clk ctrl_clk lane0_strobe lane1_strobe lane2_strobe}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
# Shift mode holds scan_en high, so every root clock gate passes the clock and every flop captures its SI input.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
# write_timing_model leaves the block's own derates out, so the model's arcs are nominal. The chip's derates apply to
# its clock-to-output arcs as to any cell, while its setup and hold arcs stay nominal.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port in shift
set_input_delay -clock scan_clk -max 3000 [get_ports {lane*_data[*] lane*_start m_axis_tready s_axil_awaddr[*]
                                                       s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                                                       s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready
                                                       scan_in[*]}]
set_input_delay -clock scan_clk -min 0 [get_ports {lane*_data[*] lane*_start m_axis_tready s_axil_awaddr[*]
                                                     s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                                                     s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready
                                                     scan_in[*]}]
set_output_delay -clock scan_clk -max 3000 [all_outputs]
set_output_delay -clock scan_clk -min 0 [all_outputs]

# Resets
# Both resets assert asynchronously and release through two-flop synchronizers, which absorb any arrival, so the
# ports carry no clocked input delay. A bound of 800 ps on their spread across the block takes the place of recovery
# and removal checks.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]

# Grenadier in functional mode, for the block's Liberty model, in ps and fF

# Clocks
# The control clock is the core clock divided by two at its source, with its rising edges on core rising edges at the
# pins, so paths between the two are timed as ordinary synchronous paths.
create_clock -name core_clk -period 888.89 [get_ports core_clk]
create_clock -name ctrl_clk -period 1777.78 [get_ports ctrl_clk]
create_clock -name lane0_strobe -period 1777.78 [get_ports lane0_strobe]
create_clock -name lane1_strobe -period 1777.78 [get_ports lane1_strobe]
create_clock -name lane2_strobe -period 1777.78 [get_ports lane2_strobe]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Each strobe is forwarded with its lane's data at an unknown and slowly moving phase. Inside the block every lane
# enters the core domain through its own FIFO and synchronizers, so no path between the strobes, or between a strobe
# and the core or control clock, is timed.
set_clock_groups -asynchronous -group {core_clk ctrl_clk} -group lane0_strobe -group lane1_strobe -group lane2_strobe

# Scan enable
# Functional mode holds scan_en low, so every flop captures its D input.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
# write_timing_model leaves the block's own derates out, so the model's arcs are nominal. The chip's derates apply to
# its clock-to-output arcs as to any cell, while its setup and hold arcs stay nominal.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Lanes
# The sender centres each strobe edge in its data, which is valid 290 ps either side of the edge at the pins. Counted
# from the previous strobe edge at the pin, the data changes no earlier than 290 ps and settles no later than 599 ps,
# after rising and falling edges alike. The lanes may arrive up to two bit times (1777.78 ps) apart. The aligner
# absorbs that difference behind the lane FIFOs, so each lane is constrained against its own strobe only.
set_input_delay -clock lane0_strobe -max 599 [get_ports {lane0_data[*] lane0_start}]
set_input_delay -clock lane0_strobe -min 290 [get_ports {lane0_data[*] lane0_start}]
set_input_delay -clock lane0_strobe -clock_fall -add_delay -max 599 [get_ports {lane0_data[*] lane0_start}]
set_input_delay -clock lane0_strobe -clock_fall -add_delay -min 290 [get_ports {lane0_data[*] lane0_start}]

set_input_delay -clock lane1_strobe -max 599 [get_ports {lane1_data[*] lane1_start}]
set_input_delay -clock lane1_strobe -min 290 [get_ports {lane1_data[*] lane1_start}]
set_input_delay -clock lane1_strobe -clock_fall -add_delay -max 599 [get_ports {lane1_data[*] lane1_start}]
set_input_delay -clock lane1_strobe -clock_fall -add_delay -min 290 [get_ports {lane1_data[*] lane1_start}]

set_input_delay -clock lane2_strobe -max 599 [get_ports {lane2_data[*] lane2_start}]
set_input_delay -clock lane2_strobe -min 290 [get_ports {lane2_data[*] lane2_start}]
set_input_delay -clock lane2_strobe -clock_fall -add_delay -max 599 [get_ports {lane2_data[*] lane2_start}]
set_input_delay -clock lane2_strobe -clock_fall -add_delay -min 290 [get_ports {lane2_data[*] lane2_start}]

# Stream and control
# The block's own sign-off counts these budgets from the mean clock arrival at its registers. The model's arcs count
# from the clock pins and include the block's insertion (its max_clock_tree_path), so the chip's tree must bring
# core_clk and ctrl_clk to the pins that much ahead of the registers at the other end of each interface.
set_input_delay -clock core_clk -max 400 [get_ports m_axis_tready]
set_input_delay -clock core_clk -min 0 [get_ports m_axis_tready]
set_output_delay -clock core_clk -max 400 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay -clock core_clk -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

set_input_delay -clock ctrl_clk -max 800 [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                                                     s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid
                                                     s_axil_rready}]
set_input_delay -clock ctrl_clk -min 0 [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                                                   s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid
                                                   s_axil_rready}]
set_output_delay -clock ctrl_clk -max 800 [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                                                      s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_output_delay -clock ctrl_clk -min 0 [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                                                    s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]

# Scan ports
set_input_delay -clock core_clk -max 400 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 400 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {scan_out[*]}]

# Resets
# Both resets assert asynchronously and release through two-flop synchronizers, which absorb any arrival, so the
# ports carry no clocked input delay. A bound of 800 ps on their spread across the block takes the place of recovery
# and removal checks.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]

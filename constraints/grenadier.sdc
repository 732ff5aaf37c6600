# Grenadier top constraints in ps and fF: SIGNOFF_MODE, else SDC_MODE, selects func (default) or shift

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "grenadier.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
    create_clock -name core_clk -period 888.89 [get_ports core_clk]
    create_clock -name ctrl_clk -period 1777.78 [get_ports ctrl_clk]
    foreach lane {0 1 2} {
        create_clock -name lane${lane}_strobe -period 1777.78 [get_ports lane${lane}_strobe]
    }
} else {
    create_clock -name scan_clk -period 10000 [get_ports {core_clk ctrl_clk lane0_strobe lane1_strobe lane2_strobe}]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
# Outside sign-off the flow may set SDC_SCAN_FREE=1 to leave scan_en free in func, so that its repair also sees the
# hold of the scan paths, which shift mode alone times.
set scan_free [expr {$mode eq "func" && ![info exists ::SIGNOFF_MODE] && [info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE) eq "1"}]
if {$mode eq "shift"} {
    # Shift mode holds scan_en high, so every root gate passes the clock and every flop captures its SI input.
    set_case_analysis 1 [get_ports scan_en]
} elseif {!$scan_free} {
    # Functional mode holds scan_en low, so the root gates follow their enables and every flop captures its D input.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# SDC_VIEWS=1 leaves the clock ports undriven while the timing views are written, because write_timing_model
# would otherwise count the driving cell into every arc of the view.
if {[info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS) eq "1"} {
    set driven [all_inputs -no_clocks]
} else {
    set driven [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The replay SRAMs have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

if {$mode eq "func"} {
    set core_outside [at_mean_arrival core_clk]
    set ctrl_outside [at_mean_arrival ctrl_clk]

    # Lanes
    # The sender centres each strobe edge in its data, which is valid 290 ps either side of the edge at the pins.
    # Counted from the previous strobe edge at the pin, the data changes no earlier than 290 ps and settles no later
    # than 599 ps, after rising and falling edges alike.
    foreach lane {0 1 2} {
        set lane_inputs [get_ports "lane${lane}_data* lane${lane}_start"]
        set_input_delay -clock lane${lane}_strobe -max 599 $lane_inputs
        set_input_delay -clock lane${lane}_strobe -min 290 $lane_inputs
        set_input_delay -clock lane${lane}_strobe -clock_fall -add_delay -max 599 $lane_inputs
        set_input_delay -clock lane${lane}_strobe -clock_fall -add_delay -min 290 $lane_inputs
    }

    # Stream
    set_input_delay {*}$core_outside -max 400 [get_ports m_axis_tready]
    set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
    set_output_delay {*}$core_outside -max 400 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
    set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

    # Control
    set control_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready
                                   s_axil_araddr* s_axil_arvalid s_axil_rready}]
    set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
                                    s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
    set_input_delay {*}$ctrl_outside -max 800 $control_inputs
    set_input_delay {*}$ctrl_outside -min 0 $control_inputs
    set_output_delay {*}$ctrl_outside -max 800 $control_outputs
    set_output_delay {*}$ctrl_outside -min 0 $control_outputs

    # Scan ports
    # Where SCAN_IN_IDLE is 1 (the two-stage derivative's sign-off configuration and figure scripts set it), the scan
    # inputs are held at 0 in func. They carry no data there: each reaches only the SI input of its chain's first flop
    # (scripts/scan_in_cone checks the final netlist), which scan_en, held at 0 above, deselects. The derivative's
    # chain heads lie in the west strip, up to 56 ps after the mean core arrival, so timed from the ports they would
    # be held to the port registers' window for paths that do not exist in func. Release 1.0 keeps them timed, and
    # so does the derivative's flow, whose func repair with scan_en free gives the heads their shift-mode hold.
    if {([info exists ::SCAN_IN_IDLE] && $::SCAN_IN_IDLE eq "1") ||
        ([info exists ::env(SCAN_IN_IDLE)] && $::env(SCAN_IN_IDLE) eq "1")} {
        # The scan inputs reach only SI inputs, which scan_en deselects in func.
        set_case_analysis 0 [get_ports scan_in*]
    }
    set scan_inputs [get_ports scan_in*]
    if {$scan_free} {
        set scan_inputs [get_ports {scan_in* scan_en}]
    }
    set_input_delay {*}$core_outside -max 400 $scan_inputs
    set_input_delay {*}$core_outside -min 0 $scan_inputs
    set_output_delay {*}$core_outside -max 400 [get_ports scan_out*]
    set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
} else {
    set scan_outside [at_mean_arrival scan_clk]

    # Every port in shift
    set shift_inputs [get_ports {lane*_data* lane*_start m_axis_tready s_axil_awaddr* s_axil_awvalid s_axil_wdata*
                                 s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready
                                 scan_in*}]
    set_input_delay {*}$scan_outside -max 3000 $shift_inputs
    set_input_delay {*}$scan_outside -min 0 $shift_inputs
    set_output_delay {*}$scan_outside -max 3000 [all_outputs]
    set_output_delay {*}$scan_outside -min 0 [all_outputs]
}

# Resets
# Both resets assert asynchronously and release through two-flop synchronizers, which absorb any arrival, so the raw
# ports carry no clocked input delay. A bound of 800 ps on their spread across the die takes the place of recovery
# and removal checks.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]

# Lane crossings
if {$mode eq "func"} {
    # The strobes run at the core clock's rate with an unknown phase. Each lane's Gray write pointer and its reset
    # status enter the core domain through two-flop synchronizers, and its FIFO words are read only behind the
    # synchronized pointer, at least three core cycles after they were written. One core period bounds the skew of
    # the pointer bits well inside a strobe period and keeps each word ahead of its pointer. Hold has no meaning here.
    # The bench runs jitter (random one-cycle synchronizer slips) and skew (lanes two bit times apart) check every
    # block that crosses here bit for bit.
    set strobes [get_clocks {lane0_strobe lane1_strobe lane2_strobe}]
    set synchronizers [get_cells -hierarchical {*u_write_pointer_sync?first_stage* *u_lane_reset_sync?first_stage*}]
    set fifo_words [get_cells -hierarchical *u_lane*u_fifo?entry*]
    set_max_delay 888.89 -ignore_clock_latency -from $strobes -to $synchronizers
    set_false_path -hold -from $strobes -to $synchronizers
    set_max_delay 888.89 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
    set_false_path -hold -from $fifo_words -to [get_clocks core_clk]
}

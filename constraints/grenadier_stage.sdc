# Cancellation stage constraints in ps and fF: SIGNOFF_MODE, else SDC_MODE, selects func (default) or shift

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "grenadier_stage.sdc: unknown mode $mode"
}

# Clock
if {$mode eq "func"} {
    set clock_name core_clk
    create_clock -name core_clk -period 888.89 [get_ports core_clk]
} else {
    set clock_name scan_clk
    create_clock -name scan_clk -period 10000 [get_ports core_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
# Outside sign-off the flow may set SDC_SCAN_FREE=1 to leave scan_en free in func, so that its repair also sees the
# hold of the scan paths, which shift mode alone times.
set scan_free [expr {$mode eq "func" && ![info exists ::SIGNOFF_MODE] && [info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE) eq "1"}]
if {$mode eq "shift"} {
    # Shift mode holds scan_en high, so every flop captures its SI input.
    set_case_analysis 1 [get_ports scan_en]
} elseif {!$scan_free} {
    # Functional mode holds scan_en low, so every flop captures its D input.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# SDC_VIEWS=1 leaves the clock port undriven while the timing views are written, because write_timing_model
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
# The register files have a typical view only, so they carry twice the derate of the cells.
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]
if {$mode eq "func"} {
    set input_max 400
    set output_max 400
} else {
    set input_max 3000
    set output_max 3000
}

# Block inputs and outputs
# Every input is registered at the pin and every output comes from a flop, so a boundary path runs from a flop at
# one level to a flop at the other. Of the 859 ps left after uncertainty, 400 ps go to the top (its clock-to-output
# and wire on the way in, its wire and setup on the way out) and about 459 ps stay with the stage. The minimum of 0
# gives the top's flop no credit, so the stage meets hold at its pins alone.
set block_inputs [get_ports {core_rst_n in_valid in_start in_data* rep_data* cfg_band_lo* cfg_band_hi* cfg_scale*}]
set block_outputs [get_ports {out_valid out_start out_data*}]
set_input_delay {*}$outside -max $input_max $block_inputs
set_input_delay {*}$outside -min 0 $block_inputs
set_output_delay {*}$outside -max $output_max $block_outputs
set_output_delay {*}$outside -min 0 $block_outputs

# Scan ports
set scan_inputs [get_ports scan_in*]
if {$scan_free} {
    set scan_inputs [get_ports {scan_in* scan_en}]
}
set_input_delay {*}$outside -max $input_max $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

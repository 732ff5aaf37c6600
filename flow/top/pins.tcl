# Top pins: lanes west, stream east, control north, scan south

source $::env(FLOW_DIR)/load.tcl
open_previous_step

set die [[block] getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set middle [expr {$width / 2}]

# The core clock enters at the middle of the north edge, or, where the
# settings ask for it, midway between the stage blocks' clock pins, over the
# root that feeds their gates.
set clock_x $middle
if {[info exists clock_pin_between_stages] && $clock_pin_between_stages} {
  set stage_pin_x {}
  foreach inst [instances_of grenadier_stage] {
    set box [[$inst findITerm core_clk] getBBox]
    lappend stage_pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set clock_x [expr {([tcl::mathfunc::min {*}$stage_pin_x] + [tcl::mathfunc::max {*}$stage_pin_x]) / 2}]
  puts [format "core_clk pin midway between the stage clock pins at x %.3f um" $clock_x]
}

# Each lane takes a third of the west edge, lane 0 to the north, with its
# strobe between its data pins.
set lane_height [expr {($height - 2 * $core_margin) / 3}]
foreach lane {0 1 2} {
  set top [expr {$height - $core_margin - $lane * $lane_height}]
  set bottom [expr {$top - $lane_height}]
  set pins [list lane${lane}_start lane${lane}_data\[3\] lane${lane}_data\[2\] \
    lane${lane}_strobe lane${lane}_data\[1\] lane${lane}_data\[0\]]
  set_io_pin_constraint -pin_names [lreverse $pins] -region left:$bottom-$top -group -order
}

# Stream on the east edge level with the last stage's output pins, so that
# the output unit packs into the corner between them and its clock leaves
# stay short
set last_stage ""
foreach inst [instances_of grenadier_stage] {
  if {$last_stage eq "" || [[$inst getBBox] xMax] > [[$last_stage getBBox] xMax]} {
    set last_stage $inst
  }
}
if {$last_stage eq ""} {
  error "no stage block"
}
set output_y {}
foreach iterm [$last_stage getITerms] {
  if {[string match out_* [[$iterm getMTerm] getName]]} {
    set box [$iterm getBBox]
    lappend output_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $output_y] == 0} {
  error "no output pins on [$last_stage getName]"
}
set output_middle [expr {([tcl::mathfunc::min {*}$output_y] + [tcl::mathfunc::max {*}$output_y]) / 2}]
set stream_half 10.0
set stream_top [expr {min($output_middle + $stream_half, $height - $core_margin)}]
set stream_bottom [expr {$stream_top - 2 * $stream_half}]
set stream {}
foreach base {m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tready} {
  lappend stream {*}[port_names $base]
}
set_io_pin_constraint -pin_names $stream -region right:$stream_bottom-$stream_top -group -order

# Write channel and resets west of the core clock, read channel east of it
set write_side {}
foreach base {core_rst_n ctrl_rst_n ctrl_clk s_axil_awaddr s_axil_awvalid s_axil_awready
              s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_wready
              s_axil_bresp s_axil_bvalid s_axil_bready} {
  lappend write_side {*}[port_names $base]
}
set read_side {}
foreach base {s_axil_araddr s_axil_arvalid s_axil_arready
              s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready} {
  lappend read_side {*}[port_names $base]
}
set_io_pin_constraint -pin_names $write_side -region top:[expr {0.15 * $width}]-[expr {$clock_x - 2}] -group -order
set_io_pin_constraint -pin_names $read_side -region top:[expr {$clock_x + 2}]-[expr {0.85 * $width}] -group -order

# Scan inputs under the west half of the stage row, outputs under its east
# half, where the chains leave the last stage
set scan_inputs [concat [port_names scan_en] [port_names scan_in]]
set_io_pin_constraint -pin_names $scan_inputs -region bottom:[expr {0.1 * $width}]-[expr {$middle - 2}] -group -order
set_io_pin_constraint -pin_names [port_names scan_out] -region bottom:[expr {$middle + 2}]-[expr {0.9 * $width}] -group -order

# Core clock on the north edge, over its root
set pin_width [microns [[[ord::get_db_tech] findLayer $pin_layer_vertical] getWidth]]
place_pin -pin_name core_clk -layer $pin_layer_vertical \
  -location [list $clock_x $height] -pin_size [list $pin_width [expr {4 * $pin_width}]] \
  -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks

save_step

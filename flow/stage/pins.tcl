# Stage block pins by side, clear of the macro columns

source $::env(FLOW_DIR)/load.tcl
open_previous_step

set die [[block] getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# extent of each macro column, with its keep-out
set column_top {west 0 east 0}
set west_end 0
set east_start $die_width
foreach inst [instances_of fakeregfile_*] {
  set box [$inst getBBox]
  set side [expr {[microns [$box xMin]] < $die_width / 2 ? "west" : "east"}]
  set top [expr {[microns [$box yMax]] + $macro_halo}]
  if {$top > [dict get $column_top $side]} {
    dict set column_top $side $top
  }
  if {$side eq "west"} {
    set west_end [expr {max($west_end, [microns [$box xMax]] + $macro_halo)}]
  } else {
    set east_start [expr {min($east_start, [microns [$box xMin]] - $macro_halo)}]
  }
}

proc side_ports {side} {
  set names {}
  foreach {base port_side} $::pin_sides {
    if {$port_side eq $side && $base ne "core_clk"} {
      lappend names {*}[port_names $base]
    }
  }
  return $names
}

# Inputs above the FFT column and outputs above the IFFT column, in bus order
set west_bottom [dict get $column_top west]
set east_bottom [dict get $column_top east]
set top [expr {$die_height - $core_margin}]
set_io_pin_constraint -pin_names [side_ports west] -region left:$west_bottom-$top -group -order
set_io_pin_constraint -pin_names [side_ports east] -region right:$east_bottom-$top -group -order

# Configuration on the north edge over the FFT's end of the block, near the
# top's block records
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [side_ports north] -region top:$west_end-[expr {$west_end + $die_width / 4}] -group -order

# Scan pins between the macro columns on the south edge
set scan_inputs [concat [port_names scan_en] [port_names scan_in]]
set_io_pin_constraint -pin_names $scan_inputs -region bottom:$west_end-$middle -group -order
set_io_pin_constraint -pin_names [port_names scan_out] -region bottom:$middle-$east_start -group -order

# Clock at the middle of the north edge, under the root gate at the top level
set width [microns [[[ord::get_db_tech] findLayer $pin_layer_vertical] getWidth]]
place_pin -pin_name core_clk -layer $pin_layer_vertical \
  -location [list $middle $die_height] -pin_size [list $width [expr {4 * $width}]] \
  -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks

save_step

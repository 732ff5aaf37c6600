# Stage block outline from the synthesized cell area

source $::env(FLOW_DIR)/load.tcl
open_netlist

# Synthesis buffers go before the area is taken; placement repair puts back
# only those that the layout needs.
remove_buffers
lassign [netlist_area] cell_area macro_area

# Core of a fixed height, which the top's channels set, and a width on the
# site grid for the planned utilization
set row_height 0.27
set site_width 0.054
set height [expr {$core_rows * $row_height}]
set width [round_up [expr {($cell_area + $macro_area) / $core_utilization / $height}] $site_width]
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
if {$die_height > $max_die_height} {
  error [format "die %.2f um tall, more than the %.2f um that the top's channels allow" $die_height $max_die_height]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform_dir/openRoad/make_tracks.tcl

eliminate_dead_logic
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

write_report floorplan.txt [format "cell_area_um2 %.1f (scan flops counted)\nmacro_area_um2 %.1f\ncore_um %.2f x %.2f\ndie_um %.2f x %.2f\nstart_utilization %.3f" \
  $cell_area $macro_area $width $height $die_width $die_height [expr {($cell_area + $macro_area) / ($width * $height)}]]

save_step

# Stage block outline from the synthesized cell area

source $::env(FLOW_DIR)/load.tcl
open_netlist

# Synthesis buffers go before the area is taken; placement repair puts back
# only those that the layout needs.
remove_buffers
lassign [netlist_area] cell_area macro_area

# square core on the row and site grid
set row_height 0.27
set side [round_up [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}] $row_height]
set die [expr {$side + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die $die] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $side}] [expr {$core_margin + $side}]]
source $platform_dir/openRoad/make_tracks.tcl

eliminate_dead_logic
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

write_report floorplan.txt [format "cell_area_um2 %.1f (scan flops counted)\nmacro_area_um2 %.1f\ncore_um %.2f x %.2f\ndie_um %.2f x %.2f\nstart_utilization %.3f" \
  $cell_area $macro_area $side $side $die $die [expr {($cell_area + $macro_area) / ($side * $side)}]]

save_step

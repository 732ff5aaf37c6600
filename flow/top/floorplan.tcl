# Top outline from the cell area of every level and the macros of both levels

source $::env(FLOW_DIR)/load.tcl
open_netlist

# Synthesis buffers go before the area is taken; placement repair puts back
# only those that the layout needs.
remove_buffers
lassign [netlist_area] cell_area macro_area

# The stage blocks count by the cells and macros they hold, from their own
# placed run, not by their outline.
set stage_report [open $::env(STAGE_UTILIZATION) r]
set stage_figures [dict create {*}[read $stage_report]]
close $stage_report
set stage_cells [dict get $stage_figures cell_area_um2]
set stage_macros [dict get $stage_figures macro_area_um2]

set stages [instances_of grenadier_stage]
if {[llength $stages] == 0} {
  error "no grenadier_stage instance in the netlist"
}
set stage_master [[lindex $stages 0] getMaster]
set stage_width [microns [$stage_master getWidth]]
set stage_height [microns [$stage_master getHeight]]
set stage_count [llength $stages]
set replay_master [[ord::get_db] findMaster fakeram_256x64]
set replay_width [microns [$replay_master getWidth]]
set replay_height [microns [$replay_master getHeight]]

set sram_area [expr {$macro_area - $stage_count * [master_area $stage_master]}]
set filled [expr {$cell_area + $sram_area + $stage_count * ($stage_cells + $stage_macros)}]

# 2:1 core at the target utilization, grown only where the strips, the
# blocks and their channels need more. One row of slack lets the blocks sit
# on the row grid with the full channel on both sides.
set row_height 0.27
set site_width 0.054
set height [expr {sqrt($filled / $core_utilization * $core_aspect)}]
set fit_width [expr {$lane_strip + $replay_width + 2 * $macro_halo + $reader_strip \
  + $stage_count * ($stage_width + 2 * $block_halo) + ($stage_count - 1) * $stage_gap + $output_strip}]
set fit_height [expr {max($stage_height + 2 * $channel_min + $row_height, 2 * $replay_height + $macro_gap + 2 * $macro_halo)}]
set height [round_up [expr {max($height, $fit_height, $fit_width * $core_aspect)}] $row_height]
set width [round_up [expr {$height / $core_aspect}] $site_width]

set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform_dir/openRoad/make_tracks.tcl

eliminate_dead_logic
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

write_report floorplan.txt [format "top_cell_area_um2 %.1f (scan flops counted)\nreplay_macro_area_um2 %.1f\nstage_cell_area_um2 %.1f x %d\nstage_macro_area_um2 %.1f x %d\nstage_block_um %.2f x %.2f\nutilization_core_um %.2f x %.2f\nfit_core_um %.2f x %.2f\ncore_um %.2f x %.2f\ndie_um %.2f x %.2f\nstart_utilization %.3f" \
  $cell_area $sram_area $stage_cells $stage_count $stage_macros $stage_count \
  $stage_width $stage_height [expr {sqrt($filled / $core_utilization / $core_aspect)}] [expr {sqrt($filled / $core_utilization * $core_aspect)}] \
  $fit_width $fit_height $width $height $die_width $die_height [expr {$filled / ($width * $height)}]]

save_step

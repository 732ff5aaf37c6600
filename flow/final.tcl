# Fill, final checks, database, netlist and GDS of either level

source $::env(FLOW_DIR)/load.tcl

set ::clock_tree_built 1
open_previous_step
set_propagated_clock [all_clocks]

# Fill
# Plain fillers only, since decaps added after routing can break spacing to
# wires. Each threshold flavour fills next to its own implant.
set fillers {}
foreach tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect

# Checks
# Each stops the step on a violation, an unrouted net or a loose supply.
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
if {![grt::have_detailed_route [block]]} {
  error "the database holds no detailed route"
}
set reports $level_dir/reports
check_antennas -report_file $reports/final_antennas.txt
report_design_area

# Database, DEF and netlist
# They are written before any extraction, which would drop the router's patches.
set final_dir $level_dir/$step
file mkdir $final_dir
write_def $final_dir/final.def
write_verilog $final_dir/final.v
save_step

# GDS
# The technology file names its LEFs relative to the DEF's folder, or KLayout
# streams the wires without their vias. At the top the stage block comes from
# its own GDS. The SRAMs and register files have no layout and stay as empty
# cells, which the sign-off decks treat as black boxes.
set flow_home [file dirname [file dirname $platform_dir]]
exec python3 $flow_home/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $final_dir/klayout.lyt \
  --lef-files {*}$lef_files \
  --reference-dir $final_dir
set cell_gds {}
foreach tag {L R SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
if {[llength [instances_of grenadier_stage]] > 0} {
  if {![info exists ::env(STAGE_GDS)] || ![file readable $::env(STAGE_GDS)]} {
    error "the stage block's GDS (STAGE_GDS) is not readable"
  }
  lappend cell_gds $::env(STAGE_GDS)
}
exec env GDS_ALLOW_EMPTY=fake.* timeout 20m klayout -zz \
  -rd design_name=$::env(DESIGN) \
  -rd in_def=$final_dir/final.def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$final_dir/final.gds \
  -rd tech_file=$final_dir/klayout.lyt \
  -rd layer_map= \
  -r $flow_home/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $final_dir/final.gds]} {
  error "KLayout wrote no GDS"
}

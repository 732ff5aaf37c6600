# Top power grid: rails on M1 and M2, straps on M5 to M7, M8 and M9 across the die

source $::env(FLOW_DIR)/load.tcl
open_previous_step

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps at each stage block's centre line
# Sign-off draws each block's current from the middle of every one of its M6
# supply pins, about 3 mA a pin. With the straps 5 um away that middle stood
# 3.5% down. A VSS and a VDD strap on M7 now meet at the centre line of each
# block, at the widest M7 that the rules allow, and M8 runs twice as dense,
# which brings it to about 1.1%.
# With two blocks the pitch is stretched or shrunk from 10.8 um until the
# second block's centre line lies a whole number of pitches from the first,
# so that one strap pair meets each of them.
set strap_width 0.608
set strap_spacing 0.128
set strap_pitch 10.8
set stage_centres {}
foreach stage [instances_of grenadier_stage] {
  set stage_box [$stage getBBox]
  lappend stage_centres [expr {([$stage_box xMin] + [$stage_box xMax]) / 2000.0}]
}
set stage_centres [lsort -real $stage_centres]
set stage_centre [lindex $stage_centres 0]
if {[llength $stage_centres] > 1} {
  set spread [expr {[lindex $stage_centres end] - $stage_centre}]
  set strap_pitch [format %.3f [expr {$spread / max(1, round($spread / $strap_pitch))}]]
}
set core_left [expr {[[[block] getCoreArea] xMin] / 1000.0}]
set strap_offset [format %.3f [expr {fmod($stage_centre - ($strap_width + $strap_spacing) / 2.0 - $core_left, $strap_pitch)}]]
puts "M7 straps at pitch $strap_pitch and offset $strap_offset, centre lines of the stage blocks at $stage_centres"
foreach centre $stage_centres {
  set miss [expr {fmod($centre - $core_left - $strap_offset - ($strap_width + $strap_spacing) / 2.0, $strap_pitch)}]
  set miss [expr {min(abs($miss), abs($strap_pitch - abs($miss)))}]
  if {$miss > 0.05} {
    error [format "stage block centre line at %.3f um is %.3f um from its strap pair" $centre $miss]
  }
}

# The M7 straps run over the stage blocks and meet their M6 pins. pdngen's
# default via arrays between M6 and M7 and between M8 and M9 break the cut
# spacing rules of the kit, hence the cut pitches.
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# replay macros: their M4 rails meet the M5 straps
define_pdn_grid -name replay -voltage_domains CORE -macro \
  -cells fakeram_256x64 -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid replay -layers {M4 M5}

# stage blocks: their M6 pins meet the M7 straps
define_pdn_grid -name stages -voltage_domains CORE -macro \
  -cells grenadier_stage -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid stages -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

save_step

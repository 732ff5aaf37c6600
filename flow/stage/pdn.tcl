# Stage block power grid: rails on M1 and M2, straps on M5 and M6, block pins on M6

source $::env(FLOW_DIR)/load.tcl
open_previous_step

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name stage -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid stage -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid stage -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# At 62.6 mW (4.6 W/mm2) a 5.4 um strap pitch dropped 1.2%; the block's share is 0.5%, so both strap
# layers run at half that pitch.
add_pdn_stripe -grid stage -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid stage -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid stage -layers {M1 M2}
add_pdn_connect -grid stage -layers {M2 M5}
add_pdn_connect -grid stage -layers {M5 M6}

# delay-line macros: their M4 rails meet the M5 straps
define_pdn_grid -name delay_lines -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo [lrepeat 4 $macro_halo]
# Each register file draws 1.5 mW through 19 thin M4 rails per supply, so M5 straps cross them every
# 1.08 um rather than at the core pitch.
add_pdn_stripe -grid delay_lines -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid delay_lines -layers {M4 M5}
add_pdn_connect -grid delay_lines -layers {M5 M6}

pdngen

save_step

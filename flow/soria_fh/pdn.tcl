# =============================================================================
# pdn.tcl : top power grid, rails to M9, banks joined on M7
# =============================================================================

source flow/common.tcl

open_stage 2_floorplan

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top's own rows, M7 over the whole die, M8 and M9
# for power alone with the supply pins on M9
# Cut pitches on the M6 to M7 and M8 to M9 vias keep their cuts apart by the
# deck's spacing, which the default arrays break.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.2
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.64  -pitch 10.8 -offset 2.4
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.8
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.8
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Banks, reached through their M6 straps
define_pdn_grid -name banks -macro -cells soria_bank -voltage_domains CORE -halo 1.0
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn

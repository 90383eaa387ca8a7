# =============================================================================
# pdn.tcl : bank power grid, rails to M6 pins
# =============================================================================

source flow/common.tcl

open_stage 2_floorplan

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the bank's supply pins on M6
# The M5 straps also cross the SRAMs, where they land on the macros' M4
# supply stripes. The top reaches the M6 straps from its M7 grid.
define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# SRAM supply stripes
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn

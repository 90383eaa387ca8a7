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

# Bump grid
# Bumps stand on a 40 um square grid centred on the die, VDD where the column
# and row numbers add to an even number. Each bump centre keeps 5 um from the
# die edge.
set block       [ord::get_db_block]
set die         [$block getDieArea]
set die_width   [ord::dbu_to_microns [$die dx]]
set die_height  [ord::dbu_to_microns [$die dy]]
set bump_pitch  40.0
set bump_edge   5.0
set columns     [expr {int(($die_width - 2 * $bump_edge) / $bump_pitch) + 1}]
set rows        [expr {int(($die_height - 2 * $bump_edge) / $bump_pitch) + 1}]
set first_x     [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y     [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

# M8 and M9 pairs
# A pair of straps runs along each bump row on M8 and each bump column on M9,
# VDD on the south or west side of the line and VSS on the other. Under each
# bump its own net's M9 and M8 straps cross, which is its feed point. The
# straps are as wide as M8 allows, and M7 runs at the pitch of the M5 and M6
# straps, which keeps the drop from the bumps to the banks' pins and the
# spine's cells within the top's share.
set strap_width  2.0
set strap_gap    1.6
set strap_offset [expr {($strap_width + $strap_gap) / 2.0}]

# Rails and straps of the top's own rows, M7 over the whole die, M8 and M9
# for power alone with the supply pins on M9
# Cut pitches on the M6 to M7 and M8 to M9 vias keep their cuts apart by the
# deck's spacing, which the default arrays break.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.2
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.64  -pitch 5.4  -offset 2.4
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_gap -pitch $bump_pitch \
  -offset [expr {$first_y - $strap_offset}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_gap -pitch $bump_pitch \
  -offset [expr {$first_x - $strap_offset}] -starts_with POWER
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

# Bumps and their feed points, where the straps of their own net cross
set report [open $reports/bumps.rpt w]
puts $report [format "%-4s %6s %4s %9s %9s" net column row x y]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    if {($column + $row) % 2 == 0} {
      puts $report [format "%-4s %6d %4d %9.3f %9.3f" VDD $column $row [expr {$x - $strap_offset}] [expr {$y - $strap_offset}]]
    } else {
      puts $report [format "%-4s %6d %4d %9.3f %9.3f" VSS $column $row [expr {$x + $strap_offset}] [expr {$y + $strap_offset}]]
    }
  }
}
close $report

save_stage 3_pdn

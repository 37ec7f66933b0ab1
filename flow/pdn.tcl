# Block power grid: Metal1 rails, Metal5 and TopMetal1 straps
# TopMetal2 is the chip's and stays empty. The keep-out obstructions stop
# every strap at its edge.

source $::env(FLOW_DIR)/geometry.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [keepout_box] keepout_x1 keepout_y1

# Supply connections
# Both SRAM supplies, periphery and array, come from VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps on a regular pitch, with the few pairs just short of the keep-out
# at twice the width and on the same centres. The macros next to the
# keep-out draw their current round its edge. Offsets are to the centre of
# the first strap of a pair, counted from the core edge in microns.
proc add_straps {grid layer width pitch offset extend keepout_edge} {
  set reach 3
  set extra [expr {$extend ? "-extend_to_boundary" : ""}]
  set last [expr {int(floor(($keepout_edge - $offset - $pitch / 2 - $width) / $pitch))}]
  set first [expr {$last - $reach + 1}]
  add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] \
    -offset $offset -number_of_straps $first {*}$extra
  add_pdn_stripe -grid $grid -layer $layer -width [expr {2 * $width}] -pitch $pitch \
    -spacing [expr {$pitch / 2 - 2 * $width}] -offset [expr {$offset + $first * $pitch}] -number_of_straps $reach {*}$extra
  add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] \
    -offset [expr {$offset + ($last + 1) * $pitch}] {*}$extra
}

# Core grid: rails and TopMetal1
# Current enters only at ten taps on the north and south edges. The
# TopMetal1 straps carry it north and south, and the rails take it from
# them through stacked vias.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_straps core TopMetal1 8.0 50.0 10.0 1 [$block dbuToMicrons [expr {$keepout_x1 - [$core xMin]}]]
# Each stack is held to four cuts across the strap. A stack as wide as the
# strap (19 cuts) takes Metal2 to Metal4 at every rail under it, so a third
# of the vertical tracks could not pass a row, and the detailed router's
# markers gathered there. Four Via1 cuts carry 1.6 mA, more than the two
# rail ends that meet at a stack (0.44 mA each at Metal1's limit).
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# Lateral grid: Metal5
# Metal5 spreads the current east and west to the TopMetal1 straps that
# have no tap, and crosses the SRAM supply pins. It is a grid of its own,
# because in the core grid pdngen expects the rails to meet the next strap
# layer up and reports every street as an unrepairable channel.
define_pdn_grid -name lateral -voltage_domains CORE
add_straps lateral Metal5 3.0 30.0 6.0 0 [$block dbuToMicrons [expr {$keepout_y1 - [$core yMin]}]]
add_pdn_connect -grid lateral -layers {Metal5 TopMetal1}

# SRAM supply pins
# VDD!, VDDARRAY! and VSS! run upright on Metal4 and meet the Metal5 straps
# that cross the macro. At a 30 um pitch every supply band of the macro,
# the 39 um periphery band with only VDD! included, has a strap of its net.
define_pdn_grid -name sram -macro -grid_over_pg_pins -cells {RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
add_pdn_connect -grid sram -layers {Metal4 Metal5}

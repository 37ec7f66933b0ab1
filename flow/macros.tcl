# SRAM placement from the data flow
# Every macro's pins lie on its bottom edge in R0, so MX turns them up. Rows
# face each other in pairs across a street, where the logic that drives and
# reads them sits.

source $::env(FLOW_DIR)/geometry.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [core_site]
set row_height [$site getHeight]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
lassign [keepout_box] keepout_x1 keepout_y1

# Find one macro by its master and a pattern on its instance name
# Names are matched without the escapes that the database keeps before brackets.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set payload RM_IHPSG13_1P_512x64_c2_bm_bist
set state RM_IHPSG13_1P_256x64_c2_bm_bist
set links RM_IHPSG13_1P_512x16_c2_bm_bist
set bank_width [[[ord::get_db] findMaster $payload] getWidth]
set bank_height [[[ord::get_db] findMaster $payload] getHeight]
set state_height [[[ord::get_db] findMaster $state] getHeight]
set link_width [[[ord::get_db] findMaster $links] getWidth]

# Payload array
# Four rows of two banks, flush with the south and north core edges. Banks
# 0 to 3 face the lower street and banks 4 to 7 the upper one. Rows 2 and 3
# stand back to back with two rows between them.
lassign [payload_columns] west_column east_column
set back_gap [expr {2 * $row_height}]
set street [expr {([$core dy] - 4 * $bank_height - $back_gap) / 2}]
set row_y [list [$core yMin] \
  [snap_to_grid [expr {[$core yMin] + $bank_height + $street}] [$core yMin] $row_height]]
lappend row_y [snap_to_grid [expr {[lindex $row_y 1] + $bank_height + $back_gap}] [$core yMin] $row_height ceil]
lappend row_y [snap_to_grid [expr {[$core yMax] - $bank_height}] [$core yMin] $row_height floor]
set row_orient {MX R0 MX R0}

for {set bank 0} {$bank < 8} {incr bank} {
  set row [expr {$bank / 2}]
  set x [expr {$bank % 2 ? $east_column : $west_column}]
  set inst [find_macro $payload "*g_slice\\\[$bank\\\]*"]
  place_at $inst $x [lindex $row_y $row] [lindex $row_orient $row]
}

# East region, south of the keep-out
# The two reorder-slot banks face the lower window street, the window and
# extractor state face the upper one. A band along the south edge is left for
# the register file, the test access port and the BIST sequencer beside
# their pins, and a strip on the east for the extractor's output side.
set stack_x $keepout_x1
set stack_top [expr {$keepout_y1 - 2 * $halo}]
set free [expr {$stack_top - [$core yMin] - 2 * $bank_height - $back_gap - 2 * $state_height}]
set band [expr {$free / 5}]
set window_street [expr {2 * $free / 5}]

set y [snap_to_grid [expr {[$core yMin] + $band}] [$core yMin] $row_height]
place_at [find_macro $payload "*u_slot_ram0*"] $stack_x $y MX
set y [snap_to_grid [expr {$y + $bank_height + $window_street}] [$core yMin] $row_height]
place_at [find_macro $payload "*u_slot_ram1*"] $stack_x $y R0
set y [snap_to_grid [expr {$y + $bank_height + $back_gap}] [$core yMin] $row_height ceil]
place_at [find_macro $state "*u_window*u_state_ram*"] $stack_x $y MX
set y [snap_to_grid [expr {$stack_top - $state_height}] [$core yMin] $row_height floor]
place_at [find_macro $state "*u_extractor*u_state_ram*"] $stack_x $y R0

# Link memory
# The east region is too narrow for it beside the stack, so it stands at the
# foot of the read-data strip, next to payload row 1, with its pins up
# towards the buffer manager. The lower street's read data passes above it.
set link_x [snap_to_grid [expr {$east_column + $bank_width + 2 * $halo}] [$core xMin] [$site getWidth] ceil]
if {$link_x + $link_width + 2 * $halo > $keepout_x1} {
  error "the read-data strip is too narrow for the link memory"
}
place_at [find_macro $links "*u_link_ram*"] $link_x [$core yMin] MX

# Array channel
# Between the two middle rows, the gap between the columns is the only way
# across the middle of the array, so it is kept for wires. With cells in it,
# global routing overflowed there in run full1.
set channel_x1 [expr {$west_column + $bank_width + $halo}]
set channel_x2 [expr {$east_column - $halo}]
odb::dbBlockage_create $block $channel_x1 [lindex $row_y 1] $channel_x2 [expr {[lindex $row_y 2] + $bank_height}]

# Keep-out edges
# A global-routing tile that the keep-out cuts has no room left, and the
# router could not move wires off the pins of cells placed in such tiles at
# the keep-out's southwest corner (run s15). A strip one tile wide (7.2 um)
# along its west and south edges holds no cells, and neither does the pocket
# between the extractor's state memory and the keep-out.
set tile [expr {round(7.2 * $dbu)}]
set die [$block getDieArea]
odb::dbBlockage_create $block [expr {$keepout_x1 - $tile}] [expr {$keepout_y1 - $tile}] [$die xMax] $keepout_y1
odb::dbBlockage_create $block [expr {$keepout_x1 - $tile}] $keepout_y1 $keepout_x1 [$die yMax]
set pocket [[find_macro $state "*u_extractor*u_state_ram*"] getBBox]
odb::dbBlockage_create $block [expr {[$pocket xMin] - $halo}] [$pocket yMax] [expr {[$pocket xMax] + $halo}] $keepout_y1

# Halos
# Rows are cut MACRO_HALO around each macro. That keeps the pin edges clear
# for routing and still leaves the hold cells of the SRAM inputs close by.
# Row pieces under 20 um between macros are dropped, because no strap
# crosses them and the grid could not reach their rails.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 20

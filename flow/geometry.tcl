# Floorplan geometry shared by the floorplan, pin, macro and grid scripts
# Every box is in database units and lies on whole sites and rows of the core.

proc snap_to_grid {value origin pitch {rounding round}} {
  set steps [tcl::mathfunc::$rounding [expr {double($value - $origin) / $pitch}]]
  return [expr {$origin + int($steps) * $pitch}]
}

proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no CoreSite in the loaded libraries"
}

# Northeast keep-out, a fraction of the die's width and height
proc keepout_box {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set site [core_site]
  set x [expr {[$die xMax] - $::env(KEEPOUT_WIDTH_FRACTION) * [$die dx]}]
  set y [expr {[$die yMax] - $::env(KEEPOUT_HEIGHT_FRACTION) * [$die dy]}]
  return [list [snap_to_grid $x [$core xMin] [$site getWidth]] \
    [snap_to_grid $y [$core yMin] [$site getHeight]] [$die xMax] [$die yMax]]
}

# Left edges of the two payload columns
# The array sits west of the keep-out. What is left of the width beside it is
# shared between the parser strip on the west and the read-data strip on the
# east, which gets at least ARRAY_STRIP_WIDTH.
proc payload_columns {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [core_site]
  set bank_width [[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth]
  set gap [expr {round($::env(PAYLOAD_COLUMN_GAP) * $dbu)}]
  set keepout_x [lindex [keepout_box] 0]
  set spare [expr {$keepout_x - [$core xMin] - 2 * $bank_width - $gap}]
  set east_strip [expr {max(round($::env(ARRAY_STRIP_WIDTH) * $dbu), $spare / 2)}]
  if {$east_strip > $spare} {
    error "the payload array does not fit west of the keep-out"
  }
  set west [snap_to_grid [expr {[$core xMin] + $spare - $east_strip}] [$core xMin] [$site getWidth] floor]
  set east [snap_to_grid [expr {$west + $bank_width + $gap}] [$core xMin] [$site getWidth] ceil]
  return [list $west $east]
}

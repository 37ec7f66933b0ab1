# After global placement: cells off the keep-out, shared ties, then the scan
# chains

source $::env(FLOW_DIR)/geometry.tcl
set block [ord::get_db_block]
lassign [keepout_box] keepout_x1 keepout_y1

# Cells off the keep-out
# Global placement only spreads density, so a few cells end up across the
# keep-out's edge. Each moves to the nearer of its west and south edges, and
# detailed placement legalises it with the rest.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $keepout_x1 || [$box yMax] <= $keepout_y1} {
    continue
  }
  set west [expr {[$box xMax] - $keepout_x1}]
  set south [expr {[$box yMax] - $keepout_y1}]
  if {$west < $south} {
    $inst setLocation [expr {[$box xMin] - $west}] [$box yMin]
  } else {
    $inst setLocation [$box xMin] [expr {[$box yMin] - $south}]
  }
  incr moved
}
puts "Keep-out: $moved cells moved out"

source $::env(FLOW_DIR)/share_ties.tcl

source $::env(FLOW_DIR)/scan_stitch.tcl

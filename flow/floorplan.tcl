# Keep-out and scan flops, once the outline and rows exist

source $::env(FLOW_DIR)/geometry.tcl
set block [ord::get_db_block]
lassign [keepout_box] keepout_x1 keepout_y1 keepout_x2 keepout_y2

# Keep-out
# The chip's eFuse bank goes here, so it takes no cells, straps, routing or
# pins: a placement blockage, and an obstruction on every layer.
odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
  }
}

# Rows stop at the keep-out
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $keepout_y1 || [$box xMax] <= $keepout_x1} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($keepout_x1 - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

source $::env(FLOW_DIR)/scan_replace.tcl

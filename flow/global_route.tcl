# Global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Every layer gets more room than in placement. The two middle rows of
# payload banks block Metal2 to Metal4 over 392 um, so every vertical wire
# must cross them in the column gap or at the array's sides, and the clock
# trunks take two tracks there under their double-width rule. With the
# placement's adjustments (0.5 and 0.15 on Metal2 and Metal4) the tree
# database of run clone overflowed on 4,645 tiles over those banks, nearly
# all vertical. With 0.3 and 0.05 on the vertical layers alone, run s15 still
# had 8 tiles over at iteration 40, some of them horizontal at the corners of
# the east payload column; the trial on run clone's tree that also lowered
# Metal3 and Metal5 to 0.2 and 0.05 was down to 2 tiles by iteration 25.
# Raising Metal2 and Metal3 to 0.45 on run int4's tree (run route-trial)
# left about 160 tiles over from iteration 25 to 60, around the corners of
# the window memories and at the mouths of the column gap, and the router
# then took the trunk rule off a clock net (GRT-0273) to start again.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# No region adjustments are used. A region adjustment, even of 0, sets
# some edges inside the region to about 65,530 tracks (GRT-0113, GRT-0114),
# and global routing then takes them as free. On run int4's tree a band of
# 285 um across the streets, clear of every macro, gave 46 such edges
# spread along it, and one of 200 um square gave none.

# The repair after global routing ends with incremental routes, which ORFS
# calls without -allow_congestion. In run s17 the one after setup repair
# stopped the stage on its leftover overflow (GRT-0116), although the first
# route had none. Like the first route, the incremental ones now go on to
# detailed routing with what is left, and the global-routing item stays open
# with its count from the log.
if {[info procs ::usr_global_route_stock] eq ""} {
  rename ::global_route ::usr_global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::usr_global_route_stock {*}$args
  }
}

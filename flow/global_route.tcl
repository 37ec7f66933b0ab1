# Global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Every layer gets more room than in placement. The two middle rows of
# payload banks block Metal2 to Metal4 over 392 um, so every vertical wire
# must cross them in the column gap or at the array's sides. With the supply
# via stacks held to four cuts, the tree of run route-pdn routed without
# overflow at 0.30, 0.20, 0.05 and 0.05, but its detailed route left 39,224
# violations after the second pass, 90% of them on Metal2. At 0.65, 0.50,
# 0.15 and 0.15 the same tree still routes without overflow (extra
# iteration 20), with 36% less demand on Metal2 and the rest moved to
# Metal4 and Metal5 (run grt65).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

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

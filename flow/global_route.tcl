# Global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The vertical layers get more room than in placement. The two middle rows of
# payload banks block Metal2 to Metal4 over 392 um, so every vertical wire
# must cross them in the column gap or at the array's sides, and the clock
# trunks take two tracks there under their double-width rule. With the
# placement's adjustments (0.5 and 0.15 on Metal2 and Metal4) the tree
# database of run clone overflowed on 4,645 tiles over those banks, nearly
# all vertical, and with 0.3 and 0.05 it fell to 81 tiles by iteration 15.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15

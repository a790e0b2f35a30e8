# New wire of the metal fix's changed nets on the fix's layers, with
# laypnr's per-net layer range, while the session reaches higher so that a
# changed net keeps the wiring it already has there. Sourced by
# metal/route_fix.tcl, whose variables it reads.
set_net_routing -layers $bottom_layer-$top_layer [dict values $changed]

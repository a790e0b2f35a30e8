# Repair on the routed database with laypnr's routed repair, which
# reroutes, extracts again and takes back rounds that lose. Every gain is
# taken (-all_gains), since by default a miss judged too far to pay for new
# wires gets no round at all: the 1.1 ECO on the 1.0 layout with the
# one-channel cold list stayed 217 ps short, where one round closed it.
repair_routed_timing -all_gains -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

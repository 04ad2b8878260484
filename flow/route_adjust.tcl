# Routing room at global routing

# Give every layer more room than the placer was told, because routes that
# cross a macro row vertically have only the channels. Metal3 and Metal5
# get the most, for the extractors' step_class nets that cross the sweep
# area at 1,850 um.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0

# Route clock nets on Metal4 and Metal5. Metal2 and Metal3 have four and two
# and a half times the resistance of Metal4.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Repair setup here with no margin, because global routing parasitics read
# setup about 0.6 ns worse than extraction on this kit
set ::env(SETUP_SLACK_MARGIN) 0.0

# Bound the transition at 1.5 ns for repair from here on. The kit's 2.5 ns
# lets small cells drive long wires unflagged, and a bound of 1.0 ns added
# so many buffers that the incremental global route did not finish. Sign-off
# keeps the kit's limit.
set_max_transition 1.5 [current_design]

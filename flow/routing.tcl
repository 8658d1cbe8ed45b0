set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Over the SRAMs only TopMetal1 runs north-south, and the corridor and the channel mouths
# carry most of the vertical demand, so the vertical layers keep most of their tracks.
# With 0.65 on Metal2 the first global route left about 180 overflows there, with these
# settings 3 (run grt-b on the same tree).
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# TopMetal1's LEF pitch is 2.28 um, but its width and spacing are 1.64 um each, so two
# wires never take neighbouring tracks. Half its tracks are given to the global router:
# in flow-run11, with all of them, detailed routing stalled near 970 violations, 817 of
# them TopMetal1 shorts and spacing over the western banks, where signals cross the SRAMs.
set_global_routing_layer_adjustment TopMetal1 0.5

include = ["signoff/pct_evr.limits.toml", "signoff/pct_evr.common.toml", "signoff/pct_evr_counter_clear.swept.toml"]
design = "eco/counter_clear/design.json"

# Release 1.1: COUNTER_CLEAR, made as an ECO on the released routed database
[files]
synth = "build/flow/results/ihp-sg13g2/pct_evr/counter_clear/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/pct_evr/counter_clear/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/pct_evr/counter_clear/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/pct_evr/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 adds COUNTER_CLEAR to the released database of release 1.0.1 as an all-layer ECO; ports, pins, outline, the placed cells and the clock tree stay as released. The cells listed under except (signoff/pct_evr_counter_clear.swept.toml) are the released cones that the new ones replace, swept once they drove nothing"

# GOALS ON THE FROZEN FIGURES

# From the cones that flow/counter_clear_cones.py measured on the two syntheses before the
# first ECO run: 1,034 cells rebuild the 257 changed registers. A quarter more allows for
# repair buffers and antenna diodes, and the released cones that go are no larger than the
# new ones. No released cell moves. Each new or swept cell brings about one and a half nets
# to route again, and the router moves some neighbours.
[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "cells_removed"
max = 1300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3500

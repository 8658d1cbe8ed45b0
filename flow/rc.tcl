# Wire and via RC for the estimates at placement, clock tree and global route.
#
# The platform's values read the routed flow-run10 1.9 to 2.6 ns kinder than sign-off's
# extraction on the worst endpoints (runs/correlation.rst). Sign-off extracts with the
# technology LEF's via resistances (20 ohm a cut on Via1 to Via4, ten times the
# platform's) and scales the slow corner by 1.12, and the routed wires come out heavier
# still than their estimates. These values scale the platform's per-layer figures so
# that the estimate of the worst endpoints is at least as pessimistic as sign-off: by
# 1.5 for global route (per-layer values) and 1.35 for placement (the averages).

set route_scale 1.5
foreach {layer resistance capacitance} {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
} {
  set_layer_rc -layer $layer -resistance [expr {$resistance * $route_scale}] \
    -capacitance [expr {$capacitance * $route_scale}]
}

set place_scale 1.35
set_wire_rc -signal -resistance [expr {2.07259E-03 * $place_scale}] -capacitance [expr {1.73072E-04 * $place_scale}]
set_wire_rc -clock -resistance [expr {2.48603E-03 * $place_scale}] -capacitance [expr {1.44812E-04 * $place_scale}]

# VIAS

foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 20.0E-3
}
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3

include = ["signoff/pct_evr.limits.toml", "signoff/pct_evr.common.toml"]
design = "design.json"

# The newest release: the gated RTL with the port mends, laid out in the lp variant with spare cells
[files]
synth = "build/flow/results/ihp-sg13g2/pct_evr/lp/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/pct_evr/lp_eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/pct_evr/lp_eco/6_final.gds"

# POWER

# Release 1.1 draws 41.785 mW on the workload at the typical corner in hi (cc-run4). The
# re-implementation must save a tenth of it, at the same cycles per history, so that the
# saving is energy per history and not work left undone.
[[goal]]
figure = "power_mw"
max = 37.6

# MARGINS

# 1.2 keeps at least the hold margin of 1.0.1 at the fast corner, +0.047 ns.
[[goal]]
figure = "hold_slack_ns"
min = 0.047

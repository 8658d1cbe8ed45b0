include = ["signoff/pct_evr.limits.toml", "signoff/pct_evr.common.toml"]
design = "release/1.0.1/design.json"

# The variant judged: eco, the ECO on the routed database; base, the routed database
# itself (-D variant=base).
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/pct_evr/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/pct_evr/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/pct_evr/$variant/6_final.gds"

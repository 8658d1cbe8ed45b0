# pct_evr

pct_evr is the proton CT event reconstructor of the scanner's data-acquisition
chip. It takes hits from four tracker planes and one range-detector word per
proton, builds coincidences, picks the straightest front/rear track pairing,
converts the residual energy to water-equivalent path length (WEPL) and adds
each history into a ping-ponged sinogram that is drained over a 64-bit
stream. A 129-bit storage-link bus passes through on its own clock. It is one
flat IHP SG13G2 block with nine SRAMs, run at 100 MHz (hi), 50 MHz (lo) and
scan shift at 25 MHz, on one layout.

![flow-run4 after the clock tree](runs/pct_evr_cts.png)

The block is **not signed off**. flow-run10 (commit 9c31e3b) is the first
routed database and GDS: detailed routing clean at pass 8, no antenna
repair. Its sign-off run passed drc, lvs, ir, power, clocks, routing, rtl,
gatesim and equiv, and failed slack (setup -2.36 ns in hi, hold to -0.14 ns
on one scan input), electrical (scan_en unbuffered) and antenna (217 nets);
mutants, goals and record had not been judged when the pass stopped. Every
figure below names the run that made it. Open items stand
in `signoff/pending` and in `runs/first-pass.rst`.

**RTL freeze.** The RTL is frozen at commit f9508de, its last change; the
freeze is declared by the commit that adds this paragraph. Later RTL changes need
a reason from a report, a review or a failing test. The outline that the frozen
design gives at 52% utilization and 1.4:1 is stated in the plan (section
Outline): core 2,523.84 x 1,803.06 um, die 2,559.36 x 1,840.86 um (4.711 mm2).


## Targets

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles per history | 4.0 or less | 3.0 | bench workload, signoff run fn-s3 (commit 1e4d60e) |
| coverage, lines and branches | 90% each | 99.6%, 99.2% | fn-s3, and CI from commit 1e4d60e on |
| mutants caught (general, control) | 85%, 70% | 27 of 30, 16 of 20 | fn-s3 |
| setup and hold in hi at global route (5% OCV, both corners, global-route parasitics) | no violation | +0.002 ns, +0.002 ns | flow-run4 |
| global-route overflow | none | 0 | flow-run3, flow-run4 |
| routed database and GDS | exist | not reached: detailed routing of flow-run4 stalled near 1,000 violations (969 after pass 10, mostly Metal4 shorts) | flow-run4 |
| CORE insertion delay in hi, lo | 2.7 ns | 3.71 ns, 3.70 ns, missed (placement parasitics) | flow-run4 global-route database, `scripts/clock_report.tcl` |
| hi/lo difference at interface registers | 0.3 ns | 0.017 ns | flow-run4, as above |
| skew in hi, lo, shift | 0.6 ns | 1.30 ns each, missed | flow-run4, as above |
| scan chains | 8, balanced within 10% | 8 of 802 to 803 flops, 9 lockup latches | flow-run4 placement |
| scan shift through every chain | every chain shifts | pass on flow-run4's global-route netlist, and on the placed netlist in CI | `scripts/scan_shift.sh`, CI on commit 77e917f |
| clock switch phases and time | no phase under 4.5 ns, 16 CLK_OSC cycles | 4.81 ns, 12.93 cycles on the clock-tree netlist of flow-run3 with SDF cell delays; 5.0 ns, 13.0 cycles on the mux RTL | `scripts/switch_sim.sh`, commit d7514d6 |
| no unknown control output after reset | none | pass on flow-run4's global-route netlist | `scripts/xcheck.sh` |
| placed cells | about 31,000 | 37,010 (SCORE_LANES = 2) | ci-e26c4e9, missed |
| utilization, outline | 52%, 1.4:1 | outline 1.400; routed utilization not yet measured | flow-run4 |
| setup and hold in hi, lo, shift, signed off; IR drop; DRC; LVS | as the specification | not run | |

Runs and their records are in `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `pct_evr` |
| `tb/` | self-checking top-level testbench, eleven runs; `tests/scan`, `tests/xcheck` and `tests/switch` hold the netlist benches |
| `tests/model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes hi, lo and shift |
| `flow/` | ORFS configuration and the floorplan, pin, power-grid, placement, scan, clock-tree and routing scripts |
| `scripts/` | flow, floorplan and scan-chain checks, own sign-off scripts (scan shift, four-state, clocks, outline, clock switch), CI and sign-off drivers |
| `signoff/` | sign-off configuration; the limits file is the specification's |
| `doc/` | plan (the specification), interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD with OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog and
KLayout, with the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every result
and is made from committed files.

- `make ci` is the test command. It runs `signoff` on lock, design, bench,
  coverage and mutants, the clock switch simulation of the mux RTL and its
  failing case, the flow from synthesis through placement (scan chains
  stitched) with its checks, the floorplan and scan-chain check and its failing
  case, `signoff run --early` on the placed database, and the scan shift
  simulation of the placed netlist and its failing case. `.ci/run` calls it.
- `make final` runs the flow to the routed database and GDS. `make signoff`
  runs it, then `signoff run signoff/pct_evr.toml` and the project's own
  scripts, each with its failing case: scan shift, four-state simulation,
  clock insertion delay and skew, utilization and outline, and the clock
  switch simulation on the routed netlist. Only SIGNOFF PASS is sign-off.
- `make switch-sim` runs the clock switch simulation on the mux RTL, and
  `make switch-sim-test` shows it failing on an unsafe mux.
- `make place` runs synthesis, floorplan and placement. `make report-place`
  prints cell counts, outline and timing of the placed database.

The block is flat, so its timing at this level is the flat timing.

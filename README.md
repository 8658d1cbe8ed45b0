# pct_evr

pct_evr is the proton CT event reconstructor of the scanner's data-acquisition
chip. It takes hits from four tracker planes and one range-detector word per
proton, builds coincidences, picks the straightest front/rear track pairing,
converts the residual energy to water-equivalent path length (WEPL) and adds
each history into a ping-ponged sinogram that is drained over a 64-bit
stream. A 129-bit storage-link bus passes through on its own clock. It is one
flat IHP SG13G2 block with nine SRAMs, run at 100 MHz (hi), 50 MHz (lo) and
scan shift at 25 MHz, on one layout.

![flow-run15 with its ECO (eco-run9), routed](runs/pct_evr_route.png)

The block is **not signed off**. The closure runs of this commit's history
are recorded in `runs/closure.rst`. flow-run12 (commit 34d7f97) had a full
sign-off run: every setup check passed (hi +3.814 ns), and hold on SRAM
inputs and in shift, removal, electrical and antenna failed; its own-script
results are skew 0.518 ns (pass), utilization 53.20% (pass), die 1.4002:1
(pass) and insertion delay 3.194 ns (missed). flow-run13 (commit 5f70f1f)
with its ECO (eco-run8) passed every slack, electrical and antenna item of
sign-off (`--only slack,electrical,antenna`: setup +0.453 ns, hold +0.079
ns). This commit adds the clock mux's NAND-latch arbitration (flow-run14);
its sign-off run was stopped after the timing groups, which showed the mux
gate's gating check broken by hold cells that the shift repair stacked on
`enable_osc`. The misses stand in `signoff/pending`. The targets table below
is still flow-run10's and is superseded by those records where they differ.

**RTL freeze.** The RTL is frozen at commit f9508de, its last change; the
freeze is declared by the commit that adds this paragraph. Later RTL changes need
a reason from a report, a review or a failing test. The outline that the frozen
design gives at 52% utilization and 1.4:1 is stated in the plan (section
Outline): core 2,523.84 x 1,803.06 um, die 2,559.36 x 1,840.86 um (4.711 mm2).


## Targets

flow-run10 is flow-run10's routed database (commit 9c31e3b); its sign-off
run is the one recorded in `runs/signoff.csv`, and the own scripts ran on
the same database.

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles per history | 4.0 or less | 3.0 | bench workload, sign-off run of flow-run10 |
| coverage, lines and branches | 90% each | 99.6%, 99.4% | sign-off run of flow-run10, and CI from commit c3f028b on |
| mutants caught (general, control) | 85%, 70% | 29 of 30, 19 of 20 | sign-off run of flow-run10 |
| setup in hi, lo, shift (5% OCV, extracted) | no violation | hi -2.360 ns (151 endpoints), lo +4.217 ns, shift +16.671 ns; missed in hi | sign-off run of flow-run10 |
| hold in hi, lo, shift | no violation | hi -0.052 ns, lo -0.010 ns (fast), shift -0.141 ns; missed | sign-off run of flow-run10 |
| electrical (slew, capacitance, fanout, port buffers) | no violation | missed: `scan_en` unbuffered, 35 outputs over 300 fF, fanout 16 on one clock buffer | sign-off run of flow-run10 |
| antenna | no violation | 217 nets, missed (no antenna repair) | sign-off run of flow-run10 |
| DRC, LVS, IR drop, routing | clean, 3% drop | clean, clean, 0.18%, 0 violations | sign-off run of flow-run10 |
| power on the workload (hi, typical) | reported | 48.6 mW | sign-off run of flow-run10 |
| global-route overflow | none | 0 | flow-run7 (global route of flow-run10) |
| CORE insertion delay in hi, lo | 2.7 ns | 3.393 ns, 3.377 ns, missed | `make check-clocks` on flow-run10 |
| hi/lo difference at interface registers | 0.3 ns | 0.015 ns | `make check-clocks` on flow-run10 |
| skew in hi, lo, shift | 0.6 ns | 1.034 ns each, missed | `make check-clocks` on flow-run10 |
| scan chains | 8, balanced within 10% | 8 of 802 to 803 flops, 9 lockup latches | scan stitching report of flow-run10 |
| scan shift through every chain | every chain shifts | pass, 2,182 cycles | `scripts/scan_shift.sh` on flow-run10's netlist; placed netlist in CI |
| clock switch phases and time | no phase under 4.5 ns, 16 CLK_OSC cycles | slow 0.340 ns (a runt cut by `force_lo`), 12.88 cycles, missed; fast 4.910 ns, 12.96 cycles | `make switch-sim-netlist` on flow-run10, cell and wire delays (switch-run3) |
| no unknown control output after reset | none | pass | `make xcheck` on flow-run10 |
| placed cells | about 31,000 | 42,282 (SCORE_LANES = 2), missed | flow-run10 |
| utilization, outline | 52% within 2 points, 1.4:1 | 54.07%, missed; aspect 1.400 | `make check-outline` on flow-run10 |

Runs and their records are in `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `pct_evr` |
| `tb/` | self-checking top-level testbench, twelve runs; `tests/scan`, `tests/xcheck`, `tests/switch` and `tests/csr_race` hold the netlist benches |
| `tests/model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes hi, lo and shift |
| `flow/` | ORFS configuration and the floorplan, pin, power-grid, placement, scan, clock-tree and routing scripts |
| `scripts/` | flow, floorplan and scan-chain checks, own sign-off scripts (scan shift, four-state, clocks, outline, clock switch), the APB reset race sweep, CI and sign-off drivers |
| `signoff/` | sign-off configuration; the limits file is the specification's |
| `doc/` | plan (the specification), interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD with OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog and
KLayout, with the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every result
and is made from committed files.

- `make ci` is the test command. It runs `signoff` on lock, design, bench,
  coverage and mutants, the clock switch simulation of the mux RTL, the clock
  mux's forced-disable sweep (`make mux-race`) and the APB reset race sweep
  (`make csr-race`), each with its failing case, the flow from synthesis
  through placement (scan chains stitched) with its constraint and supply
  check and that check's failing case (the mux loop left uncut), the
  floorplan and scan-chain check and its failing case, `signoff run --early`
  on the placed database, and the scan shift simulation of the placed netlist
  and its failing case. `.ci/run` calls it.
- `make final` runs the flow to the routed database and GDS, and `make eco`
  the ECO on it into the eco variant, which is the database that is signed
  off and handed over. `make signoff` runs both, then `signoff run
  signoff/pct_evr.toml` on the eco variant and the project's own scripts,
  each with its failing case: scan shift, four-state simulation, clock
  insertion delay and skew, utilization and outline, the clock switch
  simulation on the routed netlist at the slow and the fast corner, the
  hand-off views (`make views`) and the pin order. Only SIGNOFF PASS is
  sign-off. `FINAL_VARIANT=base` judges the routed database without the ECO.
- `make switch-sim` runs the clock switch simulation on the mux RTL, and
  `make switch-sim-test` shows it failing on an unsafe mux.
- `make csr-race` synthesizes `csr` to generic gates with unit delays and
  sweeps `presetn` across the CORE edges at which the core takes, holds and
  finishes an access, then checks that the next access completes. `make
  csr-race-test` shows it failing on the earlier `csr`.
- `make place` runs synthesis, floorplan and placement. `make report-place`
  prints cell counts, outline and timing of the placed database.

The block is flat, so its timing at this level is the flat timing.

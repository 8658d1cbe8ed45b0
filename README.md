# pct_evr

pct_evr is the proton CT event reconstructor of the scanner's data-acquisition
chip. It takes hits from four tracker planes and one range-detector word per
proton, builds coincidences, picks the straightest front/rear track pairing,
converts the residual energy to water-equivalent path length (WEPL) and adds
each history into a ping-ponged sinogram that is drained over a 64-bit
stream. A 129-bit storage-link bus passes through on its own clock. It is one
flat IHP SG13G2 block with nine SRAMs, run at 100 MHz (hi), 50 MHz (lo) and
scan shift at 25 MHz, on one layout.

![placement of run ci-e26c4e9](runs/pct_evr_place.png)

The block is **not signed off**. It has been taken through placement only.
Clock trees, scan stitching, routing and the full sign-off run come next.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles per history | 4.0 or less | 3.0 | bench workload, commit e26c4e9 |
| setup in hi at placement (slow, 5% OCV, ideal clocks) | within 5% of 10 ns | +0.677 ns | ci-e26c4e9 |
| placed cells | about 31,000 | 37,010 (SCORE_LANES = 2) | ci-e26c4e9, missed |
| utilization | 52% | 53.1% | ci-e26c4e9 |
| outline | 1.4:1, long side east-west | core 2444.64 x 1746.36 um (1.400) | ci-e26c4e9 |
| mutants caught (general, control) | 85%, 70% | 27 of 30, 17 of 20 | CI on commit 38b0170 |
| setup and hold in hi, lo, shift, signed off | no violation | not run | |
| insertion delay, hi/lo difference, skew | 2.7 ns, 0.3 ns, 0.6 ns | not run (no clock tree yet) | |
| static IR drop | 3% per rail | not run | |
| clock switch phases and time | no phase under 4.5 ns, 16 CLK_OSC cycles | 5.0 ns, 13.0 cycles on the mux RTL; netlist not run | `make switch-sim`, commit 617d0f7 |
| DRC, LVS | clean | not run | |

Runs and their records are in `runs/`. Open items stand in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `pct_evr` |
| `tb/` | self-checking top-level testbench, eleven runs |
| `tests/model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes hi, lo and shift |
| `flow/` | ORFS configuration and the floorplan, pin, power-grid and placement scripts |
| `scripts/` | flow and floorplan checks, placement report, CI driver |
| `signoff/` | sign-off configuration; the limits file is the specification's |
| `doc/` | plan (the specification), interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD with OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog and
KLayout, with the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every result
and is made from committed files.

- `make ci` is the test command. It runs `signoff` on lock, design, bench and
  mutants, the flow from synthesis through placement with its checks, the
  floorplan check and its failing case, and `signoff run --early` on the
  placed database. `.ci/run` calls it.
- `make switch-sim` runs the clock switch simulation on the mux RTL, and
  `make switch-sim-test` shows it failing on an unsafe mux.
- `make place` runs synthesis, floorplan and placement. `make report-place`
  prints cell counts, outline and timing of the placed database.

The block is flat, so its timing at this level is the flat timing.

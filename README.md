# pct_evr

pct_evr is the proton CT event reconstructor of the scanner's data-acquisition
chip. It takes hits from four tracker planes and one range-detector word per
proton, builds coincidences, picks the straightest front/rear track pairing,
converts the residual energy to water-equivalent path length (WEPL) and adds
each history into a ping-ponged sinogram that is drained over a 64-bit
stream. A 129-bit storage-link bus passes through on its own clock. It is one
flat IHP SG13G2 block with nine SRAMs, run at 100 MHz (hi), 50 MHz (lo) and
scan shift at 25 MHz, on one layout.

![flow-run19 with its ECO (eco-run14), routed](runs/pct_evr_route.png)

Release 1.2 is the newest release, and it is not signed off. It is 1.1's
function with every register group that shares an enable clock-gated, laid
out again on 1.1's outline, pins and macro places with 36 clusters of spare
cells for metal-only ECOs (plan, section Release 1.2: power;
`runs/low-power.rst`; `runs/power.rst`). On its clean-clone run lp-run2
(`make signoff` of commit 6202311) it draws 25.7 mW on the workload
against 1.1's 41.8 mW (goal 37.6 mW) at the same 3.0 cycles per history,
3.83 nJ per history against 6.22. CORE's clock tree over 1.2's leaves is
the open item. lp-run2's tree read 3.255 ns of insertion delay and 1.345 ns
of skew, and its slack, port-skew and slew misses lay on the tree's late
branch. lp-run4, built in the build folder at commit 2504355 with the tree's
drivers placed by their longest path, reads 2.679 ns of insertion delay,
within the specification, and 25.16 mW (3.74 nJ per history). Its sign-off
run passed every timing, electrical, layout, deck and function item; its
verdict failed only on pending rows left from lp-run2 and on `record`,
which has no recorded figures for 1.2 yet. Its skew of 0.757 ns in hi, lo
and shift still misses the 0.6 ns of the specification (and the release's
own 0.55 ns in shift), and its hold at the fast corner, +0.043 ns, is under
the +0.047 ns that the release was to keep. Three different attempts at the
tree have missed skew. Each open item stands in `signoff/pending` with its
best figure and cause.

Release 1.1 is signed off and is the release to integrate. It adds `COUNTER_CLEAR` (0x02C), which
clears chosen counters without `rst_n`, as an all-layer ECO on the
released database of 1.0.1 (plan, section Release 1.1: counter clear;
`runs/counter-clear.rst`). Its database, the ECO run cc-run4 (commit
02ba62d), gets SIGNOFF PASS from the sign-off command with
`signoff/pct_evr_counter_clear.toml` in hi, lo and shift (30 checks, the
frozen checks within the ECO's goals), and every own script passes on it
with its failing case. `make signoff` from a clean clone of commit
9ab711a in an empty build folder rebuilt both databases and repeated this:
SIGNOFF PASS for `signoff/pct_evr.toml` (1.0.1, 29 checks) and for
`signoff/pct_evr_counter_clear.toml` (1.1, 30 checks, `record` 16 of 16
within 2% of `runs/signoff.csv`), with the same figures as the build
folder's cc-run4, and every own step passing on both databases (31 steps, 3 h 3 min on 11
cores). The ECO keeps hold at the fast corner (0.061 ns, 0.047 in 1.0.1) but
takes 0.026 ns of the shift skew's margin (0.577 ns against 0.6, 0.551 in
1.0.1), through coupling of its new wires to the scan clock's nets.

Release 1.0.1 is signed off. Its database, rebuilt by `make signoff` from
a clean clone of commit 6b5b5fa in an empty build folder (flow-run19 with
its ECO eco-run14), gets SIGNOFF PASS from the sign-off command in hi, lo
and shift, and passes every own script with its failing case. CORE's clock
tree is built by the flow as three levels of fanout eight above the leaves
(`runs/clock-tree.rst`), which brought the insertion delay from 3.267 ns to
2.468 ns in hi, within the specification's 2.7 ns. The ECO leaves it as it
is. Its configuration, whose shared settings moved to
`signoff/pct_evr.common.toml`, gives SIGNOFF PASS on it in the build
folder (30 checks, a run made after that move) and in the clean clone of
9ab711a (29 checks; `lock` was not applicable in that run).

| release | commit | database | verdict | open |
|---|---|---|---|---|
| 1.0 | b6ab3ab | flow-run16 with eco-run11 | SIGNOFF PASS; own scripts pass but the insertion delay (3.267 ns against 2.7) | replaced by 1.0.1 |
| 1.0.1 | 6b5b5fa | flow-run19 with eco-run14 | SIGNOFF PASS, own scripts 15 of 15 (clean clone, `make signoff`) | nothing |
| 1.1 | 02ba62d (records 9ab711a) | flow-run19 with eco-run14, then the COUNTER_CLEAR ECO cc-run4 | SIGNOFF PASS (30 checks); own scripts pass, both switch corners and the scan shift included (clean clone of 9ab711a, `make signoff`) | shift skew margin down to 0.023 ns |
| 1.2 | 6202311 (lp-run2), 2504355 (lp-run4) | lp-run2 from a clean clone; lp-run4 in the build folder with the tree's drivers by longest path | lp-run2: SIGNOFF FAIL on slack, clocks, electrical; lp-run4: every item passes but stale pending rows and `record`; both meet the power goal | CORE skew 0.757 ns, hold +0.043 ns (lp-run4); not signed off |

**Sources of each release.** `rtl/` and `tb/` hold release 1.2, and
`tb/pct_evr_tb.sv` is the specification's locked testbench, which is 1.1's.
1.1's sources are made from them by reversing `release/1.2/rtl.patch`, and
1.0.1's from 1.1's by reversing the COUNTER_CLEAR patches
(`make released-source`, into `build/counter_clear/src` and
`build/released/src`). `make signoff-1.1` rebuilds 1.0.1's and 1.1's
databases from those and signs both off. A clean clone of commit 0a61723,
where this arrangement was introduced, did so in an empty build folder in
3 h 14 min: SIGNOFF PASS for `signoff/pct_evr.toml` and for
`signoff/pct_evr_counter_clear.toml`, `record` 16 of 16 within 2% of
`runs/signoff.csv` for each, 41.705 and 41.785 mW as before, and all 31 own
steps passing. Its 1.0.1 netlist and DEF equal the build folder's 1.0.1
database but for source-file attributes. The later commits keep the made
sources byte for byte, and a base-variant run through the clock tree with
the later scripts gave the same DEF as that clone (`runs/low-power.rst`).

The closure runs that led here are recorded in `runs/closure.rst`, the run
table in `runs/runs.rst`, and the worst path of each mode, check and corner
of flow-run19 with eco-run14 in `runs/worst-paths.rst` (of cc-run4 in
`runs/worst-paths-counter-clear.rst`).

**RTL freeze.** The RTL was frozen at commit f9508de. Four changes followed,
each with its reason in its commit message: per-lane front operand copies
(b69dfca, flow-run10's sign-off report), `presetn` alone made safe while
CORE is stopped (155159c), one flop for each CSR decision on the
synchronized request (ea08a3b, review case T1) and the clock mux's NAND
latch (8eac3b7, the switch simulation of flow-run10's routed netlist). The
die is 2,567.04 x 1,833.30 um (4.706 mm2, 1.4:1) around the core of
2,523.84 x 1,803.06 um fixed at the freeze (plan, section Outline).

## Targets

Measured on release 1.1, cc-run4 (commit 02ba62d), beside release 1.0.1,
flow-run19 with eco-run14 (commit 6b5b5fa): the sign-off command's run and
the project's own scripts, on each release's final database. Slack is in
ns, with 5% OCV and extracted parasitics; the setup figure of hi is the
worst register path of CORE, since lockup latches borrow and read 0
(`runs/worst-paths-counter-clear.rst`, `runs/worst-paths.rst`).

| target | specification | 1.1, cc-run4 | 1.0.1, flow-run19 with eco-run14 | source |
|---|---|---|---|---|
| throughput, cycles per history | 4.0 or less | 3.0 | 3.0 | bench workload run |
| coverage, lines and branches | 90% each | 99.8%, 99.6% | 99.8%, 99.6% | sign-off `coverage` |
| mutants caught (general, control) | 85%, 70% | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 (survivors proved equivalent, `runs/mutants.rst`) | sign-off `mutants` |
| setup in hi, lo, shift | no violation | hi +0.469, lo +3.288 (gating check), shift +1.213 (slow) | hi +0.491, lo +3.288, shift +1.240 (slow) | sign-off `slack` |
| hold in hi, lo, shift | no violation | +0.061 in each mode (fast) | +0.047 in each mode (fast) | sign-off `slack` |
| electrical (slew, capacitance, fanout, port buffers) | no violation | none; largest SRAM output load 52.2 fF of 64 | none; 55.5 fF of 64 | sign-off `electrical` |
| antenna | no violation | 0 nets | 0 nets | sign-off `antenna` |
| DRC, LVS, routing | clean | clean, clean, 0 router violations | clean, clean, 0 | sign-off `drc`, `lvs`, `routing` |
| IR drop | 3% | 0.10% | 0.09% | sign-off `ir` |
| power on the workload (hi, typical) | reported | 41.8 mW, 19.4 mW of it in the clock network | 41.7 mW, 19.3 mW | sign-off `power` |
| global-route overflow | none | 0 (the ECO's route session, final congestion report) | 0 | global route of the run |
| CORE insertion delay in hi, lo | 2.7 ns | 2.494 ns, 2.407 ns | 2.468 ns, 2.381 ns | `make check-clocks` |
| hi/lo difference at interface registers | 0.3 ns | 0.087 ns | 0.087 ns | `make check-clocks` |
| skew in hi, lo, shift | 0.6 ns | 0.472, 0.417, 0.577 ns | 0.457, 0.403, 0.551 ns | `make check-clocks` |
| scan chains | 8, balanced within 10% | 8 of 809 flops, 9 lockup latches | the same | scan stitching report |
| scan shift through every chain | every chain shifts | pass, 2,194 cycles | pass, 2,194 cycles | `scripts/scan_shift.sh` on the routed netlist |
| clock switch phases and time | no phase under 4.5 ns, 16 CLK_OSC cycles | 4.970 ns, 12.95 cycles at most (slow and fast, six runs) | 4.970 ns, 12.95 cycles | `make switch-sim-netlist`, cell and wire delays |
| no unknown control output after reset | none | pass (`ID` 0x50C7_E011) | pass | `make xcheck` |
| placed cells | about 31,000 (requirements' estimate) | 45,119 placed, 30,268 of them logic by sign-off's count, 38,127 after synthesis | 44,823, 30,350, 38,048 (plan, section Outline, by unit and kind) | sign-off figures |
| utilization, outline | 52% within 2 points, 1.4:1 | 52.75%, aspect 1.4002 | 52.70%, 1.4002 | `make check-outline` |
| die area | 4,715,000 um2 at most | 4,706,154 um2 | 4,706,154 um2 | sign-off `goals` |
| hand-off views and pin order | built and held to the database | pass; pin order identical to 1.0.1's | pass | `make views-check`, `make pin-order-check` |
| ECO: ports, pins, pin order, outline, placement, clock tree | unchanged from 1.0.1 | pass; 1,111 cells added, 839 removed, 0 moved, 2,943 nets rerouted, within the goals | | sign-off `frozen`, `goals` |

Release 1.2, lp-run2 (commit 6202311, clean clone) and for the clock tree
lp-run4 (commit 2504355, build folder), beside release 1.1, cc-run4. 1.2 is
not signed off; its open item is listed in `signoff/pending`.

| target | specification or release bar | 1.2, lp-run2 | 1.1, cc-run4 | source |
|---|---|---|---|---|
| power on the workload (hi, typical) | 37.6 mW at most (goal of `signoff/pct_evr_lp.toml`) | 25.725 mW (lp-run2), 25.156 mW (lp-run4) | 41.785 mW | sign-off `power`, `goals` |
| clock network power | 15 mW aimed at | 16.383 mW (lp-run2), 16.134 mW (lp-run4) | 19.396 mW | sign-off `power` |
| energy per history | reported | 3.83 nJ | 6.22 nJ | workload energy over 4,030 histories |
| throughput, cycles per history | 4.0 or less, 1.1's 3.0 kept | 3.0 | 3.0 | bench workload run |
| bench, coverage, mutants | as 1.1 | pass: 19 of 19 runs, 99.78% lines, 98.63% branches, 29 of 30 and 19 of 20 | pass | sign-off `bench`, `coverage`, `mutants` |
| setup and hold, every mode and corner | no violation; hold +0.047 ns or more | lp-run4: +0.404 ns setup, +0.043 ns hold; lp-run2: -0.013 ns, -0.077 ns | +0.469 ns, +0.061 ns | sign-off `slack` |
| CORE insertion delay in hi, lo | 2.7 ns | lp-run4: 2.679 ns, 2.580 ns (lp-run2: 3.255, 3.162) | 2.494 ns, 2.407 ns | `make check-clocks` |
| skew in hi, lo, shift | 0.6 ns; shift 0.55 ns | lp-run4: 0.757 ns in each (lp-run2: 1.345, 1.330, 1.330) | 0.472, 0.417, 0.577 ns | `make check-clocks` |
| hi/lo difference at interface registers | 0.3 ns | lp-run4: 0.099 ns | 0.087 ns | `make check-clocks` |
| DRC, LVS, antenna, routing, IR | clean, 3% | pass | pass | sign-off |
| electrical, port skew | no violation | lp-run4: none; lp-run2: 5 slew, 3 capacitance, 49 port registers | none | sign-off `electrical`, `clocks` |
| clock switch | no phase under 4.5 ns, 16 CLK_OSC cycles | lp-run2: 4.970 / 4.980 ns, 12.92 / 12.96 cycles (slow / fast) | 4.970 ns, 12.95 cycles | `make switch-sim-netlist` |
| utilization | 52% within 2 points | lp-run4: 52.87%; lp-run2: 53.40% | 52.75% | `make check-outline` |
| spare cells | about 1% of the logic cells | 432 gates, 72 diodes, 144 ties in 36 clusters | none | `flow/spares.tcl` |
| pin order, scan shift, four-state, outline, views | as 1.1 | pass on lp-run2 and lp-run4 (views on lp-run2 only); pin order identical to 1.0.1's | pass | own scripts |

Runs and their records are in `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `pct_evr`; release 1.2 |
| `tb/` | self-checking top-level testbench, twelve runs; `tests/scan`, `tests/xcheck`, `tests/switch` and `tests/csr_race` hold the netlist benches |
| `tests/model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes hi, lo and shift |
| `flow/` | ORFS configuration and the floorplan, pin, power-grid, placement, scan, clock-tree and routing scripts |
| `scripts/` | flow, floorplan and scan-chain checks, own sign-off scripts (scan shift, four-state, clocks, outline, clock switch), the hand-off views and pin order with their checks, the clock mux and APB reset race sweeps, the worst-path table, CI and sign-off drivers |
| `release/` | the patch from 1.1's RTL to 1.2's, and 1.0.1's design description, from which the earlier releases' sources are made |
| `signoff/` | sign-off configuration; the limits file is the specification's |
| `doc/` | plan (the specification), interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD with OpenROAD-flow-scripts, Yosys, SymbiYosys, Verilator, Icarus Verilog and
KLayout, with the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every result
and is made from committed files.

- `make ci` is the test command. It runs `signoff` on lock, design, bench,
  coverage and mutants for the newest release (`signoff/pct_evr_lp.toml`,
  the sources of record), on lock, design and bench for 1.1 and 1.0.1 on
  the sources that `make released-source` makes
  (`signoff/pct_evr_counter_clear.toml`, `signoff/pct_evr.toml`), the clock
  switch simulation of the mux RTL, the clock mux's forced-disable sweep
  (`make mux-race`), the APB reset race sweep (`make csr-race`) and the
  proofs of the two mutant survivors (`make mutant-proofs`), each with its
  failing case, the flow from synthesis
  through placement (scan chains stitched) with its constraint and supply
  check and that check's failing case (the mux loop left uncut), the
  floorplan and scan-chain check and its failing case, `signoff run --early`
  on the placed database, and the scan shift simulation of the placed netlist
  and its failing case, the flow steps in the lp variant of release 1.2.
  `.ci/run` calls it.
- `make signoff` builds release 1.2 from a clean checkout (`make lp`, the
  lp variant to its repaired database `lp_eco`) and runs `signoff run
  signoff/pct_evr_lp.toml` and the own scripts on it, which write under
  `build/checks/lp`. `make signoff-1.1` rebuilds and signs off 1.0.1 and
  1.1 as described below. `make spare-plan` writes the spare clusters'
  centres from 1.1's database, and `make spare-picture` draws the spares.
  `scripts/power_breakdown.py` breaks a sign-off run's power down, and
  `scripts/power_duty.sh` measures 1.1's enable duties on the workload.
- `make cc-eco` makes release 1.1: it applies the patches in
  `eco/counter_clear` to a copy of the RTL and bench (`make cc-source`),
  synthesizes the patched RTL (`make cc-synth`), and copies the changed
  cones into the released database in the flow variant `counter_clear`,
  routes them, makes one repair round against the routed ECO's own
  extraction, and repairs antennas.
  `make cc-picture` draws the cells it added, and `make cc-swept` writes the
  list of released cells it swept, which the frozen check allows.
- `make unit-picture` draws the signed-off placement with each unit in its
  own colour and prints the units' areas by floorplan region.
- `make final` runs the flow to release 1.0.1's routed database and GDS,
  and `make eco` the ECO on it into the eco variant, 1.0.1's signed-off
  database. `make signoff-1.1` runs both, then `signoff run
  signoff/pct_evr.toml` on the eco variant and the project's own scripts,
  each with its failing case: scan shift, four-state simulation, clock
  insertion delay and skew, utilization and outline, the clock switch
  simulation on the routed netlist at the slow and the fast corner, the
  hand-off views (`make views`) and the pin order. It does the same for
  release 1.1's database with `signoff/pct_evr_counter_clear.toml`, its own
  scripts writing under `build/checks/counter_clear`, and compares the
  swept list. Only SIGNOFF PASS is sign-off. `FINAL_VARIANT=base` judges the routed database without the ECO.
- `make switch-sim` runs the clock switch simulation on the mux RTL, and
  `make switch-sim-test` shows it failing on an unsafe mux.
- `make csr-race` synthesizes `csr` to generic gates with unit delays and
  sweeps `presetn` across the CORE edges at which the core takes, holds and
  finishes an access, then checks that the next access completes. `make
  csr-race-test` shows it failing on the earlier `csr`.
- `make place` runs synthesis, floorplan and placement. `make report-place`
  prints cell counts, outline and timing of the placed database.

The block is flat, so its timing at this level is the flat timing.

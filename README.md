# pct_evr

pct_evr is the proton CT event reconstructor of the scanner's data-acquisition
chip. It takes hits from four tracker planes and one range-detector word per
proton, builds coincidences, picks the straightest front/rear track pairing,
converts the residual energy to water-equivalent path length (WEPL) and adds
each history into a ping-ponged sinogram that is drained over a 64-bit
stream. A 129-bit storage-link bus passes through on its own clock. It is one
flat IHP SG13G2 block with nine SRAMs, run at 100 MHz (hi), 50 MHz (lo) and
scan shift at 25 MHz, on one layout.

![lp-run20, routed and repaired](runs/pct_evr_lp_route.png)

Release 1.7 is the newest release. It is release 1.6 with the age bound
mended in the RTL (`runs/release-1.7.rst`). After a clock switch, a word
taken while the age marks follow the write count counts as arrived 96 ticks
before it was taken, because a neighbour may have held it back. Releases
1.5 and 1.6 then dropped such a word from 224 ticks after it was taken, so a
range word that had not been held, taken just after the neighbours'
windows at a switch to LO, could be dropped behind the builder's backlog
before its hits were popped, and its event was lost (the testbench case
`switch_backlog`: one event in each of four draws of 400, at the full lead
and rate). In 1.7 those words are kept at least 256 ticks and the latest
drop is unchanged, so the held words that 1.5 mended stay mended. The plan
derives the backlog after a switch (122 ticks at the worst, 19 ticks of
margin), and the interface states the result: `WINDOW` up to 8 at the full
lead and rate, also through a switch, and a hit ahead of its range word
only away from a switch.

Release 1.7's layout is not signed off. It was laid out from synthesis in
the flow variant lp (lp-run20, a clean clone of e3537e1 in an empty build
folder), on the outline, pins and macro places of 1.1, and judged by `make
signoff` with `SIGNOFF_ARGS=--record` in the same checkout and build folder
at 1afdf56 (lp-run21), where no layout stage ran again. The command passes
28 checks and fails `goals`: the hold slack reads +0.028 ns at the output
`pt_out_data[115]` in shift at the fast corner, no violation but under the
+0.047 ns that this configuration keeps from 1.0.1. That miss was then
added to `signoff/pending`, under which the command reads it as open; the
command was not run again with it. Two of the 16 own scripts fail, and both
stand in `signoff/pending` too. CORE's
skew reads 0.674 ns in hi, lo and shift against 0.6, while the insertion
delay, 2.689 ns in hi and 2.598 ns in lo, now meets 2.7 (run clk-lp18 in
`runs/release-1.7.rst` traces the late tree to its causes). The utilization
reads 55.52% against the project's band of 52% within 2 points, because the
outline is fixed at RTL freeze and 1.6's 16 more range FIFO words, 1.7's
age-mark values and the SRAMs' diodes add about 75,000 um2 of placed cells
to 1.5's (the specification's die area is met). The last signed-off layout
is release 1.5's, lp-run15 of commit 07452aa, which has the range FIFO's
two defects that 1.6 mends and the age-bound defect that 1.7 mends.

The sign-off command's antenna check sees an SRAM only through its LEF,
so it cannot judge the nets into the SRAMs, and `signoff/pending` keeps a
`tool:` row for it. `make check-antenna` stands in for it on the final GDS.
On lp-run21 it finds no ratio over 220 and none at an SRAM. Four gates
stand over the rule's 200, inside the tolerance of 220 that the check
allows: three hold cells on input ports and the builder (`hold19809/A` at
203.78, `hold20017/A` at 201.88, `hold20314/A` at 200.39) and one input of
`g_plane[3].u_hit_ingest.head_data[27]` at 202.24.

## Releases

| release | commit | database | verdict | defects at the ports |
|---|---|---|---|---|
| 1.0 | b6ab3ab | flow-run16 with eco-run11 | SIGNOFF PASS; own scripts pass but the insertion delay (3.267 ns against 2.7) | the five of 1.3 |
| 1.0.1 | 6b5b5fa | flow-run19 with eco-run14 | SIGNOFF PASS, own scripts pass (clean clone, `make signoff`) | the five of 1.3 |
| 1.1 | 02ba62d (records 9ab711a) | 1.0.1's, with the COUNTER_CLEAR ECO cc-run4 | SIGNOFF PASS, own scripts pass (clean clone of 9ab711a) | the five of 1.3 |
| 1.2 | 2504355 (lp-run4) | lp-run4, build folder | not signed off: CORE skew 0.757 ns, hold +0.043 ns | the five of 1.3 |
| 1.3 | 3e99fac (lp-run8b) | lp-run8b; lp-run9 (clean clone, the same netlist and DEF) | SIGNOFF PASS, own scripts pass (`make signoff` in lp-run6b's build folder, which reran the ECO stage) | five mended; an event open at a switch can time out; held words as in 1.4 |
| 1.4 | 4f8d62d (lp-run10e) | lp-run10e, clean clone of 635bb99 | SIGNOFF PASS, own scripts pass (`make signoff` on a clean clone; its ECO stage ran again in the same folder) | the timeout mended; held words at a switch can be compared with the wrong sign |
| 1.5 | 07452aa (lp-run15) | lp-run15, clean clone of 07452aa in an empty build folder | SIGNOFF PASS, own scripts pass (`make signoff`) | held words mended; the range FIFO overflows at a switch to LO under the full lead; its `half_tick` input is unconnected; an unheld word taken after a switch to LO can be dropped behind the backlog |
| 1.6 | 9234b92 (lp-run19) | lp-run18 (clean clone of 7585776 pulled to ddd7b92 after placement, empty build folder), judged in lp-run19 (9234b92, the same checkout and folder) | not signed off: SIGNOFF PASS, own scripts 14 of 16 (clocks: insertion delay and skew; outline: utilization) | mended; an unheld word taken after a switch to LO can be dropped behind the backlog |
| 1.7 | 1afdf56 (lp-run21) | lp-run20 (clean clone of e3537e1, empty build folder), judged in lp-run21 (1afdf56, the same checkout and folder) | not signed off: SIGNOFF FAIL on the hold goal (+0.028 ns against +0.047, now pending), own scripts 14 of 16 (clocks: skew; outline: utilization) | mended |

Releases 1.0 to 1.2 have the five defects at the ports that 1.3 mends
(`runs/release-1.3.rst`): words offered right after a neighbour's switch
window are ignored by a port hold that ends too late, an event whose range
word reaches the age bound counts that word twice and swallows later hits,
the 16-word range FIFO overflows at the specification's 112-tick lead, an
APB write whose acknowledge is crossing when `rst_n` is asserted can end
normally and be lost, and a clock switch stretches or cuts an age interval.
Release 1.3 has the defect that 1.4 mends: its port hold ends at the 10th
edge of the new source, and the builder's timeout ran on from there, so an
event open at a switch closed incomplete before a neighbour that switched
late could offer its last hits (with `TIMEOUT` 32, every such event in the
testbench's trials). Releases 1.0 to 1.2 held the ports for 32 new cycles,
which keeps the timeout from running through most of a late neighbour's
window but loses the words offered right after its earliest end; the new
case was not run on their RTL. Releases 1.3 and 1.4 have the defect that
1.5 mends: the age bound counted a word's age from its arrival, so a word
that a late neighbour held back, up to 96 ticks late, could stay queued
until a word with a short latency came 512 or more ticks after it in
timestamp (in the testbench's trials on 1.4's RTL, the next event's four
hits were popped as strays and it closed incomplete). Releases 1.0 to 1.2
count ages the same way; the case was not run on their RTL, nor on 1.3's.
Every release before 1.6 has the range FIFO's overflow at a switch to LO
under the full lead and rate, at 16 words (1.0 to 1.2) or 32 (1.3 to 1.5);
the new case was run on 1.5's RTL only. Release 1.5 alone has the
unconnected `half_tick`. Releases 1.5 and 1.6 have the defect that 1.7
mends. It came with 1.5's mend of the held words, which counts a word taken
after a switch as arrived 96 ticks early. The case `switch_backlog` was run
on 1.6's RTL only. Earlier releases drop such words as late as other words
and do not have it. Releases 1.1 to 1.7 read `ID` 0x50C7_E011, which
identifies the register map, so software cannot tell 1.7 from 1.1 to 1.6 by
`ID`.

`rtl/` and `tb/` hold release 1.7, and `make` builds only its layout.
Release 1.6's layout is rebuilt by `make signoff` at commit 9234b92, 1.5's
at commit 07452aa, 1.4's
at commit 7aaa5d6 and 1.3's at commit b5fbcca. The
sources, ECO scripts and patches of the releases before 1.3 stay in the
tree and run at commit de23a61, where `make signoff-1.1` rebuilds 1.0.1 and
1.1 from a clean checkout and signs both off (shown once, 3 h 14 min, on
commit 0a61723): `eco/counter_clear/` (1.1's RTL and testbench patches),
`release/1.2/rtl.patch` (1.1's RTL to 1.2's), `release/1.0.1/design.json`,
`flow/counter_clear*.tcl`, `flow/counter_clear_cones.py`,
`scripts/spare_plan.tcl` (which wrote `flow/spare_plan.txt` from 1.1's
database), `signoff/pct_evr.toml`, `signoff/pct_evr_counter_clear.toml` and
its swept list.

## Targets

Measured on release 1.7, lp-run21: `make signoff` with
`SIGNOFF_ARGS=--record` at 1afdf56 in lp-run20's checkout and build folder,
so that no layout stage ran again (`runs/release-1.7.rst`). Slack is in ns,
with 5% OCV and extracted parasitics. Release 1.5 (lp-run15, the last
signed-off layout) stands beside it for reference. Misses are in bold.

| target | specification | 1.7, lp-run21 | 1.5, lp-run15 | source |
|---|---|---|---|---|
| throughput, cycles per history | 4.0 or less | 3.0 | 3.0 | bench workload run |
| bench, coverage (lines, branches) | all runs pass; 90% each | 19 of 19; 99.79%, 98.69% | 19 of 19; 99.79%, 98.66% | sign-off `bench`, `coverage` |
| mutants caught (general, control) | 85%, 70% | 29 of 30, 19 of 20 (survivors proved equivalent, `make mutant-proofs`) | 29 of 30, 19 of 20 (survivors proved equivalent, `make mutant-proofs`) | sign-off `mutants` |
| setup in hi, lo, shift (slow) | no violation | +0.257 (at `u_binner.bank[2].u_sram.read_data[4]`, from the SRAM), +3.205 (the clock mux's gating check), +0.607 (shift: recovery at the clock mux's `enable_osc` from `rst_n`) | +0.734, +3.305, +1.503; `setup_slack_ns` reads 0 (lockup latch borrowing) | sign-off `slack` |
| hold, every mode (fast) | no violation; +0.047 kept | **+0.028** (shift, at the output `pt_out_data[115]`; 12 pass-through outputs in shift under +0.047; +0.103 at every register and SRAM input) | +0.056 (shift, at `pt_out_data[22]`) | sign-off `slack`, `goals` |
| electrical, port skew | no violation | none; port skew 0.265 ns | none; port skew 0.273 ns | sign-off `electrical`, `clocks` |
| DRC, LVS, antenna, routing | clean | clean, clean, 0 nets, 0 router violations | clean, clean, 0 nets, 0 router violations | sign-off |
| antenna ratio on the GDS, SRAM wire and gates included | 200 (the kit's rule) | 4 gates over 200 (200.39 to 203.78), none over the check's tolerance of 220, none at an SRAM | not run | `make check-antenna` |
| IR drop | 3% | 0.11% | 0.11% | sign-off `ir` |
| power on the workload (hi, typical) | 37.6 mW at most (goal) | 28.85 mW | 27.03 mW | sign-off `power`, `goals` |
| global-route overflow | none | 0 (lp-run20) | 0 | global route of the layout run |
| CORE insertion delay in hi, lo | 2.7 ns | 2.689, 2.598 ns | 2.426, 2.343 ns | `make check-clocks` |
| hi/lo difference at interface registers | 0.3 ns | 0.091 ns | 0.083 ns | `make check-clocks` |
| skew in hi, lo, shift | 0.6 ns | **0.674, 0.674, 0.674 ns** | 0.460, 0.460, 0.517 ns | `make check-clocks` |
| scan shift through every chain | every chain shifts | pass, 8 chains, 2,466 cycles | pass, 8 chains, 2,300 cycles | `scripts/scan_shift.sh` on the routed netlist |
| clock switch phases and time | no phase under 4.5 ns, 16 CLK_OSC cycles | 4.970 ns, 12.97 cycles (slow); 4.980 ns, 13.00 cycles (fast); words taken from at least 98.2 ns before a neighbour's window ends | 4.980 ns, 12.97 cycles (slow); 4.990 ns, 12.76 cycles (fast); words taken from at least 98.1 ns before a neighbour's window ends | `make switch-sim-netlist` |
| no unknown control output after reset | none | pass (`ID` 0x50C7_E011) | pass (`ID` 0x50C7_E011) | `make xcheck` |
| placed cells | about 31,000 (requirements' estimate) | 48,177 placed (fill and taps left out), 37,239 after synthesis | 44,111 placed (fill and taps left out), 35,072 after synthesis | `make check-outline`; sign-off figure `synth_cells` |
| utilization, outline | 52% within 2 points, 1.4:1 | **55.52%**, aspect 1.4002 | 53.88%, aspect 1.4002 | `make check-outline` |
| die area | 4,715,000 um2 at most | 4,706,154 um2 | 4,706,154 um2 | sign-off `goals` |
| hand-off views and pin order | built and held to the database | pass; pin order unchanged (identical to 1.0.1's) | pass; pin order unchanged (identical to 1.0.1's) | `make views-check`, `make pin-order-check` |
| spare cells | about 1% of the logic cells | 432 gates, 72 diodes, 144 ties in 36 clusters | 432 gates, 72 diodes, 144 ties in 36 clusters | `flow/spares.tcl` |

Runs and their records are in `runs/`: the run table in `runs/runs.rst`,
this release in `runs/release-1.7.rst`, 1.6's in `runs/release-1.6.rst` and
its layout with the SRAMs' antenna diodes in `runs/antenna.rst`, 1.5's in
`runs/release-1.5.rst`,
1.4's in `runs/release-1.4.rst`,
1.3's in `runs/release-1.3.rst`, 1.2's layout in
`runs/low-power.rst` and the power breakdowns in `runs/power.rst`.


## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `pct_evr`; release 1.7 |
| `tb/` | self-checking top-level testbench, twelve runs; `tests/scan`, `tests/xcheck`, `tests/switch` and `tests/csr_race` hold the netlist and unit benches |
| `tests/model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes hi, lo and shift |
| `flow/` | ORFS configuration and the floorplan, pin, power-grid, placement, scan, clock-tree, routing and repair scripts; `flow/lp.mk` is the configuration of the layout |
| `scripts/` | flow, floorplan and scan-chain checks, own sign-off scripts (scan shift, four-state, clocks, outline, clock switch, antenna ratios on the GDS), the hand-off views and pin order with their checks, the clock mux and APB reset race sweeps, power breakdown, CI and sign-off drivers |
| `eco/`, `release/` | patches of the earlier releases, run at commit de23a61 |
| `signoff/` | sign-off configurations; the limits file is the specification's |
| `doc/` | plan (the specification), interface, integration notes, design review, pin order |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD with OpenROAD-flow-scripts, Yosys, SymbiYosys, Verilator, Icarus
Verilog and KLayout, with the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds
every result and is made from committed files.

- `make ci` is the test command, and `.ci/run` calls it. It runs `signoff`
  on lock, design, bench, coverage and mutants (`signoff/pct_evr_lp.toml`),
  the clock switch simulation of the mux RTL, the clock mux's forced-disable
  sweep (`make mux-race`), the APB reset race sweep (`make csr-race`) and
  the proofs of the two mutant survivors (`make mutant-proofs`), each with
  its failing case, the flow from synthesis through placement (scan chains
  stitched) with its constraint and supply check and that check's failing
  case, the floorplan and scan-chain check and its failing case, `signoff
  run --early` on the placed database, the scan shift simulation of the
  placed netlist and its failing case, and the antenna check's failing
  cases on its small layouts (`make check-antenna-test`).
- `make signoff` builds the layout from a clean checkout (`make lp`: the
  flow variant lp to the routed database, then the repaired database
  `lp_eco`), and runs `signoff run signoff/pct_evr_lp.toml` and the own
  scripts on it, each with its failing case: scan shift, four-state
  simulation, clock insertion delay and skew, utilization and outline, the
  clock switch simulation on the routed netlist at the slow and the fast
  corner, the antenna ratios of the final GDS (`make check-antenna`), the
  hand-off views (`make views`) and the pin order. Only SIGNOFF
  PASS is sign-off. `SIGNOFF_ARGS=--record` records the figures in
  `runs/signoff.csv`.
- `make picture`, `make spare-picture` and `make unit-picture` draw the
  routed layout, its spare cells and its units; `make unit-cells` counts
  cells by unit; `scripts/power_breakdown.py` breaks a sign-off run's power
  down.
- `make switch-sim`, `make mux-race` and `make csr-race` run the clock
  switch, forced-disable and APB reset race simulations on the RTL, and
  their `-test` targets show each failing on a faulty unit.

The command's antenna check reads the SRAMs' abstracts only, and the kit's
own antenna deck lets a source or drain diffusion protect a gate even when
only a higher metal joins it to the gate. `make check-antenna` runs a copy of
that deck, made at run time, in which a diffusion counts for a metal layer
only when the metals up to that layer join it to the gate. It fails on a
cumulative ratio over 220 against the rule's 200, and on any other antenna
rule's marker. `ANTENNA_GDS=...` checks another layout, and `make
antenna-instances` names the instance and input nets under each marker.

The block is flat, so its timing at this level is the flat timing.

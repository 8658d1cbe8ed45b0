Runs
====

Every run that decided something, failed ones included. Up to placement,
WNS, TNS and hold are for mode hi at the slow corner with 5% OCV, ideal
clocks and placement parasitics; later rows say where their figures come
from. Area is standard-cell area without macros (1,581,034 um2). Records:
``trial-lanes.rst`` (lane count), ``mutants.rst`` (mutation runs),
``clock-tree.rst`` (clock tree), ``congestion.rst`` (global route),
``first-pass.rst`` (the routed database and its sign-off), ``routing.rst``
(detailed routing), ``eco.rst`` (the ECO on the routed database) and
``switch-netlist.rst`` (the clock switch on the routed netlist),
``apb-reset-race.rst`` (``presetn`` against the CORE edge, RTL only),
``mux-race.rst`` (the clock mux's forced disable), ``correlation.rst``
(the flow's RC against sign-off's extraction) and ``closure.rst`` (the
closure runs from flow-run11 on). early-sdc1 failed on constrained (CLK_OSC
to CLK_TS unbounded at ``u_core_gate_ts/C``) and exceptions (a scan-link
bound that matched nothing); early-sdc2, with the SDC fixes of 65d5230,
passed constrained, exceptions and sdc. eco-trial1 showed that the limit
alone made repair_design buffer neither FIFO output (the same 9 buffers as
eco-run9), which led to the explicit buffer at the pin of eco-run10, and
that two antenna rounds after the ECO's route end clean.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - placed cells
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - GR overflow
     - DRC
     - cell area (um2)
   * - trial-lanes4
     - 9555744
     - detailed placement
     - 42,486
     - +0.546
     - 0
     - -0.67 (FIFO SRAM inputs, before hold repair)
     - 0 (trial global route)
     - not run
     - 754,629
   * - trial-lanes3
     - 9555744, 3 lanes
     - detailed placement
     - 39,880
     - +0.960
     - 0
     - not measured
     - not run
     - not run
     - 723,194
   * - trial-lanes2
     - 9555744, 2 lanes
     - detailed placement
     - 37,034
     - +0.456
     - 0
     - not measured
     - not run
     - not run
     - 685,533
   * - ci-e26c4e9
     - e26c4e9
     - detailed placement
     - 37,010
     - +0.677
     - 0
     - not measured
     - not run
     - not run
     - 685,371

   * - flow-run1
     - f9508de and the flow of c3f028b, 120 um FIFO channels
     - global route, stopped
     - 
     - -4.68 after the tree (scan input to a CLK_PT flop)
     - 
     - -0.28 after the tree
     - 150 after 25 extra iterations
     - not run
     - 
   * - flow-run2
     - as flow-run1, 200 um channels, scan chains start on CORE
     - global route, stopped
     - 
     - -2.63 after the tree (scan link CORE to CLK_PT)
     - 
     - +0.10 after the tree
     - 181 after 25 extra iterations
     - not run
     - 
   * - grt-b
     - flow-run2's tree, new layer adjustments
     - global route alone
     - 
     - not measured
     - 
     - not measured
     - 3
     - not run
     - 
   * - flow-run3
     - c3f028b
     - global route, stopped in antenna repair
     - 
     - +0.10 at global route
     - 
     - +0.10 at global route
     - 0
     - not run
     - 

   * - flow-run4
     - 9e121be, then b394053 and 37364d9 from global route
     - detailed route, 10 passes, not finished
     - 
     - +0.002 at global route after repair (+0.05 after the tree)
     - 
     - +0.002 at global route after repair (+0.10 after the tree)
     - 0
     - 969 router violations after pass 10 (571 Metal4 shorts)
     - 
   * - grt-m45, grt-r9 and others
     - flow-run4's and flow-run6's trees, SRAM blockages
     - global route alone (``routing.rst``)
     - 
     - not measured
     - 
     - not measured
     - 0 to 12
     - not run
     - 
   * - flow-run5
     - 421e1f3
     - placement, stopped for the scan fix of 3326f43
     - 
     - 
     - 
     - 
     - not run
     - not run
     - 
   * - flow-run6
     - 3326f43
     - global route, failed
     - 
     - not measured
     - 
     - not measured
     - 1 (Metal5, at bank 2's edge)
     - not run
     - 
   * - flow-run7
     - 1f49186, from global route
     - detailed route, stopped after pass 16
     - 
     - -2.302 before repair, +0.060 after (global route)
     - 
     - -0.152 before repair, 0 after (global route)
     - 0
     - 14 after pass 11 to 16 (side pins shorted to VDD)
     - 
   * - flow-run8
     - 6e2df2f, from flow-run7's global route
     - detailed route, stopped after pass 13
     - 
     - 
     - 
     - 
     - 0
     - 2 from pass 8 on (a clock net's double spacing)
     - 
   * - flow-run9
     - 5ce5457, from flow-run7's global route
     - detailed route, stopped in the second antenna round
     - 
     - 
     - 
     - 
     - 0
     - 0 at pass 8; 101 after the first antenna round (781 diodes), 14 antenna nets left
     - 
   * - flow-run10
     - 9c31e3b, from flow-run7's global route
     - routed, GDS, full sign-off run (FAIL)
     - 42,282
     - -2.360 (sign-off, slow corner, extracted)
     - -70.97 (151 endpoints)
     - -0.141 (shift, scan_in[0])
     - 0 (flow-run7)
     - 0 router violations; drc and lvs pass
     - 879,521
   * - eco-run1
     - uncommitted draft of flow/eco.tcl, on flow-run10
     - repair, then incremental global route stopped after 38 min
     - 
     - +0.073 (ECO's view, flow's extraction)
     - 
     - 
     - not finished
     - not run
     - 
   * - eco-run2
     - as eco-run1, full global route
     - routed (0 violations at pass 8), ``--only slack,electrical``
     - 
     - -2.548 (sign-off, slow corner)
     - -66.02 (135 endpoints)
     - -0.038 (shift, scan_in[0])
     - 0
     - 0 router violations
     - 
   * - eco-run3
     - uncommitted, extraction scaled by 1.12
     - repair to -0.268 (ECO's view), detailed route failed (DRT-1010)
     - 
     - 
     - 
     - 
     - 0
     - not run
     - 
   * - eco-run4
     - uncommitted, extraction in its own session
     - detailed route failed in pass 3 (DRT-0206, a pin swap)
     - 
     - 
     - 
     - 
     - 0
     - not run
     - 
   * - eco-run5
     - uncommitted, pin swaps with each cell's nets compared
     - routed (0 violations), ``--only slack,electrical``
     - 
     - -2.252 (sign-off, slow corner)
     - -106.4 (182 endpoints)
     - -0.140 (shift, pt_in_data[7])
     - 0
     - 0 router violations
     - 
   * - eco-run6
     - 7308af3: clock nets kept, no setup repair
     - routed (0 violations), ``--only slack,electrical``
     - 
     - -3.832 (sign-off, slow corner)
     - -312.6 (559 endpoints)
     - -0.150 (shift, pt_in_data[0])
     - 0
     - 0 router violations
     - 
   * - eco-run7
     - as eco-run6, only the changed nets routed again
     - routed (0 violations), ``--only slack,electrical``
     - 
     - -3.644 (sign-off, slow corner)
     - -194.5 (345 endpoints)
     - +0.027 (no miss in any mode)
     - 0
     - 0 router violations
     - 
   * - flow-run11
     - c7e6640
     - detailed route, stopped after pass 8 (``closure.rst``)
     - 
     - -0.165 (global route, calibrated view)
     - 
     - 
     - 0
     - 972 at pass 5, 817 on TopMetal1
     - 
   * - flow-run12
     - 34d7f97
     - routed, GDS, full sign-off run (FAIL)
     - 44,518
     - +3.814 (sign-off, hi, slow corner)
     - 0
     - -0.201 (shift, 114 endpoints)
     - 0
     - 0 router violations
     - 839,761
   * - flow-run13
     - 5f70f1f
     - routed, ``--only slack,electrical,antenna``
     - 
     - 
     - 
     - -0.139 (SRAM ``A_DIN``)
     - 0
     - 0 router violations
     - 
   * - eco-run8
     - 5f70f1f, ECO on flow-run13
     - routed (311 violations to 0), ``--only slack,electrical,antenna`` (PASS)
     - 
     - +0.453 (sign-off)
     - 0
     - +0.079
     - 
     - 0 router violations
     - 
   * - flow-run14
     - 3978ed2, with its ECO
     - routed, sign-off stopped after the timing groups
     - 45,468
     - -3.418 (gating check on ``u_core_gate_osc``)
     - 
     - -4.498 (gating check, shift)
     - 0
     - 0 router violations
     - 847,136
   * - early-sdc1, early-sdc2
     - b539353, then the SDC of 65d5230, both on the placed database of b539353
     - ``signoff run --early`` (PARTIAL)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - flow-run15
     - 65d5230
     - routed, GDS (``make final``)
     - 45,460
     - +0.000 (global route, calibrated view)
     - 
     - -0.004 (shift, flow's view after repair)
     - 0
     - 0 router violations
     - 846,853
   * - eco-run9
     - 65d5230, ECO on flow-run15
     - routed (0 violations), full sign-off run (FAIL: capacitance, antenna)
     - 45,496
     - +0.581 (sign-off, hi, slow corner)
     - 0
     - +0.063 (shift, output hold, fast corner)
     - 
     - 0 router violations; drc and lvs pass
     - 847,370
   * - eco-trial1
     - 5f12de5's antenna rounds with only the 0.064 pF limit on the SRAM outputs, on flow-run15, in a scratch build
     - routed; sign-off not run
     - 
     - 
     - 
     - +0.101 (ECO's view)
     - 
     - 0 router violations; antenna rounds of 5 and 1 diodes, then 0 net violations
     - 
   * - eco-run10
     - 5f12de5, ECO on flow-run15
     - routed (0 violations), full sign-off run (every check passes; FAIL only on three stale pending rows)
     - 45,505
     - +0.583 (sign-off, hi, slow corner)
     - 0
     - +0.063 (shift, output hold, fast corner)
     - 
     - 0 router violations; drc and lvs pass
     - 847,437
   * - flow-run16 and eco-run11
     - 5f12de5, clean clone, sign-off at 2a37e04 (the release run)
     - routed, ECO, full sign-off run (SIGNOFF PASS)
     - 45,505
     - +0.583 (sign-off, hi, slow corner)
     - 0
     - +0.063 (shift, output hold, fast corner)
     - 0
     - 0 router violations; drc and lvs pass
     - 847,437
   * - coretree1
     - bb66023's tree on flow-run16's placement, in a scratch build
     - global route
     - 
     - +0.000 (global route, calibrated view)
     - 
     - 
     - 0
     - 
     - 
   * - coretree2
     - coretree1 with each driver at the centre of its loads' box
     - global route
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
   * - flow-run17 and eco-run12
     - bb66023, clean clone
     - routed, ECO, full sign-off run (SIGNOFF PASS; the clock report's failing case did not fail)
     - 44,823
     - +0.491 (sign-off, hi, slow corner)
     - 0
     - +0.047 (fast corner)
     - 0
     - 0 router violations; drc and lvs pass
     - 816,930
   * - flow-run18 and eco-run13
     - 6318b4a, clean clone
     - routed; the ECO stopped in its antenna round (ODB-0373)
     - 
     - 
     - 
     - 
     - 0
     - 0 router violations (base)
     - 
   * - flow-run19 and eco-run14
     - 6b5b5fa, clean clone
     - routed, ECO, full sign-off run (SIGNOFF PASS; own scripts 15 of 15)
     - 44,823
     - +0.491 (sign-off, hi, slow corner)
     - 0
     - +0.047 (fast corner)
     - 0
     - 0 router violations; drc and lvs pass
     - 816,930
   * - cc-run1 (COUNTER_CLEAR ECO on flow-run19 with eco-run14)
     - before 4807638, working tree
     - ECO routed, full sign-off run (SIGNOFF FAIL: frozen, antenna, electrical, record)
     - 
     - setup passed (sign-off)
     - 0
     - +0.044 (fast corner)
     - 
     - 0 router violations; drc and lvs pass
     - 
   * - cc-run2
     - between 4807638 and c883c83, working tree
     - ECO routed; sign-off stopped after slack (-0.483 in hi, slow)
     - 
     - -0.483 (sign-off, hi, slow corner)
     - -3.036
     - 
     - 
     - 
     - 
   * - cc-run3
     - c883c83
     - ECO routed, full sign-off run (SIGNOFF FAIL: slack, electrical)
     - 45,109
     - -0.168 (sign-off, hi, slow corner)
     - -0.679
     - +0.043 (fast corner)
     - 
     - 0 router violations; drc and lvs pass
     - 819,232
   * - cc-run4
     - 02ba62d
     - ECO routed, repair round on its extraction, full sign-off run (SIGNOFF PASS; own scripts pass)
     - 45,119
     - +0.469 (sign-off, hi, slow corner)
     - 0
     - +0.061 (fast corner)
     - 0
     - 0 router violations; drc and lvs pass
     - 819,332
   * - cc-run4 trials (stopped)
     - before 02ba62d, working tree
     - three starts of ``make cc-eco`` stopped before antennas: a script error (``getDoNotTouch``), placement estimates on every net (-3.182 ns after the patch, stopped), and a repair round that stopped at RSZ-3009 (it had read the script before the edit that frees released cells for the hold buffers); repair-round trials on a copy of cc-run3's routed database (router callback segfault, RSZ-3003, RSZ-3009)
     - 
     - -3.182 (first session's view, placement estimates)
     - 
     - 
     - 
     - 
     - 
   * - 1.0.1 and 1.1, clean clone
     - 9ab711a
     - ``make signoff`` in an empty build folder: both databases rebuilt, SIGNOFF PASS for both configurations, 31 own steps pass (3 h 3 min)
     - 45,119 (1.1)
     - +0.469 (1.1), +0.491 (1.0.1)
     - 0
     - +0.061 (1.1), +0.047 (1.0.1)
     - 0
     - 0 router violations; drc and lvs pass
     - 819,332 (1.1)
   * - 1.0.1 and 1.1, make signoff-1.1, clean clone
     - 0a61723
     - sources made from ``rtl/`` and ``tb/`` (1.1 folded in); both databases rebuilt, SIGNOFF PASS for both configurations, record 16 of 16 each, 31 own steps pass (3 h 14 min)
     - 45,119 (1.1)
     - +0.469 (1.1), +0.491 (1.0.1)
     - 0
     - +0.061 (1.1), +0.047 (1.0.1)
     - 0
     - 0 router violations; drc and lvs pass
     - 819,332 (1.1)
   * - lp-place1, lp-grt1
     - 0a61723 and c997fac, build folder
     - 1.1's RTL through the lp variant to placement and global route: spares legal, floorplan and flow checks pass; clones and leaves of eight give 1,487 CORE leaves
     - 
     - 
     - 
     - -0.061 (shift, after hold repair)
     - 0
     - not run
     - 
   * - lp-run1
     - af27a55, build folder
     - 1.2's RTL to lp_eco; sign-off checks run singly: slack and electrical pass, structure and power stop on a tie net named as its cell; on a renamed copy structure passes and power reads 20.205 mW; clocks: 1,304 pins over the slew limit, skew 0.666 ns (hi), 0.743 (shift), insertion 2.689 ns
     - 
     - +0.209 (sign-off, hi, slow corner)
     - 0
     - +0.080
     - 0
     - 0 router violations
     - 
   * - release starts (stopped)
     - d3f9e0b, ce6c614, 02d9d8c, e4b3345, 3f6d4cc
     - five starts of ``make signoff`` on clean clones, each stopped within twenty minutes when a fault was found in the code (tie net names, clones of eight, CLK_PT leaves and scan pads, SRAM leaves, base leaf grouping)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp-run2
     - 6202311, clean clone
     - ``make signoff``: SIGNOFF FAIL (slack, clocks, electrical; 26 checks pass), power 25.725 mW, CORE insertion 3.255 ns and skew 1.345 ns; own scripts pass but the clock report, and the switch simulation until its SDF left the spares out
     - 44,854
     - -0.013 (sign-off, hi, slow corner)
     - -0.013
     - -0.077 (fast corner)
     - 0
     - 0 router violations; drc and lvs pass
     - 849,172
   * - lp-run3 (stopped)
     - 350ed86, clean clone
     - ``make signoff`` with the repair round; stopped in placement once lp-run2's tree was measured, since its tree would be the same
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp-run4
     - 2504355, build folder
     - ``make lp`` with the tree's drivers by longest path, then ``signoff run signoff/pct_evr_lp.toml``: every item passes (slack, electrical and clocks fail only on lp-run2's pending rows, record has no rows for 1.2), power 25.156 mW, hold +0.043 ns; CORE insertion 2.679 ns, skew 0.757 ns; scan shift, four-state, outline and pin order pass
     - 43,333
     - +0.404 (sign-off, hi, slow corner)
     - 0
     - +0.043 (fast corner)
     - 0
     - 0 router violations; drc and lvs pass
     - 824,986
   * - ci-350ed86, ci-2504355
     - 350ed86 and 2504355, clean clones
     - ``.ci/run`` with an empty HOME: 19 of 19 steps pass (21 min 26 s and 19 min 14 s, beside other runs)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - fn1
     - 6cbf7ff, build folder
     - ``signoff run signoff/pct_evr_lp.toml --only lock,design,bench,coverage,mutants`` on the mended sources: all pass, bench 19 of 19, 99.78% lines, 98.62% branches, mutants 29 of 30 and 19 of 20 (the two proved survivors)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp-run5
     - 44d1f7e (1.2's RTL), build folder
     - trial of the first clock balance (flow RC, ahead of the long-wire repair): 103 delay cells, CORE 2.425 to 3.254 ns before and 2.796 to 3.246 after by the flow's estimate; detailed routing stopped by us after 40 minutes in one guides-tiles iteration on one thread, 91 violations on TopMetal1 and Metal5 beside the trunk
     - 
     - 
     - 
     - 
     - 0
     - 91 (stopped)
     - 
   * - lp-run6, starts 1 to 3
     - 6cbf7ff, 4c20c0d, d5d300b, clean clone
     - stopped by us in the clock-tree stage: the balance ahead of the long-wire repair padded the tree to an unbuffered branch (2.417 to 3.846 ns by the flow's estimate); then a restart for the platform's RC and repeater moves; then a fault (``::balance_larger``, the flow sources the script inside a procedure)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp-run6
     - af8f1e5, clean clone
     - balance window 0.3 ns: 10 drivers sized or moved, 37 delay cells, CORE 2.462 to 2.800 ns by the platform's estimate; routed (lp variant, before the ECO): insertion 2.872 ns, skew 0.580, 0.580, 0.711 ns; stopped in the ECO
     - 
     - 
     - 
     - 
     - 0
     - 0 router violations (routed database)
     - 
   * - lp-run6b
     - af8f1e5 with ``CORE_BALANCE_WINDOW=0.45`` to the routed database, then the ECO at 1875afa, build folder
     - balance window 0.45 ns: 12 delay cells, 2.308 to 2.800 ns by estimate; routed: insertion 2.612 ns, skew 0.591, 0.577, 0.615 ns (shift set by the CLK_TS root's scan pads). ECO starts stopped by us: the first at 63 router violations (58 on TopMetal1, a quarter of an hour an iteration), the second on DRT-0155 (a7c9230), the third (0dc835c) at the same counts as the first, the fourth for a Makefile change. The fifth legalized only new and resized cells: 132 cells, 254 nets, 0 violations after four iterations; repair round 406 cells, 0 violations. Repaired database: insertion 2.613, 2.525 ns, skew 0.586, 0.573, 0.574 ns. ``make signoff`` (build folder, 1875afa): the sign-off command passes 28 checks and fails only on a stale pending row (goals, hold) and on record (no rows yet); own scripts 13 of 15 steps pass, the outline check fails (54.23% utilization); power 27.183 mW
     - 46,007
     - +0.423 (sign-off, hi, slow corner)
     - 0
     - +0.123 (fast corner)
     - 0
     - 0 router violations; drc and lvs pass
     - 886,588
   * - lp-run7
     - 0dc835c, clean clone, pulled to 1875afa in its clock-tree stage (the two differ only in ECO scripts and records), empty build folder
     - ``SIGNOFF_ARGS=--record make signoff``: netlist and routed DEF byte for byte those of lp-run6b. Its sign-off run was stopped by us after power, ir, drc, lvs and macros had passed, since it carried the stale pending row.
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
   * - lp-run6b-rec
     - f0d08a4 (empty pending list), lp-run6b's database
     - ``signoff run signoff/pct_evr_lp.toml --record``: SIGNOFF PASS, 29 checks; 14 figures written to ``runs/signoff.csv``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-1d116a8
     - 1d116a8, clean clone
     - ``.ci/run`` with an empty HOME: 16 of 16 steps pass (20 min 19 s, beside a sign-off run)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-d5d300b
     - d5d300b, clean clone
     - ``.ci/run`` with an empty HOME: 16 of 16 steps pass (19 min 28 s, beside two flow runs)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - trial-ties
     - 13c4005's ``flow/tie_share.tcl`` in a scratch session on lp-run6b's database
     - tie sharing alone, then global and detailed routing of the 298 changed nets (3 min 19 s), antenna check, fill; outline check 53.96%
     - 44,358
     - 
     - 
     - 
     - 
     - 0 router violations, 0 antenna violations
     - 874,621
   * - lp-run8
     - 13c4005, lp-run6b's build folder (only the ECO stage ran again)
     - ECO logs equal to lp-run6b's up to the repair round; the round removed 1,649 tie cells after legalization and routed 1,107 nets with no violation. ``SIGNOFF_ARGS=--record make signoff`` at 92227be: the sign-off command failed drc on 21 NWell notches (NW.b) at the removed cells' empty sites, which filler placement had left from the placer's stale rows; every other check passed. Own scripts stopped by us at the clock report.
     - 44,358
     - +0.413 (sign-off, hi, slow corner)
     - 0
     - +0.117 (fast corner)
     - 0
     - 21 (NW.b)
     - 874,621
   * - lp-run8b
     - 3e99fac, lp-run6b's build folder (only the ECO stage ran again)
     - the repair round shares the tie cells before legalization: 1,649 cells removed, 406 new cells, 1,107 nets routed with no violation, no unfilled site. ``SIGNOFF_ARGS=--record make signoff`` at 3e99fac: SIGNOFF PASS, 29 checks (14 figures written to ``runs/signoff.csv``), and the own scripts 15 of 15 steps: outline 53.96%, insertion 2.613 and 2.525 ns, skew 0.586, 0.573 and 0.573 ns, switch simulation 4.970 ns and 12.97 cycles (slow), 4.980 ns and 13.00 cycles (fast), scan shift 8 chains; power 27.180 mW
     - 44,358
     - +0.414 (sign-off, hi, slow corner)
     - 0
     - +0.117 (fast corner)
     - 0
     - 0 router violations; drc and lvs pass
     - 874,621
   * - lp-run9
     - 13c4005, clean clone, empty build folder, pulled to 3e99fac before its ECO stage (the two differ in ``flow/lp_fix.tcl``, the testbench and records)
     - ``make lp``: synthesized netlist, routed lp database, repaired netlist and DEF byte for byte those of lp-run6b and lp-run8b; the GDS equal in content (KLayout's layout comparison)
     - 44,358
     - 
     - 
     - 
     - 0
     - 
     - 874,621
   * - ci-92227be
     - 92227be, clean clone
     - ``.ci/run`` with an empty HOME: 16 of 16 steps pass (28 min 44 s on four cores at low priority, beside a sign-off run and lp-run9)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-fab0862
     - fab0862, clean clone
     - ``.ci/run`` with an empty HOME: 16 of 16 steps pass (27 min 35 s on four cores at low priority, beside lp-run9's sign-off run)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - mutants-635bb99
     - 635bb99 (the mend), bench before the case ``open_event``
     - ``signoff run --only mutants``: passes, survivors 3 and 109 (proved) and 103, ``timer_hold`` stuck at 0, which is 1.3's behaviour and which no case then reached
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - mutants-d780492
     - d780492 (with ``open_event``)
     - ``signoff run --only mutants``: passes, 103 caught by ``+test=lo +then=repairs``, survivors 3 and 109 only
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp-run10
     - 635bb99, clean clone, empty build folder, pulled to 32d813d while routing (testbench, documents and review only)
     - ``SIGNOFF_ARGS=--record make signoff``: SIGNOFF PASS (29 checks; setup +0.626 ns hi, +3.289 ns lo, +0.223 ns shift; power 27.189 mW). Own scripts: the clock report failed on skew (0.692, 0.692, 0.712 ns; insertion 2.523 and 2.440 ns), scan shift, four-state, outline (53.98%) and the switch simulation passed; stopped by us before the views and the pin order
     - 44,352
     - +0.626 (sign-off, hi, slow corner)
     - 0
     - +0.109 (fast corner)
     - 0
     - 0 router violations; drc and lvs pass
     - 875,404
   * - trial-holdtrim
     - scratch sessions on lp-run8b's database with sign-off's parasitics
     - hold-cell trim with margin 0.3 ns: 268 cells removed, shift hold +0.092 ns (two removed cells on one crossing path); with one removal per path, 205 cells (3,347 um2) removed and the worst setup and hold of every mode unchanged
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - trial-pads
     - a scratch session on lp-run10's database with sign-off's parasitics
     - clock pads to 2.05 ns: 90 ``buf_2`` on 60 first-level drivers, every padded branch at 2.055 ns or later, the latest of them at 2.225 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp-run10b
     - 7932284, lp-run10's build folder (the ECO stage again)
     - stopped in the repair round at the first hold-cell removal, GRT-0703 (the incremental global router cannot follow a merge of two routed nets)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp-run10c
     - e794c1b, lp-run10's build folder (the ECO stage again)
     - repair round: 133 hold cells removed, 79 clock pads, 510 new cells, outline 53.94%; 44 pad nets routed in part and 18 not at all, because they were made before the incremental global route started; stopped by us in its sign-off
     - 44,289
     - 
     - 
     - 
     - 
     - 
     - 873,802
   * - lp-run10d
     - 1d7ab82, lp-run10's build folder (the ECO stage again)
     - the pads made after the incremental global route started: every pad net routed, 574 drivers without parasitics, none with a load; 54 pad pins read as partly unannotated, each pad's net named like its cell; a scratch clock report over them read skew 0.583, 0.536 and 0.555 ns; stopped by us in its sign-off
     - 44,289
     - 
     - 
     - 
     - 
     - 
     - 873,802
   * - lp-run10e
     - 4f8d62d, lp-run10's build folder (the ECO stage again)
     - the repair round removed 133 hold cells and added 79 clock pads on 53 drivers (510 new cells, 1,378 nets routed with no violation). ``SIGNOFF_ARGS=--record make signoff``: SIGNOFF PASS, 29 checks (setup +0.702 ns hi, +3.289 ns lo, +0.202 ns shift; hold +0.109 ns; power 27.379 mW; IR 0.08%); own scripts 15 of 15 steps pass: skew 0.583, 0.536 and 0.555 ns, insertion 2.523 and 2.440 ns, outline 53.94%, scan shift 8 chains, switch simulation 4.960 ns and 12.97 cycles (slow), 4.990 ns and 12.76 cycles (fast)
     - 44,289
     - +0.702 (sign-off, hi, slow corner)
     - 0
     - +0.109 (fast corner)
     - 0
     - 0 router violations; drc and lvs pass
     - 873,802
   * - ci-32d813d
     - 32d813d, clean clone
     - ``.ci/run`` with an empty HOME: 16 of 16 steps pass (24 min 9 s on five cores at low priority, beside lp-run10's sign-off run)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-4f8d62d
     - 4f8d62d, clean clone
     - ``.ci/run`` with an empty HOME: 16 of 16 steps pass (22 min 32 s on five cores at low priority, beside lp-run10e's sign-off run)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp-run11
     - ca54162, clean clone, empty build folder
     - ``make signoff``: stopped by us in the clock-tree stage, when the reading of the plan showed that held words drain after ``arrival_hold`` (design review P1)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp-run12
     - 4096860, clean clone, empty build folder
     - ``make signoff``: stopped by us at placement, when the bench failed case ``switch_age`` on this RTL (hits after ``rst_n`` aged as held ones; mended in 691efb7)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - mutants-691efb7
     - 691efb7 (with ``held_words``)
     - ``signoff run --only lock,design,bench,coverage,mutants``: all pass, survivors 3 and 107 only (the two that ``make mutant-proofs`` proves)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp-run13
     - 691efb7, clean clone, empty build folder
     - ``make signoff``: flow and ECO stage (59 hold cells removed, 3 clock pads, 366 new cells, 1,084 nets routed again); outline 53.88%, skew 0.460, 0.460, 0.517 ns, insertion 2.426 and 2.343 ns (own scripts by hand); sign-off failed antenna (one Metal2 violation, ratio 292.64 against 200, on ``u_passthrough.out_data[22]``'s flop input, left by the repair round's routes) with 21 other checks passed; stopped by us in DRC
     - 44,110
     - 
     - 0
     - 
     - 0
     - 1 antenna violation
     - 870,825
   * - ci-65cd517
     - 65cd517, clean clone
     - ``.ci/run`` with an empty HOME: 16 of 16 steps pass (23 min 42 s on five cores at low priority, beside lp-run13 and lp-run14)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-aec39c9
     - aec39c9, clean clone
     - ``.ci/run`` with an empty HOME: 16 of 16 steps pass (22 min 19 s on seven cores at low priority, beside lp-run15's own scripts)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp-run14
     - 65cd517, clean clone, empty build folder
     - ``make signoff``: flow to the routed lp database, byte for byte lp-run13's; stopped by us in the ECO stage when lp-run13's sign-off failed antenna
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp-run14b
     - 07452aa, lp-run14's clone pulled and its build folder (the ECO stage again)
     - ``SIGNOFF_ARGS=--record make signoff``: repair round with one antenna diode; SIGNOFF PASS (29 checks); own scripts 15 of 15 pass
     - 44,111
     - +0.734 (sign-off, hi, slow corner, worst register path)
     - 0
     - +0.056 (fast corner)
     - 0
     - 0 router violations; drc and lvs pass
     - 870,830
   * - lp-run15
     - 07452aa, clean clone, empty build folder
     - ``SIGNOFF_ARGS=--record make signoff``: SIGNOFF PASS (29 checks); own scripts 15 of 15 pass; netlist and DEF byte for byte lp-run14b's
     - 44,111
     - +0.734 (sign-off, hi, slow corner, worst register path)
     - 0
     - +0.056 (fast corner)
     - 0
     - 0 router violations; drc and lvs pass
     - 870,830
   * - bench-0eb64b2
     - 0eb64b2 (1.5's testbench)
     - ``signoff run --only lock,design,bench``: bench 17 of 19; the runs ``lo +then=repairs`` (case ``depth``) and ``passthrough +then=counter_clear`` fail because the testbench still counted 32 words ("40 range words with the builder stopped: counter 4 reads 0, expected 8")
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - mutants-68ab0eb
     - 68ab0eb (with ``range_lead`` and ``switch_drop``)
     - ``signoff run --only lock,design,bench,coverage,mutants``: all pass; bench 19 of 19, lines 99.79%, branches 98.66%, mutants 29 of 30 and 19 of 20, survivors 3 and 109 only (the two that ``make mutant-proofs`` proves)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp-run16
     - 0eb64b2, clean clone, empty build folder
     - ``make lp``: flow and ECO stage to the repaired database (synthesis 36,402 cells by the flow's count; routed lp database 55.06%, 47,603 cells; repair round removed 187 hold cells and inserted 60); outline check by hand 54.98%; then ``make signoff`` on a clean clone of 3ad5e7c in the same folder: electrical failed (5 data pins over their capacitance limit, worst 353.1 fF of 300; one SRAM clock pin at 0.7066 ns of slew, at most 0.5952), 21 other checks passed, stopped by us in DRC
     - 46,476
     - 
     - 
     - 
     - 0
     - 
     - 920,877

   * - etest
     - 62b3407's ``flow/lp_electrical.tcl`` on a copy of lp-run16's repaired database
     - extraction and the electrical round: five data nets buffered, ``clock_leaf_278`` made ``buf_8``, 12 nets routed again (0 violations, 0 antenna nets); ``signoff run --only parasitics,electrical,slack`` passes (28 of 28, 75 of 75)
     - 
     - +0.396 (round's view, hi, slow)
     - 0
     - +0.111 (sign-off, fast corner)
     - 
     - 0 router violations
     - 
   * - lp-run17-start
     - 62b3407, clean clone, lp-run16's build folder
     - ``make signoff``: began global route again (``flow/eco_common.tcl`` is a global-route input); stopped by us before a database was written, stamp restored
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-52b2221
     - 52b2221, clean clone
     - ``.ci/run`` with an empty HOME: 16 of 16 steps pass (34 min 53 s on four cores at low priority, beside lp-run17's ECO stage and sign-off; the function step's mutants took 1,049 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp-run17
     - 52b2221, clean clone, lp-run16's build folder
     - ``SIGNOFF_ARGS=--record make signoff``: ECO stage again with the electrical round (five data nets buffered, one clock leaf made ``buf_8``); SIGNOFF PASS (29 checks); own scripts: clocks fail (insertion 3.017 and 2.926 ns, skew 0.763, 0.764 and 0.957 ns), outline fails (54.98%); the other 13 pass (scan shift 8 chains 2,400 cycles, four-state, clock switch 4.970 and 4.980 ns, views, pin order unchanged, and every failing case)
     - 46,481
     - +0.386 (sign-off, hi, slow corner, worst register path)
     - 0
     - +0.111 (fast corner)
     - 0
     - 0 router violations; drc and lvs pass
     - 920,959
   * - ci-e75b79c
     - e75b79c, clean clone
     - ``.ci/run`` with an empty HOME: 16 of 16 steps pass (26 min 58 s on fifteen cores, alone on the machine)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp-run18
     - 7585776, clean clone, empty build folder; pulled to ddd7b92 after placement and restarted
     - ``make lp`` with the SRAMs' antenna diodes: 982 at global route (162 pins without one within reach after legalization, up to 92.9 um), detailed routing 0 violations with antenna rounds of 351 and 24 diodes, 158 more diodes in the ECO's electrical round (47 pins without one within reach, up to 68.8 um); flow's antenna check 0 nets on the repaired database
     - 47,675
     - 
     - 
     - 
     - 0 (global route; the shift hold session's route again by hand, grt-check)
     - 0 router violations
     - 927,269
   * - ant-lp18
     - 35dbacb's ``scripts/antenna_check.py`` on lp-run18's routed lp GDS (before the ECO)
     - strict antenna deck, 26 min on six threads: 22 markers over 200 and 8 over 220 on three nets, none at an SRAM; worst 461.89 from Metal4 at ``u_passthrough.out_data[44]``'s D input (``net15784``, which the flow's check also showed and the ECO's antenna round mended)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - grt-check
     - lp-run18's global-route database (after the SRAM diodes), ``flow/eco_common.tcl``'s routing setup
     - ``global_route -congestion_iterations 30 -verbose`` by hand: 0 overflow on every layer (the shift hold session's congestion report lists one gcell over by one track, written before the extra iterations)
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
   * - ci-35dbacb
     - 35dbacb, clean clone
     - ``.ci/run`` with an empty HOME: 17 of 17 steps pass (29 min 33 s on seven cores, beside lp-run18's ECO stage)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp-run19
     - 9234b92, lp-run18's checkout and build folder
     - ``SIGNOFF_ARGS=--record make signoff``: no layout stage ran again; SIGNOFF PASS (29 checks); own scripts: clocks fail (insertion 3.041 and 2.951 ns, skew 0.742, 0.742 and 0.997 ns), outline fails (55.12%); the other 14 pass (antenna on the GDS: 14 markers over 200 on two gates, worst 203.23, none over 220; scan shift 8 chains 2,400 cycles; four-state; clock switch 4.970 and 4.980 ns; views; pin order unchanged; every failing case)
     - 47,675
     - +0.295 (sign-off, hi, slow corner, worst register path)
     - 0
     - +0.112 (fast corner)
     - 0
     - 0 router violations; drc and lvs pass
     - 927,269
   * - ci-ad69e22
     - ad69e22, clean clone
     - ``.ci/run`` with an empty HOME: 17 of 17 steps pass (34 min 16 s on fifteen cores, alone on the machine)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - age-ring32
     - working tree after c1f9856, not committed
     - the twelve bench lines on a ring of 12 age marks 32 ticks apart: the ``age`` run fails (``probe fate changes 4 times over the mark interval, expected twice``, and words offered before and after a mark age alike), so the ring was dropped for the tick values of e3537e1 (``release-1.7.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - sat-1
     - e3537e1's RTL; a copy of the testbench outside the repository
     - ``workload`` run with every record's delay set to 2 cycles: the builder and the stages behind it 2.75 cycles per history in the steady intervals, 2.79 over 2,869 histories; then the FIFOs overflow and the run ends on the watchdog, as expected for that rate
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - clk-lp18
     - lp-run18's databases, read with 1afdf56's scripts
     - CORE tree stage by stage, routed against the clock-tree estimate (``release-1.7.rst``): trunk 0.732 ns against 0.368, nets crossing bank[2] up to 2.5 times their estimated length, six long-wire repeaters in the prebuilt tree, SRAM leaves 390 to 780 um from the clock pins; parasitics scaled to the estimate read 2.591 and 2.501 ns, skew 0.548 ns (a bound, nothing rerouted)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-1afdf56
     - 1afdf56, clean clone
     - ``.ci/run`` with an empty HOME: 17 of 17 steps pass (42 min 4 s on seven cores beside lp-run20's ECO stage)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp-run20
     - e3537e1, clean clone, empty build folder
     - ``make lp``: repaired database ``lp_eco`` in 2 h 50 min; ECO by the flow's extraction: setup +0.245 ns, hold +0.144 ns; 1,135 SRAM diodes, 32 pins with the nearest beyond reach (49.5 um at most); 0 antenna nets by the flow's check
     - 48,177
     - +0.245 (flow extraction, ECO)
     - 0
     - +0.144 (ECO)
     - 0
     - 0 router violations
     - 945,656
   * - lp-run21
     - 1afdf56, lp-run20's checkout and build folder
     - ``SIGNOFF_ARGS=--record make signoff``: no layout stage ran again; SIGNOFF FAIL, 28 checks pass and ``goals`` fails (hold +0.028 ns at ``pt_out_data[115]`` in shift, fast corner, against the goal of +0.047; now pending); own scripts: clocks fail (skew 0.674 ns in hi, lo and shift; insertion 2.689 and 2.598 ns pass), outline fails (55.52%); the other 14 pass (antenna on the GDS: 42 markers over 200 on four gates, worst 203.78, none over 220, none at an SRAM; scan shift 8 chains 2,466 cycles; four-state; clock switch 4.970 and 4.980 ns; views; pin order unchanged; every failing case)
     - 48,177
     - +0.257 (sign-off, hi, slow corner)
     - 0
     - +0.028 (fast corner, shift output)
     - 0
     - 0 router violations; drc and lvs pass
     - 945,656

The cc runs are recorded in ``counter-clear.rst``, the lp runs and the
``make signoff-1.1`` run in ``low-power.rst``, the power breakdowns in
``power.rst``, and the runs of releases 1.3 to 1.7 in
``release-1.3.rst``, ``release-1.4.rst``, ``release-1.5.rst``,
``release-1.6.rst`` and ``release-1.7.rst``, and the SRAMs' antenna diodes
in ``antenna.rst``.

flow-run3 was stopped because a clock-gate clone had lost its clock in the
tree (``clock-tree.rst``) and one antenna round at global route took 38
minutes. The picture ``pct_evr_place.png`` is the placement of ci-e26c4e9.

Release 1.7: age bound behind the backlog after a switch
========================================================

Defect
------

Releases 1.5 and 1.6 count every word written in the 105 LO cycles after
``port_hold`` falls (121 in HI) as arrived 96 ticks before it was written,
because a neighbour may have held it back. With marks 64 ticks apart such
a word was dropped as early as 224 ticks after it was written. A range word
that was not held, taken just after the neighbours' windows, then waits
112 ticks for its hits and, after a switch to LO, behind the builder's
backlog as well. In the testbench case ``switch_backlog`` on the RTL of
c1f9856 (release 1.6), four draws of 400 lose one event each, the 16th
after the change, at both ``WINDOW`` 1 and 3:

.. code-block:: text

   NOTE switch_backlog trial 0 (draw 80, WINDOW 1, 228 events before the change, started 43 ticks late): 347 of 348 events binned, 1 missing from the histogram, hits held up to 922.8 ns, range words up to 902.7 ns
   BENCH FAIL: 11 errors, first: [repairs: event lost behind the backlog after a switch] half A bin 430 (angle 1, projection 174) drained 000100007a30003a, expected 00020000f2f00072

Counters 9 and 10 read 1 and 4 in each losing trial: the range word was
dropped by the age bound and its four hits were popped as strays. The
cause came with release 1.5, whose mend of the held words added the 96-tick
allowance.

Tying ``arrival_hold`` low would keep these words but lose the held-word
case again (``held_words``), since a held range word would then stay open
until the next event's hits, 513 ticks later in timestamp, were compared
with it. The mend has to keep both.

Mend
----

The drop of a word written while the marks follow was set by the 64-tick
granularity of the ring: the words that a following mark takes in the 32
ticks after the next tick were dropped half an interval sooner than the
rest (224 to 256 ticks after they arrived). Each FIFO's ``age_marks`` now
also keeps the ring's values from their own ticks, as far as the fifth
mark. From the tick at which a mark becomes the oldest until the half tick
after it, the bound stands at the next mark's own value wherever that is
older, so those words are dropped half an interval later. The plan's Age
bound gives the rule, and Backlog after a switch derives the margin.

- Words written while the marks follow are dropped 256 to 288 ticks after
  they are written, no longer from 224. The latest drop is unchanged, so
  the spread argument and the held-word case stand as they were.
- Words written while no mark follows are dropped exactly as before, 320 to
  384 ticks after they arrive, so the 64-tick mark interval that the
  testbench's ``age`` run checks is kept.
- Cost: 50 flops of tick values, 3 flops and one clock gate in each of the
  five FIFOs.

A ring of 12 marks 32 ticks apart was tried first, in the working tree
only. It keeps the same words, but every word is then dropped 352 to
384 ticks after it arrived, and the testbench's ``age`` run failed on it
(``probe fate changes 4 times over the mark interval, expected twice``),
so it was dropped.

Checks on the RTL
-----------------

- ``switch_backlog`` on e3537e1: 8 of 8 trials pass (3.8 s). The draws 0
  to 399 at both windows lose nothing.
- All twelve bench lines pass on e3537e1 with the new case in the ``clear``
  line, in about 100 s together.
- ``age_timer`` and ``age_marks`` alone, with a word written every cycle
  and ``arrival_hold`` high for 106 cycles at each of the 64 phases of the
  mark interval, in HI and in LO, against the RTL of c1f9856 (an Icarus
  harness kept outside the repository): every word drops in the same cycle
  as before, or 32 ticks later if it was written while the marks followed.
  Those words drop 255 to 382 ticks after they are written (254 to 380 in
  LO), against 224 before, and the others 319 to 382 (318 to 380), as
  before.

sat-1: the builder at saturation
--------------------------------

The margin after a switch rests on the rate at which the builder and the
stages behind it take events when they are never starved. sat-1 ran the
``workload`` run on e3537e1's RTL with every record's delay set to 2
cycles, in a copy of the testbench outside the repository, and counted the binner's histories
every 500 CORE cycles. For 16 intervals (2,869 histories) the count rose by
174 to 187 per interval, 2.75 cycles per history in the steady intervals
and 2.79 with the ramp. The run then stopped binning (the FIFOs overflow at
that rate) and ended on the watchdog, which is expected for input faster
than the specification allows. The plan uses 2.75 and gives the margin at
2.9, the throughput table's figure without overlap.

clk-lp18: why the routed tree is late
-------------------------------------

clk-lp18 read lp-run18's clock tree (release 1.6's layout, whose scripts
1.7 keeps) stage by stage in hi at the slow corner, routed with the
extracted SPEF against ``4_cts.odb`` with the platform's RC, which is what
the balance step sees. Both reproduce the logged figures (routed 2.299 to
3.041 ns, estimate 2.217 to 2.719 ns). The latest sink is
``u_track_scorer.g_lane[1].u_lane.square_total_carry[16]``:

.. list-table::
   :header-rows: 1

   * - stage
     - fanout
     - load, routed / estimate (pF)
     - net length, routed / estimate (um)
   * - ``wire17686`` (``buf_16``, long-wire repeater of the tree command)
     - 1
     - 0.267 / 0.100
     - 1,447 / 579
   * - ``core_trunk_2`` (``buf_16``), input slew 0.327 / 0.138 ns
     - 3
     - 0.188 / 0.158
     - 758 / 752
   * - ``core_tree_2_370`` (``buf_16``)
     - 7
     - 0.352 / 0.161
     - 1,534 / 718
   * - ``core_tree_1_368`` (``buf_8``)
     - 8
     - 0.325 / 0.132
     - 1,392 / 678

Against the plan's budget with the 5% derate, the trunk from the test mux
to ``core_trunk_2`` takes 0.732 ns against 0.368 on every sink, and the
distribution to the latest clock gate 1.443 ns against 0.945. Three causes
were found:

- Nets of the trunk and the top levels route up to 2.5 times their
  estimated length, worst where a driver's loads lie on both sides of
  bank[2], over which Metal1 to Metal4 are blocked. The extracted cap per
  um (0.15 fF) matches the platform's, so the error is length. Over all
  6,914 sinks the routed arrival is 0.10 ns later than the estimate on
  average (0.09 ns standard deviation, -0.10 to +0.41), and only 84 of the
  500 latest routed sinks are among the estimate's 500 latest, so the
  balance step pads branches that turn out late.
- The tree command's long-wire repair adds 6 ``buf_16`` in 4 of CORE's
  prebuilt nets, one in the trunk and two in the west half of the top
  level, so the west level-3 drivers get their clock 0.2 to 0.5 ns after
  the east ones. lp-run20's log shows the same 6 buffers.
- ``flow/clock_leaves.tcl`` places each leaf at the centre of its sinks'
  origins, which for an SRAM is the macro's lower-left corner, so the 9
  SRAM leaf buffers stand 390 to 780 um from the macro clock pins.

Scaling the parasitics of the affected nets in a copy of the SPEF to their
estimated lengths, and the SRAM leaf nets to 60 um, gives 2.591 and 2.501 ns
of insertion and 0.548 ns of skew in every mode, which the project's clock
report passes. Sizing tree drivers alone gains 0.06 to 0.07 ns. Nothing was
rerouted, so these figures are bounds. The fix that they point to is in the
clock tree stage: leaves at the SRAM clock pins, groups split at the SRAM
rows so that no driver's loads straddle a bank, the trunk taken beside
bank[2], and no long-wire repair inside CORE's prebuilt tree. None of this
is in release 1.7's layout, whose clock tree stage had run before the
diagnosis. A changed tree needs the clock tree stage, routing, the ECO
stage and sign-off again, about four hours.

lp-run20: the layout
--------------------

lp-run20 ran ``make lp`` at 8 threads on a clean clone of e3537e1 in an
empty build folder, 2 h 50 min from synthesis to the repaired database.
The scripts are those of lp-run18, and the header comment of
``flow/macro_diodes.tcl`` changed with it.

.. list-table::
   :header-rows: 1

   * - figure
     - lp-run18 (1.6)
     - lp-run20 (1.7)
   * - synthesized cells, area with the SRAMs (um2)
     - 36,402, 2,202,275
     - 37,248, 2,221,241
   * - flops, clock gates after synthesis
     - 7,292, 207
     - 7,553, 212
   * - clock balance by the estimate (ns)
     - 2.217 to 2.719
     - 2.296 to 2.752
   * - global route overflow
     - 0
     - 0
   * - detailed route violations, antenna diodes of the two rounds
     - 0, 351 and 24
     - 0, 208 and 9
   * - SRAM diodes at global route, pins beyond reach (farthest)
     - 982, 162 (92.9 um)
     - 981, 154 (64.6 um)
   * - SRAM diodes added by the ECO, pins beyond reach (farthest)
     - 158, 47 (68.8 um)
     - 154, 32 (49.5 um)
   * - ECO, flow's extraction: setup, hold (ns)
     - +0.252, +0.149
     - +0.245, +0.144
   * - placed cells, cell area (um2)
     - 47,675, 927,269
     - 48,177, 945,656

The mend adds 261 flops, 5 clock gates and about 580 other cells, 18,400
um2 of placed cells, 0.4 points of utilization.

lp-run21: sign-off
------------------

lp-run21 ran ``make signoff`` with ``SIGNOFF_ARGS=--record`` in lp-run20's
checkout, pulled to 1afdf56 (working tree clean), and build folder. No
layout stage ran again, since no input of a stage had changed.

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail hold_slack_ns: 0.027567 (at least 0.047)
   SIGNOFF FAIL pct_evr_lp (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The worst hold path is the output ``pt_out_data[115]`` from
``u_passthrough.out_data[115]`` in shift at the fast corner, whose minimum
output delay is 0 ns against SCAN_CLK. Twelve pass-through outputs in
shift stand from +0.028 to +0.046 ns, under the goal, and every register
and SRAM input keeps +0.103 ns in every mode. lp-run15's worst hold was
also a pass-through output in shift (+0.056 ns at ``pt_out_data[22]``),
and lp-run19's was +0.112 ns at ``scan_lockup_5_2``. The ECO stage's hold
repair works on the flow's own extraction and did not reach these ports. The miss stands in ``signoff/pending``. An ECO round that
holds the shift output ports to the goal on sign-off's extraction, and a
sign-off after it, would take about two hours and were not run.

.. list-table::
   :header-rows: 1

   * - figure
     - lp-run19 (1.6)
     - lp-run21 (1.7)
   * - setup hi, lo, shift (ns)
     - +0.295, +3.314, +0.650
     - +0.257, +3.205, +0.607
   * - hold, fast corner (ns)
     - +0.112
     - +0.028 (goal +0.047)
   * - power on the workload (mW)
     - 28.59
     - 28.85
   * - IR drop
     - 0.08%
     - 0.11%
   * - port skew, CORE in hi (ns)
     - 0.286
     - 0.265
   * - CORE insertion hi, lo (ns)
     - 3.041, 2.951
     - 2.689, 2.598
   * - CORE skew hi, lo, shift (ns)
     - 0.742, 0.742, 0.997
     - 0.674, 0.674, 0.674
   * - utilization
     - 55.12%
     - 55.52%
   * - antenna on the GDS: markers over 200, worst
     - 14, 203.23
     - 42 on four gates, 203.78

Of the 16 own scripts, 14 pass: scan shift (8 chains, 2,466 cycles),
four-state, the clock switch on the routed netlist (4.970 ns and 12.97
cycles slow, 4.980 ns and 13.00 cycles fast), the antenna ratios of the GDS
(42 markers over 200 on four gates, worst 203.78, none over 220, none at an
SRAM), the views, the pin order (unchanged) and every failing case. clocks
fails on skew and outline on utilization, as in the table above, and both
stand in ``signoff/pending``.

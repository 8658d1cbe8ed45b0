COUNTER_CLEAR ECO (release 1.1)
===============================

Release 1.1 adds ``COUNTER_CLEAR`` to the released database of release
1.0.1 (flow-run19 with its ECO eco-run14, commit 6b5b5fa) as an all-layer
ECO (plan, section Release 1.1: counter clear). Three ECO runs were made in
this build folder, each from the released routed database, which the build
folder held from the clean-clone run of 6b5b5fa. None has yet come from a
clean-clone ``make signoff``. cc-run3 is the latest, and it is not signed
off: setup in hi misses by 0.168 ns and one output is 4.3 fF over its
limit.

The cone
--------

``flow/counter_clear_cones.py`` compared the two syntheses before the first
run. The structural hashes of most registers differ between them, since
ABC restructures the whole flat netlist (4,361 registers by structure), so
the cones are taken only for the registers whose RTL the patch changes: the
256 counter bits and ``acknowledge_rdata[4]``, which takes ``ID``'s new
value. All 257 differ.

.. list-table::
   :header-rows: 1

   * - figure
     - cc-run1
     - cc-run3
   * - cells copied from the patched synthesis
     - 1,034
     - 1,034
   * - released nets used again (same structure, name still in the database)
     - 150
     - 150
   * - released logic cells swept, and antenna diodes on their dead nets
     - 839 and 3
     - 839 and 3
   * - cells added by repair (buffers) and antenna diodes
     - 59 and 30
     - 72 and 27 (run 2: 73)
   * - cells new after routing, by the route session's count
     - 1,093
     - 1,106
   * - nets routed again
     - 1,604
     - 1,617
   * - nets over the antenna ratio after routing
     - 15 (flow's checker)
     - 8

One released cell, ``_50279_``, was upsized by the repair in runs 2 and 3
and set back to its released size, since the larger cell does not fit its
site.

Runs
----

- cc-run1. ``repair_antennas`` stopped with a segmentation fault in its
  diode placement (``RepairAntennas::setDiodeLoc``), in the route session
  and again in a fresh session on the saved routed database. The diodes are
  now placed by ``flow/counter_clear_antennas.tcl``, one beside each gate
  pin of a violating net, legalized with every other cell locked; one round
  cleared the 14 nets that it checked. Sign-off: SIGNOFF FAIL on frozen
  (three swept diodes listed under ``except``, which the placement freeze
  does not count), antenna (two nets that the router had moved but the ECO
  had not routed, ``net15714`` at a ratio of 323 and
  ``u_coincidence.window[7]`` at 273), electrical (six released nets that
  gained loads over the fanout limit of 8, up to 13, since the repair kept
  them, and two new pins at 2.637 ns of slew against 2.507) and record (no
  row yet). Setup, hold and the rest passed.
- cc-run2. The repair took the released nets that gained pins as well, with
  30% slew and capacitance margins, and the antenna rounds read the whole
  checker report. Electrical, antenna and frozen passed. Setup in hi read
  -0.483 ns at the slow corner on ten event-counter endpoints, through two
  ``sg13g2_buf_1`` that the fanout repair had put in a row. The run was
  stopped before its function checks.
- cc-run3 (commit c883c83). No ``sg13g2_buf_1`` in the repair, and 0.45 ns of
  setup margin, which only new paths can use since every released endpoint
  has 0.49 ns or more at sign-off. The flow's timer then saw no new
  endpoint under 0.45 ns, while sign-off read seven at -0.168 ns.

The likely cause of the setup and capacitance misses: the first session
times the database with the released extraction, and a released net that
gains pins keeps that extraction until the repair changes it. The new,
far loads on ``u_coincidence.lookup_valid`` and the ``event_total`` outputs
were therefore not seen. The path of the worst miss::

   u_coincidence.lookup_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)  185 fF, slew 1.163 ns
   hold18460, hold18258 (released delay cells), place14856 (buf_4, 387 fF)
   _34051_ ... _34091_ (the released carry of the event counter, used again)
   cc_cell_682, cc_cell_681, cc_cell_680, two fanout buffers, cc_cell_714
   u_coincidence.event_total[9]$_DFF_PN0_/D    -0.483 ns (cc-run2), -0.168 ns (cc-run3, event_total[10])

The next step is a repair round on the routed ECO database with sign-off's
extraction, or estimates in place of the released extraction on every net
that gained pins; neither has been run.

Sign-off of cc-run3
-------------------

``signoff run signoff/pct_evr_counter_clear.toml --record`` on the
counter_clear variant of cc-run3: SIGNOFF FAIL, 28 checks passed, failed
slack and electrical (both in ``signoff/pending``). Equivalence with the
patched synthesis, rtl, gatesim, crossings, frozen, goals, drc, lvs,
antenna and routing pass. Bench 19 of 19; coverage 99.76% of lines and
99.62% of branches; mutants 29 of 30 and 19 of 20, with the same two
survivors as the release, which ``make mutant-proofs`` proves equivalent.
``--record`` wrote its 14 figures to ``signoff.csv``::

   fail setup/hi/slow_1p08V_125C: -0.16844 ns (at least 0), u_coincidence.lookup_valid$_DFF_PN0_/Q
        to u_coincidence.event_total[10]$_DFF_PN0_/D; 7 of 14838 endpoints miss, by 0.6788 ns in all
   fail capacitance/hi/slow_1p08V_125C: 1 pins over; worst u_coincidence.event_total[0]$_DFF_PN0_/Q
        304.3 fF (at most 300)

Setup and hold, before (flow-run19 with eco-run14, ``worst-paths.rst``) and
after (cc-run3, ``worst-paths-counter-clear.rst``), in ns, register paths
only:

.. list-table::
   :header-rows: 1

   * - mode, check
     - slow before
     - slow after
     - typical before
     - typical after
     - fast before
     - fast after
   * - hi, setup
     - +0.491
     - -0.168
     - +3.233
     - +3.230
     - +4.111
     - +4.111
   * - hi, hold
     - +0.207
     - +0.174
     - +0.096
     - +0.075
     - +0.047
     - +0.043
   * - lo, setup
     - +3.288
     - +3.288
     - +3.805
     - +3.805
     - +4.111
     - +4.111
   * - lo, hold
     - +0.207
     - +0.174
     - +0.096
     - +0.075
     - +0.047
     - +0.043
   * - shift, setup
     - +1.240
     - +1.214
     - +1.913
     - +1.895
     - +2.291
     - +2.279
   * - shift, hold
     - +0.106
     - +0.074
     - +0.096
     - +0.075
     - +0.047
     - +0.043

The margins that the release had to spare both shrank but were not lost:
hold at the fast corner from 0.047 to 0.043 ns, and shift skew from 0.551
to 0.577 ns against 0.6 (``make check-clocks`` on cc-run3: insertion
2.494 ns in hi and 2.407 ns in lo, skew 0.472, 0.417 and 0.577 ns, hi/lo
difference 0.087 ns). The detailed router moved wires next to the clock
nets, which is the likely reason for the skew change; clock cells and
sinks are unchanged (frozen ``clock_tree`` passes). Read strictly, a run
that loses any of these margins is not used; cc-run3 is in any case not
signed off.

Frozen figures of cc-run3, against the goals set from the cone:

.. list-table::
   :header-rows: 1

   * - figure
     - cc-run3
     - goal
   * - cells_added
     - 1,106 (antenna diodes not counted)
     - at most 1,300
   * - cells_removed
     - 839
     - at most 1,300
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - 0
     - none set
   * - nets_rerouted
     - 2,933
     - at most 3,500

The frozen check passes all seven items: ports, pins, pin order, outline,
placement (with the 839 swept cells allowed) and clock tree. About 1,300 of
the rerouted nets are neighbours that the detailed router moved.

Own scripts on cc-run3 (``build/checks/counter_clear``), each with its
failing case: the clock report, the outline check, the four-state check
(with ``ID`` 0x50C7_E011), the hand-off views and the pin order pass, and
the pin order is identical to the released one. ``make cc-swept-check``
passes and fails on a short list. The clock switch simulation of the
cc-run3 netlist passes its three runs at the slow corner (minimum CORE
phase 4.970 ns, switch within 12.92 CLK_OSC cycles); the fast corner was
still running at the session's end, and the scan shift simulation of the
cc-run3 netlist was not run. The failing cases of the scan shift and the
switch simulation were not run on this database.

The picture ``pct_evr_counter_clear.png`` shows the cells that cc-run3
added, highlighted over the released layout (``make cc-picture``). They
gather south of the bank field, where the placer had put the counters
beside the CSR read mux that reads them.

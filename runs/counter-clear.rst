COUNTER_CLEAR ECO (release 1.1)
===============================

Release 1.1 adds ``COUNTER_CLEAR`` to the released database of release
1.0.1 (flow-run19 with its ECO eco-run14, commit 6b5b5fa) as an all-layer
ECO (plan, section Release 1.1: counter clear). Four ECO runs were made in
this build folder, each from the released routed database, which the build
folder held from the clean-clone run of 6b5b5fa. cc-run4 (commit 02ba62d)
is the release database: the sign-off command gives SIGNOFF PASS on it and
every own script passes (sections Sign-off of cc-run4 and Own scripts on
cc-run4). ``make signoff`` from a clean clone of commit 9ab711a in an
empty build folder rebuilt the released database and cc-run4 and repeated
both verdicts: SIGNOFF PASS for both configurations with the same figures
(``record`` 16 of 16 for 1.1), and every own step passing on both
databases.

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
     - cc-run4
   * - cells copied from the patched synthesis
     - 1,034
     - 1,034
     - 1,034
   * - released nets used again (same structure, name still in the database)
     - 150
     - 150
     - 150
   * - released logic cells swept, and antenna diodes on their dead nets
     - 839 and 3
     - 839 and 3
     - 839 and 3
   * - cells added by repair (buffers) and antenna diodes
     - 59 and 30
     - 72 and 27 (run 2: 73)
     - 72, then 5 in the repair round, and 27
   * - cells new after routing, by the route session's count
     - 1,093
     - 1,106
     - 1,106, and 1,111 after the repair round
   * - nets routed again
     - 1,604
     - 1,617
     - 1,617, then 10 in the repair round
   * - nets over the antenna ratio after routing
     - 15 (flow's checker)
     - 8
     - 9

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

- cc-run4 (commit 02ba62d). The first two sessions are cc-run3's, and give
  the same routed database. A repair round then works on that database as
  extracted by ``flow/counter_clear_extract.tcl`` (``flow/counter_clear_fix.tcl``).
  Its view read setup -0.194 ns (sign-off had read -0.168 ns on cc-run3)
  and ``event_total[0]`` at the 300 fF limit, and hold 0.066 ns at the fast
  corner where sign-off had read 0.043 ns. The round put a buffer at
  ``event_total[0]``'s output (setup -0.153 ns after it), one buffer on the
  setup path, which then met 0.1 ns of margin, and three hold buffers on
  released SRAM data paths (``u_binner.write_data`` into banks 0 and 2)
  that read under 0.075 ns at the fast corner. Hold then read 0.083 ns in
  the same view. The ten nets whose pins changed were routed again with no
  router violation, and the antenna session placed 27 diodes on nine nets.

Trials that decided the round's form, none of them a full run: a first
session with placement estimates on every net (``estimate_parasitics
-placement``) read setup -3.182 ns after the patch, on released paths that
the released extraction reads with 0.49 ns or more to spare, so that
repair would have worked against a view far from sign-off's, and it was
stopped. On cc-run3's routed database, the first repair round stopped with
a segmentation fault in the global router's net callback at its first
resize, until it ran inside ``global_route -start_incremental``; its only
setup move then upsized a released register, which does not fit its site;
with every released cell kept, ``insert_buffer`` refused a released driver
(RSZ-3003, and RSZ-3009 in the hold repair of every net). The round now
keeps released cells for repair_design and setup repair, frees them for
the capacitance buffers and the hold repair of every net, and undoes any
resize that does not fit its site, as the first session does.

Sign-off of cc-run3
-------------------

``signoff run signoff/pct_evr_counter_clear.toml --record`` on cc-run3
(commit c883c83) gave SIGNOFF FAIL, 28 checks passed: setup in hi at the
slow corner -0.168 ns on 7 of 14,838 endpoints (``u_coincidence.lookup_valid``
to ``event_total[10]``) and ``event_total[0]``'s output at 304.3 fF of 300.
Hold at the fast corner read 0.043 ns. Its clock switch simulation passed
the slow corner; the fast corner and the scan shift were not run on it.

Sign-off of cc-run4
-------------------

``signoff run signoff/pct_evr_counter_clear.toml --out
build/signoff/pct_evr_counter_clear -j 8 --record`` on the counter_clear
variant of cc-run4 (commit 02ba62d, the records at the next commit):
SIGNOFF PASS, 30 checks passed, with ``signoff/pending`` empty. Equivalence
with the patched synthesis, rtl, gatesim, crossings, frozen, goals, drc,
lvs, antenna, routing, ir and power pass. Bench 19 of 19; coverage 99.76%
of lines and 99.62% of branches; mutants 29 of 30 and 19 of 20, with the
same two survivors as the release, which ``make mutant-proofs`` proves
equivalent. ``--record`` wrote its 14 figures to ``signoff.csv``. Electrical:
no pin over a limit; the largest SRAM output load is 52.2 fF of 64, the
largest fanout 6 of 8.

Setup and hold, before (flow-run19 with eco-run14, ``worst-paths.rst``) and
after (cc-run4, ``worst-paths-counter-clear.rst``), in ns, register paths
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
     - +0.469
     - +3.233
     - +3.229
     - +4.111
     - +4.111
   * - hi, hold
     - +0.207
     - +0.207
     - +0.096
     - +0.113
     - +0.047
     - +0.061
   * - lo, setup
     - +3.288
     - +3.288
     - +3.805
     - +3.805
     - +4.111
     - +4.111
   * - lo, hold
     - +0.207
     - +0.249
     - +0.096
     - +0.113
     - +0.047
     - +0.061
   * - shift, setup
     - +1.240
     - +1.213
     - +1.913
     - +1.895
     - +2.291
     - +2.279
   * - shift, hold
     - +0.106
     - +0.074
     - +0.096
     - +0.093
     - +0.047
     - +0.061

The worst setup path in hi is now a released one
(``g_plane[2].u_hit_ingest.head_data[26]`` to a clock gate of the
coincidence unit), 0.022 ns under the release's worst; the new event-counter
paths are no longer the worst.

The two margins that the release had to spare: hold at the fast corner rose
from 0.047 to 0.061 ns, since the repair round buffered the SRAM data paths
that bound it. Shift skew grew from 0.551 to 0.577 ns against 0.6
(``make check-clocks``), so 0.023 ns of the 0.049 ns to spare is left. The
clock cells and sinks are the released ones (frozen ``clock_tree`` passes).
On cc-run3, whose routing cc-run4 shares, the detailed router moved the
wires of 38 clock nets, leaf and tree nets near the counters and the CORE
trunk net ``core_trunk_2_net`` among them (a comparison of the two
databases' DEF), and the rest of the growth is coupling to new wires. In
sign-off's extraction
the scan clock's first net (``net2355``, from the port buffer to the five
clock roots) carries 13 fF more on cc-run3 with its own wires unchanged,
most of it to ECO nets that run beside it (``cc_net_174`` alone 4 fF), and
every shift clock arrives about 0.04 ns later. The run is used, since the
margin is not lost; a route that keeps the new nets away from the clock
nets (wider spacing on the long ECO nets) was not tried, and stands as a
weakness of this ECO.

Frozen figures of cc-run4, against the goals set from the cone:

.. list-table::
   :header-rows: 1

   * - figure
     - cc-run3
     - cc-run4
     - goal
   * - cells_added
     - 1,106
     - 1,111 (antenna diodes not counted)
     - at most 1,300
   * - cells_removed
     - 839
     - 839
     - at most 1,300
   * - cells_moved
     - 0
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
     - none set
   * - nets_rerouted
     - 2,933
     - 2,943
     - at most 3,500

The frozen check passes all seven items: ports, pins, pin order, outline,
placement (with the 839 swept cells allowed) and clock tree. About 1,300 of
the rerouted nets are neighbours that the detailed router moved.

Own scripts on cc-run4
----------------------

Run on the counter_clear variant with ``CHECKS=build/checks/counter_clear``,
each step as ``scripts/signoff.sh`` runs it, every one passing:

- scan shift of the routed netlist: 8 chains of 809 flops, 2,194 cycles;
- four-state check with ``ID`` 0x50C7_E011, and its failing case;
- clock report: insertion 2.494 ns in hi and 2.407 ns in lo, skew 0.472,
  0.417 and 0.577 ns, hi/lo difference 0.087 ns, and its failing cases;
- outline: utilization 52.75% (45,119 cells, 819,332 um2), aspect 1.4002,
  and its failing case;
- clock switch simulation of the routed netlist with cell and wire delays,
  three runs at each corner: minimum CORE phase 4.970 ns (slow) and
  4.980 ns (fast), switch within 12.92 and 12.95 CLK_OSC cycles;
- hand-off views rebuilt from the 1.1 database (56 checks) and their
  failing case; pin order identical to the released one, and its failing
  case;
- ``make cc-swept-check`` (the swept list equals the committed one) and its
  failing case.

The failing case of the scan shift breaks a chain of the placed netlist,
which both databases share, so it runs once, for the released database.

The picture ``pct_evr_counter_clear.png`` shows the cells that cc-run4
added, highlighted over the released layout (``make cc-picture``). They
gather south of the bank field, where the placer had put the counters
beside the CSR read mux that reads them.

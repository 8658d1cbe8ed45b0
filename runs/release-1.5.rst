Release 1.5: words that a late neighbour holds back at a switch
===============================================================

Release 1.5 is release 1.4 with one defect mended in the RTL: the age bound
counted a word's age from its arrival, so a word that a neighbour had held
back in its switch window, up to 96 ticks late, could stay queued until a
later word with a short latency came more than 511 ticks after it in
timestamp, and the builder's compare then read the difference with the
wrong sign. Releases 1.3 and 1.4 have the defect (the new case fails on
1.4's RTL, and 1.3's age bound is the same). Releases 1.0 to 1.2 count ages
the same way; the case was not run on their RTL.

Defect
------

HI, ``WINDOW`` 4, ``TIMEOUT`` 255. ``clk_sel_lo`` rises at tick N, and the
neighbours switch 16 CLK_OSC cycles later and hold their valids low until
N + 96. An event whose words reach them right after the change, with
timestamp N - 150, is taken at about N + 97. The next event's hits, with
timestamp N + 363 and a latency of 38 ticks, come at N + 401, and its range
word, 112 ticks later in latency, at N + 513. The first event stays open,
complete, because no plane shows a later word. Its range word arrived at
N + 97, so the age bound keeps it until at least N + 417, and at N + 401 the
builder compares the new hits with it: 513 ticks, read as -511, below the
window. The four hits are popped as strays, the first event closes on the
age bound, and the second opens with no hits and closes incomplete on its
timeout. One history is binned instead of two.

Mend
----

Three RTL commits, each from a finding:

- ca54162: ``switch_guard`` drives ``arrival_hold``, high with ``port_hold``
  and until 2 cycles after the write of a word offered at the latest end of
  a neighbour's window. The age marks taken while it is high follow the
  write count, so every word written then ages as if it had arrived when
  ``port_hold`` rose. The reading of the changed plan (design review, P1)
  showed that a neighbour offers its held words one per cycle after its
  window, so the last of them came in after ``arrival_hold`` fell, with up to
  34 ticks of delay that nothing counted.
- 4096860: ``arrival_hold`` lasts until 2 cycles past the write of a word
  offered 64 new cycles after the latest end of a window (121 new cycles
  after ``port_hold`` falls in HI, 105 in LO), and each mark taken while it
  is high follows the write count until 96 ticks after its own tick
  (``age_timer``'s new ``half_tick``) or until it falls. A word written in
  that time ages from 96 ticks before it was written, but never from before
  the rise of ``port_hold``. One 7-bit count gives ``timer_hold`` as before
  and ``arrival_hold``.
- 691efb7: the count is not loaded by the hold after ``rst_n``. The bench's
  case ``switch_age`` had failed on 4096860 (18 LO to HI trials: "the hit
  was dropped within 311.7 ticks of its arrival", under the interface's
  320), because hits taken in the first 105 LO cycles after a reset aged as
  held ones.

The second reading of the plan (P7) showed that the neighbours' rule as
then written allowed a held word to come 222 ticks late. The interface and
the integration notes now bound the delay itself: a word that reaches a
neighbour from the start of its window until 64 new cycles after its end is
offered at most 960 ns (HI to LO) or 640 ns (LO to HI) late, and later words
without delay. The plan derives the compare budget again (399 + 112 = 511
ticks) and the margins that words waiting for a partner keep for the window
W and the builder's backlog: 199 ticks without a switch and 103 around one,
in LO, but only 7 when a port carries a word every cycle through a window
and its drain (79 at one word every 4 cycles).

The range FIFO is not enlarged. The plan counts its fill at a switch: 30
words plus the builder's latency from LO to HI, and 40 plus the latency from
HI to LO when range words lead by the full 112 ticks at the HI rate up to
the change and come at the LO rate after it, so up to about 10 range words
can overflow there (counter 4). 16 more entries would add about 23,000 um2
in a standalone synthesis of the unit (a reviewer estimated 30,000 placed),
half a point of utilization or more on a layout 0.12 points inside its
band (53.88% on lp-run15).

Testbench case
--------------

Case ``held_words`` of the ``repairs`` run was written by another author
than the RTL's, from the interface and the integration notes and the input
above. Its first eight trials each start from ``rst_n`` with ``WINDOW`` 4,
``TIMEOUT`` 255 and the table words they need, switch from HI to LO at
eight phases of the age marks (ticks 3 to 59 of 64 after the release) and
four select phases, and let every neighbour switch 16 CLK_OSC cycles after
the change and keep its valids low until 960 ns after it. The first event
is offered at the first CLK_OSC edge after that (961 to 980 ns after the
change), the second event's hits at N + 401 and its range word at N + 513.
Both events must be complete and binned, with no stray, incomplete, extra,
overflowed or aged word. On 1.4's RTL (7aaa5d6) all eight fail, each with
four strays (counter 10), one incomplete event (counter 12) and one complete
event and history instead of two::

  ERROR 41145.4 ns [repairs: words held back at a switch] HI to LO at tick 3 of 64 after rst_n, 1.0 ns after a CLK_TS edge: counter 10 reads 4, expected 0
  ERROR 265576.6 ns [repairs: words held back at a switch] 32 checks failed in all

Four more trials drain eleven held events, one per CLK_OSC cycle from the
end of the window, and stamp a twelfth event 512 ticks after the eleventh,
with hits 112 ticks shorter in latency than its range word. They fail on
both ca54162 and 7aaa5d6 (four strays, one incomplete event) and pass on the
mend. They are sensitive only in a band about one LO cycle wide: their
author chose the mark phase (tick 31 of 64) and the CLK_OSC phase (3 ns
after an edge) from a sweep of ca54162 in a scratch copy of the bench that
probed the marks inside the design, so these four trials are not
independent of the RTL, and a small change of clocking or reset timing could
make them pass on every RTL.

The case adds about 1 to 1.6 s of wall time to ``+test=lo +then=repairs``;
the bench's runs take 72 to 79 s in all, over the design's 40 s, which
sign-off notes. Sign-off's function checks at 691efb7 (run m1): lock,
design, bench 19 of 19, coverage, and mutants with the only survivors the
two that ``make mutant-proofs`` proves (``product_index`` never reset,
``request_tag`` stuck at 1).

Review
------

The changed sections were reviewed by reading, in two passes (design
review, section Held words at a switch, release 1.5). The first pass found
that held words drain one per cycle after the window (P1, high), which
4096860 mends, and five smaller faults in the text. The second found that
the neighbours' rule, as first written, did not bound the delay of a held
word (P7, high), and six more, among them ``rst_n`` around a switch (P9),
which the bank clear after a reset covers, and the margins for W and the
backlog (P13). All are fixed in the plan or documented; the margin of 7
ticks for W and the backlog when a port carries a word every cycle through a
window and its drain stays as a limit of the design.

Layout runs
-----------

Every layout run began with ``make signoff`` on a clean clone in an empty
build folder, with the flow at 8 threads.

- lp-run11 (ca54162) and lp-run12 (4096860) were stopped by us in the
  clock-tree stage and at placement, when the review (P1) and the bench
  (``switch_age``) showed that their RTL would change again.
- lp-run13 (691efb7) ran the flow and the ECO stage. Synthesis gave 35,081
  cells, 106 more than 1.4's. The routed lp database read 54.02%, and the
  repair round removed 59 hold cells, padded 3 first-level drivers of CORE's
  tree (1.4 needed 79 pads on 53 drivers), added 366 cells and routed 1,084
  nets again. The own scripts, run by hand on its database, read 53.88%
  utilization and 0.460, 0.460 and 0.517 ns of skew. Sign-off then failed
  one check::

     FAIL  antenna      0 of 1 items passed, 239 s
           fail nets: 1 nets break an antenna rule: net14963 on Metal2 at u_passthrough.out_data[22]$_DFF_PN0_/D (ratio 292.64, at most 200.00)

  The repair round's own check had reported the same net
  (``lp_fix_antennas.rpt``), but the round had no antenna repair. We
  stopped the run after 21 further checks had passed.
- 07452aa gives the repair round up to two rounds of antenna diodes and
  routes after its own routes, as the ECO's route session has. lp-run14
  (a clean clone of 65cd517, whose layout stages are those of 691efb7) was
  pulled to 07452aa during its ECO stage, which then ran again in its
  folder (lp-run14b): one diode, no antenna violation by the round's check,
  SIGNOFF PASS and every own script passing.
- lp-run15, the release run, is ``make signoff`` with
  ``SIGNOFF_ARGS=--record`` on a clean clone of 07452aa in an empty build
  folder, beside lp-run14b. Its routed lp database and repaired netlist and
  DEF are byte for byte lp-run14b's (``cmp``).

Results
-------

Sign-off on lp-run15::

   PASS  antenna      1 of 1 items passed, 415 s
   PASS  slack        75 of 75 items passed, 654 s
   SIGNOFF PASS pct_evr_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5, lp-run15
     - 1.4, lp-run10e
   * - setup hi, lo, shift (slow, worst register path)
     - +0.734, +3.305, +1.503 ns
     - +0.702, +3.289, +0.202 ns
   * - hold, every mode (fast)
     - +0.056 ns (shift, ``pt_out_data[22]``)
     - +0.109 ns
   * - power on the workload
     - 27.03 mW
     - 27.38 mW
   * - IR drop
     - 0.11%
     - 0.08%
   * - insertion delay hi, lo
     - 2.426, 2.343 ns
     - 2.523, 2.440 ns
   * - skew hi, lo, shift
     - 0.460, 0.460, 0.517 ns
     - 0.583, 0.536, 0.555 ns
   * - utilization
     - 53.88% (44,111 cells, 870,830 um2)
     - 53.94% (44,289 cells, 873,802 um2)
   * - clock switch, slow and fast
     - 4.980 ns, 12.97 cycles; 4.990 ns, 12.76 cycles
     - 4.960 ns, 12.97 cycles; 4.990 ns, 12.76 cycles

The sign-off figure ``setup_slack_ns`` reads 0 on this database. Scan lockup
latch ``scan_lockup_5_3``, between the clock mux's ``fall_count[0]`` (on the
falling edge of CLK_TS) and the next chain segment, borrows 0.927 ns of its
4.796 ns in hi and lo, and the timer reports a borrowing latch's own slack
as 0. The worst register paths are the ones in the table. The hold minimum
is the pass-through output ``pt_out_data[22]`` in shift at the fast corner,
+0.056 ns, above the 0.047 ns that the goals keep; it read the same on
lp-run13, before the antenna diode, and +0.169 ns on lp-run10e, so it comes
from the new placement and routes of that output path, which we did not
trace further.

Open
----

- The range FIFO can overflow by about 10 words at a switch from HI to LO
  when range words lead by the full 112 ticks at the full rate (plan, Range
  FIFO); it was not enlarged, for area.
- Around a switch, the margin that a waiting word keeps for W and the
  builder's backlog is 7 ticks when a port carries a word every cycle
  through a neighbour's window and drain (79 ticks at one word every 4
  cycles). The builder's backlog has no bound in the documents.
- The four drain trials of ``held_words`` are sensitive in a band about one
  LO cycle wide, at phases that their author chose with a probe of the
  design's marks, so they are not independent of the RTL.
- The case covers switches from HI to LO only, with every neighbour at the
  latest switch time; the switch to HI, mixed early and late neighbours,
  and histogram contents are not checked.
- Older repairs cases switch ``clk_sel_lo`` 64 CLK_OSC cycles apart, closer
  than the interface's 256 (noted by the case's author, not changed).
- The bench's runs take 70 to 79 s in all, over the design's 40 s.
- The rule for the neighbours now bounds the delay of a held word (960 and
  640 ns, and none from 64 new cycles after the window). It is a new
  integration requirement, and nothing here checks a neighbour against it.

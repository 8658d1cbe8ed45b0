Release 1.3: the port mends
===========================

Release 1.3 is 1.2's low-power block with five defects at the ports mended
in the RTL and one timing exception narrowed, laid out again in the flow
variant lp. Releases 1.0 to 1.2 have all five defects. This record gives
the defects, the testbench cases that show them, the review of the changed
plan, and the layout runs.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - defect
     - cause in 1.2
     - mend
   * - words lost after a switch
     - ``switch_guard`` counted 32 cycles of the new source after the
       synchronized enables showed it alone, so ``port_hold`` fell 34 or 35
       new cycles after this block's own switch, after the earliest end of a
       neighbour's window (up to 40 words lost a switch)
     - the count is 8, so the hold falls at the 10th new edge
   * - event outliving the age bound
     - the range FIFO dropped the open event's word while ``coincidence``
       kept the event open on its copied time: the word was counted as aged
       and as an event, and later hits were compared with a time older than
       the bound
     - the open event's word is never dropped. The FIFO shows it as aged,
       and the builder closes the event at its next enabled cycle, as on
       its timeout
   * - range FIFO overflow at the 112-tick lead
     - 16 words against 28 in flight at one event every 4 cycles in HI
     - 32 words (head, next and a ring of 30)
   * - APB write lost at ``rst_n``
     - the bridge completed on an acknowledge that ``rst_n`` had cleared in
       the core but the PCLK synchronizer still showed
     - ``rst_n`` reaches the bridge through a reset synchronizer on PCLK
       (``u_acknowledge_reset``), which clears the acknowledge count at once
   * - age across a switch
     - ``age_timer`` counted cycles and ended an interval at 63 in HI and at
       each count ending in 31 in LO, so a switch stretched an interval to
       up to 94 ticks or cut it to about 32
     - 1 or 2 ticks a cycle from the synchronized enable, and a mark on the
       carry out of 64
   * - exception without a true reason
     - CLK_OSC to all of CORE in hi (and CLK_TS to CORE in lo), justified by
       a CLK_OSC switch hold that does not exist
     - the pair names the switch guard's enable synchronizer, the only CORE
       flop those clocks reach (checked on the placed database: one
       endpoint each, ``u_switch_guard.u_osc_enable.first_stage`` and
       ``u_switch_guard.u_ts_enable.first_stage``)

``rst_n`` to PCLK is a new crossing, bounded by one PCLK period in hi and lo
like ``presetn``.

Testbench cases
---------------

The five cases are the ``repairs`` run of the testbench, chained after
``lo`` (``+test=lo +then=repairs``), because the design check allows twelve
runs. The testbench and the RTL were written by different authors, the
cases from the defect descriptions and the changed specification. Each case
was run on 1.2's RTL (commit de23a61) and on the mended RTL:

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - case
     - first error on 1.2's RTL
     - mended RTL
   * - ``hold``
     - ``HI to LO, select 1.5 ns after an old clock edge: 21 of 24 words
       offered after the window of a neighbour switching 2 old cycles after
       the select are not counted``; all 12 checks fail, 24 of 24 words lost
       from LO to HI
     - passes
   * - ``aged_event``
     - ``(a) event still open 420 ticks after its range word arrived``;
       in (b) counter 10 reads 20 and counter 13 gains 0 of 5
     - passes
   * - ``depth``
     - ``40 range words with the builder stopped: counter 4 reads 24,
       expected 8``; of 600 events, 352 binned, 248 overflows
     - passes
   * - ``reset_write``
     - ``rst_n 162.5 ns after the request edge: the write of 00000129 to
       WINDOW ended normally 78.2 ns into rst_n, and WINDOW then reads
       00000004``; 16 of 64 trials fail
     - passes
   * - ``switch_age``
     - ``HI to LO 100 ticks ...: the hit was still queued 397.8 ticks after
       it arrived``; 8 of 36 trials fail
     - passes

A sixth case, ``first_words``, was added with lp-run8 (commit 92227be, by
another author than the RTL's). It pins the first words taken after
``rst_n`` to the interface's figures: rst_n is held 200 ns and released at
four phases of the pad clock, in HI and in LO, every plane and the range
port offer a numbered word at each pad edge, and with the builder stopped
the age-bound counters must show the first word taken at CLK_TS edge 20 or
21 in HI and at CLK_OSC edge 22 or 23 in LO. On the RTL it reads 20 and 22
at every phase. In scratch copies of the RTL (not committed) it failed on a
port hold one cycle shorter (first words at edges 19 and 21) and on two
extra core reset stages (22 and 24), and with its expected edges moved up
by one. A single extra reset stage (21 and 23) passes, since the text
allows it, and so would a port that skipped one word and then took every
later one, since the counters give how many words a port took, not which.

The sign-off run of the testbench on 1.2's RTL gave 15 of 19 bench items:
besides ``repairs``, the age-mark trial (now requiring each range word to be
counted once), the counter-clear phase (5 overflows and 32 aged from 37
words) and the edges run (20 words into 32) failed, as intended. Three
existing checks follow the new specification: the FIFO figures (depth as
``RANGE_DEPTH``), the age-mark trial (a probe that ages before its hits now
closes its event incomplete), and the switch run's ``hist_valid`` check (low
only through this block's own switch).

``make switch-sim`` now requires 9 new edges of hold and, in a switch with
both clocks running, the first word taken no later than the earliest end of
a neighbour's window. On 1.2's ``switch_guard`` it fails::

  ERROR 1766.000 ns: HI to LO: first word taken 143.6 ns after the neighbours' window
  ERROR 2461.000 ns: LO to HI: first word taken 130.9 ns after the neighbours' window

and on the mended RTL it passes, with the first word at least 98.4 ns
before the window's end.

Sign-off's function checks on the mended sources (run fn1, commit 6cbf7ff):
lock, design, bench 19 of 19, coverage and mutants pass. The two survivors are the ones that ``make mutant-proofs``
proves equivalent (``product_index`` never reset, ``request_tag`` stuck at
1), and the proofs pass with the control harness connecting the bridge's
new reset. ``make csr-race`` passes (1,037 trials).

Review
------

The changed plan sections were reviewed by reading (design review, section
Port mends, release 1.3). Of twelve findings, M1 (stale words opened after
a pause) was already handled by the RTL and is now stated. M2 (a neighbour
whose synchronizer resolves one edge later), M6 (one word of FIFO margin at
the full 112-tick lead) and M7 (two switches within one word's life) are
open.

Layout runs
-----------

The mended RTL grew the range FIFO by about 400 flops, and the tree that the
flow builds over the new placement came out worse than 1.2's. By the
platform's placement estimate its sinks spread from 2.008 to 3.028 ns (1.2's
tree, the same as lp-run4's: 2.048 to 2.849 ns, routed 1.922 to 2.679 ns).
The latest sinks were the FIFO column's SRAMs and read registers, behind a
repeater that the long-wire repair had put at the centre of three level-3
drivers, 400 um off the way to the western one.

``flow/clock_balance.tcl`` now balances CORE's tree in the clock-tree stage,
after the long-wire repair:

- It runs after the long-wire repair and times the tree with the
  platform's RC. The flow's own RC (``flow/rc.tcl``) is scaled for setup
  pessimism. On lp-run6's first start, with the flow's RC and ahead of the
  repair, the balance read the sinks from 2.417 to 3.846 ns and padded the
  whole tree towards the unbuffered branch. After the repair the platform's
  RC reads 2.017 to 3.028 ns.
- The drivers and repeaters above the latest sink are sized up (buf_4 to
  buf_8 to buf_16) or moved in steps of 100 um while that takes 5 ps or
  more off the latest arrival. On lp-run6's placement ten such changes took
  it from 3.028 to 2.811 ns.
- Tree drivers whose whole subtree arrives early get ``dlygate4sd1`` or
  ``buf_2`` cells ahead of their input, level by level from the top, timed
  again after each cell, until every sink is within the window of the
  latest.

.. list-table:: Routed database before the ECO (``make check-clocks`` on the lp variant)
   :header-rows: 1

   * - run
     - window
     - delay cells
     - estimate
     - insertion hi, lo
     - skew hi, lo, shift
   * - lp-run6
     - 0.30 ns
     - 37
     - 2.462 to 2.800 ns
     - 2.872, 2.780 ns
     - 0.580, 0.580, 0.711 ns
   * - lp-run6b
     - 0.45 ns
     - 12
     - 2.308 to 2.800 ns
     - 2.612, 2.523 ns
     - 0.591, 0.577, 0.615 ns

With the narrower window the padded branches became the latest after
routing. The wider one kept the insertion delay and left the skew within
0.6 ns in hi and lo. Routed, the earliest sinks of lp-run6b are the new
range FIFO's ring (2.036 ns) and the latest score lane 1's residual
registers (2.612 ns), so the estimate's order does not hold at the ends. In
shift the CLK_TS root's sinks reached 3.503 ns against CORE's latest 3.465
ns:

.. code-block:: none

   ROOT shift u_core_root sinks 6501 min 2.888 max 3.465 spread 0.577
   ROOT shift u_ts_root sinks 14 min 3.102 max 3.503 spread 0.401
   FIGURE skew_shift_ns 0.615 limit 0.6 FAIL

The repair round on the routed database therefore swaps that root's last
scan pad (``sg13g2_dlygate4sd1_1``) for an ``sg13g2_buf_4`` of the same
width, which only the scan clock passes.

lp-run5, a trial of the first version of the balance on 1.2's RTL, and the
first ECO of lp-run6b stalled in detailed routing: the router worked one
tile on one thread for a quarter of an hour an iteration, with 91 and 63
violations left, most of them on TopMetal1 beside the supply straps. The
ECO legalized every cell freely and moved 709, so its route took 1,240
nets. It now legalizes only new and resized cells with the others locked,
as the repair round does. A signal layer range up to Metal5 for the ECO's
nets was tried first and stopped at once: the detailed router then refuses
the clock nets' guides on TopMetal1 (DRT-0155). The ECO's global route also
gives its nets a tenth of TopMetal1's tracks.

The fifth ECO start of lp-run6b legalized 132 new or resized cells and
routed 254 nets again, with no router violation after four iterations. The
repair round added 406 cells (setup with 0.1 ns and hold with 0.15 ns of
margin in its own view, and the pad swap) and routed 809 nets again, again
with no violation.

Sign-off of lp-run6b
--------------------

``make signoff`` in lp-run6b's build folder (commit 1875afa) ran the
sign-off command and the own scripts on the repaired database. The sign-off
command passed 28 checks, among them bench (19 of 19), coverage, mutants,
gatesim, equiv, crossings, slack (75 of 75), electrical, clocks, drc, lvs,
antenna, ir and power. Its verdict was SIGNOFF FAIL only on rows of
``signoff/pending`` that no longer failed (the hold goal) and on
``record``, for which ``runs/signoff.csv`` had no row for this
configuration yet:

.. code-block:: none

   FAIL  goals        4 of 5 items passed, 0 s
           fail pending/hold_slack_ns: nothing fails under the pending row pct_evr_lp:goals:hold_slack_ns: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL pct_evr_lp (not signed off): 28 passed; failed: goals; open: record

.. list-table:: lp-run6b against lp-run4 (1.2)
   :header-rows: 1

   * - figure
     - lp-run4 (1.2)
     - lp-run6b (1.3)
   * - setup, hi, slow corner
     - +0.404 ns
     - +0.423 ns
   * - hold, fast corner
     - +0.043 ns
     - +0.123 ns
   * - power on the workload, clock network
     - 25.156 mW, 16.134 mW
     - 27.183 mW, 17.792 mW
   * - placed cells, logic cells
     - 43,333
     - 46,007, 28,949
   * - CORE insertion delay, hi
     - 2.679 ns
     - 2.613 ns
   * - skew in hi, lo, shift
     - 0.757, 0.757, 0.757 ns
     - 0.586, 0.573, 0.574 ns

The power grew with the range FIFO's 400 flops, the balance's cells and the
larger hold repair, and stays under the 37.6 mW goal.

Own scripts on lp-run6b's database: the scan shift (8 chains, 2,296 cycles)
and the four-state simulation pass, each with its failing case. The switch
simulation on the routed netlist passes at both corners (slow: 4.970 ns,
12.97 CLK_OSC cycles; fast: 4.980 ns, 13.00 cycles), with at least 9 new
edges of hold and the first word at least 97.3 ns before the end of a
neighbour's window. The clock report passes (insertion 2.613 and 2.525
ns, hi/lo difference 0.088 ns, skew 0.586, 0.573 and 0.574 ns), as do the
hand-off views, the pin order (identical to 1.0.1's) and every failing
case. The outline check fails:

.. code-block:: none

   FAIL utilization: 54.23% (46007 cells 886588 um2, macros 1581034 um2, core 4550635 um2), target 52% within 2 points

1.2's lp-run4 read 52.87%. The range FIFO's ring, the repair round's hold
cells at 0.15 ns of margin and the balance's cells add the rest. An area
recovery round on the routed database was not tried in this session.

lp-run7 is ``SIGNOFF_ARGS=--record make signoff`` on a clean clone of
0dc835c in an empty build folder, pulled to 1875afa in its clock-tree stage
(the two commits differ only in ECO scripts and records). Its netlist and
routed DEF are byte for byte lp-run6b's. Its sign-off run was stopped by us
after lvs, drc, ir and power had passed, because it ran with the same stale
pending rows. lp-run6b-rec is ``signoff run signoff/pct_evr_lp.toml
--record`` on lp-run6b's database with those rows removed (commit f0d08a4):

.. code-block:: none

   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pct_evr_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal lp-run6b's and stand in ``runs/signoff.csv``. With the
outline check failing, release 1.3 is still not signed off.

Area recovery, lp-run8
----------------------

The outline check counts standard cells without fill and decap, and the
macros, against the core. lp-run6b read 54.23%, 10,279 um2 of cells over
the 54% that the check allows. We read its routed database in scratch
sessions (scripts outside the repository, sign-off's parasitics of
lp-run6b-rec) before choosing a fix:

.. list-table:: Cells on lp-run6b's repaired database
   :header-rows: 1

   * - cells
     - count
     - area (um2)
   * - scan flops (``sdfrbpq_1``)
     - 6,873
     - 436,463
   * - clock gates (``slgcp_1``)
     - 3,181
     - 98,117
   * - hold cells (``dlygate4sd3_1``)
     - 2,680
     - 43,763
   * - ``buf_1`` (fanout and placement repair, ports)
     - 5,990
     - 43,473
   * - tie cells
     - 2,164
     - 15,706

- ``repair_timing -recover_power 100`` with 0.15 ns of setup margin in hi
  took 3,692 um2 (0.08 points) off, brought setup in its own view from
  +0.423 to +0.217 ns, and changed buffers of every strength (``buf_16``
  from 136 to 125 cells). Not used.
- 1,960 of the tie cells tie one SRAM pin each, as the floorplan's tie
  repair leaves them: static pins of the nine macros (BIST inputs, bit
  masks, ``A_DLY`` and ``B_DLY``, and the write data and enable of the
  FIFOs' read port). The spare
  clusters already share ties up to the library's fanout limit of 8.
- Of the 2,680 hold cells, 254 read more than 0.8 ns of hold slack at
  their output in each of hi, lo and shift at the fast corner. Removing
  them was not tried.

The repair round now lets up to eight pins of one macro that take the same
value, within 40 um along its pin edge, share the middle group member's tie
cell (``flow/tie_share.tcl``, called from ``flow/lp_fix.tcl``; at 13c4005
after legalization, from 3e99fac on before it).
A scratch session of that step alone on lp-run6b's database removed 1,649
cells, routed the 298 changed nets in 3 min 19 s with no router or antenna
violation, and read 53.96% in the outline check.

lp-run8 is ``make lp`` in lp-run6b's build folder at commit 13c4005, which
reran only the ECO stage. Its ECO sessions' logs equal lp-run6b's up to the
repair round, whose figures are also the same; the round then removed the
1,649 tie cells and routed 1,107 nets, from 1,365 violations in the first
iteration to none in the seventh, with no antenna violation. The clock
tree, every timing repair and the spare cells are lp-run6b's.

Its sign-off run (``SIGNOFF_ARGS=--record make signoff``, commit 92227be,
with the testbench's new case) failed drc only:

.. code-block:: none

   FAIL  drc          3 of 4 items passed, 1910 s
           fail rule/NW.b: 21 of '5.1.NW.b : Min. NWell space or notch (same net). ...' at (391.68, 593.46) in pct_evr, (47.04, 593.46) in pct_evr, (1056.96, 971.46) in pct_evr and 18 more
   SIGNOFF FAIL pct_evr_lp (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

Every marker lay at an empty site beside a removed tie cell. The round had
removed the cells after legalizing the new ones, and the filler placement
that followed worked from the rows as the detailed placer had read them in
legalization, so the removed cells' sites stayed empty. A scratch count of
uncovered stretches of the rows found 1,241 on lp-run8 and 15 on lp-run6b,
whose 15 are rows under the macros. The trial session had legalized
nothing and filled every gap. The round now shares the tie cells before legalization (commit
3e99fac). Setup (+0.413 ns in hi), hold (+0.117 ns), gatesim, lvs and the
other checks had passed; we stopped the own scripts at the clock report.

Sign-off of lp-run8b
--------------------

lp-run8b is ``make lp`` at commit 3e99fac in the same build folder. Its
ECO sessions and its repair round's timing repair are lp-run8's; the round
removed the 1,649 tie cells before legalizing 407 cells and left no site
empty (the scratch count reads the 15 rows under the macros only). It
routed 1,107 nets with no violation after seven iterations and no antenna
violation. ``SIGNOFF_ARGS=--record make signoff`` at 3e99fac then passed:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 2074 s
   PASS  slack        75 of 75 items passed, 529 s
   PASS  gatesim      24 of 24 items passed, 4080 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pct_evr_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS utilization: 53.96% (44358 cells 874621 um2, macros 1581034 um2, core 4550635 um2), target 52% within 2 points
   signoff: 15 passed, 0 failed

.. list-table:: lp-run8b against lp-run6b
   :header-rows: 1

   * - figure
     - lp-run6b
     - lp-run8b
   * - utilization (outline check)
     - 54.23%
     - 53.96%
   * - placed cells, fill and taps left out
     - 46,007
     - 44,358
   * - setup, hi, slow corner
     - +0.423 ns
     - +0.414 ns
   * - hold, fast corner
     - +0.123 ns
     - +0.117 ns
   * - wire length
     - 3,055,730 um
     - 3,000,700 um
   * - power on the workload
     - 27.183 mW
     - 27.180 mW
   * - skew in hi, lo, shift
     - 0.586, 0.573, 0.574 ns
     - 0.586, 0.573, 0.573 ns

Setup in lo (+3.303 ns) and shift (+0.778 ns), the insertion delays (2.613
and 2.525 ns), the switch simulation (4.970 ns and 12.97 cycles slow, 4.980
ns and 13.00 cycles fast, first word at least 97.3 ns before a neighbour's
window ends), the scan shift (8 chains) and the pin order are unchanged.
The bench now has 19 passing items with the ``first_words`` case; its runs
took 67 s in all, over the design's 40 s, which the sign-off command notes
as slowing gatesim and mutants. The power breakdown by cell kind was not
run again.

lp-run9 is ``make lp`` on a clean clone of 13c4005 in an empty build
folder, pulled to 3e99fac before its ECO stage. Its synthesized netlist and
routed lp database are lp-run6b's, and its repaired netlist and DEF are
lp-run8b's byte for byte; the GDS files differ only in bytes that KLayout's
layout comparison does not see. Its ``make signoff`` reran the ECO stage,
whose stamp differed, and had not finished when this record was written.

The utilization stands 0.04 points inside the outline check's band. The
next area on hand is the hold repair: 254 of the 2,680 hold cells read
more than 0.8 ns of hold slack at their output in each mode.


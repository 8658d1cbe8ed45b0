Release 1.6: the range FIFO at a switch
=======================================

Release 1.6 is release 1.5 with two defects of the range FIFO mended in the
RTL. The FIFO held 32 words, too few for the range words that wait for
their hits at a switch from HI to LO under the full 112-tick lead, and
release 1.5 left the FIFO's new ``half_tick`` input unconnected. Every
release so far has the overflow, at 16 words (1.0 to 1.2) or 32 (1.3 to
1.5). Only 1.5 has the unconnected input.

Defects
-------

Overflow at a switch. HI, ``WINDOW`` 1, ``TIMEOUT`` 156, one event every 4
CLK_TS cycles with its range word first and its hits 112 ticks later, then
``clk_sel_lo`` rises after 200 to 240 events. The hit neighbours switch 16
CLK_OSC cycles after the change and hold their valids low until 960 ns after
it, while the range neighbour's window ends earlier. From the change, one
event every 4 CLK_OSC cycles. The 28 range words that wait for their hits at
the change and the 12 that come in while the hits are held, with 2 more
before the first pop, need 42 entries. On 1.5's RTL each trial of the new
case loses 9 or 10 range words to overflow (counter 4), with 36 to 44
strays and as many histories lost::

  ERROR 46561.6 ns [repairs: range FIFO at the full lead through a switch] HI to LO after 200 events, 1.5 ns after the old edge 0 past the last event: counter 4 reads 10, expected 0
  ERROR 49209.5 ns [repairs: range FIFO at the full lead through a switch] HI to LO after 200 events, 1.5 ns after the old edge 0 past the last event: counter 10 reads 44, expected 0

The plan of 1.5 had counted the 40 words and kept 32 entries for area
(design review, P5).

Unconnected ``half_tick``. Release 1.5 added ``half_tick`` to ``range_fifo``
and ``age_marks`` and connected it only to the four hit FIFOs. Synthesis
tied the range FIFO's input low, so a mark taken while ``arrival_hold`` was
high followed the write count until the next mark instead of 32 ticks, and
a range word taken after a switch could be dropped from 192 ticks after it
was taken instead of 224.

Mend
----

0eb64b2 changes ``rtl/range_fifo.sv`` and ``rtl/pct_evr.sv`` only. The FIFO
holds 48 words (head, next and a ring of 46), and ``u_range_fifo`` takes
``half_tick``. The plan's Range FIFO section derives the size: 42 +
floor(W / 4) words at a switch to LO, 40 + floor(W / 8) at a switch to HI,
and 48 entries leave 4 words of margin at ``WINDOW`` 8. The interface
promises no overflow for ``WINDOW`` up to 8 at the full lead and rate, and
states that events reach the ports at most at the new mode's rate from a
switch on. Its sentence on the overflow at a switch to LO is gone.

Review
------

The new Range FIFO section was reviewed by reading only, in one pass
(design review, section Range FIFO size, release 1.6). It found that the
first count left out ``WINDOW`` (Q1, high), that the count for a switch to HI
stopped at the window's end (Q2), that the rate of range words after a
switch to LO was assumed (Q3) and that the builder's backlog has no bound
(Q4, open). The plan and the interface were corrected for Q1 to Q3 before
the layout run was read. None of them changes the RTL.

Testbench cases
---------------

Two cases of the ``repairs`` run were written by another author than the
RTL's, from the interface and the plan. They run after the ``clear`` test
(``+test=clear +then=repairs +case=range_lead,switch_drop``), because the
sign-off command allows at most twelve bench runs.

- ``range_lead``: the input above, in four HI to LO trials (200, 213, 226 and
  240 events before the change, four select phases) and four LO to HI
  trials (40 to 55 events). A monitor holds every delayed word to the
  neighbours' rule (960 ns and 640 ns). Every event must be complete and
  binned, with no overflow, aged word, stray, extra or incomplete event.
- ``switch_drop``: 32 switches to LO with the builder stopped. 48 range
  words fill the FIFO from 1.0 to 2.26 us after the change, one hit goes to
  one plane at the first of them, and two probes follow at 105 and 157 LO
  cycles after the head was taken. The first probe must overflow (the head
  is still queued), the second must be taken (it is gone), and the hit must
  still be queued about 110 LO cycles after it was taken and gone about 153
  cycles after (the interface's 224 to 288 ticks are 112 to 144 LO cycles,
  and the case's comment derives the allowance around them).

.. list-table::
   :header-rows: 1

   * - RTL
     - ``range_lead``
     - ``switch_drop``
   * - 0eb64b2 (the mend)
     - pass
     - pass, 32 of 32
   * - 1.5 (d60019b)
     - fail: 9 or 10 overflows in each HI to LO trial
     - fail, 32 of 32 (16 of 48 words overflow)
   * - 32 words, ``half_tick`` connected (scratch copy)
     - fail, as 1.5
     - fail, 32 of 32 (overflow only)
   * - 48 words, ``half_tick`` unconnected (scratch copy)
     - fail: 1 or 2 range words aged in two HI to LO trials
     - fail in 3 of 32 (the head dropped before probe 1)

On the scratch copy with the input unconnected::

  ERROR 259077.2 ns [repairs: head dropped after a switch] head taken 1885.7 ns after the change to LO, hit on plane 2: probe 1, 105 LO cycles after the head, was taken, so the head was dropped before 112

Weaknesses of the cases:

- ``switch_drop`` catches the unconnected input only in a band about 100 ns
  wide of take times (1.884 to 1.985 us after the change), found by a sweep
  of the take time on the scratch copy. The band follows the mark phase
  after ``rst_n``, so a change of reset or clock timing could move it out of
  the case's 32 trials.
- The range probes see drops only up to about 106 LO cycles, not from 106 to
  112, and only switches to LO are run.
- ``range_lead`` runs at ``WINDOW`` 1 only. Its LO to HI trials stay below
  32 words and test the traffic, not the depth.
- An earlier version of ``range_lead`` put the first event after the change
  1 tick after the last one before it, inside ``WINDOW`` 1 and faster than
  the rate rule allows. On the mend it lost 14 range words to the age bound
  with 60 strays. That input is outside the interface, and the case no
  longer offers it.

Layout
------

Every run used the flow at 8 threads.

- lp-run16 is ``make lp`` on a clean clone of 0eb64b2 in an empty build
  folder. Synthesis gave 36,393 cells by sign-off's count
  (``synth_cells``), 1,321 more than 1.5's 35,072. Global
  route had no overflow. The routed lp database read 55.06% utilization
  (47,603 cells, 924,734 um2). The repair round removed 187 hold cells,
  inserted 60 and routed the changed nets again. The repaired database reads
  54.98% (46,476 cells, 920,877 um2), 50,047 um2 over 1.5's 870,830 um2.
- ``make signoff`` with ``SIGNOFF_ARGS=--record`` then ran on a clean clone
  of 3ad5e7c at the same path, in lp-run16's build folder, so no layout
  stage ran again (the stages hash their inputs). Sign-off failed one
  check, and we stopped it in DRC, after 21 other checks had passed::

     FAIL  electrical   16 of 28 items passed, 692 s
           fail slew/hi/slow_1p08V_125C: 1 pins over; worst u_binner.bank[2].u_sram.u_macro/A_CLK 0.7066 ns (at most 0.5952)
           fail capacitance/hi/slow_1p08V_125C: 5 pins over; worst place14922/X 353.1 fF (at most 300), _51327_/Y 343.4 fF (at most 300)

  The two worst data nets run 450 and 700 um from a ``buf_1`` and an
  ``inv_1``, and the SRAM's clock leaf (``clock_leaf_278``, ``buf_4``) stands
  at the macro's south-west corner, 730 um of wire from the clock pin on its
  north edge. All three were already so in the routed lp database. The ECO's
  ``repair_design`` times nets from placement estimates and left them, and
  the clock nets are kept out of its repair.
- flow/lp_electrical.tcl (62b3407) adds a last round after the repair
  round: the database is extracted again, each data driver over its
  capacitance or slew limit by that extraction gets a ``buf_4`` at its pin,
  and the driver of each clock net with a pin over its limit becomes the
  next larger buffer. On a copy of lp-run16's repaired database (etest) it
  buffered five data nets and made ``clock_leaf_278`` a ``buf_8``, routed 12
  nets again with no violation and no antenna, and sign-off's parasitics,
  electrical and slack checks passed (28 of 28, 75 of 75, hold +0.111 ns).
- A first start of the release run at 62b3407 began to route the block
  again, because the antenna proc had gone into ``flow/eco_common.tcl``,
  which the global-route stage hashes. We stopped it in global route before
  it wrote a database, moved the proc to ``flow/eco_rework.tcl`` (52b2221)
  and wrote the global-route stamp back to its content before the start.
- lp-run17, the release run, is ``make signoff`` with
  ``SIGNOFF_ARGS=--record`` on a clean clone of 52b2221 at the same path, in
  lp-run16's build folder. The ECO stage ran again, with the electrical
  round, and the stages before it did not.

Results
-------

Sign-off on lp-run17::

   PASS  electrical   28 of 28 items passed, 839 s
   PASS  slack        75 of 75 items passed, 850 s
   PASS  mutants      2 of 2 items passed, 4806 s
   SIGNOFF PASS pct_evr_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own clock script fails, on the tree that lp-run16 built::

   FIGURE insertion_hi_ns 3.017 limit 2.7 FAIL
   FIGURE insertion_lo_ns 2.926 limit 2.7 FAIL
   FIGURE skew_hi_ns 0.763 limit 0.6 FAIL
   FIGURE skew_lo_ns 0.764 limit 0.6 FAIL
   FIGURE skew_shift_ns 0.957 limit 0.6 FAIL

The whole tree is late: its median sink reads 2.53 ns in hi, later than
1.5's latest (2.426 ns), and 406 sinks read over 2.7 ns, most of them in the
pair former, score lanes 0 and 1, the CSR and the builder. The balance had
estimated 1.998 to 2.719 ns with the platform's RC. Routed, the latest
sink's path passes ``core_tree_2_370`` (``buf_16``), which drives 0.372 pF
in 0.529 ns, and a trunk leg behind the repeater ``wire17686`` that takes
0.355 ns. The repair round padded no first-level driver, since none arrives
before 2.05 ns. The clock-tree stage was not run again, because with routing,
the ECO stage and sign-off it takes about 3.5 hours.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.6, lp-run17
     - 1.5, lp-run15
   * - setup hi, lo, shift (slow, worst register path)
     - +0.386, +3.320, +0.721 ns
     - +0.734, +3.305, +1.503 ns
   * - hold, every mode (fast)
     - +0.111 ns (``scan_lockup_5_2``)
     - +0.056 ns
   * - power on the workload
     - 28.54 mW
     - 27.03 mW
   * - IR drop
     - 0.09%
     - 0.11%
   * - insertion delay hi, lo
     - 3.017, 2.926 ns
     - 2.426, 2.343 ns
   * - skew hi, lo, shift
     - 0.763, 0.764, 0.957 ns
     - 0.460, 0.460, 0.517 ns
   * - utilization
     - 54.98% (46,481 cells, 920,959 um2)
     - 53.88% (44,111 cells, 870,830 um2)
   * - clock switch, slow and fast
     - 4.970 ns, 12.97 cycles; 4.980 ns, 12.96 cycles
     - 4.980 ns, 12.97 cycles; 4.990 ns, 12.76 cycles
   * - scan shift
     - 8 chains, 2,400 cycles
     - 8 chains, 2,300 cycles

Both misses stand in ``signoff/pending``, so release 1.6's layout is not
signed off. The last signed-off layout is lp-run15 (release 1.5, commit
07452aa), which has both range FIFO defects.

lp-run17's GDS breaks the kit's antenna rule at an SRAM pin, which sign-off
does not see. Release 1.6 was laid out again with antenna diodes at the
SRAMs (lp-run18, signed by the command in lp-run19), and ``antenna.rst``
records that layout, whose figures the README gives.

Release 1.4: the timeout of an event open at a switch
=====================================================

Release 1.4 is release 1.3 with one defect mended in the RTL: an event that
is open when ``clk_sel_lo`` changes could time out while a neighbour still
held its last hits back in its switch window. The block was laid out again
from synthesis in the flow variant lp (lp-run10 to lp-run10e). Release 1.3
has the defect. Releases 1.0 to 1.2 held the ports for 32 new cycles after
the switch; the new case was not run on their RTL.

Defect and mend
---------------

The builder was enabled by ``CTRL.run``, ``STATUS.table_loaded``,
``STATUS.clear_done`` and ``~port_hold``, and its timer counted in every
enabled cycle. Since release 1.3 ``port_hold`` falls at the 10th edge of the
new source, which is right for the earliest end of a neighbour's window.
A neighbour may switch 16 CLK_OSC cycles after the change, though, and then
keep its valids low for 32 new cycles, so an event's last hit can come 640
ns (LO to HI) or 960 ns (HI to LO) after the change. With ``TIMEOUT`` 32 the
timer ran out before that, the event closed incomplete, and its late hit
was dropped.

``switch_guard`` now drives ``timer_hold``: high with ``port_hold`` and for
63 new cycles in HI (47 in LO) after it falls. The builder's timer counts
only while ``timer_hold`` is low. Words are still taken from the 11th new
edge. The plan derives the count (Port hold around a switch).

Testbench case
--------------

Case ``open_event`` of the ``repairs`` run was written by another author
than the RTL's, from the interface and the integration notes. It starts in
HI with ``WINDOW`` 4, ``TIMEOUT`` 32, the eight table words it needs and
``CTRL.run`` set, and makes eight switches, alternately HI to LO and LO to
HI, at four select phases each way. In each, an event's range word and its
hits on planes 0 to 2 are taken at the last old edge before ``clk_sel_lo``
changes, and the neighbour of plane 3 switches 16 CLK_OSC cycles after the
change, keeps its valid low for 32 new cycles and then offers the plane-3
hit (642 to 645 ns after the change from LO to HI, 966 to 978 ns from HI to
LO). Each event must be complete and binned, with no incomplete event, stray
or aged word.

On 1.3's RTL (a scratch copy of commit b5fbcca's ``rtl/``, the new
testbench, sign-off's Verilator command line) every trial fails::

  ERROR 1330361.4 ns [repairs: event open at a switch] HI to LO, select 1.0 ns after an old clock edge: counter 8 reads 1, expected 0
  ERROR 1332126.7 ns [repairs: event open at a switch] HI to LO, select 1.0 ns after an old clock edge: counter 12 reads 1, expected 0
  ERROR 1396880.4 ns [repairs: event open at a switch] 32 checks failed in all

Each event closed incomplete (counter 12), and its late hit, with no event
open for it, was dropped by the age bound (counter 8); it was not popped as
a stray.

Those trials bound the stop from below only. Eight more trials with
``TIMEOUT`` 8 pin the edge at which the timer runs again: the plane-3 hit
one edge before the band that the interface allows must complete the
event, and one edge after it must leave it incomplete. The bench measures
the new source's 11th edge from the count of a word burst that the age
bound drops. In scratch copies of the RTL the trials failed with the stop
16 cycles short (47 in HI, 31 in LO: 16 checks failed) and 16 cycles long in
LO (63 in both modes: 8 checks failed). A restart up to 2 edges off the
interface's edge passes. The author of these eight trials read
``switch_guard.sv``, ``coincidence.sv`` and ``clock_mux.sv`` while writing
them, so they are not independent of the RTL in the way the first eight
are.

Sign-off's function checks on the mended sources:

- mutants at 635bb99, with the bench before the case (run m1): control
  mutant 103, ``timer_hold`` stuck at 0, survived, as expected of 1.3's
  behaviour;
- mutants at d780492, with the case (run m2): 103 caught by ``+test=lo
  +then=repairs``; the only survivors are the two that ``make
  mutant-proofs`` proves (``product_index`` never reset, ``request_tag``
  stuck at 1);
- bench and coverage at 32d813d (run b2): 19 of 19, lines 99.78%,
  branches 98.63%. The bench's runs take 85 s in all, over the design's
  40 s, which the sign-off command notes as slowing gatesim and mutants.

Review
------

The changed plan sections were reviewed by reading (design review, section
Open events at a switch, release 1.4). No fault was found in the stop
itself. The review showed that the spacing rule written for the neighbours
and software (changes to LO 192 CLK_OSC cycles apart) did not keep two
stops of CORE out of one word's life, and that a switch to HI was missing
from the age bound's budget (N1). The interface now asks for every change
of ``clk_sel_lo`` at least 256 CLK_OSC cycles after the previous one. N2, a
neighbour's hold-back that the age bound does not count, is open: it needs
a shorter age bound in the RTL, which this release does not change.

Layout, lp-run10
----------------

lp-run10 is ``SIGNOFF_ARGS=--record make signoff`` on a clean clone of
635bb99 (the mend) in an empty build folder. While it routed, the clone was
pulled to 32d813d, which adds only the testbench case, the documents and
the review, so the layout stages ran on the RTL and flow scripts of 635bb99
and the sign-off command judged the testbench of 32d813d. The flow took 52
minutes to the routed lp database and 29 minutes for the ECO stage.

A small RTL change moves the whole synthesis. The synthesized netlist has
111 more cells than 1.3's and 3,386 um2 more area, most of it in larger
buffers that the floorplan removes again (1,362 um2 more after it). The
later stages placed fewer hold cells (1,844 against 2,138 up to the routed
database), so the routed database came out 561 um2 smaller than 1.3's. The
ECO sessions and the repair round added 440 cells (406 on lp-run8b),
removed the same 1,649 tie cells and routed 1,178 nets with no violation.

The sign-off command passed, and the own clock report failed on skew::

   PASS  slack        75 of 75 items passed, 690 s
   SIGNOFF PASS pct_evr_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   INFO hi CORE sinks 6507, late latency 1.831 to 2.523 ns
   FIGURE skew_hi_ns 0.692 limit 0.6 FAIL
   FIGURE skew_lo_ns 0.692 limit 0.6 FAIL
   FIGURE skew_shift_ns 0.712 limit 0.6 FAIL

The earliest sinks were the control registers, the WEPL converter and the
binner's WEPL FIFO in the north band (``u_csr.table_wdata[31]`` at 1.831
ns in hi), the latest the FIFO column's read registers and the pair store
(2.523 ns). The balance of the clock-tree stage had estimated 2.260 to 2.750
ns, so the routed tree came out 0.69 ns wide against 0.49 ns estimated; the
routed lp database before the ECO reads the same 1.832 ns, so the ECO did
not cause it. lp-run8b's tree (lp-run6b's), balanced to the same estimated
window, had come out 0.586 ns wide.

The own scripts otherwise passed: scan shift, four-state, the outline check
(53.98%, 44,352 cells, 875,404 um2, run by hand on the database) and the
switch simulation (4.960 ns and 12.97 cycles slow, 4.990 ns and 12.76 cycles
fast, the first word taken at least 98.1 ns before a neighbour's window
ends). We stopped the run after the clock report's failing case, so the
views and the pin order were not run on lp-run10.

Repair round for the skew
-------------------------

The tree's balance works before routing, so the fix goes into the repair
round on the routed database, where the round's own extraction shows the
routed arrivals. Every first-level driver of CORE's tree whose earliest sink
arrives before 2.05 ns there gets ``buf_2`` cells ahead of its input, one at
a time and timed again after each, up to three, while its latest stays
under 2.45 ns (``flow/clock_pad.tcl``). The round's setup and hold repair
then mends what the later clocks cost. In a scratch session on lp-run10's
database (sign-off's parasitics) 90 buffers on 60 drivers brought every
padded branch to 2.055 ns or later.

The outline check stood 0.02 points inside its band, and the pads and their
hold repair add cells, so the round first removes hold cells that have
slack to spare (``flow/hold_trim.tcl``). A delay cell goes when its hold
slack less its own delay leaves 0.3 ns in hi, lo and shift; lo's and
shift's slack come from two sessions ahead of the round
(``flow/lp_hold_slack.tcl``). Scratch sessions on lp-run8b's database
showed why a removal must bar every other cell on its paths: without that
rule 268 cells went and shift hold fell from +0.117 to +0.092 ns on a path
from the APB bridge into ``u_csr.cut[18]``, which hi does not time for hold
(a crossing) and which held two removed cells. With the rule 205 cells
(3,347 um2) went and the worst setup and hold of every mode stayed as they
were.

lp-run10b, the ECO stage again in lp-run10's build folder at 7932284,
stopped in the repair round at the first removal::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The incremental global router cannot follow the merge of two routed nets,
also with their wires destroyed. In e794c1b the trim and the pads come
before the router starts to follow changes; a scratch copy of the round up
to the end of the incremental global route then removed 133 hold cells and
added 79 pads with no error.

lp-run10c, the ECO stage again at e794c1b, ran the round through, with 133
hold cells removed, 79 pads and 510 new cells in all, and the outline check
at 53.94%. But the router never took up the pads' new nets, which had been
made before ``global_route -start_incremental``: in the repaired database
44 of the 79 pad nets were routed only in part and 18 not at all
(``report_parasitic_annotation`` on the flow's extraction), and the own
clock report stopped on them::

   ERROR 44 drivers partly without parasitics

We stopped the run in its sign-off. In 1d7ab82 the pads are made after the
router has started, as the timing repair makes its buffers. The nets that
the trim merged ahead of the start were routed in full.

lp-run10d, at 1d7ab82, routed every pad net: the flow's extraction then
left 574 drivers without parasitics, all without a load, as on lp-run10.
It still read 54 pad pins as partly unannotated, although the SPEF connects
them, because each pad's output net had its cell's name, the kind of clash
that stopped Yosys on lp-run1's tie nets. A scratch copy of the clock
report that passed over those pins read 0.583, 0.536 and 0.555 ns of skew.
We stopped the run before its sign-off went further; in 4f8d62d the pad
nets are named ``<driver>_pad_net_<n>``.

Sign-off of lp-run10e
---------------------

lp-run10e is the ECO stage and ``SIGNOFF_ARGS=--record make signoff`` again
in lp-run10's build folder, pulled to 4f8d62d. The repair round removed 133
hold cells, added 79 pads on 53 first-level drivers and 510 new cells in
all, shared the 1,649 tie cells as before, and routed 1,378 nets with no
violation. The flow's extraction annotates every driver that has a load.
``SIGNOFF_ARGS=--record make signoff`` then passed, and its 14 figures
replace lp-run8b's in ``runs/signoff.csv``::

   PASS  slack        75 of 75 items passed, 229 s
   PASS  drc          3 of 3 items passed, 1496 s
   PASS  gatesim      24 of 24 items passed, 3597 s
   SIGNOFF PASS pct_evr_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FIGURE skew_hi_ns 0.583 limit 0.6 PASS
   FIGURE skew_lo_ns 0.536 limit 0.6 PASS
   FIGURE skew_shift_ns 0.555 limit 0.6 PASS
   PASS utilization: 53.94% (44289 cells 873802 um2, macros 1581034 um2, core 4550635 um2), target 52% within 2 points
   signoff: 15 passed, 0 failed

.. list-table:: lp-run10e against lp-run10 and lp-run8b (1.3)
   :header-rows: 1

   * - figure
     - lp-run8b
     - lp-run10
     - lp-run10e
   * - setup in hi, lo, shift (slow corner)
     - +0.414, +3.303, +0.778 ns
     - +0.626, +3.289, +0.223 ns
     - +0.702, +3.289, +0.202 ns
   * - hold (fast corner)
     - +0.117 ns
     - +0.109 ns
     - +0.109 ns
   * - CORE sinks in hi (own clock report)
     - 2.027 to 2.613 ns
     - 1.831 to 2.523 ns
     - 1.939 to 2.523 ns
   * - skew in hi, lo, shift
     - 0.586, 0.573, 0.573 ns
     - 0.692, 0.692, 0.712 ns
     - 0.583, 0.536, 0.555 ns
   * - utilization (outline check)
     - 53.96%
     - 53.98%
     - 53.94%
   * - placed cells, fill and taps left out
     - 44,358
     - 44,352
     - 44,289
   * - power on the workload
     - 27.180 mW
     - 27.189 mW
     - 27.379 mW
   * - wire length
     - 3,000,700 um
     - 2,988,550 um
     - 2,987,500 um

The worst setup in shift is a recovery check, ``rst_n`` to the clock mux's
``enable_osc``, a falling-edge flop, against the 16 ns shift budget of the
port. lp-run8b read +0.778 ns in shift; we did not compare its worst path
with this one. The ECO's session in shift ended at +0.174 ns of setup on
lp-run10 against +0.821 ns on lp-run6b, which points at its hold repair,
but that was not traced. The worst hold is at ``scan_lockup_5_2`` in every
mode. Power grew by 0.19 mW from lp-run10; it was not broken down, and the
pads on CORE's tree are the likely share. The switch simulation
reads 4.960 ns and 12.97 cycles at the slow corner and 4.990 ns and 12.76
cycles at the fast corner, with the first word taken at least 98.1 ns
before a neighbour's window ends. IR drop is 0.08% on VDD and 0.07% on VSS.
Mutants: 29 of 30 and 19 of 20 caught, the survivors the two that ``make
mutant-proofs`` proves. The bench's runs took 60 s in all, over the
design's 40 s.

The hi skew is 0.017 ns inside the limit. The clock report reads 1.939 ns
as the earliest hi sink while the round brought every padded branch to
2.053 ns or later by its own extraction, which suggests that the two
extractions differ by about 0.1 ns there, or that the earliest sink hangs
below no first-level driver; neither was traced. A later change to the
tree should aim higher.


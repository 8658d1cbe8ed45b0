Release 1.2: the low-power re-implementation
============================================

Release 1.2 is 1.1's function with the register groups clock-gated (plan,
section Release 1.2: power), laid out in the flow variant lp on 1.1's
outline, pins and macro places, with 36 spare clusters. Its RTL passes the
locked bench, coverage and mutants, and its routed databases draw about 60%
of 1.1's power. It is not signed off: CORE's clock tree that the flow builds
over 1.2's leaves misses skew (0.757 ns on lp-run4, the best of three
attempts, against 0.6).

Runs
----

lp-place1 and lp-grt1 ran 1.1's RTL through the lp variant in the build
folder, to try the spare placement and the larger leaves before the RTL
was ready. The spares placed legally, and ``make check-floorplan`` and
``make ci-flow`` passed on the placement. With clones and leaves of up to
eight within 80 um, the tree builder saw 1,487 leaves under CORE against
2,785 in 1.1.

lp-run1 (commit af27a55, build folder) ran 1.2's RTL to the repaired
database lp_eco. Three faults came out of it, and each was fixed before the
next run:

- The tie nets had the names of their tie cells (``spare_0_tie_0``), which
  a written netlist cannot hold. Sign-off's structure and power checks
  stopped in Yosys::

    ERROR: Cannot add cell `\spare_0_tie_0' because a signal with the same
    name was already created

  The nets are now ``spare_<cluster>_low_<n>``. On a copy of lp-run1's
  database with the nets renamed, structure passed with no entry for the
  spares, and power read 20.205 mW, 11.06 mW of it clock.
- Clock-gate clones of eight flops within 80 um were too weak.
  ``make check-clocks`` on the renamed copy, with its own extraction, read

  .. code-block:: none

     FIGURE insertion_hi_ns 2.689 limit 2.7 PASS
     FIGURE skew_hi_ns 0.666 limit 0.6 FAIL
     FIGURE skew_shift_ns 0.743 limit 0.6 FAIL

  and sign-off's clocks check found 1,304 clock pins over the 150 ps slew
  limit at the typical corner, all behind clones of eight (200 ps at
  worst). Sinks behind clones of eight arrived 0.21 ns later on average
  than those behind clones of two. The clones keep four flops within
  40 um, as in 1.1.
- One SRAM clock pin (bank 2) read 219 ps of slew on an ungated leaf that
  spanned 80 um, and CLK_PT's leaves of eight spread its sinks over
  0.265 ns against 0.044 ns in 1.1. Only CORE's register leaves take eight
  within 80 um now. SRAM clock pins and the other roots keep four within
  40 um.

The same data gave the reason for the two extra scan pads. In shift, the
CLK_TS and CLK_OSC roots' first sinks arrive about 0.15 ns ahead of CORE's
first sinks, in 1.0.1 (2.890 and 2.901 ns against 3.038), in 1.1 (2.930
and 2.941 against 3.091) and in lp-run1 (2.894 and 2.932 against 2.971),
and they set the shift skew. One ``sg13g2_dlygate4sd1_1`` more on each of
their scan inputs, about 0.2 ns at the slow corner, moves them inside
CORE's window. In lp-run2 they arrive at 2.983 and 3.036 ns.

Five starts of ``make signoff`` on clean clones were stopped by us within
their first twenty minutes, each when one of the faults above, or the
base variant's leaf grouping, was found in the code, and started again from
a clean clone of the fixed commit. lp-run2 is the sixth start, a clean
clone of 6202311 in an empty build folder.

lp-run2
-------

lp-run2 is ``make signoff`` on a clean clone of commit 6202311 in an empty
build folder (1 h of flow, 1 h 10 min of sign-off and own scripts). The
sign-off command gives SIGNOFF FAIL with slack, clocks and electrical
failed and 26 checks passed, among them bench (19 of 19), coverage
(99.78% of lines, 98.63% of branches), mutants (29 of 30, 19 of 20, the
survivors being those that ``make mutant-proofs`` proves equivalent),
gatesim, equiv, rtl, structure, crossings, antenna, routing, drc, lvs, ir,
power and goals. The spares needed no entry in the configuration.

.. code-block:: none

   FAIL  slack   setup/hi/slow_1p08V_125C: -0.01274 ns, g_lane[1].residual_position_y[1]
                 to square_total_carry[13]; hold/*/fast_1p32V_m40C: -0.077401 ns,
                 g_lane[1].square_total_sum[8] to chi[8]
   FAIL  clocks  port_skew/hi/slow_1p08V_125C/CORE: 0.83482 ns (at most 0.5),
                 hist_data[0] at 3.076, mean 2.241; 49 of 259 port registers over
   FAIL  electrical  slew: 5 pins, 3.177 ns at g_lane[1].chi[21]/D (at most 2.507);
                 capacitance: 3 outputs, place12616/X 330.5 fF (at most 300)
   figures: power_mw=25.725 setup_slack_ns=-0.01274 hold_slack_ns=-0.07741

``make check-clocks`` on lp-run2:

.. code-block:: none

   INFO hi CORE sinks 6101, late latency 1.911 to 3.255 ns
   FIGURE insertion_hi_ns 3.255 limit 2.7 FAIL
   FIGURE skew_hi_ns 1.345 limit 0.6 FAIL
   ROOT shift u_core_root sinks 6101 min 2.772 max 4.102 spread 1.330
   ROOT shift u_osc_root sinks 26 min 2.983 max 3.127 spread 0.144
   ROOT shift u_ts_root sinks 14 min 3.036 max 3.436 spread 0.400
   FIGURE skew_shift_ns 1.330 limit 0.6 FAIL

The other roots now lie inside CORE's window in shift, as the extra pads
intended, but CORE's own spread is 1.33 ns. Its latest sinks are score
lane 1's ``chi`` registers (3.255 ns). Their clock passes five buffers
that the tree builder's long-wire repair (``-repair_clock_nets``) put on
three of CORE's upper nets (``max_length*`` and one ``wire*`` buffer,
0.16 to 0.44 ns each), which other branches do not have. The last trunk
buffer moved to (846, 960) um, the centre of its seven loads, and one
level-3 group spans 944 to 2,207 um east-west. 1.0.1's tree over 2,785
leaves had one such buffer; 1.2's has 3,099 leaves, 2,716 of them clock-gate
clones. Every failed sign-off item lies on that late branch or at the port
registers that it makes late. Two trials on lp-run2's placement, judged
with placement estimates against 1.0.1's tree in the same view (skew
0.832 ns), did not recover it: without the long-wire repair the skew read
1.162 ns, and with CORE's ungated leaves back at four within 40 um it read
1.148 ns.

lp-run2's ECO view read setup -0.008 ns and hold -0.099 ns at the fast
corner after its sessions, so a repair round against the repaired
database's own extraction was added (``flow/lp_extract.tcl``,
``flow/lp_fix.tcl``, commit 350ed86). On a copy of lp-run2's database it
resized one cell and added four hold buffers, read setup +0.289 ns and
hold +0.103 ns in its own view, and routed with no violation and no
antenna violation. It has not run in a full build with sign-off: the run
started with it (lp-run3, a clean clone of 350ed86) was stopped by us in
its placement once lp-run2's tree was measured, since its tree would have
been the same.

Own scripts on lp-run2, with their failing cases: scan shift (8 chains,
2,196 cycles), four-state check (``ID`` 0x50C7_E011), outline (53.40%,
aspect 1.4002), views and views check, pin order (identical to 1.0.1's)
pass. The clock report fails as above. Its failing case had stopped with
an error, since plane 0's input register sits behind a clock-gate clone in
1.2; it now takes the first register behind a leaf buffer and reads skew
1.751 ns. The switch simulation failed at the start of each case with
"SDF not annotated": Icarus cannot match timing paths to the spare cells'
unconnected outputs. ``scripts/sdf_for_icarus.pl`` now leaves the 432
spare gates out of the SDF, and the switch simulation of lp-run2's netlist
then passed at both corners (``make switch-sim-netlist`` run again in the
same build folder):

.. code-block:: none

   FIGURE switch_min_phase_ns_slow 4.970 limit 4.5 PASS
   FIGURE switch_worst_osc_cycles_slow 12.92 limit 16 PASS
   FIGURE switch_min_phase_ns_fast 4.980 limit 4.5 PASS
   FIGURE switch_worst_osc_cycles_fast 12.96 limit 16 PASS

lp-run4
-------

lp-run4 ran ``make lp`` in the build folder at commit 2504355, with each
driver of CORE's tree at the point whose longest path down to a leaf is
shortest (``CORE_TREE_CENTRE=reach``). The change came from a study of
lp-run2's tree against 1.0.1's: the per-level spans and fanouts of the two
trees are alike, but in 1.2 the centre of two level-3 groups east of the
bank column fell inside a bank, the keep-out pushed those drivers to the
bank's edge, and their farthest loads came to 1,137 and 1,244 um, over
the 1,089 um at which the tree builder's long-wire repair buffers a clock
net. With placement estimates on lp-run2's placement the change read
0.780 ns of skew and 2.877 ns of insertion against 1.372 and 3.548 (1.0.1's
tree: 0.832 and 2.890 in the same view). The base variant keeps the mean,
and its clock-tree database is unchanged by the new script (same DEF as
the ``make signoff-1.1`` clone's).

The repaired database's own view read setup +0.400 ns in hi at the slow
corner before the repair round, against -0.008 ns in lp-run2, and the round
added three hold buffers. ``make check-clocks``:

.. code-block:: none

   INFO hi CORE sinks 6101, late latency 1.922 to 2.679 ns
   FIGURE insertion_hi_ns 2.679 limit 2.7 PASS
   FIGURE insertion_lo_ns 2.580 limit 2.7 PASS
   FIGURE interface_difference_ns 0.099 limit 0.3 PASS
   FIGURE skew_hi_ns 0.757 limit 0.6 FAIL
   ROOT shift u_core_root sinks 6101 min 2.873 max 3.630 spread 0.757
   ROOT shift u_osc_root sinks 26 min 3.114 max 3.242 spread 0.128
   ROOT shift u_ts_root sinks 14 min 3.197 max 3.580 spread 0.383
   FIGURE skew_shift_ns 0.757 limit 0.6 FAIL

Insertion delay is now within the specification, and the other roots lie
inside CORE's window in shift, but CORE's spread of 0.757 ns still misses
0.6 ns. It is no longer one branch: 977 sinks arrive after 2.45 ns (the
latest are plane 2's FIFO read registers in the FIFO column, 2.679 ns) and
763 before 2.08 ns (the earliest are the readout's registers in the bank
channel, 1.922 ns). One long-wire buffer remains on the tree. The repair
round of this run had a fault that ``flow/eco_rework.tcl`` no longer has
(8dc9763): a pin without a net emptied its list of nets to route again, so
only one of the nets of its three hold buffers lost its wires before the
router ran; the router reported no violation.

``signoff run signoff/pct_evr_lp.toml`` on lp-run4's database, started
with lp-run2's pending rows still in place, passed every item of lock,
size, design, structure, equiv, crossings, placement, bench, antenna,
coverage, grid, parasitics, corners, constrained, exceptions, sdc,
routing, power, drc, ir, lvs, macros, rtl, gatesim, mutants and goals, and
every timing item of slack, electrical and clocks. Those three checks failed only on five pending rows
under which nothing failed any more::

   FAIL  slack  fail pending/setup/hi/slow_1p08V_125C: nothing fails under the
                pending row pct_evr_lp:slack:setup/hi/slow_1p08V_125C: remove the row

The rows are removed. ``record`` stopped because ``runs/signoff.csv`` has no
row for ``pct_evr_lp`` yet; 1.2's figures are to be recorded by its first
signed-off run. The verdict was SIGNOFF FAIL for those four checks alone.

.. code-block:: none

   figures: power_mw=25.156 setup_slack_ns=0.40441 hold_slack_ns=0.042934
   clock_power_mw=16.134 workload_energy_nj=15078.955

Hold at the fast corner is +0.043 ns, under the +0.047 ns that the release
was to keep; ``signoff/pct_evr_lp.toml`` now holds that bar as a goal, and
the miss stands in ``signoff/pending``. Energy is 3.74 nJ per history.

Own scripts on lp-run4, run one by one since the repair round's script
changed after the run (so ``make`` would have run the ECO again): outline
(52.87%), pin order (identical to 1.0.1's), four-state check and scan shift
(8 chains, 2,196 cycles) pass, and the clock report fails on skew as above.
The switch simulation of lp-run4's netlist was started at the end of the
session and had not finished when it stopped, so lp-run4 has no switch
result; lp-run2's passes at both corners. The clock report's failing case reads skew 2.435 ns on
lp-run4 (FAIL), and 1.352 ns on 1.1's cc-run4. The pictures
``pct_evr_lp_route.png`` (routed) and ``pct_evr_lp_spares.png`` (spares)
are lp-run4's.

Three different attempts at CORE's tree over 1.2's leaves have now missed
the skew target: clones and leaves of eight (lp-run1, 0.666 ns, with 1,304
clock pins over the slew limit), the released builder with leaves of eight
for ungated registers only (lp-run2, 1.345 ns, insertion 3.255 ns), and
drivers placed by their longest path (lp-run4, 0.757 ns, insertion
2.679 ns). The limit is the builder's grouping by count: groups of equal
size cover very different areas over 1.2's leaves, 82% of which lie west
of the core's centre, so the paths through the tree differ in length. A
tree whose groups are bounded by distance, with a driver level added
where a group spans the bank field, is the next step.

Checks of the arrangement of sources
------------------------------------

``make signoff-1.1`` on a clean clone of commit 0a61723 in an empty build
folder rebuilt 1.0.1's and 1.1's databases from sources made from ``rtl/``
and ``tb/`` and gave SIGNOFF PASS for both configurations (34 checks
listed each, ``record`` 16 of 16 each, 41.705 and 41.785 mW), with all 31
own steps passing, in 3 h 14 min. Its 1.0.1 netlist and DEF after the ECO
equal the build folder's 1.0.1 database but for source-file attributes.
Later commits changed ``flow/clock_leaves.tcl`` for the lp variant only;
the base variant run through the clock tree with the scripts of commit
6202311 gave the same DEF as that clone's, and the sources that
``make released-source`` makes at 350ed86 equal those of 0a61723 byte
for byte.

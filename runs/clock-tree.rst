Clock tree of the first full pass
=================================

The stock tree builder missed the insertion-delay target by more than 2 ns.
We built trees on one placed database (trial placement of commit f9508de,
scan not yet stitched) in standalone OpenROAD sessions and read CORE's
latency in mode hi at the slow corner with placement parasitics. Runs
ctsexp-1 to ctsexp-5 estimated parasitics after reading the SDC, which
leaves clock nets out, so their latencies read low. From ctsexp-6 on the
estimate comes first.

First the stock step crashed::

    clock_tree_synthesis -sink_clustering_enable -repair_clock_nets ...
    Signal 11 received
    4# sta::Sta::checkFanoutPreamble() in /usr/local/bin/openroad.bin

The stock flow clones clock inverters (``repair_clock_inverters``) before
the tree. Here that replaces the inverter ``u_clock_mux.u_core_drive``, on
whose output CORE is defined, and the tree builder then crashes. The flow
now skips that step (``flow/pre_cts.tcl``); the only clock inverters feed
the clock mux's falling-edge flops.

Diagnosis
---------

The stock tree (clusters of 8, buffers every 100 um, latency balancing)
showed three causes on its worst path:

- eleven balancing buffers on ``clk_ts`` ahead of the mux (1.1 ns), added to
  match the clock mux's own flops against the CORE sinks;
- the test mux ``u_core_root`` driving 880 um of wire to the first tree
  buffer (0.48 + 0.60 ns);
- a full tree below each clock gate: the pair store's gate drives 800
  flops over half the core, so its subtree had eight levels (1.1 ns), and
  the 100 um repeater spacing added single-fanout levels everywhere.

Fixes, in ``flow/clock_trunk.tcl``, ``flow/gate_clone.tcl`` and CTS_ARGS:

- a trunk of ``sg13g2_buf_16`` every 300 um or less from the test mux to the
  core's centre, with the tree built from its end;
- every clock gate split into clones that drive at most 8 flops within an
  80 um span (recursive halving of the sinks' bounding box), so that the
  gates are leaves of one tree;
- no repeater spacing, and ``-no_insertion_delay``, since with clones the
  balancing delayed every sink to the slowest gate.

.. list-table:: CORE latency in hi, slow corner, placement parasitics
   :header-rows: 1

   * - run
     - tree
     - latency min to max (ns)
     - skew (ns)
   * - ctsexp-0
     - stock, 100 um spacing
     - 5.37 to 6.70
     - 1.33
   * - ctsexp-1
     - stock, no insertion delay
     - 3.17 to 5.14
     - 1.98
   * - ctsexp-6
     - trunk, no spacing
     - 5.16 to 6.88
     - 1.72
   * - ctsexp-7
     - trunk, no spacing, no insertion delay
     - 2.41 to 4.79
     - 2.39
   * - ctsexp-10
     - as 7, gate clones of 8 in columns
     - 2.35 to 4.14
     - 1.79
   * - ctsexp-11
     - as 10 with insertion delay
     - 5.24 to 6.77
     - 1.53
   * - ctsexp-12
     - as 10, clones by halving
     - 2.34 to 4.00
     - 1.66
   * - ctsexp-14
     - as 12, clones within 80 um
     - 2.39 to 3.68
     - 1.29
   * - ctsexp-15
     - as 14 with insertion delay
     - 4.97 to 6.57
     - 1.60
   * - ctsexp-16
     - as 14, clones of 4
     - 2.42 to 4.70
     - 2.28

On ctsexp-14 the project's clock report (``scripts/clock_report.tcl``, from
the pin and with the SDC's derates) read 3.24 ns of insertion in hi, a hi/lo
difference of 0.03 ns and 1.00 ns of skew. The flow uses that tree. It still
misses the 2.7 ns and 0.6 ns targets: the remaining spread comes from the
clock gates (a ``sg13g2_slgcp_1`` with 8 loads takes about 0.5 ns, which
the builder does not balance) and from uneven branches of the builder's
tree. The routed figures are in the sign-off record.

In shift the other roots reached their flops 1.3 to 1.6 ns after
``scan_clk``, against 2.6 to 3.6 ns for CORE (2.77 ns of skew). Delay cells
ahead of their scan inputs (``flow/scan_clock_pads.tcl``) brought the
shift skew down to CORE's own spread (1.00 ns) on ctsexp-14. A tap on the
CORE tree for the same roots made the timer cut a loop at the CORE test
mux, as the plan's Skew section explains.

A lost clock
------------

The scan shift simulation of flow-run3's clock-tree netlist failed on one
chain::

    chain 4: 802 flops expected, 1380 of 1380 bits wrong, output matches no delay

Chain 4 read X throughout. Tracing it in the simulation found the first X at
stage 524, a pair-store flop behind the clone
``g_entry[8].u_rear_gate.u_cell_clone_12``, whose CLK pin the netlist left
open. Before the tree was built every clone had its clock. Two clones of
different gates had been placed on exactly the same spot (the centres of
their flops coincided), and the tree builder kept only one of the two
sinks. Each clone now gets a place of its own (one site further east when
taken), and the flow stops if any register or gate has no clock after the
tree. flow-run3 was stopped and the flow run again from the tree as
flow-run4.

Not done: the trunk is buffered but not held to TopMetal1, because the
router takes a layer range only for all clock nets together.

One leaf stage under every register
-----------------------------------

flow-run10's tree held 3,351 ``sg13g2_buf_16`` (152,000 um2, 17% of the
standard-cell area). 2,316 of them stood below the 772 clock-gate nets:
the builder gave each clone's net, four or fewer flops, a two-level tree
of its own, so a gated flop was three stages below the tree's last common
buffer and an ungated one a single stage. Every register, latch and SRAM
clock pin now sits behind exactly one leaf stage built before the tree: a
gate clone of at most four flops within 40 um for gated registers, and an
``sg13g2_buf_4`` for the others (``flow/clock_leaves.tcl``). The buffer's
delay at the slow corner, 0.155 to 0.18 ns into 1 to 20 fF, is within 0.05
ns of the gate's (0.15 to 0.24 ns, from the kit's Liberty tables). The
builder then runs on the nets above the leaves only (``-clk_nets``).

The trials read flow-run10's placement, ran the flow's clock-tree stage in
a scratch work folder and the clock report with placement estimates and
the platform's RC (the same for every row):

.. list-table::
   :header-rows: 1

   * - tree
     - insertion hi (ns)
     - skew hi (ns)
     - skew shift (ns)
     - tree buffers
   * - flow-run10's clock-tree database
     - 3.718
     - 1.269
     - 1.269
     - 3,351 ``buf_16``
   * - leaf stage, stock distance
     - 3.406
     - 1.156
     - 1.156
     - about 730, plus 1,566 leaves
   * - leaf stage, a buffer every 100 um
     - 3.971
     - 0.849
     - 1.255
     - 880, plus leaves
   * - leaf stage, a buffer every 200 um (flow)
     - 3.645
     - 0.833
     - 0.976
     - 790, plus leaves

The leaf stage alone cut insertion by 0.3 ns; the buffer distance evened
the branches, at some cost in insertion delay. In shift the CORE sinks now
arrive 3.47 to 4.30 ns after ``scan_clk``, and the padded roots 3.32 to
3.68 ns, so the clock mux's own flops (``u_ts_root``, 0.34 ns of spread)
set the shift skew. The trials left insertion delay 0.9 ns over its 2.7 ns
target: five to six tree levels and a 911 um trunk of four buffers on the
lower metals. flow-run11 is the first run with this tree.

Probe: the release tree with its wires on upper metal
-----------------------------------------------------

On the release run's ECO database (eco-run11, commit 2a37e04) the clock
report was run with placement estimates (``CLOCK_SPEF=estimate``) three
times: with the platform's clock wire RC, and with every clock wire given
the RC of Metal5 or of TopMetal1. The script was a scratch copy of
``scripts/clock_report.tcl`` with one line added after the platform's
``setRC.tcl``::

    if {[info exists ::env(PROBE_CLOCK_LAYER)]} { set_wire_rc -clock -layer $::env(PROBE_CLOCK_LAYER) }

.. list-table::
   :header-rows: 1

   * - clock wire RC
     - CORE latency in hi, smallest to largest (ns)
     - insertion in hi (ns)
   * - platform default (estimate)
     - 2.950 to 3.708
     - 3.708
   * - Metal5
     - 2.599 to 3.047
     - 3.047
   * - TopMetal1
     - 2.628 to 3.036
     - 3.036
   * - routed and extracted (``make check-clocks``)
     - 2.762 to 3.267
     - 3.267

The same tree with every clock wire on Metal5 or TopMetal1 still reads
about 3.04 ns in the estimate, so the layer alone does not reach 2.7 ns:
the buffer stages of the tree below the mux carry most of the latency, and
the next tree has to have fewer of them (a TopMetal1 trunk to the bank
field with fewer, stronger stages below it). The probe does not rebuild the
tree for the new RC, so it only bounds what a layer change alone would give.

The clock path of one CORE register on the same database (``report_checks
-format full_clock_expanded`` to ``g_plane[3].u_hit_ingest.queue_data[78]``,
hi, slow corner, extracted, no OCV) reaches the register 2.73 ns after the
``clk_ts`` pin: 0.34 ns to the mux output, 0.24 ns in the test mux, then 17
buffer stages, 0.09 to 0.24 ns each: the four trunk buffers, twelve stages
of the tree (``clkbuf_0`` to ``clkbuf_leaf``) and the leaf buffer. Eight of
the 17 drive a single load (the trunk and four tree stages): they are the
repeaters that ``-distance_between_buffers 200`` inserts on the lower
metals. A tree that routes its upper levels on Metal5 or TopMetal1 with
repeaters at a longer distance is the next candidate; it was not built.

A tree of fanout eight for CORE
-------------------------------

The path read above showed where the latency goes: the tree builder grows
a binary tree. Its log for ``core_trunk_4_net`` on flow-run16 clusters the
2,785 leaves into 555 groups and then halves them seven times ("Sinks per
sub-region: 278", 139, 70, 35, 18, 9, 5) before the last buffer, with
repeaters every 200 um on the way, while the kit's Liberty allows a fanout
of eight.

``flow/core_tree.tcl`` now builds CORE above the leaves itself. The leaves
are split into groups of nearly equal size by halving across the longer
side of their box, level by level, with at most eight loads a driver, and
each driver stands at the centre of its loads (moved out of any SRAM box
with 5 um to spare). With 2,785 leaves that is three levels: 6 drivers of
``sg13g2_buf_16`` below the root, 48 more below them and 384
``sg13g2_buf_8`` at the last level, 438 in all (on flow-run16 the builder
placed 780 tree buffers, most of them on CORE). The trunk is one ``sg13g2_buf_16`` beside the test mux and one
at the root, which moves to the centre of its six loads. Clock nets that
drive no register (the trunk and the tree's levels) route on Metal4 to
TopMetal1 (``set_routing_layers -clock`` in ``flow/pre_grt.tcl``; the
router applies the clock range to clock nets that drive no register clock
pin), where a micrometre of wire has about a third of the resistance of
Metal2 or Metal3. A sink is now six stages below the test mux: the two
trunk buffers, three tree levels and its leaf.

Trial coretree1 ran the new clock-tree and global-route stages on
flow-run16's placement in a scratch work folder (CTS 64 s, global route
0 overflow, setup and hold repaired at global route as in flow-run16). Two
readings, each also taken on flow-run16's own databases:

.. list-table:: CORE in hi, slow corner, before routing
   :header-rows: 1

   * - reading
     - flow-run16 (release tree)
     - coretree1
   * - clock report, placement estimates, insertion hi / lo (ns)
     - 3.709 / 3.627
     - 2.892 / 2.811
   * - clock report, placement estimates, skew hi (ns)
     - 0.758
     - 0.832
   * - ``report_clock_latency``, global-route parasitics, min to max (ns)
     - 2.99 to 4.02
     - 2.15 to 2.87
   * - arrival at the CORE register clock pins, global-route parasitics,
       first percentile to largest (ns)
     - 3.05 to 3.61
     - 2.03 to 2.47
   * - routed and extracted, insertion hi (``make check-clocks``)
     - 3.267
     - 2.469 (flow-run17, below)

The clock report rows are ``scripts/clock_report.tcl`` with
``CLOCK_DB`` set to the clock-tree database and ``CLOCK_SPEF=estimate``
(the platform's RC, one average for all clock wires). The global-route
rows come from a scratch session that read the global-route database and
the platform's RC, set up the router as the ECO does
(``eco_routing_setup``), ran ``global_route`` and
``estimate_parasitics -global_routing``, read the hi SDC and reported
``report_clock_latency -clock CORE`` and each register clock pin's
``arrival_max_rise``. The placement estimate gives every clock wire the
same lower-metal RC, so it cannot see the upper-metal levels, and reads the
new tree's skew higher than the release tree's; the global-route reading,
which has the layers, reads it lower. On flow-run16 the routed figures were
0.81 to 0.91 times the global-route ones.

In the same global-route session the tree's levels read: level-3 outputs
1.50 to 1.58 ns, level-2 outputs 1.72 to 2.01 ns and level-1 outputs 1.86
to 2.21 ns. Most of the spread comes in at level 2: the halving keeps the
counts even, not the areas, so the level-3 driver of the sparse east half
(``core_tree_3_437``) reaches loads from x = 921 to 2,360 um.

Trial coretree2 put each driver at the centre of its loads' box instead of
their mean, to bring the farthest load nearer. With the same global-route
reading the CORE register clock pins came to 2.00 to 2.55 ns (level-3
outputs 1.50 to 1.70 ns), worse than coretree1, so the flow keeps the
mean.

In shift the new CORE tree came early against the padded roots. With
placement estimates, CORE sinks read 2.21 to 3.04 ns after ``scan_clk``
without a pad, against 2.95 to 3.32 ns for the roots with three ``sd3``
cells and 3.60 to 3.65 ns for CLK_PT (shift skew 1.441 ns). On flow-run16's
routed database those roots read 2.89 to 3.28 ns and CLK_PT 2.99 to 3.05
ns. Scaling the new tree's global-route reading by flow-run16's routed
ratio put routed CORE at about 2.0 to 2.4 ns in shift, so flow-run17 gave
CORE's scan input an ``sd3`` and an ``sd1`` delay cell (about 0.85 ns at
the slow corner from the Liberty tables).

flow-run17
~~~~~~~~~~

flow-run17 is the first full run with the new tree (commit bb66023, clean
clone, ``make signoff``). Detailed routing reached 0 violations at its
fifth pass (11,482 after the first). ``scripts/clock_report.tcl`` on its
routed database (base variant, before the ECO, extracted parasitics, slow
corner with OCV):

.. list-table::
   :header-rows: 1

   * - figure
     - flow-run16 with eco-run11 (release tree)
     - flow-run17, base
     - limit
   * - insertion hi / lo (ns)
     - 3.267 / 3.177
     - 2.469 / 2.381
     - 2.7
   * - CORE latency in hi, smallest to largest (ns)
     - 2.762 to 3.267
     - 2.011 to 2.469
     -
   * - skew hi / lo / shift (ns)
     - 0.506 / 0.506 / 0.506
     - 0.458 / 0.404 / 0.552
     - 0.6
   * - hi/lo difference at interface registers (ns)
     - 0.090
     - 0.087
     - 0.3

The insertion delay now meets its target with 0.23 ns to spare. In shift,
CORE's sinks arrived 3.04 to 3.44 ns after ``scan_clk`` and the other roots
2.89 to 3.27 ns (CLK_PT 3.01 to 3.05 ns), so the pad came out about 0.2 ns
long and CORE's latest sinks set the shift skew. flow-run18 (commit
6318b4a) keeps the ``sd3`` cell alone, which was to centre CORE in the
others' window at about 0.45 ns of shift skew. It did not gain: its routed
CORE sinks spread more in shift (2.73 to 3.20 ns, 0.48 ns against 0.40 ns
in flow-run17), and the roots with three cells (2.89 to 3.28 ns) and CLK_PT
(3.10 to 3.15 ns) stayed, so the shift skew came to 0.553 ns.

.. list-table:: flow-run18, base, same report
   :header-rows: 1

   * - figure
     - flow-run18, base
     - limit
   * - insertion hi / lo (ns)
     - 2.495 / 2.408
     - 2.7
   * - skew hi / lo / shift (ns)
     - 0.488 / 0.479 / 0.553
     - 0.6
   * - hi/lo difference at interface registers (ns)
     - 0.087
     - 0.3

The two runs differ only in that cell, yet hi skew moved from 0.458 to
0.488 ns, so about 0.03 ns of the skew figures is routing noise between
runs. Shift skew is the tightest clock figure, with under 0.05 ns to spare
in both runs. flow-run18's ECO then stopped in its antenna round on the
kept scan clock net (``runs/closure.rst``), and the flow went back to the
``sd3`` and ``sd1`` cells of flow-run17 (commit 24e7784).

On flow-run17's ECO database (eco-run12) ``make check-clocks`` read
insertion 2.468 ns in hi and 2.381 ns in lo, skew 0.457, 0.403 and 0.551 ns
in hi, lo and shift, and 0.087 ns between hi and lo at the interface
registers. The clock report's failing case, which turned one leaf buffer
into a delay cell, then left hi skew at 0.567 ns and no longer failed for
its own reason. It now turns the leaf's tree buffer into a delay cell as
well, and reads 1.350 ns on the same database.

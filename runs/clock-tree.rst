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

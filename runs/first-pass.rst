First full pass
===============

This pass took the frozen RTL (commit f9508de) through scan stitching, the
clock tree, global and detailed routing to a GDS (flow-run10), through an
ECO on the routed database, and through the sign-off command and the own
scripts. The order of events is kept here; the routing runs flow-run4 to
flow-run10 have their own record in ``routing.rst``, and the worst paths of
each mode stand in ``worst-paths-flow-run10.rst``.

Runs
----

- flow-run1 and flow-run2 stopped at global route with 150 and 181
  overflows (``congestion.rst``). The fixes were 200 um FIFO channels and
  new layer adjustments.
- flow-run2 after the tree also showed setup misses from the scan links
  between roots (-2.63 ns, CORE to CLK_PT through a lockup latch). SCD is not
  sampled in the functional modes, so hi and lo now bound those links like
  the other crossings (``set_max_delay -ignore_clock_latency`` and no hold).
- flow-run3 routed globally without overflow, +0.10 ns setup and +0.10 ns
  hold at global route after repair. Its clock-tree netlist then failed the
  scan shift simulation on chain 4: a clock-gate clone without a clock
  (``clock-tree.rst``). The same netlist also did not compile in Icarus,
  because the trunk's and the scan pads' nets had their buffers' names. It
  was stopped in its first antenna round, which had run 38 minutes.
- flow-run4 (commit 9e121be, then the global-route hooks of b394053 and
  37364d9) repeats the flow with both fixes. With a 0.1 ns hold margin at
  global route its hold repair had run 40 minutes, so global route now
  repairs real misses only, and its antenna round is left to detailed
  routing. Its global route ended without overflow at +0.002 ns setup and
  +0.002 ns hold (global-route parasitics, hi, both corners), after 13
  minutes of repair. Detailed routing started with 22,898 violations, 6,264
  after the first optimization pass, and then stalled near 1,000: 969 after
  the tenth pass, when this pass ended. The tool's count by layer::

      Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 To..a1 To..l1
      Cut Spacing          0      0      0     43      0      0      0
      Metal Spacing        3      0     78      0     80      0     57
      Short                0     14    571      0     86      1     36

  Metal4 shorts dominate. Metal4 carries the SRAMs' supply pins and the
  Via4 cuts of the Metal5 macro grid over them, so the likely cause is
  signal wires against that grid at the macro edges; their places were not
  read, because the router writes its report only at the end.

Own scripts on the clock-tree netlist of flow-run3
--------------------------------------------------

These ran on a netlist written from flow-run3's clock-tree database, with
the clashing net names renamed in a scratch copy to what the scripts now
write. They are not yet results of a routed database.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/xcheck.sh``
     - XCHECK PASS, control outputs known from 200 ns to 12 us
   * - ``scripts/scan_shift.sh``
     - SCAN FAIL on chain 4 (the lost clock), the other seven pass
   * - ``scripts/switch_sim.sh`` with SDF cell delays
     - three settings pass: CORE phases at least 4.81 ns, worst switch
       12.93 CLK_OSC cycles (dead-high CLK_TS to LO), about 818 histories
       binned in each run
   * - ``scripts/clock_report.tcl``
     - run on the trial tree ctsexp-14 only (``clock-tree.rst``)

Placement
---------

``pct_evr_cts.png`` shows flow-run4 after the tree. The logic gathers in the
west half, in the FIFO channels, the corridor and the bands next to the FIFO
column, and the bank channel holds the binner. The bands north and south of
the bank field stay almost empty: the plan puts the scorer in the north band
east of the table, and nothing constrains it there yet.

Own scripts on the global-route database of flow-run4
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/scan_shift.sh``
     - SCAN PASS, 8 chains, longest 803 flops, 2,182 cycles (82 s)
   * - ``scripts/xcheck.sh``
     - XCHECK PASS
   * - ``scripts/clock_report.tcl`` (placement parasitics)
     - insertion 3.711 ns (hi) and 3.695 ns (lo) against 2.7 ns, hi/lo
       difference 0.017 ns, skew 1.299 ns in every mode against 0.6 ns;
       in shift every root lies within CORE's spread (CORE 2.87 to 4.17 ns,
       the others 3.21 to 3.69 ns)

flow-run10: the first routed database
-------------------------------------

flow-run10 (commit 9c31e3b) routed in detail from flow-run7's global route
(``routing.rst``): 0 violations at pass 8, no antenna repair, then fill,
extraction and GDS. Its global-route stage had repaired setup from -2.302
to +0.060 ns and hold from -0.152 to 0 ns, with global-route parasitics.

The sign-off run on it (``signoff run signoff/pct_evr.toml``, version 1.6d,
all checks, 28 minutes with 8 jobs) ended FAIL:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, equiv, rtl, crossings, bench,
       coverage, mutants, gatesim, goals
     - pass; coverage 99.6% of lines and 99.4% of branches, mutants 29 of
       30 and 19 of 20
   * - placement, macros, grid, routing, drc, lvs, parasitics, corners, ir,
       power
     - pass; 42,282 placed cells, 0 router violations, IR drop 0.18%,
       48.6 mW on the workload in hi at the typical corner
   * - clocks, sdc, constrained, exceptions
     - pass; port registers within 0.46 ns of the mean arrival in hi and lo
   * - slack
     - fail: setup -2.360 ns in hi at the slow corner (151 endpoints); hold
       -0.141 ns worst (``scan_in[0]``), in hi, lo (fast corner) and shift;
       removal -0.087 ns on ``presetn`` in shift (``worst-paths-flow-run10.rst``)
   * - electrical
     - fail: ``scan_en`` drives 7,297 scan-enable pins with no buffer (slew
       351 ns), 35 outputs over 300 fF, ``clkbuf_0_pclk_root`` drives 16
       sinks against 8, one SRAM output 76 fF against 64 fF at the fast
       corner, 15 ports meet logic with no buffer
   * - antenna
     - fail: 217 nets (the route stage skips antenna repair)
   * - record
     - error: ``runs/signoff.csv`` had no row yet

A second full run on the same database with ``--record`` (commit c89790b,
28 minutes) gave the same figures (setup -2.3595 ns, hold -0.14096 ns,
48.575 mW), wrote them to ``runs/signoff.csv`` and ended SIGNOFF OPEN: 26
checks pass, and slack, electrical and antenna fail and stand in
``signoff/pending``.

Own scripts on flow-run10:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/scan_shift.sh`` on the routed netlist
     - SCAN PASS, 8 chains, longest 803 flops, 2,182 cycles (38 s); the
       failing case (a chain that lost its last link) is rejected
   * - ``scripts/xcheck.sh``
     - XCHECK PASS, control outputs known from 200 ns to 12 us; the failing
       case (a control flop without reset) is rejected
   * - ``scripts/switch_sim.sh`` with SDF cell delays of the routed netlist
     - three CLK_OSC settings pass: CORE phases at least 4.80 ns, worst
       switch 12.10 CLK_OSC cycles (restart from high), port hold at least
       4 old and 33 new edges; the failing case runs on the mux RTL
   * - ``scripts/clock_report.tcl`` (routed parasitics)
     - insertion 3.393 ns (hi) and 3.377 ns (lo) against 2.7 ns, hi/lo
       difference 0.015 ns, skew 1.034 ns in hi, lo and shift against
       0.6 ns; both failing cases are rejected. The script notes 517
       drivers without parasitics, which were not looked into.
   * - ``scripts/check_outline.tcl``
     - outline, margins and aspect 1.400 pass; utilization 54.07% against
       52% within 2 points fails; the failing case is rejected
   * - ``scripts/layout_picture.tcl``
     - ``pct_evr_route.png``: the logic sits in the FIFO channels, the
       corridor and the bank channel, with the scorer south-west of the
       bank field; the bands north-east and south-east stay empty

ECO
---

``make eco`` repairs flow-run10's routed database in three sessions
(``flow/eco_extract.tcl``, ``flow/eco.tcl``, ``flow/eco_route.tcl``). Seven
runs are recorded in ``eco.rst``. The ECO clears the electrical misses it
aims at (``scan_en``, port buffers, the PCLK root's fanout), and in
eco-run7 every hold and removal miss, but the block is routed again and
the new routes cost setup (-2.252 to -3.832 ns against -2.360 ns). The signed-off database therefore stays flow-run10's.

Not run
-------

- The switch simulation reads cell delays only; Icarus did not finish with
  wire delays. Its failing case runs on the mux RTL, not on a netlist.

Weaknesses known and not mended:

- The route stage's hash covers its scripts but not the Makefile's route
  settings (``DETAILED_ROUTE_END_ITERATION``, ``SKIP_ANTENNA_REPAIR_POST_DRT``),
  so a change to those alone does not route again. The ECO stage hashes
  its settings.
- ``scripts/clock_report.tcl`` notes 517 drivers without parasitics on the
  routed database; which nets they drive was not looked into.
- The ECO's detailed routing starts from as many violations as a route
  from scratch, even with only the changed nets ripped, and every routed
  ECO has lost setup (``eco.rst``).

Closure runs
============

flow-run10 (commit 9c31e3b) was the first routed database. Its sign-off
failed on setup (-2.360 ns in hi), hold, removal, electrical and antennas,
and the own scripts missed insertion delay, skew and utilization. The runs
below rebuild the block from synthesis with the fixes found in its records.
Each run is ``make final`` from a clean build folder with 8 threads.

Fixes that went into flow-run11
-------------------------------

- The estimates at placement, the tree and global route were calibrated
  against sign-off's extraction (``correlation.rst``).
- The pair former holds one copy of the front operand register per lane
  (b69dfca); presetn alone may come while CORE is stopped (155159c).
- Port buffers on the scan ports and ``test_mode``, and the ``scan_en`` and
  ``test_mode`` trees, are built at placement, with their case analysis
  lifted for the electrical repair. The PCLK root is split to fanout 8
  after the tree, and the APB reset synchronizer gets a delay cell.
- Every register sits behind one leaf stage and the tree is built above
  the leaves only (``clock-tree.rst``).
- The die is 1.4:1 around the frozen core (2,567.04 x 1,833.30 um).
- Antennas are repaired at global route.

flow-run11: TopMetal1 over the banks
------------------------------------

Placement, tree and global route took 10 minutes; flow-run10 had spent 57
minutes in its global-route stage alone. With ``scan_en`` buffered the
antenna round at global route took seconds and left none::

    [INFO GRT-0012] Found 77 antenna violations.
    [INFO GRT-0302] Inserted 62 jumpers for 53 nets.
    [INFO GRT-0015] Inserted 30 diodes.
    [INFO GRT-0012] Found 0 antenna violations.

Global route ended without overflow and at -0.165 ns of setup in the
calibrated view (one endpoint, in the hit ingest), from -1.379 ns before
repair. Detailed routing then stalled::

    [INFO DRT-0199]   Number of violations = 972.
    Viol/Layer      Metal4   Via4 Metal5 To..l1
    Metal Spacing        0      0     20    513
    Short               82      1     82    270

817 of the markers of pass 5 lay on TopMetal1, over the western banks
(x = 1,000 to 1,400 um, y = 400 to 1,000 um), where signals cross the SRAMs
with Metal4 blocked. TopMetal1's LEF pitch is 2.28 um, but its width and
spacing are 1.64 um each, so neighbouring tracks can never both be used;
the global router had been given all of them. The run was stopped after
pass 8, and global route now keeps half of TopMetal1's tracks (34d7f97).

flow-run12: routed, sign-off run
--------------------------------

flow-run12 (commit 34d7f97) took 21 minutes from synthesis to GDS. Global
route ended without overflow (TopMetal1 at 9.6% of its halved capacity),
setup at 0.000 ns and hold at +0.003 ns in the calibrated view, and no
antenna violation after 115 diodes. Detailed routing reached 0 violations
at pass 7, in 11 minutes.

Sign-off (``make signoff``, version 1.6d) passed every setup check: hi and
lo at +3.814 ns at the slow corner, shift at +1.277 ns. It failed on:

.. list-table::
   :header-rows: 1

   * - check
     - flow-run12
     - cause
   * - hold, hi and lo
     - -0.077 ns slow, -0.072 ns fast, 7 and 5 endpoints
     - SRAM data inputs; global route repaired hold without margin
   * - hold, shift
     - -0.201 ns slow, 114 endpoints
     - ``pt_in_data`` to the first pass-through stage; no step of the flow
       times shift
   * - removal, shift
     - -0.205 ns on ``u_pt_reset``, -0.064 ns on ``u_request_reset``
     - only the APB synchronizer had a delay cell
   * - electrical, slew
     - 1,239 pins over at the slow corner, worst 6.83 ns
     - the gate clones' SCE pins joined the ``scan_en`` tree after it was
       built
   * - electrical, port buffers
     - ``clk_ts``, ``clk_osc``
     - the tree no longer buffers the clock port nets
   * - antenna
     - 29 nets, ratio up to 285
     - detailed routing changed wires after the repair at global route

Cells and area on the routed database (``scripts/cell_kinds.tcl``): 44,518
cells and 839,761 um2, against 42,282 and 879,521 um2 on flow-run10. The
clock tree, its leaves and the gates take 110,194 um2 against 182,320.

Fixes for flow-run13
--------------------

- Hold in shift is repaired after global route, in a session of its own
  with the shift SDC (``flow/hold_shift.tcl``), and global route keeps
  0.05 ns of hold margin.
- Every reset synchronizer fed by a port gets a delay cell.
- The tree stage lifts the case analysis of ``scan_en`` for its electrical
  repair, after the gate clones.
- ``clk_ts`` and ``clk_osc`` get an ``sg13g2_buf_8`` at their pins.
- The CSR changes one flop on each decision on the synchronized request
  (ea08a3b, ``apb-reset-race.rst``).

flow-run13 and eco-run8
-----------------------

flow-run13 (commit 5f70f1f) is flow-run12 with the fixes above. Sign-off
of the routed database alone (``--only slack,electrical,antenna``) passed
antenna and left one slew pin (an SRAM ``A_DIN``, 0.704 ns against 0.595)
and hold on the SRAM data inputs at -0.139 ns. The SRAMs' Liberty asks
for 0.99 ns of hold at the slow corner, and the flow's RC, calibrated for
setup, is lighter than sign-off's extraction on those short nets.

The ECO stage on it (eco-run8, ``make eco``: sign-off's extraction at the
slow corner, then repair and a route of the changed nets only) added 102
cells, routed 173 nets again in 9 minutes (311 router violations to 0),
and passed every slack, electrical and antenna item of sign-off (setup
+0.453 ns, hold +0.079 ns). From then on the ECO variant is the database
that is signed off and handed over (``FINAL_VARIANT = eco``).

flow-run14: the NAND-latch clock mux
------------------------------------

flow-run14 (commit 3978ed2) adds the clock mux's NAND latch
(``mux-race.rst``): 45,468 cells and 847,136 um2 on the routed base
database. Its ECO's sign-off was stopped after the timing groups, which
showed:

- a gating check of -3.418 ns (setup, hi and lo) and -4.498 ns (hold,
  shift) on ``u_core_gate_osc``. Hold repair in shift had stacked 18 delay
  cells on ``enable_osc`` against that gate's inferred gating check, which
  in shift pairs a SCAN_CLK enable with CLK_OSC, a clock that runs nothing
  in that mode;
- capacitance on three pins (a FIFO ``B_DOUT[18]`` net at 112 fF, one
  placement buffer at 344 fF) and four antenna nets.

``signoff --early`` on the same RTL then failed on an unbounded crossing
from ``force_lo`` into the CLK_TS gate's third input (OpenSTA applies no
path-delay exception to an inferred gating check) and on a scan-link bound
that matched no path, since stitching now links PCLK to CLK_TS.

Fixes for flow-run15
--------------------

- In shift the two mux gates take no inferred gating check
  (``set_disable_inferred_clock_gating``, with its reason in the SDC).
- In hi and lo the grant's input to the CLK_TS gate takes no gating check
  and ends a 10 ns ``set_max_delay`` from CLK_OSC; the enable inputs keep
  their checks.
- The PCLK scan-link bound names both mux roots.

flow-run15 and eco-run9
-----------------------

flow-run15 (commit 65d5230) ran from an empty build folder with 8 threads.
Global route ended without overflow (14.1% of the resources used) and with
no antenna violation after 47 diodes; hold repair in shift after global
route went from -0.660 ns to -0.004 ns in the flow's view. Detailed routing
reached 0 violations, and the two antenna rounds after it (142, then 13
violations by the flow's check) each routed again to 0; the route stage took
23 minutes. Its ECO (eco-run9) added 3 port buffers, 9 repair and 9 hold
cells and routed 492 nets again to 0 violations.

Sign-off of eco-run9 (``make signoff``, version 1.6d) passed every slack
item: the worst register-to-register setup in CORE was +0.581 ns in hi at
the slow corner (a lockup latch, which borrows, reads 0), register hold +0.069 ns
and output hold +0.063 ns (fast corner), and the gating checks of the mux
gates +3.272 ns (setup, slow) and +0.371 ns (hold, fast). drc, lvs, ir, power, crossings, mutants and
the rest passed. It failed on:

- capacitance at two FIFO read-data outputs, 111 fF and 84 fF against the
  64 fF that sign-off takes from the SRAM's delay tables. The SRAM Liberty
  gives no max_capacitance, and both nets, routed around the macro, stayed
  under 64 fF in the placement estimates that repair_design works on;
- four antenna nets, on nets that the ECO routed again, which had no
  antenna repair after its detailed route.

The own scripts on eco-run9: skew 0.503 ns in hi, lo and shift and a
hi/lo difference of 0.090 ns at the interface registers (pass), insertion
delay 3.265 ns (hi) and 3.175 ns (lo) against 2.7 ns (missed), the clock
switch on the routed netlist with cell and wire delays at both corners
(six runs: no CORE phase under 4.980 ns, every switch within 12.96 CLK_OSC
cycles), scan shift, four-state simulation, outline, views and pin order
passed. The clock report's two failing cases no longer failed for their
own reason (they added unannotated nets, and one named the old mux gate),
and were rewritten as cell swaps (a8ee5c6).

Fixes for eco-run10
-------------------

- Each SRAM output whose extracted load exceeds 90% of 64 fF gets a buffer
  at its pin, and repair_design keeps a 64 fF limit on every SRAM output.
- Up to two antenna rounds follow the ECO's detailed route, as in the main
  flow.

eco-run10
---------

eco-run10 is the ECO of commit 5f12de5 on flow-run15's routed database. It
buffered the two FIFO read-data outputs at their pins (111 and 84 fF in its
extraction), added the same 3 port buffers and 18 repair and hold cells as
eco-run9, and routed 502 nets again. After its detailed route, one antenna
round inserted 7 diodes and the flow's check then found 0 net violations.

Its sign-off run (``make signoff``) passed every check: slack (hi +0.583
ns setup at the slow corner on the worst CORE register path, hold +0.068 ns
in hi and lo and +0.063 ns in shift at the fast corner), electrical (the
largest SRAM output load 55.5 fF of 64), antenna (0 nets), drc, lvs, ir,
power, crossings, mutants and the rest. The verdict was FAIL only because
the pending list still held rows for slack, electrical and antenna, under
which nothing failed; they were removed (2a37e04).

The release run: flow-run16 and eco-run11
-----------------------------------------

``make signoff`` with ``SIGNOFF_ARGS=--record`` on a clean clone of commit
5f12de5, in an empty build folder, with 8 threads; the clone was
fast-forwarded to 2a37e04 (documents, the bench's drain NOTE line and the
pending list) before its sign-off step. Global route ended without overflow
(14.1%), and the routed base and ECO databases match flow-run15 and
eco-run10: the same cell count (45,505), cell area (847,437 um2), wire
length and sign-off figures.

Sign-off: **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels,
faults and record not applicable, the figures written to
``runs/signoff.csv``). The worst path of each mode, check and corner is in
``worst-paths.rst``. Own scripts (``scripts/signoff.sh``: 14 steps passed,
1 failed): insertion delay 3.267 ns (hi) and 3.177 ns (lo), missed; skew
0.506 ns and the hi/lo difference 0.090 ns, utilization 53.37% and aspect
1.4002, scan shift (2,194 cycles), four-state simulation, the switch
simulation on the routed netlist (4.980 ns, 12.96 CLK_OSC cycles at most,
six runs), views and pin order, and every failing case, passed.

A tree of fanout eight for CORE: flow-run17 to flow-run19
---------------------------------------------------------

The release run left one miss, the CORE insertion delay (3.267 ns in hi
against 2.7 ns). The flow now builds CORE's tree above the leaves itself,
three levels of fanout eight, with the upper clock nets on Metal4 to
TopMetal1 (``clock-tree.rst``, trials coretree1 and coretree2).

flow-run17 and eco-run12 (commit bb66023, clean clone, ``make signoff``,
8 threads): global route without overflow, detailed routing at 0
violations after five passes, the ECO changing 166 cells and routing 297
nets again, with one antenna round. The sign-off command gave **SIGNOFF
PASS** (29 checks). Against the release run:

.. list-table::
   :header-rows: 1

   * - figure
     - flow-run16 with eco-run11
     - flow-run17 with eco-run12
   * - CORE insertion hi / lo (ns, ``make check-clocks``)
     - 3.267 / 3.177
     - 2.468 / 2.381
   * - skew hi / lo / shift (ns)
     - 0.506 each
     - 0.457 / 0.403 / 0.551
   * - setup hi, worst register path, slow (ns)
     - +0.583
     - +0.491
   * - hold, fast (ns)
     - +0.068 (hi, lo), +0.063 (shift)
     - +0.047 (hi, lo, shift)
   * - placed cells, cell area (um2)
     - 45,505, 847,437
     - 44,823, 816,930
   * - utilization
     - 53.37%
     - 52.70%
   * - power on the workload (mW)
     - 54.3
     - 41.7 (clock 19.3)

The own scripts passed, every failing case but one among them: the clock
report's failing case no longer failed for its own reason (hi skew 0.567
ns, see ``clock-tree.rst``). It was made stronger (6b5b5fa) and fails on
eco-run12's database at 1.350 ns.

flow-run18 and eco-run13 (commit 6318b4a) tried one ``sd3`` cell on CORE's
scan input instead of ``sd3`` and ``sd1``. The routed shift skew came to
0.553 ns, no better. Its ECO stopped in the antenna round after its
detailed route::

    [INFO GRT-0012] Found 8 antenna violations.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net net2355
    Error: eco_route.tcl, 93 ODB-0373

The ECO marks every clock net ``dont_touch`` to keep its wires, and the
antenna repair wanted a diode on the scan clock net into CORE's delay cell.
The keep is now lifted before the antenna rounds (d9e8d09), and the pad
went back to flow-run17's (24e7784).

flow-run19 and eco-run14
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` with ``SIGNOFF_ARGS=--record`` on a clean clone of commit
6b5b5fa in an empty build folder, with 8 threads. The routed netlists of
the base and ECO variants and the ECO's DEF equal flow-run17's and
eco-run12's (the extraction differs only in its date line), so the ECO's
new antenna step changed nothing here. Sign-off: **SIGNOFF PASS** (29
checks; ``runs/signoff.csv`` written). Own scripts (``scripts/signoff.sh``):
15 passed, 0 failed, with insertion 2.468 and 2.381 ns, skew 0.457, 0.403
and 0.551 ns, utilization 52.70%, scan shift 2,194 cycles, the switch
simulation at both corners (no CORE phase under 4.970 ns, every switch
within 12.95 CLK_OSC cycles), views and pin order, and every failing case.

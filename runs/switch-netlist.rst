Clock switch on the routed netlist
==================================

The switch simulation ran on flow-run10's routed database (commit 9c31e3b)
with cell and wire delays at the slow and the fast corner, as described in
"pct_evr design plan", section Switch simulation. ``make
switch-sim-netlist`` read a copy of that run's ``6_final.odb`` and
``6_final.v`` (``FLOW_WORK`` set to the copy, the final stamp kept as it
was), on three cores.

switch-run1: wire delays, force_lo swept in 0.1 ns steps
--------------------------------------------------------

The bench at commit 3cf7d6c. Writing each SDF took about 30 s, and each
corner about 10.5 minutes (three CLK_OSC settings side by side). The whole
target took 22 min 22 s. ``write_sdf.tcl`` found 517 drivers without
parasitics, and every one drives no load (dummy clock loads, unused SRAM
outputs and the two unread address bits). Of 100,997 wire delays, 77,214
went into cell delays, and wires into flop data and scan pins (20,136),
SRAM pins (2,534), clock-gate enables (876) and output ports (237) kept no
delay.

The slow corner failed in every setting::

  FAIL osc_half 10.4 ns, offset 1.3 ns (build/switch_netlist/slow/switch_10.4_1.3.log)
  ERROR 110597.460 ns: CORE high phase 0.340 ns
  ERROR 251039.060 ns: CORE high phase 0.340 ns
  ERROR 328976.660 ns: CORE high phase 0.340 ns
  FIGURE switch_min_phase_ns_slow 0.340 limit 4.5 FAIL
  FIGURE switch_worst_osc_cycles_slow 12.88 limit 16 PASS
  FIGURE switch_min_phase_ns_fast 4.910 limit 4.5 PASS
  FIGURE switch_worst_osc_cycles_fast 12.96 limit 16 PASS

The first error comes from the coarse restart sweep, the other two from the
fine sweep, once with CLK_TS restarting from low and once with it running.
We dumped the mux cells around the first error. Times are from the rise of
``force_lo`` at its flop:

.. list-table::
   :header-rows: 1

   * - time
     - event
   * - 0.00 ns
     - ``force_lo`` rises (CLK_TS running, the normal handover not finished)
   * - 0.36 ns
     - ``force_active`` reaches ``u_low_clear``
   * - 0.40 ns
     - ``clk_ts`` rises at the pin
   * - 0.60 ns
     - ``low_clear`` rises, because CLK_TS has not yet reached the cell
   * - 0.66 ns
     - ``clk_ts`` reaches ``u_low_clear`` and ``u_core_gate`` (two leaves of
       the same CLK_TS tree)
   * - 0.71 ns
     - ``low_clear`` falls again, a 0.11 ns pulse
   * - 0.83 ns
     - ``enable_ts`` is cleared through ``u_force_clear``,
       ``u_enable_ts_reset`` and the flop's reset
   * - 1.12 ns
     - CORE rises at the CORE root test mux
   * - 1.46 ns
     - CORE falls, after a 0.34 ns high phase

The forced clear is qualified with the level of ``clk_ts`` at
``u_low_clear``, but it takes about 0.2 ns from there to ``enable_ts`` at
the gate. A CLK_TS rise that reaches the gate inside that time passes the
gate and is then cut by the clear. This is the window that the comment in
``clock_mux.sv`` names. The design review's case R6 (a restart 3 ns before
the timeout) is closed, and this window of about 0.1 ns is what is left. It
opens whether CLK_TS restarts on that edge or has been running for a few
cycles, which happens when a restart comes too late for the normal
handover to finish before the timeout.

switch-run2: cell delays only, for comparison
---------------------------------------------

The slow SDF of switch-run1 with every wire delay set to zero, so that the
cell delays are the same. The bench and the sweep were those of
switch-run1:

.. list-table::
   :header-rows: 1

   * - run
     - delays
     - minimum CORE phase
     - settings failing, and where
     - insertion from CLK_TS to CORE, to the ``mode_lo`` flop
   * - first pass (``first-pass.rst``)
     - cells, from the flow's SPEF
     - 4.80 ns
     - none, coarse sweep only
     - not measured
   * - switch-run2
     - cells
     - 0.340 ns
     - 10.4 and 9.6 ns, coarse sweep
     - 0.680 ns, 2.250 ns
   * - switch-run1
     - cells and wires
     - 0.340 ns
     - all three, fine sweep; 10.4 ns also coarse
     - 0.720 ns, 2.580 ns

The wire delays lengthen the insertion to the flop by 0.33 ns, so they
are annotated. The runt does not come from them, though. The window is
narrower than 0.1 ns, and the sweeps hit it or miss it depending on where
their points land. The 25 ps sweep of switch-run3 was made for this.

switch-run3: force_lo swept in 25 ps steps
------------------------------------------

The bench at commit 5148118, with the SDFs of switch-run1. The target took
23 min 29 s. The slow corner fails again in every setting, on the coarse
sweep at 10.4 ns and on one 25 ps point of each fine sweep::

  ERROR 110597.460 ns: CORE high phase 0.340 ns
  ERROR 311608.660 ns: CORE high phase 0.340 ns
  ERROR 465424.660 ns: CORE high phase 0.340 ns
  FIGURE switch_min_phase_ns_slow 0.340 limit 4.5 FAIL
  FIGURE switch_worst_osc_cycles_slow 12.88 limit 16 PASS
  FIGURE switch_min_phase_ns_fast 4.910 limit 4.5 PASS
  FIGURE switch_worst_osc_cycles_fast 12.96 limit 16 PASS

Only one point in 81 fails in each fine sweep, so the window in the
simulation is narrower than 50 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - minimum CORE phase
     - worst switch
     - port hold, fewest old and new edges
     - insertion from CLK_TS to CORE, to the ``mode_lo`` flop
     - time
   * - slow
     - 0.340 ns, fails
     - 12.88 CLK_OSC cycles (dead high to LO)
     - 4, 33
     - 0.720 ns, 2.580 ns
     - 11 min 17 s
   * - fast
     - 4.910 ns, passes
     - 12.96 CLK_OSC cycles (dead high to LO)
     - 4, 33
     - 0.270 ns, 1.080 ns
     - 12 min 7 s

Both checks that the SDF step adds were seen to fail once: ``write_sdf.tcl``
stops on a SPEF without the net of ``u_clock_mux.force_active``
(``loaded nets without parasitics: _37195_/Y``), and
``sdf_for_icarus.pl`` stops on an SDF without INTERCONNECT entries.

The fix belongs to the mux. One way, not tried here, is to delay CLK_TS
into ``u_core_gate`` by more than the clear path (about 0.5 ns at the slow
corner), so that any clear which ``u_low_clear`` starts lands before the
edge reaches the gate. It adds to the HI insertion delay, which already
misses its target.

The NAND latch on the routed netlist (eco-run10)
------------------------------------------------

The mux was changed to the NAND latch (8eac3b7, ``mux-race.rst``). ``make
switch-sim-netlist`` on flow-run15's ECO database (eco-run10, commit
5f12de5), the same cases with cell and wire delays, now passes at both
corners. The lines of each run:

.. list-table::
   :header-rows: 1

   * - corner, CLK_OSC half period and offset
     - summary line
   * - slow, 10.0 and 3.1 ns
     - minimum CORE phase 4.980 ns, worst switch 12.87 CLK_OSC cycles
   * - slow, 10.4 and 1.3 ns
     - minimum CORE phase 4.980 ns, worst switch 12.91 CLK_OSC cycles
   * - slow, 9.6 and 6.2 ns
     - minimum CORE phase 4.980 ns, worst switch 12.56 CLK_OSC cycles
   * - fast, 10.0 and 3.1 ns
     - minimum CORE phase 4.980 ns, worst switch 12.96 CLK_OSC cycles
   * - fast, 10.4 and 1.3 ns
     - minimum CORE phase 4.980 ns, worst switch 12.90 CLK_OSC cycles
   * - fast, 9.6 and 6.2 ns
     - minimum CORE phase 4.980 ns, worst switch 12.59 CLK_OSC cycles

eco-run9 (the ECO before the SRAM output buffers) gave the same summary
lines. The check's failing case on a netlist is still flow-run10's, whose
mux had the earlier clear; no netlist of the NAND latch was edited to make
it fail.

Not checked
-----------

- Wires into flop data and scan pins and into clock-gate enables keep no
  delay, and Icarus checks no setup or hold, so a race at a flop's data pin
  would not show.
- How Icarus treats a pulse narrower than a cell's delay, and whether a
  real ``sg13g2_nor2b_1`` passes the 0.11 ns ``low_clear`` pulse, were not
  checked. The window exists either way, but its width is uncertain.
- The RC scale at the fast corner (0.88) is not measured. It mirrors the
  slow corner's 1.12.
- No netlist was edited to make the check fail, because it already fails
  on flow-run10. The RTL case (``make switch-sim-test``) fails on a forced
  clear that ignores the CLK_TS level, and this run shows the check failing
  on the same path in the netlist.

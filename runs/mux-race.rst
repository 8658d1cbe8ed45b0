Clock mux race against the forced disable
=========================================

flow-run10's routed netlist showed a 0.340 ns CORE high phase at the slow
corner (``runs/switch-netlist.rst``). The forced clear was qualified with
``clk_ts`` at ``u_low_clear`` and reached ``enable_ts`` about 0.47 ns later,
so a CLK_TS rise that reached ``u_core_gate`` in between passed the gate and
was cut. We replaced the clear with a NAND latch at the gate (commit
8eac3b7), as argued in "pct_evr design plan", section Glitch-free clock mux.

``make mux-race`` simulates the mux alone in Icarus with the kit's cell
models and a generated SDF, and sweeps one CLK_TS edge in 10 ps steps over
1 ns either side of ``force_lo`` (commit 7ee9b2c, 3 s on three cores). On
the first design's clear (``make mux-race-test``)::

  RUNT FROM_LOW offset 0.15 ns: CORE high phase 0.270 ns, low phase 10.000 ns
  RUNT FROM_LOW offset 0.16 ns: CORE high phase 0.260 ns, low phase 10.000 ns
  MUX RACE FAIL: 26 failures in 604 trials, minimum CORE high phase 0.150 ns, low phase 4.850 ns

On the NAND latch::

  CLK_TS passed CORE edges after force_lo in 44 trials
  MUX RACE PASS: 604 trials, minimum CORE high phase 5.000 ns, low phase 5.000 ns

.. list-table::
   :header-rows: 1

   * - run
     - mux
     - minimum CORE phase
     - result
   * - ``make switch-sim``
     - first design / NAND latch
     - 5.000 ns / 5.000 ns
     - passes / passes
   * - ``make mux-race``
     - first design / NAND latch
     - 0.150 ns / 5.000 ns
     - fails / passes
   * - ``make switch-sim-netlist``, slow corner
     - first design (switch-run3) / NAND latch
     - 0.340 ns / not run
     - fails / not run

``make switch-sim-test`` still fails, now on a grant that ignores the gated
clock (``tests/cases/clock_mux_unsafe_clear.patch``).

``signoff run --only lock,design,bench,crossings`` passed lock, design (14
items) and bench (19 runs). Crossings could not run, because it reads the
routed database, which does not exist for this RTL. On a copy of the
configuration that names the synthesized database instead, crossings passed
16 of 16 items once the crossing from ``force_lo`` named ``u_core_grant``.
The structure check on the same copy reports the NAND latch as a loop unless
it is listed, and matches the new entry.

Not checked:

- The routed netlist with the NAND latch, at either corner.
- The latch's metastability. The cell models switch at once, so the sweep
  shows only which input the latch takes, never a hung state.
- Wire delays and flop delays in ``make mux-race``. The flops are RTL.
- Static timing of the loop, which OpenSTA breaks where it chooses.

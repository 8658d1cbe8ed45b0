Antenna diodes at the SRAMs
===========================

lp-run17's GDS breaks the kit's antenna rule on one net into an SRAM, and
sign-off does not show it. The net ``net14692`` reaches
``u_binner.bank[0].u_sram.u_macro/A_ADDR[6]`` on Metal2 and Metal3 and
meets its driver only on a higher layer, so by Metal3 the pin's gates
inside the macro carry a cumulative ratio of 250 against the rule's 200.
The figure was measured on the GDS with the macro's own wire and gates,
by a strict copy of the kit's antenna deck, in which a driver or a diode
counts for a layer only when the metal up to that layer joins it to the
gate. Sign-off's antenna check (check_antennas) reads the SRAM through its
LEF, which states the pin's gate area but none of that wire, and the kit's
deck itself counts a driver that only a higher metal joins. We did not run
the strict deck on lp-run17's GDS, since its database was not kept.

Fix
---

- ``flow/macro_diodes.tcl`` places an ``sg13g2_antennanp`` at each SRAM
  input driven by logic, just outside the pin-edge halo, and beside each
  gate that an SRAM output drives (990 pins). It runs after hold repair at
  global route (``flow/hold_shift.tcl``) and again on the repaired
  database (``flow/lp_electrical.tcl``), for pins without a diode within
  reach. Tied pins keep their own tie cell as the diode.
- ``make check-antenna`` runs the strict deck on the final GDS. The deck is
  made at run time from the kit's with the three edits above, and the
  check fails on a ratio over 220 (the deck's tolerance against the rule's
  200), on any marker of another antenna rule, and on anything it can't
  run or read. ``make check-antenna-test`` shows it failing on a gate with
  long Metal2 and Metal3 wires and on the same gate with a diode that only
  Metal3 joins, and passing it with the diode on Metal1. Both run in
  ``make signoff``, the test in CI as well.

Runs
----

Every run used the flow at 8 threads.

- lp-run18 is ``make lp`` in an empty build folder, started on a clean
  clone of 7585776, which was pulled to ddd7b92 once placement was done and
  restarted there, so that the stages from the clock tree on ran with the
  new scripts and Makefile. Global route found 152 antenna violations and
  left none, and then the hold session in shift added the 982 SRAM
  diodes::

     macro_diodes: 982 diodes added, 8 pins had one within reach
     macro_diodes: 990 pins, 162 without a diode within reach, farthest diode 92.9 um

  Detailed routing ended with 0 violations, and its antenna rounds
  inserted 351 and then 24 diodes, with one net left by the flow's check
  (``net15784``, the D input of ``u_passthrough.out_data[44]``). The ECO
  stage added 158 SRAM diodes in its electrical round, where 47 pins were
  still without one within reach (up to 68.8 um), and its own antenna
  rounds ended with 0 nets by the flow's check.
- The strict deck on lp-run18's routed lp GDS (before the ECO, 26 min on
  six threads) found no marker at an SRAM. It found three nets over 200,
  one of them over 220: ``net15784`` at 461.89 from Metal4, which the ECO's
  antenna round then mended.
- A global route of lp-run18's global-route database by hand (grt-check,
  the shift hold session's settings with ``-verbose``) read no overflow.
  The session's own congestion report lists one gcell over by one track,
  but, as the flow's global route shows, that report is written before
  the router's extra iterations.
- lp-run19 is ``make signoff`` with ``SIGNOFF_ARGS=--record`` at 9234b92,
  in lp-run18's checkout and build folder, so that no layout stage ran
  again.

Results
-------

``make check-antenna`` on lp-run19 (the repaired database)::

   summary	over_200	14
   summary	over_220	0
   summary	worst_Metal4	200.69
   summary	worst_Metal5	203.23
   ANTENNA PASS: 14 markers, none over 220

The 14 markers are two gate shapes at each of two cell inputs, each
counted from several layers up, and none lies at an SRAM (``make
antenna-instances``):

.. list-table::
   :header-rows: 1

   * - gate
     - net
     - ratio
   * - ``place14362/A`` (``buf_1``)
     - ``u_range_fifo.pin_data[8]``
     - 200.69 from Metal4
   * - ``hold21332/A`` (``dlygate4sd3_1``)
     - ``hit1_data[30]`` (input port)
     - 203.23 from Metal5

Both stand above the rule's 200 and inside the deck's tolerance of 220.
The flow's own check finds neither.

Sign-off on lp-run19::

   PASS  antenna      1 of 1 items passed, 345 s
   PASS  electrical   28 of 28 items passed, 471 s
   PASS  slack        75 of 75 items passed, 476 s
   SIGNOFF PASS pct_evr_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Of the 16 own scripts, clocks and outline fail, as on lp-run17, and the
other 14 pass::

   FIGURE insertion_hi_ns 3.041 limit 2.7 FAIL
   FIGURE skew_shift_ns 0.997 limit 0.6 FAIL
   FAIL utilization: 55.12% (47675 cells 927269 um2, macros 1581034 um2, core 4550635 um2), target 52% within 2 points

.. list-table::
   :header-rows: 1

   * - figure
     - lp-run19
     - lp-run17
   * - antenna diodes (SRAM, flow's repair, spare)
     - 1,140, 521, 72
     - none at the SRAMs
   * - strict antenna deck on the GDS
     - 2 gates over 200, worst 203.23
     - 250 at an SRAM pin (not run here)
   * - setup hi, lo, shift (slow)
     - +0.295, +3.314, +0.650 ns
     - +0.386, +3.320, +0.721 ns
   * - hold, every mode (fast)
     - +0.112 ns
     - +0.111 ns
   * - power on the workload
     - 28.59 mW
     - 28.54 mW
   * - insertion delay hi, lo
     - 3.041, 2.951 ns
     - 3.017, 2.926 ns
   * - skew hi, lo, shift
     - 0.742, 0.742, 0.997 ns
     - 0.763, 0.764, 0.957 ns
   * - utilization
     - 55.12% (47,675 cells, 927,269 um2)
     - 54.98% (46,481 cells, 920,959 um2)

The worst setup path in hi is now a clock-gate clone of
``u_range_fifo.u_overflow_gate`` fed from the APB address register, no
longer an SRAM read register. The SRAM diodes take 6,200 um2, 0.14 points
of utilization. Not run: the strict deck on lp-run15's GDS (the last
signed-off layout) and on lp-run17's.

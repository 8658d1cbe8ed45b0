.. Written by scripts/worst_paths.py from the sign-off run folder; do not edit.

Worst paths
===========

Sign-off run of cc-run4, the COUNTER_CLEAR ECO on flow-run19 with eco-run14 (commit 02ba62d): the worst path of each check, mode
and corner from the sign-off command's timing reports (``timing/MODE/CORNER/setup.rpt``
and ``hold.rpt`` of its run folder), with 5% OCV and the extracted parasitics. Slack
in ns; a negative figure is a miss. Setup paths into lockup latches, which borrow and
read 0, are left out of the setup rows and counted below the table.

.. list-table::
   :header-rows: 1

   * - mode, check
     - slow
     - typical
     - fast
     - worst path (at the worst corner)
   * - hi, setup
     - +0.469
     - +3.229
     - +4.111
     - ``g_plane[2].u_hit_ingest.head_data[26]$_DFFE_PN0P_`` to
       ``u_coincidence.u_first_gate.u_cell_clone_33`` (slow)
   * - hi, hold
     - +0.207
     - +0.113
     - +0.061
     - ``u_binner.write_data[54]$_DFF_PN0_`` to
       ``u_binner.bank[0].u_sram.u_macro`` (fast)
   * - lo, setup
     - +3.288
     - +3.805
     - +4.111
     - ``u_clock_mux.enable_ts$_DFF_NN0_`` to
       ``u_clock_mux.u_core_gate_ts`` (slow)
   * - lo, hold
     - +0.249
     - +0.113
     - +0.061
     - ``u_binner.write_data[54]$_DFF_PN0_`` to
       ``u_binner.bank[0].u_sram.u_macro`` (fast)
   * - shift, setup
     - +1.213
     - +1.895
     - +2.279
     - ``rst_n`` to
       ``u_clock_mux.enable_osc$_DFF_NN0_`` (slow)
   * - shift, hold
     - +0.074
     - +0.093
     - +0.061
     - ``u_binner.write_data[54]$_DFF_PN0_`` to
       ``u_binner.bank[0].u_sram.u_macro`` (fast)

Setup paths into lockup latches left out, by mode and corner: hi fast 4, hi slow 4, hi typical 4, lo fast 4, lo slow 4, lo typical 4, shift fast 1, shift slow 1, shift typical 1.


.. Written by scripts/worst_paths.py from the sign-off run folder; do not edit.

Worst paths
===========

Sign-off run of flow-run16 with its ECO (eco-run11), the release run (commit 2a37e04): the worst path of each check, mode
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
     - +0.583
     - +3.133
     - +4.036
     - ``g_plane[3].u_hit_ingest.head_data[28]$_DFFE_PN0P_`` to
       ``g_plane[3].u_hit_ingest.queue_data[78]$_DFFE_PN0P_`` (slow)
   * - hi, hold
     - +0.239
     - +0.152
     - +0.068
     - ``g_plane[3].u_hit_ingest.pin_data[26]$_DFF_PN0_`` to
       ``g_plane[3].u_hit_ingest.u_sram.u_macro`` (fast)
   * - lo, setup
     - +3.272
     - +3.798
     - +4.110
     - ``u_clock_mux.enable_ts$_DFF_NN0_`` to
       ``u_clock_mux.u_core_gate_ts`` (slow)
   * - lo, hold
     - +0.239
     - +0.152
     - +0.068
     - ``g_plane[3].u_hit_ingest.pin_data[26]$_DFF_PN0_`` to
       ``g_plane[3].u_hit_ingest.u_sram.u_macro`` (fast)
   * - shift, setup
     - +1.432
     - +2.009
     - +2.334
     - ``rst_n`` to
       ``u_clock_mux.enable_osc$_DFF_NN0_`` (slow)
   * - shift, hold
     - +0.202
     - +0.148
     - +0.063
     - ``u_passthrough.out_data[0]$_DFF_PN0_`` to
       ``pt_out_data[0]`` (fast)

Setup paths into lockup latches left out, by mode and corner: hi fast 4, hi slow 4, hi typical 4, lo fast 4, lo slow 4, lo typical 4, shift fast 1, shift slow 1, shift typical 1.


Mutants at the first passing testbench
======================================

The first mutation run (``signoff run --only mutants``, commit e26c4e9)
caught 22 of 30 general mutants, under the bar of 26, and 17 of 20 in
control logic (bar 14). From its report::

   fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   survivor 8 (all): rtl/multiply_add.sv:87: u_csr.lever_front[3] stuck at 0
   survivor 10 (all): rtl/squarer.sv:70: ...g_lane[1].u_lane.u_square_position_y...
   survivor 21 (all): rtl/score_lane.sv:20: ...g_lane[1].u_lane.slope_x_difference[11] stuck at 1

Most survivors showed gaps in the cases, not in the checks:

- No case used a lever arm with bit 3 set (0x100, 0x140, 0x180, 0x1A0,
  0x0C0), so that partial product of the lever multiply never mattered.
- With two lanes, lane 1 scores only the second rear pair of a cycle, and no
  event was decided there, neither by the minimum nor by saturation.
- ``STATUS.readout_busy`` was never read while words were still held at the
  port after the last zero write.
- The age timer mutant keeps the 64-cycle mark interval but moves every mark
  32 cycles earlier, so the 320 and 384 tick bounds alone cannot see it.

We added a ``lanes`` case (lever arms 0x1A9 and 0x0D7, y slopes up to 200,
20 events within 255 of the cut decided by the second rear pair, four
events rejected only because the lane-1 slope residual saturates), a drain
in the ``edges`` run that holds ``hist_ready`` for the last two words, and
an age-mark phase step in the ``age`` run that offers one hit at two phases
after reset and requires the later one to live at least 32 ticks longer.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - general caught
     - control caught
     - bench time (s)
   * - first
     - e26c4e9
     - 22 of 30
     - 17 of 20
     - 14.5
   * - after the new tests (CI run on a clean clone)
     - 38b0170
     - 27 of 30
     - 17 of 20
     - 18.7

Survivors that remain:

- ``pair_former.sv`` ``product_index`` never reset. It is read only behind
  valid flags that are reset, and the clock gate that reloads it opens on the
  same edge as they are set, so a stale value is never read.
- ``wepl_conv.sv`` ``wepl_valid`` never reset, and ``binner.sv``
  ``change_pending`` never reset. The reset synchronizer holds the core in
  reset for two CORE edges after the clock restarts, on which both load a
  reset value. They differ only in test mode, where the reset bypasses the
  synchronizer. Six reset offsets in mid-run did not catch the first.
- ``range_fifo.sv`` ``mark[18]`` stuck at 0. This is a real gap: it delays
  an age drop by one cycle on a mark tick once 256 range words have been
  written. Catching it needs a timed release of ``CTRL.run`` in the
  workload. Not done.
- ``apb_bridge.sv`` ``!pready`` stuck at 1 in ``complete``. ``pready`` and
  the fall of the request load from the same acknowledge on one edge, so
  ``complete`` is already low whenever ``pready`` is high.
- ``apb_bridge.sv`` ``request_tag`` stuck at 1. It needs an access abandoned
  by a reset while its acknowledge crosses. Not attempted.

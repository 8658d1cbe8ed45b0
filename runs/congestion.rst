Global-route congestion of the first full pass
==============================================

The first global routes did not converge. Run flow-run1 (commit f9508de
with the clock tree of ``clock-tree.rst``, 120 um FIFO channels) was still
at 150 overflows after 25 extra iterations, and the trial without the tree
changes at 55 after 30, before the repair rounds started over. Both were
stopped.

Reading the reports
-------------------

We sorted the overflow boxes of ``congestion-25.rpt`` by the floorplan
region they fall in (flow-run1, overflow summed):

.. list-table::
   :header-rows: 1

   * - region
     - direction
     - overflow
   * - over the FIFO of plane 0
     - vertical
     - 48
   * - over the FIFO of plane 3
     - vertical
     - 36
   * - corridor
     - vertical
     - 13
   * - elsewhere
     - both
     - 53

Over an SRAM only TopMetal1 runs north-south. The placement picture showed
the ingest logic of planes 0 and 3 above and below the FIFO column instead
of in its channels: each plane's ingest measured 23,300 um2, twice the
plan's estimate, and a 120 um channel keeps only 80 um of rows. The SRAM
wires of those planes then crossed the FIFOs on TopMetal1.

Fixes
-----

- FIFO channels of 200 um (``FIFO_CHANNEL``), so each keeps 160 um of rows
  and two planes fill it to about 42%.
- Global-route layer adjustments of 0.45 on Metal2 and Metal3, 0.1 on
  Metal4 and Metal5 and none on TopMetal1, in place of 0.65, 0.5 and 0.15.
  Metal2 had lost two thirds of its tracks to the adjustment while the
  demand was vertical.

flow-run2 (200 um channels, old adjustments) still reported 181 overflows
after 25 iterations, now over the FIFO of plane 3, the corridor and bank 2.
A standalone global route of its clock-tree database with the new
adjustments (run grt-b) ended with 3 overflows (Metal4 1, Metal5 2) and
15% of the routing resources used; the same route with the old adjustments
(grt-a) was still iterating at 23 extra iterations when it was stopped.
The adjustments were then moved into ``flow/routing.tcl``, which the global
placer reads too, and the flow was run again from synthesis.

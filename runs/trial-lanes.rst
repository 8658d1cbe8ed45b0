Trial placements and the lane count
===================================

The first full synthesis (commit 9555744, SCORE_LANES = 4) placed 42,486
cells, 37% over the planned 31,000. SCORE_LANES is the sizing parameter, so
we placed the same netlist with 3 and 2 lanes, each through detailed
placement with the flow of that commit (``make place report-place``, 8
threads, OR_SEED 1). The lane runs were made from copies of the checkout
with only the lane count changed.

.. list-table::
   :header-rows: 1

   * - run
     - lanes
     - placed cells
     - cell area (um2)
     - core (um)
     - utilization
     - WNS hi (ns)
   * - trial-lanes4
     - 4
     - 42,486
     - 754,629
     - 2481.12 x 1772.82
     - 53.1%
     - +0.546
   * - trial-lanes3
     - 3
     - 39,880
     - 723,194
     - 2462.88 x 1761.48
     - 53.1%
     - +0.960
   * - trial-lanes2
     - 2
     - 37,034
     - 685,533
     - 2444.16 x 1746.36
     - 53.1%
     - +0.456

WNS is setup slack in hi at the slow corner with 5% OCV, after detailed
placement with estimated parasitics and ideal clocks. The worst path in all
three runs is inside the clock mux (reset synchronizer to ``enable_ts``), so
the spread of WNS is placement noise, not the lanes.

From the report of trial-lanes4::

   Synthesized  44,776 cells, 8,699 of them ABC buffers (36,068 without)
   Flops        6,897 (6,300 planned), 41 clock gates
   Ties         1,974, mostly the SRAMs' BIST pins
   Repair       about 4,700 buffers added at placement

Each lane costs about 2,700 placed cells. Two lanes come nearest 31,000, so
we set SCORE_LANES = 2. That still leaves about 6,000 cells over the plan.
The hit ingest and coincidence builder alone take about 9,500 synthesized
cells, and ties and repair buffers 6,700. The excess is listed as open in
``signoff/pending``. With two lanes a two-hit-per-plane event has
more rear pairs than lanes, so the pair store is held until its last offer
cycle and such an event costs 11 cycles in the scorer (4 from four lanes
up). The stated mix then averages 2.04 cycles per event back to back, in
the scorer's own unit bench, under the 3 cycles at which the workload offers
events, and the top-level workload run reads 3.0 cycles per history.

Not run: clock tree, routing and anything after placement.

Runs
====

Every run that decided something, failed ones included. WNS, TNS and hold
are for mode hi at the slow corner with 5% OCV, ideal clocks and placement
parasitics. Area is standard-cell area without macros (1,581,034 um2).
Records: ``trial-lanes.rst`` (lane count) and ``mutants.rst`` (mutation runs).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - placed cells
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - GR overflow
     - DRC
     - cell area (um2)
   * - trial-lanes4
     - 9555744
     - detailed placement
     - 42,486
     - +0.546
     - 0
     - -0.67 (FIFO SRAM inputs, before hold repair)
     - 0 (trial global route)
     - not run
     - 754,629
   * - trial-lanes3
     - 9555744, 3 lanes
     - detailed placement
     - 39,880
     - +0.960
     - 0
     - not measured
     - not run
     - not run
     - 723,194
   * - trial-lanes2
     - 9555744, 2 lanes
     - detailed placement
     - 37,034
     - +0.456
     - 0
     - not measured
     - not run
     - not run
     - 685,533
   * - ci-e26c4e9
     - e26c4e9
     - detailed placement
     - 37,010
     - +0.677
     - 0
     - not measured
     - not run
     - not run
     - 685,371

The picture ``pct_evr_place.png`` is the placement of ci-e26c4e9.

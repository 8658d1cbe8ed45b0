Parasitics correlation
======================

flow-run10's global route had closed setup at +0.060 ns, and sign-off read
-2.360 ns on the routed database. Every repair before routing had worked
against that lighter view, so the flow's wire and via RC were calibrated
against sign-off's extraction of the same design before the next run.

Method
------

``scripts/rc_correlation.tcl`` times hi at the slow corner (5% OCV, the
committed SDC, propagated clocks) and writes the setup slack of each
endpoint, from one source of parasitics:

- the reference, sign-off's slow extraction of flow-run10's routed
  database (``parasitics/slow_1p08V_125C.spef`` of the sign-off run of
  commit 9c31e3b, read on ``6_final.odb``);
- the flow's estimate on flow-run10's global-route database
  (``5_1_grt.odb``, the same netlist as the routed one), either from the
  global-route guides (``estimate_parasitics -global_routing``, which uses
  the per-layer RC of ``set_layer_rc``) or from placement
  (``-placement``, which uses the averages of ``set_wire_rc``).

``scripts/rc_compare.py`` takes the reference's worst endpoints and gives
the estimate's slack minus the reference's on each; a positive difference
means the estimate is kinder than sign-off.

Findings
--------

- Sign-off extracts with the technology LEF's via resistances, 20 ohm a cut
  on Via1 to Via4 and 4 ohm on TopVia1. The platform's RC file sets 2 ohm
  and 0.4 ohm.
- Sign-off scales its slow corner by about 1.12 over the extraction rules.
- With both corrected (scale 1.12), the estimate was still kinder on most
  of the worst endpoints, by up to 1.9 ns. Routed wires are longer and more
  coupled than their estimates, and no single factor matches every
  endpoint. The spread of the difference is about 2.5 ns either way.

Results
-------

Worst 300 endpoints of the reference (-2.360 ns to +0.236 ns); figures in
ns, "kinder" counts the endpoints where the estimate reads better than
sign-off.

.. list-table::
   :header-rows: 1

   * - estimate
     - worst
     - mean difference
     - largest kinder
     - kinder (of 300)
     - kinder (of the worst 20)
   * - global route, platform RC
     - -0.069
     - +0.849
     - +2.567
     - 300
     - 20
   * - global route, LEF vias, x1.12
     - -0.786
     - +0.309
     - +1.918
     - 267
     - 20
   * - global route, LEF vias, x1.3
     - -1.771
     - -0.443
     - +1.014
     - 24
     - 20
   * - global route, LEF vias, x1.5 (``flow/rc.tcl``)
     - -2.867
     - -1.327
     - +0.012
     - 1
     - 1
   * - placement, platform RC
     - -0.861
     - +1.119
     - +1.930
     - 300
     - 20
   * - placement, x1.12
     - -1.614
     - +0.611
     - +1.235
     - 283
     - 20
   * - placement, x1.3
     - -2.735
     - -0.134
     - +0.289
     - 104
     - 7
   * - placement, x1.35 (``flow/rc.tcl``)
     - -3.052
     - -0.341
     - +0.128
     - 37
     - 0
   * - placement, x1.5
     - -3.979
     - -0.962
     - -0.370
     - 0
     - 0

``flow/rc.tcl`` takes the LEF's via resistances and scales the platform's
per-layer values by 1.5 for global route and its averages by 1.35 for
placement and the clock tree. Both then read the critical cone at least as
pessimistically as sign-off (one endpoint of 300 is 12 ps kinder at global
route). The price is pessimism elsewhere: on average the global-route view
reads the worst 300 endpoints 1.3 ns worse than sign-off, so its repair
does more than sign-off needs. The final extraction (``flow/final.tcl``)
takes the LEF's via resistances too, without the 1.12 corner scale.

Not done
--------

- The correlation rests on one routed database (flow-run10). It has to be
  repeated on the next routed run, with its own global-route database,
  before the factors are trusted further.
- Hold was not correlated; the factors make the estimate slower, which is
  the optimistic side for hold.

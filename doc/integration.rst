pct_evr integration notes
=========================

pct_evr is a flat hard block with nine SRAMs. Its outline is a rectangle at
1.4:1, long side east-west, sized for 52% utilization. The first estimate is
a core of about 2,463 x 1,759 um plus the power ring. The outline is
recomputed from the first synthesis and fixed at RTL freeze. The port and
register behaviour is specified in "pct_evr ports and registers".

Pins
----

Pins sit on the edge that faces the logic behind them, on Metal2 at the
north and south edges and on Metal3 at the east and west edges, on every
second track. The order along each edge is set by the pin placement script,
which writes the pin order handed over with the block.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - edge
     - ports
     - placement
   * - west
     - ``hit0_`` to ``hit3_``
     - In the mouths of the two FIFO channels, planes 0 and 1 in the upper
       one, planes 2 and 3 in the lower one.
   * - north
     - ``range_``
     - West part, by the coincidence builder.
   * - north
     - ``pt_in_``, ``clk_pt``, ``rst_pt_n``
     - Over the pass-through corridor between the FIFO column and the bank
       field.
   * - south
     - ``pt_out_``
     - At the same x as ``pt_in_``.
   * - south
     - ``clk_ts``, ``clk_osc``, ``scan_clk``, ``rst_n``, ``clk_sel_lo``
     - Side by side at the middle of the edge, where the clock mux is placed.
   * - south
     - ``apb_``, ``pclk``, ``presetn``
     - West of the clock group, by the bridge.
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - East of the clock group.
   * - east
     - ``hist_``
     - In the mouth of the bank channel.

The pass-through enters on the north edge from the range-detector receive
block and leaves on the south edge, so the storage link can run straight
through the block.

Clocks
------

- ``clk_ts`` (100 MHz) and ``clk_osc`` (50 MHz) come from the pads and go to
  this block and to its neighbours, which mux them locally. ``clk_sel_lo``
  must reach all of them from one source.
- The port budgets are taken against the mean clock arrival at the
  registers on both sides of each port. The chip's clock routes must
  therefore bring each edge to the interface registers of this block and of
  its neighbours at the same time. The specification allows 2.7 ns of
  insertion delay inside the block from the clock pin, in HI and in LO, and
  0.3 ns between the two modes at the interface registers. The delivered
  block (lp-run17, ``make check-clocks``, slow corner with OCV) reads
  3.017 ns in HI and 2.926 ns in LO at its latest CORE sink, over that
  limit, and 0.090 ns between the modes. The last signed-off layout
  (lp-run15) read 2.426 ns and 2.343 ns. The timing models (Hand-off
  views) carry the latencies of each corner.
- ``pclk`` (25 MHz) and ``clk_pt`` (62.5 MHz) are asynchronous to the core
  clocks. ``clk_pt`` drives only the two pass-through stages, and the south
  neighbour takes ``pt_out_`` on the same clock.
- ``scan_clk`` (25 MHz) is used only with ``test_mode`` high. ``test_mode``
  and ``scan_en`` are held low in operation.

Around a clock switch the neighbours must:

- keep ``hitN_valid``, ``range_valid`` and ``hist_ready`` low from the
  second CORE edge after ``clk_sel_lo`` changes at the pin until 32 cycles
  of the new clock after their own switch,
- complete their own switch within 16 CLK_OSC cycles of the change, also
  with CLK_TS stopped, so that their window covers this block's first
  cycles on the new clock,
- offer every word that reaches them from the start of their window until
  64 cycles of the new clock after its end at most 960 ns (HI to LO) or
  640 ns (LO to HI) after they would have offered it without the window,
  and by those 64 cycles at the latest, and every later word without
  delay,
- offer events at most at the new mode's rate, one every 4 cycles of the
  new clock, from the change on,
- change ``clk_sel_lo`` at least 256 CLK_OSC cycles apart.

The range words may lead their hits by up to 112 ticks. Software sets
``TIMEOUT`` from that lead and ``WINDOW`` as the interface's register table
gives (116 CORE cycles in HI and 60 in LO for 112 ticks, plus W in HI and W / 2
in LO, and the HI value for a run that switches under traffic). A hit must
not come ahead of its range word within 512 ticks of a clock switch. The cycles around a clock switch in which the
neighbours hold words back do not count against it. At that lead and the
full rate, the range FIFO keeps every word with ``WINDOW`` up to 8.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - reset
     - domain
     - minimum
     - note
   * - ``rst_n``
     - CORE, the clock mux, PCLK
     - 200 ns
     - Stops CORE while asserted. Afterwards software reloads the WEPL
       table, sets ``CTRL.table_loaded`` and ``CTRL.run``, and histories are
       binned once ``STATUS.clear_done`` is set.
   * - ``presetn``
     - PCLK, CORE
     - 160 ns
     - May be asserted alone at any time, also while CORE is stopped. An
       APB access in progress is abandoned, and the registers keep their
       values. An access made after it while CORE is stopped ends with
       PSLVERR and may never be performed, so software repeats it after
       the restart.
   * - ``rst_pt_n``
     - CLK_PT
     - 64 ns
     - Affects only the pass-through.

The resets are asynchronous. They may be asserted together or in any order,
and each is synchronized inside the block. After a forced switch (CLK_TS
stopped with HI selected) the run is restarted with ``rst_n``.

Power
-----

- The supply pins VDD and VSS are the block's TopMetal1 straps. They run
  north-south, 2.2 um wide, with a pitch of 75.6 um for each net, inside a
  5 um TopMetal1 ring.
- TopMetal2 is not used anywhere in the block. It is reserved for the chip
  grid, which lands on the TopMetal1 straps through TopVia2 wherever it
  crosses them.
- Signals use Metal2 to Metal5 and TopMetal1. The SRAMs obstruct Metal1 to
  Metal4 over their area.

The block's static IR-drop limit is 3% per rail, measured from its TopMetal1
pins to every cell and SRAM. The drop of the chip grid down to those pins
adds to it, so the chip must hold its own share to what is left of the
chip-level limit after the block's 3%. The block's own grid is sized for an
estimated 60 mA (see "pct_evr design plan", section Power).

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the database that
``make signoff`` judges (``6_final.odb`` of the variant in
``FINAL_VARIANT``, the ECO variant by default). ``make views-check`` then
holds them to that database. None of them is committed, because each
routed run would make a committed copy stale.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``pct_evr.gds``
     - the routed layout, copied from the flow
   * - ``pct_evr.lef``
     - abstract: size, pins, supply straps and obstructions
   * - ``pct_evr.v``, ``pct_evr_pwr.v``
     - netlist without and with supply connections, fill cells left out
   * - ``pct_evr_slow.spef``, ``pct_evr_fast.spef``
     - parasitics of each corner
   * - ``pct_evr_MODE_CORNER.lib``
     - timing model for ``hi``, ``lo`` and ``shift`` at ``slow`` and ``fast``
   * - ``pct_evr_MODE.sdc``
     - the block's constraints of each mode, as signed off

Abstract
~~~~~~~~

The pins and the size come from OpenROAD's ``write_abstract_lef``. Its own
obstructions are replaced, because on TopMetal1 it wrote one rectangle over
the whole core that covered the VDD and VSS straps. Every layer from Metal1
to TopMetal1 is blocked over the whole die, except at each pin and one
minimum spacing around it. VDD and VSS are pins made of their TopMetal1
straps (36 and 35 shapes on flow-run10 and on flow-run15's ECO
database). TopMetal2 carries nothing, and the
script stops if the database holds a TopMetal2 shape.

Parasitics
~~~~~~~~~~

Each corner is extracted in its own session as sign-off extracts it: the
kit's OpenRCX rules, the via resistances of the technology LEF, and wire
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner.
On flow-run10 the nets' total capacitances equal those of sign-off's own
extraction. 517 drivers carry no parasitics, and none of them has a load:
387 dummy loads of the clock tree, the 128 ``A_DOUT`` outputs of the four
FIFO SRAMs, which nothing reads, and ``apb_paddr[1:0]``.

Timing models
~~~~~~~~~~~~~

The models are written by ``write_timing_model``, one openroad session for
each mode and corner, with only that corner's Liberty loaded. This must be
kept: in a session with both corners loaded, the fast model of ``hi`` came
out with the slow delays (``pclk`` to ``apb_prdata[0]`` 2.02 ns at the
smallest load, against 0.81 ns written alone and 2.01 ns at the slow
corner).

The session reads the mode's SDC with two changes:

- The clock ports get no driving cell. The model counts it into every arc,
  and the chip's own clock driver comes on top. On flow-run10 in ``hi`` at
  the slow corner it moved every arc by about 26 ps.
- CORE is deleted after reading. The model drops every arc of a clock that
  starts on an inner pin, which left the hit, range, histogram and scan
  ports without arcs (180 setup arcs instead of 347). CLK_TS in ``hi`` and
  CLK_OSC in ``lo`` then reach the core through the mux with the same
  waveform, so those ports are timed against ``clk_ts`` and ``clk_osc``.
  In ``shift`` every port is timed against ``scan_clk``.

The chip's timing must add what the models leave out:

- Clock uncertainty and the 5% OCV derates. Setting them to zero and to
  1.0 changed no figure of the ``hi`` slow model.
- Input slew. Setup and hold are single values for the input slew of
  ``sg13g2_buf_4``, and outputs are tables over load only (1 to 300 fF).
- Power, leakage and the pins' capacitance and slew limits. The models
  hold none of them.
- The clock switch. Each model holds one mode, so a switch between ``hi``
  and ``lo`` is covered by the switch simulation, not by timing.

Pin order
---------

"pct_evr pin order" lists every signal port with its side, layer and
position. ``make pin-order`` writes it from the signed-off database, and
``make pin-order-check`` writes it again and fails if it differs from the
committed table. The committed table was written from flow-run15's ECO
database (eco-run9, commit 65d5230); the ECO moves no pin.

The switch simulation is handed over with the views. ``make
switch-sim-netlist`` writes one SDF per corner (slow and fast) from the
routed database, with cell delays and the wire delays of a fresh
extraction, and runs the switch cases on the routed netlist ("pct_evr design
plan", section Switch simulation).

The routed netlist of flow-run19's ECO database (eco-run14, commit 6b5b5fa)
passes it at both corners: no CORE phase under 4.970 ns, and every switch
within 12.95 CLK_OSC cycles (six runs, three CLK_OSC phases a corner).

Throughput and drain
--------------------

- The block takes one history every 4 core cycles at most by the
  specification. The bench's workload run (``+test=workload``, sign-off
  figure ``bench_cycles_per_history``) offers one event every 3 core cycles
  on the specified mix and bins them at 3.0 cycles a history, without loss.
- Draining a half takes 4,094 core cycles from the first word to
  ``hist_last`` with ``hist_ready`` held high (two core cycles a word,
  2,048 words), and 4,113 from the start of the APB write to
  ``PROJ_CMD`` (bench runs ``workload`` and ``clear`` at commit adc79ad):
  about 41 us in HI and 82 us in LO. A projection change is refused until
  the idle half is drained, so projections can change at most once every
  drain time.

pct_evr design plan
===================

pct_evr is the proton CT event reconstructor of the scanner's data-acquisition
chip. It takes hits from four tracker planes and one range-detector word per
proton, builds coincidences, picks the straightest front/rear track pairing,
converts the residual energy to water-equivalent path length (WEPL) and adds
each history into a ping-ponged sinogram that is drained over a 64-bit stream.
A 129-bit storage-link bus passes through the block on its own clock.

The block is flat, in IHP SG13G2, with nine SRAMs and about 31,000 placed
cells. It runs at 100 MHz in HI (beam scans), 50 MHz in LO (cosmic and source
calibration) and shifts scan at 25 MHz, all on one layout. The sign-off level
and top module are both ``pct_evr``, and the sign-off modes are ``hi`` (main),
``lo`` and ``shift``.

This document is the specification. What is seen at the ports and in the
registers is specified in "pct_evr ports and registers".

Clocks
------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - source
     - period
     - setup / hold uncertainty
     - modes
     - clocks
   * - CLK_TS
     - port ``clk_ts``
     - 10 ns
     - 0.3 / 0.05 ns
     - hi, lo, shift
     - CORE in HI, and the CLK_TS side of the clock mux
   * - CLK_OSC
     - port ``clk_osc``
     - 20 ns
     - 0.5 / 0.05 ns
     - hi, lo, shift
     - CORE in LO, and the CLK_OSC side of the clock mux
   * - CORE
     - generated (``-combinational``) on the glitch-free mux output
     - 10 ns (hi), 20 ns (lo)
     - as its master
     - hi, lo
     - every pipeline flop and all nine SRAMs
   * - PCLK
     - port ``pclk``
     - 40 ns
     - 1.0 / 0.05 ns
     - hi, lo, shift
     - APB side of the control bridge
   * - CLK_PT
     - port ``clk_pt``
     - 16 ns
     - 0.5 / 0.05 ns
     - hi, lo, shift
     - the two pass-through stages
   * - SCAN_CLK
     - port ``scan_clk``
     - 40 ns
     - 1.0 / 0.05 ns
     - shift
     - every flop, through a test clock mux at each root

The functional clocks are declared in ``shift`` as well, but there the test
clock muxes keep them from every register.

Glitch-free clock mux
~~~~~~~~~~~~~~~~~~~~~

``clk_sel_lo`` (asynchronous, 1 selects LO) is synchronized separately on
each side of the mux. Each side has one enable flop that changes on the
falling edge of its own clock, and each enable may rise only after the other
side's enable, synchronized into its domain, reads low. The gating cells
take the raw pad clocks. ``CORE = (clk_ts & enable_ts) | (clk_osc & enable_osc)``,
followed by one test clock mux.

On each side the select passes two synchronizer flops and then four more
delay flops before it reaches the enable. The core-side port hold (below)
therefore starts at least three CORE cycles before the old clock stops.

CLK_TS can stop, high or low, while it is selected. A switch to LO must still
complete within 16 CLK_OSC cycles, and CORE must never show a high or low
phase under 4.5 ns, even when CLK_TS restarts during the switch. The mux
handles a dead CLK_TS as follows:

#. The CLK_OSC side counts CLK_OSC cycles from the moment it sees LO
   requested while the synchronized CLK_TS enable is still high. After 4
   cycles it sets ``force_lo``.
#. ``force_lo`` asynchronously presets the CLK_TS side's select chain to LO,
   so the next CLK_TS falling edge, if CLK_TS is running, closes
   ``enable_ts`` in the normal way.
#. ``force_lo`` also takes the CLK_TS half of the gate, but only while the
   gated ``clk_ts`` is low. That half (``u_core_gate_ts``) and the grant
   (``u_core_grant``) form a NAND latch. The grant can fall only while the
   gated clock is low, and once it has fallen no ``clk_ts`` rise passes until
   ``force_lo`` is released. ``enable_ts`` is then cleared asynchronously from
   the grant, so the clear never meets a running high phase.
#. If ``clk_ts`` stays high, ``enable_ts`` is cleared unconditionally once
   the CLK_OSC side has seen ``clk_ts`` high and no CLK_TS falling edge for
   4 more CLK_OSC cycles. ``enable_ts`` high at that time means ``clk_ts``
   has been high since ``force_lo`` was set, so the CORE high phase being
   ended is at least 80 ns long. Falling edges are seen through a two-bit
   Johnson count on the CLK_TS falling edge, synchronized. A single toggle
   flop would not do, because a toggle at 100 MHz sampled at 50 MHz at a
   fixed phase can look constant.
#. ``force_lo`` is held until HI is selected again.

This covers the two failing cases of the design review: a restart within one
synchronizer delay of the forced disable, and a CLK_TS that restarts just
before the timeout and is sampled high by CLK_OSC at a constant phase.

Forced disable against a CLK_TS edge
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A CLK_TS edge can reach the gate at any time relative to ``force_lo``, so
something must decide which comes first. We looked at four ways:

- The first design qualified the clear with ``clk_ts`` at a NOR cell and
  reached ``enable_ts`` through three cells and the flop's reset, about
  0.47 ns at the slow corner. A rise that reached the gate in that time
  passed it and was cut, a 0.340 ns high phase on flow-run10's routed
  netlist (``runs/switch-netlist.rst``).
- A latch with reset, set by ``force_active`` while ``clk_ts`` is low and
  blocking the gate's enable. It holds the clear once set, but its output
  still reaches the gate one latch and one AND later than ``clk_ts`` does. By
  the cell delays the window shrinks to that delay less the latch's minimum
  set pulse, about 0.2 ns at the slow corner. This was not simulated.
- Delaying ``clk_ts`` into the gate by more than the clear path. A rise is
  then safe, but the fall reaches the clear cell first, and a clear started
  there lands at the gate before the delayed fall unless path and delay
  match at every corner. It adds about 0.5 ns to the HI insertion delay, and
  the same to CLK_OSC to keep the two modes within 0.3 ns at the interface
  registers, while the insertion already misses its target.
- The NAND latch at the gate, which we use. The decision is taken on the
  node that drives CORE, so nothing separates it from its effect. The nand3,
  nand2 and nand2 cells replace the a22oi and inverter at the same depth, so
  no insertion delay is added.

The latch leaves only its own metastability. When ``force_active`` and a
``clk_ts`` rise reach the pair within its aperture, both nodes can hang
between the rails, and CORE can rise late or show a short pulse. The chance
that this lasts longer than a time t falls as exp(-t/tau) of the pair. We have
not simulated the aperture or tau, which needs a transistor-level run on the
kit's models. The first design had a window set by cell delays instead, 0.13
ns wide in ``make mux-race`` and under 50 ps in the routed netlist simulation.
The wire between the two cells sets tau, so the pair must be placed side by
side. The flow places every ``u_clock_mux.u_core_*`` cell together at the
mux root.

The latch is a combinational loop. It is listed for the netlist structure
check, and static timing breaks it where it chooses. The clock path from
``clk_ts`` to CORE is outside the loop either way.

The slowest switch is to LO with CLK_TS stopped high. Counted in CLK_OSC
cycles it takes 2 to synchronize the select, 4 to set ``force_lo``, 4 more
to clear ``enable_ts``, 2 to synchronize ``enable_ts`` low and 1 to set
``enable_osc`` on the next falling edge. That is 13 cycles, or 15 when both
synchronizers resolve one cycle late, within the 16 allowed. With both clocks
running a switch stops CORE for at most 110 ns, from the last old edge at
50 ns to a first new edge at 160 ns when CLK_OSC resolves one cycle late.

``clk_sel_lo`` must stay stable for at least 256 CLK_OSC cycles after each
change. The switch and the port hold that follows it take less than 64,
and the age bound needs the rest (Age bound).

Port hold around a switch
~~~~~~~~~~~~~~~~~~~~~~~~~

The neighbours mux the same clocks locally and synchronize ``clk_sel_lo``
themselves, so two muxes can stop CLK_TS one edge apart. A transfer across
that edge would be lost or duplicated. The block therefore holds its
CORE-domain ports around every switch:

- ``port_hold`` is high while the CORE-domain synchronized ``clk_sel_lo``
  differs from ``mode_lo`` or the settling count below has not finished, so
  it rises as soon as that synchronizer's output changes. The mux's select path is four flops longer than the synchronizer,
  so ``port_hold`` is high for at least 3 CORE cycles before the old clock's
  last edge at the mux.
- ``mode_lo`` follows the synchronized select once the mux enables,
  synchronized into CORE, have shown the requested source alone for 8 CORE
  cycles, and ``port_hold`` falls then, at the 10th edge of the new source.
  Words are taken again from the 11th. A change of the select restarts that
  count. After ``rst_n`` the count starts from zero, so the ports are also
  held until the selected source has run for about 10 cycles.
- While ``port_hold`` is high, ``hist_valid`` is low and ``hitN_valid``,
  ``range_valid`` and ``hist_ready`` are ignored.
- Neighbours must apply a window that covers this hold. From the second
  CORE edge after ``clk_sel_lo`` changes at the pin until 32 cycles of the
  new clock after their own switch, they keep ``hitN_valid``,
  ``range_valid`` and ``hist_ready`` low, and they complete their own switch
  within 16 CLK_OSC cycles of the change.

The hold must be over before the earliest end of a neighbour's window, which
comes when the neighbour switches 2 old cycles after the change. Times are
from the change at the pin:

.. list-table::
   :header-rows: 1

   * - switch
     - this block's first new edge
     - first word taken
     - earliest end of a neighbour's window
   * - HI to LO
     - at most 160 ns
     - at most 360 ns
     - 20 + 32 x 20 = 660 ns
   * - LO to HI
     - at most 190 ns
     - at most 290 ns
     - 40 + 32 x 10 = 360 ns

LO to HI binds. Words must be taken by the 18th new edge, so the count could
be at most 15 cycles, and 8 leaves 7 cycles of margin. The times are
derived from the RTL, and the switch simulation checks the first word taken
against the window end in every switch with both clocks running.

A neighbour's window can also end long after the hold. A neighbour may
complete its switch 16 CLK_OSC cycles after the change and then keep its
valids low for 32 new cycles, so the last hits of an event that is open at
the switch can come 640 ns (LO to HI) or 960 ns (HI to LO) after the change.
That wait is no part of the lead that ``TIMEOUT`` covers, so the event's
timeout must not run in it:

- ``timer_hold`` is high with ``port_hold`` and for 63 new cycles in HI (47
  in LO) after it falls. The open event's timer counts only while
  ``timer_hold`` is low, so it counts again from the 74th edge of the new
  source in HI and from the 58th in LO. Words are taken as usual meanwhile.
- ``port_hold`` falls at the 10th edge of the new source, and this block's
  first new edge comes after the change, so the latest end of a
  neighbour's window is at most 16 CLK_OSC cycles plus 23 new cycles after
  the fall. That is 55 cycles in HI and 39 in LO. The 8 cycles left of the
  63 and 47 kept cover the 4 cycles from a word at the pin to its pop.
- A neighbour offers a word that reaches it from the start of its window
  until 64 new cycles after its end at most 96 ticks (HI to LO) or 64
  ticks (LO to HI) after it would have without the window, and by those 64
  cycles at the latest, and every later word without delay. Offering the
  held words back to back from the end of the window meets this while the
  words came no faster than one per new cycle.
- ``arrival_hold`` is high with ``port_hold`` and for 121 new cycles in HI
  (105 in LO) after it falls, which is 2 cycles past the write of a word
  offered 64 cycles after the latest end of a window. The age bound counts
  the words written meanwhile as held ones (Age bound). One 7-bit count,
  loaded with 122 or 106 while ``port_hold`` is high, gives both holds.
- The timer of an open event stops for at least 114 ticks (74 at a switch
  to HI) from the rise of ``port_hold``, longer than a word is held, so an
  event open at a switch keeps the lead that its ``TIMEOUT`` covers.
- The count is not loaded by the hold after ``rst_n``, before the first
  settling, because no neighbour holds words back at a reset. A switch
  around a reset can still leave held words to come in after it, but the
  builder waits for the bank clear of 1,024 cycles after ``rst_n``, and the
  age bound has dropped every such word (written at most 254 ticks after
  the release, dropped at most 398 ticks later) before then.
- After a forced switch (CLK_TS stopped with HI selected) ``port_hold`` may
  fall an edge or two later, and ``timer_hold`` follows it by the same 47
  cycles. The run is restarted with ``rst_n`` after such a switch anyway.

With a dead CLK_TS the hold cannot start before the switch, because CORE has
no edges, and it does not need to. No block that muxes CLK_TS has a clock
until its own switch completes, within 16 CLK_OSC cycles of the select
change. ``port_hold`` then rises within 3 CORE cycles of the restart. A
neighbour that restarts later than this block can still show frozen valids
in those cycles, so the ports are not protected in a forced switch. The run
is restarted with ``rst_n`` after it (Age bound). We use no CLK_OSC
flop to force ``hist_valid`` low, because in HI it would change the output
asynchronously to CORE, and the block and the receiver could then disagree
on whether a word was transferred.

Switch simulation
~~~~~~~~~~~~~~~~~

The switch is simulated in Icarus on the mux RTL without delays and on the
routed netlist with delays at the slow and the fast corner. For the netlist,
the routed database is extracted with the platform's OpenRCX rules and the
technology LEF's via resistances, and R and C are scaled by 1.12 at the slow
corner and 0.88 at the fast one. OpenROAD then writes an SDF with cell and
interconnect delays from the corner's Liberty (kit cells and the three SRAMs)
and the hi constraints, with clocks propagated. Icarus is too slow on the
interconnect entries, so each wire delay is added to every cell delay that
starts at the wire's load pin. Wires into pins without such a path (flop data
and scan pins, clock-gate enables, SRAM pins, output ports) keep no delay.
The SRAM models have no timing, and Icarus checks no setup or hold. The slow
corner runs on the SDF's max values and the fast corner on its min values.

Each corner runs three CLK_OSC settings (half periods of 10.0, 10.4 and
9.6 ns) under hit, range and APB traffic. The cases are:

- HI to LO to HI with both clocks running,
- CLK_TS stopped low and stopped high, then LO selected,
- CLK_TS restarting from low or high at 45 points between 55 and 185 ns
  after the select, which covers one synchronizer delay either side of
  ``force_lo``,
- CLK_TS rising edges swept in 25 ps steps from 1 ns before to 1 ns after
  ``force_lo``, once restarting from low and once running for two cycles.

A run passes when CORE, taken at the output of the CORE root test mux,
shows no high or low phase under 4.5 ns, every switch reaches the first edge
of the new clock within 16 CLK_OSC cycles of the select change, and
``port_hold`` is high for at least 9 new CORE edges in every switch and
never outside one. In a switch with both clocks running it is also high for
at least 3 old edges, and the first word is taken no later than the
earliest end of a neighbour's window.

The mux alone is also simulated with delays in ``make mux-race``. The kit's
cell models carry one delay per cell of the slow corner's order (0.08 ns for
the inverter to 0.15 ns for the nand3, a22oi, nor2b and and2), the RTL flops
switch without delay and wires have none. With CLK_TS stopped and LO
selected, one CLK_TS edge is moved in 10 ps steps from 1 ns before to 1 ns
after ``force_lo`` reaches the gate, in three sets of 201 trials: CLK_TS
restarting from low, running for two cycles before the edge, and restarting
from high. Every trial must complete the switch, and CORE must show no phase
under 4.5 ns. ``make mux-race-test`` runs the same sweep on the first design's
clear and must fail.

.. list-table::
   :header-rows: 1

   * - mux
     - trials with a runt
     - minimum CORE high, low phase
     - result
   * - NAND latch (commit 8eac3b7)
     - 0 of 604
     - 5.000 ns, 5.000 ns
     - passes
   * - first design (``mux-race-test``)
     - 26 of 604, edges 0.15 to 0.27 ns after ``force_lo``
     - 0.150 ns, 4.850 ns
     - fails

On the NAND latch, edges up to 0.03 ns before ``force_lo`` still pass the gate
as full phases (44 trials) and later ones are held, so the sweep crosses the
decision. The simulation has no analog behaviour, so it cannot show the
latch's metastability.

Results on flow-run10's routed database (commit 9c31e3b), from ``make
switch-sim-netlist`` (run switch-run3):

.. list-table::
   :header-rows: 1

   * - corner
     - minimum CORE phase
     - worst switch
     - insertion from CLK_TS to CORE, to a core flop
     - result
   * - slow
     - 0.340 ns (limit 4.5 ns)
     - 12.88 CLK_OSC cycles (limit 16)
     - 0.720 ns, 2.580 ns
     - fails
   * - fast
     - 4.910 ns
     - 12.96 CLK_OSC cycles
     - 0.270 ns, 1.080 ns
     - passes

The slow corner fails in every setting on a runt that ``force_lo`` cuts
when it arrives just before a CLK_TS rising edge (``runs/switch-netlist.rst``).
These results are of the first design's clear.

Results with the NAND latch on flow-run15's ECO database (eco-run10, commit
5f12de5), from ``make switch-sim-netlist`` with cell and wire delays, three
CLK_OSC phases at each corner:

.. list-table::
   :header-rows: 1

   * - corner
     - minimum CORE phase
     - worst switch
     - insertion from CLK_TS to CORE, to a core flop
     - result
   * - slow
     - 4.980 ns (limit 4.5 ns)
     - 12.91 CLK_OSC cycles (limit 16)
     - 0.650 ns, 2.880 ns
     - passes
   * - fast
     - 4.980 ns
     - 12.96 CLK_OSC cycles
     - 0.250 ns, 1.180 ns
     - passes

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum assertion
     - what it clears
   * - ``rst_n``
     - CORE, the clock mux, PCLK
     - 200 ns
     - every CORE register, the mux enables (both low, then the selected
       source is enabled after release), the table-loaded bit, the banks
       (by the clear that follows), and the bridge's count of acknowledge
       cycles
   * - ``presetn``
     - PCLK, CORE
     - 160 ns
     - the APB bridge, its request, tag and timeout state, and the core's
       request synchronizer
   * - ``rst_pt_n``
     - CLK_PT
     - 64 ns
     - both pass-through stages (valid and data to 0)

Each reset is asserted asynchronously and released through a two-flop
synchronizer in each domain it reaches. Each minimum covers at least four
cycles of the slowest clock that the reset reaches, so every synchronizer,
pipeline and handshake sees the reset on a clock edge: PCLK for ``presetn``
(160 ns, which also covers its release on CORE), CLK_PT for ``rst_pt_n``
(64 ns) and CLK_OSC for ``rst_n`` (80 ns).
``rst_n`` also clears the clock mux, which runs on both sources, and is given
200 ns (ten CLK_OSC cycles) for margin. While ``rst_n`` is asserted both mux
enables are low and CORE has no edges. After its release the mux enables the
source that ``clk_sel_lo`` selects within 12 cycles of that source, and the
core leaves reset on the second or third CORE edge after that.

What each reset alone does:

- ``rst_n`` alone: the core drops everything in flight, including FIFO
  contents and counters, clears all four banks (1,024 cycles) and shows the
  end of the clear in ``STATUS.clear_done``. The WEPL table is treated as
  lost: ``STATUS.table_loaded`` is cleared and no history is binned until
  software reloads the table and sets ``CTRL.table_loaded``. An APB access
  outstanding during ``rst_n`` waits. It is performed once the core leaves
  reset, or ends with PSLVERR if that takes longer than the timeout, and may
  have been performed before the reset as well. A ``PROJ_CMD.change``
  performed again during the bank clear is refused and sets
  ``ERROR.change_refused``. The pass-through is not affected.
- ``presetn`` alone: an APB access in progress is abandoned, with CORE
  running or stopped. A request that the core had already taken may still
  be performed, and its acknowledge is discarded. ``presetn`` also clears
  the core's request synchronizer, at once and without a CORE edge, so that
  a stopped CORE cannot keep a withdrawn request and take it on restart.
  The registers are not affected. While CORE is stopped, the next access
  ends with PSLVERR at the timeout. It is performed after the restart only
  if the core's acknowledge was low when CORE stopped, and is otherwise
  repeated by software. The first access after CORE restarts returns its
  own data, or ends with PSLVERR by the timeout rule.
- ``rst_pt_n`` alone: the pass-through outputs go low as soon as it is
  asserted, and the words in the two stages are lost. Nothing else is
  affected.

No port accepts a transfer while the logic behind it is in reset. Hit and
range words are ignored while the core reset is asserted or not yet released
by its synchronizer, and for the port hold after it. Meanwhile
``hist_valid`` is low, ``apb_pready`` rises only with PSLVERR at the timeout,
and ``pt_out_valid`` is low while ``rst_pt_n`` holds the pass-through.

Data formats
------------

All arithmetic is fixed point, two's complement where signed. ``>>>`` is an
arithmetic shift (floor). "Saturate to N bits" clamps to the N-bit range.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - rule
   * - hit word
     - ``{timestamp[9:0], x[10:0], y[10:0]}``
     - x and y unsigned, strip pitch units
   * - range word
     - ``{timestamp[9:0], stage[2:0], energy[11:0]}``
     - energy unsigned
   * - timestamp difference
     - 10-bit signed
     - ``d = (t_hit - T) mod 1024``, read as signed in [-512, 511]
   * - lever arms ``lever_front``, ``lever_rear``
     - unsigned 12 bits, 4 integer and 8 fraction bits
     - from ``LEVER``
   * - slope
     - 12-bit signed
     - front ``x1 - x0``, rear ``x3 - x2`` (same for y)
   * - position at the reference plane
     - 14-bit signed
     - front ``x1 + ((slope * lever_front) >>> 8)``, rear
       ``x2 - ((slope * lever_rear) >>> 8)``, each saturated to 14 bits
   * - residuals
     - 12-bit signed
     - position ``pos_front - pos_rear`` and slope
       ``slope_front - slope_rear``, each saturated to 12 bits
   * - chi-square
     - 25-bit unsigned
     - ``rx^2 + ry^2 + sx^2 + sy^2`` over the four residuals
   * - projection bin
     - 8 bits
     - ``clamp(pos_front_x, 0, 2047) >> 3``
   * - entry-angle bin
     - 3 bits
     - ``clamp((slope_front_x >>> 4) + 4, 0, 7)``
   * - table word
     - ``{value[15:0], slope[15:0]}``
     - value unsigned, 12 integer and 4 fraction bits; slope signed, 8
       fraction bits, in WEPL units per energy LSB
   * - table index
     - 10 bits
     - ``{stage[2:0], energy[11:5]}``
   * - WEPL
     - 12-bit unsigned, 0.1 mm units
     - ``acc = (value << 4) + slope * energy[4:0]`` (22-bit signed), then
       ``clamp((acc + 128) >>> 8, 0, 4095)``
   * - scaled square
     - 8-bit unsigned
     - ``(wepl * wepl) >> 16``
   * - bank word
     - ``{count[15:0], wepl_sum[27:0], square_sum[19:0]}``
     - each field adds and saturates at all ones on its own

Units and pipeline
------------------

All units below ``csr`` run on CORE. ``rst_n`` inside the core means the
synchronized core reset.

Hit ingest (four copies)
~~~~~~~~~~~~~~~~~~~~~~~~

The input register takes ``hitN_valid`` and ``hitN_data`` at the pin. Each
valid word is written into the plane's two-port 256x32 SRAM FIFO (port A
writes, port B reads). A word that finds the FIFO full is dropped and counted
in a 16-bit saturating overflow count.

The read side keeps a show-ahead register with the head word, refilled from
the SRAM so that one word per cycle can be popped in steady state. SRAM read
data is registered at the macro.

Queued words are dropped by the age bound (below) and counted in a 16-bit
saturating age count.

Range FIFO
~~~~~~~~~~

A 48-entry flop FIFO for range words, with a 16-bit saturating overflow
count and the same age bound. The head and the next word sit in registers
and the other 46 in a ring. The size is set by the words that wait for
their hits, at one event every 4 cycles of the selected clock.

- Lead. A range word may lead its hits by 112 ticks, so 28 range words wait
  before the first hits arrive in HI (one event every 4 ticks) and 14 in LO
  (one every 8 ticks).
- Window. An event at time T closes when every plane's head is later than
  T + W, so a range word waits for the hits of the first event after T + W
  and then the 3 cycles from their pin to their pop. With W up to 3 that is
  one event more, and each further event spacing in W adds one word.
- Switch to LO. When the range neighbour's window ends before a hit
  neighbour's, the range words that it held come in while the hits are
  still held, and the words that were waiting at the change stay in the
  FIFO. With the full lead at the HI rate up to the change, that is 28
  words and 12 more (960 ns at one event every 80 ns), 40 in all, and 2
  more arrive before the first pop: 42 + floor(W / 4) words. The words
  queued at the change came at the HI rate, so there each word of room buys
  4 ticks of W.
- Switch to HI. A hit neighbour may hold any word that reaches it until 64
  new cycles after its window, 1,280 ns after the change at the latest. The
  32 range words of that time (one every 40 ns) and up to 7 from before the
  change then wait, and one more arrives before the first pop:
  40 + floor(W / 8) words.
- Without a switch it is 30 + floor(W / 4) words in HI and
  16 + floor(W / 8) in LO.
- Size. The interface promises no overflow for W up to 8 ticks (reset
  value 4). That gives 44 words at a switch to LO and 41 at a switch to HI,
  and 48 entries leave 4 words of margin. W of 28 or more can overflow the
  FIFO at a switch to LO under the full lead and rate, and W of 76 or more
  in HI without a switch.
- Rate. The counts assume that range words come at one event every 4
  cycles of the new clock from the change of ``clk_sel_lo`` on. Words of
  events sent upstream at the HI rate that reach the port after a switch to
  LO add up to 12 words, which the interface excludes.

The hit FIFOs hold 256 words and are not affected.

Age bound
~~~~~~~~~

The builder compares timestamps modulo 1024, so the two words of a compare
must be less than 512 ticks apart. The FIFOs bound the age of the words they
hold, and the specification limits the upstream latencies, so that this
holds.

- ``age_timer`` counts ticks and issues a mark each time the count passes a
  multiple of 64. It adds 1 per CORE cycle while CLK_TS drives CORE and 2
  while CLK_OSC does, as shown by the mux enables synchronized into CORE. A
  mark therefore comes every 64 cycles in HI and every 32 in LO, and a switch
  neither restarts nor stretches an interval. The delayed ``mode_lo`` is not
  used here, because it would count LO cycles as HI ticks until the port
  hold ends.
- At each mark, each hit FIFO and the range FIFO record their write pointer
  in a ring of six.
- A head word written before the mark recorded five marks ago is dropped and
  counted. The range word of the open event is the exception. It stays in
  the FIFO until its event closes (Coincidence builder).
- A range word behind the head that has reached the bound is shown as not
  valid, so no event opens on it, also in the cycle in which the event
  ahead of it closes. It is dropped and counted when it reaches the head.
  The write counts and marks are 10 bits wide, so the compare spans 1,024
  words.
- While ``arrival_hold`` is high (Port hold around a switch), each mark
  taken follows the write count until 96 ticks after its own tick, when
  ``age_timer`` has counted half an interval past the next mark, or until
  ``arrival_hold`` falls if that is sooner. A word written in that time
  then ages from 96 ticks before it was written, or from the rise of
  ``port_hold`` if that is later. The mark taken before the rise never
  follows, and two marks follow at most.
- A mark that still follows after the next tick also takes the words
  written in the 32 ticks after that tick, which would then be dropped 224
  ticks after they arrived. Each FIFO therefore also keeps the ring's values
  from their own ticks, as far as the fifth mark. From the tick at which a
  mark becomes the oldest until ``age_timer`` has counted half an interval
  past it, the bound stands at the next mark's value from its own tick
  where that is older than the oldest mark, so those words are dropped half
  an interval later. Every word written while marks follow is then dropped
  at least 256 ticks after it was written, and between 320 and 384 counted
  ticks after the time it ages from, so its latest drop is as before. A
  word written while no mark follows is dropped as before.

A word that reaches the builder was written after that mark, so it is less
than 6 x 64 = 384 ticks old as the timer counts, and no word is dropped
before the timer has counted 320 ticks of its age. Two words in the FIFOs
were therefore written less than 384 counted ticks apart. At a switch to LO
with both clocks running the timer misses the time in which CORE stops (at
most 110 ns, 11 ticks) and counts up to 3 LO cycles as HI ticks while the
enables are synchronized (3 ticks), so the true spread is under 384 + 14 =
398 ticks. A switch to HI misses at most 11 ticks and counts 2 or 3 HI
cycles as LO ticks, so it misses at most 9 and may count 3 ticks ahead (a
word may then be dropped 317 true ticks after it arrived).

The upstream latency of a hit (arrival time less timestamp) may differ from
that of its range word by at most 112 ticks. A neighbour's window adds to
the latency of the words that it holds back. A word that reaches a
neighbour in its window, or while the neighbour still offers the words that
it held, arrives late by at most 96 ticks from HI to LO and 64 ticks from
LO to HI, by the neighbours' rule (Port hold around a switch). We
therefore take a word's age from the time at which it would have arrived
without the window, and the block, which cannot tell a held word from one
that was not held, counts every word written while ``arrival_hold`` is high
as 96 ticks older than it is, but never as arrived before the rise of
``port_hold``:

- A held word would have arrived at the second CORE edge after the change
  or later, and ``port_hold`` rises at the second or third. Its age is then
  counted short by at most one old cycle, 1 tick at a switch to LO and 2 at
  a switch to HI.
- A word that was not held is counted up to 96 ticks older than it is,
  never younger.
- Every word that a neighbour held is written while ``arrival_hold`` is
  high. A word written after it falls was not held.

The spread by that age is under 398 + 1 = 399 ticks at a switch to LO and
384 + 9 + 2 = 395 ticks at a switch to HI. The latencies without the window
differ by at most 112 ticks, so the timestamps in one compare are less than
399 + 112 = 511 ticks apart, and ``d`` has the right sign.

This holds for one switch in a word's life. Two switches, in either
direction, add up to 28 ticks and can take the spread past 511. Every change
of ``clk_sel_lo`` must therefore come at least 256 CLK_OSC cycles (512 ticks)
after the previous one (interface, Clock switch). A word's life is under
384 + 28 = 412 ticks even across two stops, and each stop lies between 50
and 190 ns after its change, so two stops in one life would need changes
less than 426 ticks apart.

Words that wait for their partner must still be kept. A word is kept for
at least 317 ticks after it would have arrived, and a word written while
marks follow for at least 253 ticks after it was written (256, less the 3
ticks that the timer may count ahead). The builder's backlog (the wait of a
range word behind earlier events) and the window W come on top of the lead.
The waiting word ages from its write, a cycle after the pin, and its
partner must still be popped, 4 cycles after the pin, so 3 cycles (6 ticks
in LO) come off each margin below, which is given for LO:

- Without a switch, a word waits for at most 112 ticks plus W and the
  backlog. That leaves 199 ticks for W and the backlog. The builder keeps
  up with the full rate in both modes (below), so its backlog is a few
  events.
- A word that came before a neighbour's window waits up to 96 ticks longer
  for a partner that the window held back, 208 ticks plus W and the
  backlog. That leaves 103 ticks.
- A word that was not held but was written while marks follow is kept for
  at least 253 ticks after it arrived. Its partner comes within 112 ticks
  plus W of it, and up to 96 ticks later still if another neighbour's drain
  holds the partner back. That leaves 39 ticks for W and the backlog
  together. After a switch to LO the backlog alone can be larger, but the
  hits that build it are the ones that the neighbours held back, so the
  backlog and the partner's delay overlap, and the case is worked out below
  at the full lead and rate.
- An open event takes hits until its timeout or until its range word
  reaches the bound, whichever comes first (Coincidence builder). Its hits
  come within the waits above, so the bound never cuts off a hit that the
  112-tick lead and a window allow while W and the backlog stay within
  these margins.

Backlog after a switch
~~~~~~~~~~~~~~~~~~~~~~

The builder and the stages behind it take 2.75 CORE cycles per event at
saturation on the stated mix with two lanes (run sat-1, the workload offered
at one event every 2 cycles). That is 2.75 ticks in HI against one event
every 4, so the block keeps up without a switch, and 5.5 ticks in LO. The
table of Throughput gives 2.9 cycles when the pair former's 11 cycles for a
two-hit event overlap with nothing, and 2.75 is used below.

At a switch to LO the worst case comes with the full lead and rate up to the
change, with every neighbour switching 2 ticks after it, and with each hit
neighbour holding every hit that reaches it for as long as the rule allows.
Times are in ticks from the change:

- The windows end at 66 and the drains at 194. The hits of the 28 events
  sent in the 112 ticks before the change, and of the first 11 events sent
  after it, reach the hit neighbours before 194. Each is held back 96
  ticks, so the first 11 of these 39 events are offered from 96 to 136 at
  one every 4 ticks, and the other 28 one a cycle from 140 to 194.
- The builder takes the first of them at 102 and, at 5.5 ticks an event,
  has finished all 39 at 102 + 39 x 5.5 = 317.
- The range neighbour offers the words that it held from 66, one a cycle.
  The first word that it did not hold is that of the 12th event sent after
  the change, taken at 88. Its hits are offered without delay at 200, and
  the builder reaches them at 322, 122 ticks later. The word has then
  waited 234 ticks of the 253 for which it is kept, which leaves 19 ticks.
  W does not add to this wait, because the next event's hits are already
  queued when the builder reaches the word, so the case holds for
  ``WINDOW`` up to 8, the range FIFO's limit (Range FIFO).
- Every later event comes 8 ticks after the one before and takes 5.5, so
  the margin grows by 2.5 ticks an event and the backlog is gone about 60
  events after the change. The held words were offered at most 96 ticks
  after they would have arrived and age from then, so their margins are
  wider.

The 2.75 cycles are a long-run figure on the stated mix, one two-hit event
in ten. At the table's 2.9 cycles the same case leaves 7 ticks. With the
earlier rule, which dropped these words from 224 ticks after they arrived,
the words taken 88 to 128 ticks after the change are left -3 to -8 ticks and
can be lost behind the backlog, as the testbench case ``switch_backlog``
shows on release 1.6's RTL. Neighbours that switch later shift the offers
and the builder's start by about the same time and leave no smaller margin.

At a switch to HI the builder takes 2.75 ticks an event against one every 4,
a neighbour holds a hit for at most 64 ticks, and its drain ends at most 128
ticks after the change. The largest wait of a range word taken while marks
follow is then about 124 ticks, and the margin is over 120 ticks.

These margins hold for hits that come after their range word, by 0 to 112
ticks. A hit may also come ahead of its range word by up to 112 ticks. It
then waits for its range word and for the late hits of the events ahead,
up to 224 ticks plus the backlog. That fits in the 317 ticks without a
switch, but not behind the backlog after a switch to LO at the full rate,
where such a hit can be dropped whether or not it was written while marks
follow. The spread leaves no room for a longer bound, so the interface
excludes this case (Hit and range ports).

After CLK_TS has stopped with HI selected, words queued before the stop are
older than the timer shows. The run is restarted with ``rst_n`` after such a
forced switch.

Coincidence builder
~~~~~~~~~~~~~~~~~~~

The builder opens an event on the oldest range word, with event time T. Each
cycle it looks at the head of each plane:

- ``d < -W``: the hit is older than the window. It is popped and counted as
  a stray hit.
- ``|d| <= W``: the hit is popped into the event if the plane has fewer than
  three hits, otherwise popped and counted as an extra hit.
- ``d > W``, or the FIFO is empty: the plane waits.

The event closes when every plane's head is later than ``T + W``, or when
``TIMEOUT`` cycles have passed since it opened. In the cycle in which an
event closes, the builder already opens the next event on the next range
word (the range FIFO shows its two oldest entries) and takes the heads that
fall in that event's window, so an event with one hit per plane costs one
cycle. A closed event with at least one hit on every plane is complete. It
is passed to the two-entry event buffer and its range word to the WEPL
lookup. Otherwise it is counted as incomplete and dropped. The range word is
popped in both cases, and each complete event is counted.

The open event's range word stays at the head of the range FIFO until the
event closes, and the age bound never drops it there. When that word
reaches the age bound, the event takes no further hit and closes at the next
cycle in which the builder is enabled, as on its timeout: passed on if
complete, once buffer space and a credit are free, otherwise counted as
incomplete. No event opens while the builder is disabled. No hit is then compared with an
event time older than the bound, and each range word is counted once, as an
overflow, an aged word, an incomplete event or a complete event.

The builder is enabled by ``CTRL.run``, ``STATUS.table_loaded`` and
``STATUS.clear_done`` all high and ``port_hold`` low. While it is disabled it
pops nothing, and an open event is held with its timeout stopped until the
builder is enabled again. After a clock switch the timeout stays stopped
while ``timer_hold`` is high (Port hold around a switch), so that an event
open at the switch still takes the hits that the neighbours hold back.
``STATUS.pipeline_idle`` stays low while an event is held open, and software
waits for it with ``CTRL.run`` set and the traffic stopped, so that the last
event closes on its timeout.

Flow control is by credits. The builder holds 8 credits, uses one for each
complete event and gets one back when that history leaves the binner's input
FIFOs (binned or rejected). Everything after the event buffer has no other
stall, so the two input FIFOs of the binner (8 entries each) cannot
overflow.

Pair former
~~~~~~~~~~~

For each event it forms every front pair (a plane-0 hit with a plane-1 hit,
plane-0 index major) and every rear pair (plane 2 with plane 3), one front
and one rear pair per cycle, into a pair store of 9 front and 9 rear
entries. Each pair holds position and slope in x and y. The pairings are then
offered to the score lanes: each cycle, all lanes take the same front pair
and consecutive rear pairs, front index major. With one hit per plane this is
one cycle. The front operand is one shared 9:1 mux, and each lane's rear mux
is registered before the subtract.

A new event starts forming once its first pair-store write lands no earlier
than the previous event's last store read. When the rear pairs fit one lane
group (one hit per plane, or two with six lanes) that read is the first
offer cycle, and forming overlaps scoring fully. With more rear pairs than
lanes it is the last offer cycle, so forming overlaps the previous event's
offering by 3 cycles only and the lanes then wait for the rest of it.

Score lanes
~~~~~~~~~~~

``SCORE_LANES`` lanes (planned 4, accepted 2 to 6). A lane takes one pairing
per cycle: it subtracts and saturates the four residuals, squares them with a
folded partial-product matrix reduced by a Dadda tree to carry-save form, and
merges the four squares with a 4:2 compressor and one prefix adder. The
reduction and the final adder follow "Design and Verification of Fast 32 Bit
Binary Floating Point Multiplier by Increasing Speed of Mantissa
Multiplication" (Dadda tree) and "Design Efficient Vedic-Multiplier for
Floating-Point MAC Module" (Brent-Kung carry-select adder).

Minimum and cut
~~~~~~~~~~~~~~~

``score_min`` keeps the smallest chi-square over all lanes and cycles of an
event. On a tie the pairing offered first wins (lowest front index, then
lowest rear index). The history is accepted when the minimum is at most
``CUT``. Its bins come from the winning pairing's front pair.

WEPL converter
~~~~~~~~~~~~~~

The lookup starts when the event is complete, in parallel with scoring. The
table is the single-port 1024x32 SRAM. Its result (WEPL and scaled square)
goes into the binner's WEPL FIFO. APB reaches the table through ``TABLE_ADDR``
and ``TABLE_DATA``. A lookup has priority over an APB table access in the
same cycle, and the APB access takes the next free cycle. The eight credits
and the binner's rate of one history every second cycle allow at most 16
lookups in a row, so the APB access waits at most 16 CORE cycles.

Binner
~~~~~~

The binner pops one entry from each of its two input FIFOs (score and WEPL)
when both are non-empty, at most every second cycle. A rejected history only
returns its credit. An accepted history goes to the bank ``projection[0]``
of the active half, at address ``{angle[2:0], projection[7:1]}``.

Bank loop, for a history whose read is issued in cycle n: the SRAM output
arrives at n+1 and is registered at once; in n+2 the binner compares the
bank, address and half with the previous history's (registered), selects
either the read word or the previous history's write data, and adds with
saturation; the write data is registered and written in n+3. Reads of a
bank are issued only in even cycles of the binner's own phase and writes
only in odd ones, so the one-deep bypass covers every collision.

Half A is banks 0 (even) and 1 (odd), half B banks 2 and 3. Every history
carries the half it was accepted into.

After ``rst_n`` the binner writes zero to every word of all four banks in
parallel (1,024 cycles), marks both halves drained, and then sets
``STATUS.clear_done``.

Projection change
~~~~~~~~~~~~~~~~~

A projection change is a write of 1 to ``PROJ_CMD.change``. It is taken only
when the idle half has been drained and cleared. Otherwise it is refused and
``ERROR.change_refused`` is set (sticky). A taken change holds intake to the
binner at the next history boundary until the bank loop is empty (at most 4
cycles), then swaps the halves. A second change is refused while the first
is pending, and after the swap ``STATUS.idle_drained`` stays low until the
readout has drained and cleared the old half. A history belongs to the half
that was active when it left the binner's input FIFOs. The readout then starts draining the
old half, after its last write-back. ``STATUS.pipeline_idle`` shows that no
event is open, all credits are back and the bank loop is empty, so software
can wait for the last event of a projection before changing.

Readout
~~~~~~~

The readout drains the idle half in bin order: angle bin 0 to 7, and in each,
projection bin 0 to 255, which alternates the even and odd bank. Each word
read is overwritten with zero behind it. The 64-bit stream is
``hist_valid``/``hist_ready`` with a two-entry skid buffer, and ``hist_last``
marks the 2,048th word. Once the last zero is written the half is marked
drained.

Control
~~~~~~~

``apb_bridge`` (PCLK) is the APB slave. Every register lives in ``csr`` on
CORE and is reached by a four-phase request/acknowledge handshake. The bridge
holds address, write flag, write data and a one-bit tag while the request is
up. The core returns the tag and read data with the acknowledge. An access
that gets no acknowledge within 64 PCLK cycles ends with PSLVERR. After a
timeout the bridge keeps the request, tag and data unchanged until the core
acknowledges, and answers every access meanwhile with PSLVERR in its first
access cycle. An acknowledge whose tag does not match is discarded. An
access that ended in PSLVERR may still have taken effect.

The bridge completes an access once it has seen the synchronized
acknowledge for a few PCLK cycles. ``rst_n`` clears the core's acknowledge,
but the synchronizer shows it for two more PCLK edges, so ``rst_n`` also
reaches the bridge through a reset synchronizer of its own on PCLK, which
clears that count at once. The request stays up, and the core performs the
access again after the reset. ``apb_pready`` is a register of its own, so
the clear never changes it asynchronously, and an access whose
``apb_pready`` is already high completes at that edge, performed once
before the reset.

The bridge starts a new request only after it has seen the acknowledge low.
After ``presetn`` it therefore waits for any acknowledge of an abandoned
request to fall before it issues the next one. ``presetn`` also clears the
core's request synchronizer without a CORE edge and releases it through a
synchronizer on CORE, so a request withdrawn while CORE is stopped is never
taken when CORE restarts. The request word has no reset, so a take that
meets the assertion of ``presetn`` reads it steady. Because that clear can
meet any CORE edge, ``csr`` keeps its handshake state in the
``acknowledge`` and ``table_request`` flops themselves, and every decision
on the synchronized request changes only one flop. "pct_evr ports and
registers", section APB port, lists the cases.

Pass-through
~~~~~~~~~~~~

Two 129-bit flop stages on CLK_PT: ``pt_out`` equals ``pt_in`` exactly two
CLK_PT rising edges later.

Scan
~~~~

Eight chains, balanced to within 10 percent, stitched by location. A chain
that passes from one clock root to another gets a lockup latch
(``sg13g2_dllrq_1``), and no chain ends on a synchronizer's first stage.
``scan_out`` is low outside test mode. In test mode every flop is clocked by
``scan_clk`` through the test clock mux at its root, and clock gates are
forced open by ``scan_en``.

Scan flops replace the plain ones before the floorplan, and the chains are
stitched once the cells have their global places:

- The core is cut into eight regions of equal flop count by halving the
  longer side at the median. Region ``i`` becomes chain ``i``.
- Every chain starts on the CORE root, because ``scan_in`` is timed against
  CORE in the functional modes. The flops of each root follow in groups,
  each group in nearest-neighbour order, the nearest group next.
- A lockup latch sits beside the last flop before each change of root. A
  rising-edge flop followed by a falling-edge one gets a latch on the same
  root too, because the falling-edge flop would otherwise copy it within the
  cycle. The latch is open while the clock of the flop ahead of it is low.
- ``scan_out[i]`` is driven by an AND of ``test_mode`` and the last flop.

The flow writes the chains to ``scan_chains.rpt``, which the scan shift
simulation reads for the length of each chain.

Throughput
----------

In core cycles per event on the stated mix (nine events in ten with one hit
per plane, one in ten with two):

.. list-table::
   :header-rows: 1

   * - stage
     - one hit per plane
     - two hits per plane
     - mix average
   * - coincidence
     - 1
     - 2
     - 1.1
   * - pair former
     - 1
     - 4
     - 1.3
   * - score lanes (4)
     - 1
     - 4
     - 1.3
   * - binner
     - 2
     - 2
     - 2.0

Every stage averages under the budget of 4 cycles. The table is written for
four lanes, and the delivered block has two. Sustained over back-to-back
events with k hits on every plane, the block takes the cycles per event
below. With ``P`` = k x k pairs a side and ``O`` = ``P`` x
ceil(``P`` / ``SCORE_LANES``) offer cycles, the pair former sets the rate at
max(``P``, ``O``) when the rear pairs fit one lane group and at ``P`` + ``O`` - 1
otherwise, and the binner at 2.

.. list-table::
   :header-rows: 1

   * - hits per plane
     - ``SCORE_LANES`` = 2
     - ``SCORE_LANES`` = 6
     - rate set by
   * - 1
     - 2
     - 2
     - binner
   * - 2
     - 11
     - 4
     - pair former (2 lanes), pair former and lanes (6)
   * - 3
     - 53
     - 26
     - pair former

The figures are derived from the RTL, and a simulation of back-to-back
events at commit 4d9d8f1 (outside the testbench) read the same. On the
stated mix with two lanes this averages about 0.9 x 2 + 0.1 x 11 = 2.9
cycles, under the budget. The testbench's workload
run offers evenly paced events at one every three core cycles with this mix,
a third faster than the budget, all inside the window and under the cut. It
runs at least 4,000 events, followed by trailing events that are not
counted, and fails on any lost hit or history. It prints
``FIGURE cycles_per_history``, the core cycles between the 100th binned
history and the 100th from the last divided by the histories between them.
The specification bounds this figure at 4.0 (sign-off figure
``bench_cycles_per_history``). A design that keeps up reads 3.0.

Floorplan
---------

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - count
     - size (um)
     - area (mm2)
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - hit FIFOs
     - 4
     - 702.83 x 136.97
     - 0.385
   * - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - WEPL table
     - 1
     - 416.64 x 336.46
     - 0.140
   * - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - banks
     - 4
     - 784.48 x 336.46
     - 1.056
   * - total
     -
     - 9
     -
     - 1.581

The sizes are those of the kit's LEF views. All signal pins of these macros
lie on one long edge (south in R0). Their supply pins run north-south on
Metal4 across the macro, and they obstruct Metal1 to Metal4.

Outline
~~~~~~~

We size the outline from a first estimate of the standard cells:

- 6,300 scan flops at 63.5 um2 (``sg13g2_sdfrbpq_1``): 0.400 mm2
- 24,700 other cells at 11 um2 on average: 0.272 mm2
- together 0.672 mm2, without fill

About 3,300 of the 31,000 placed cells are clock-tree, scan-enable and reset
buffers, hold cells and ties, which appear only after placement, so
``SCORE_LANES`` is set against the placed count and not the synthesized one.

Utilization is (standard cells without fill + macros) / core area. At 52%
the core is (1.581 + 0.672) / 0.52 = 4.33 mm2, which at 1.4:1 gives about
2,463 x 1,759 um, long side east-west. The die adds the power ring.

The outline is fixed at RTL freeze from the synthesis of the frozen RTL:

- standard cells after synthesis, without ABC's buffers: 0.627 mm2;
- cells added by placement, clock-gate clones, the clock tree, lockup
  latches, hold buffers and antenna diodes, measured as 25% of that on the
  trial runs, so 0.784 mm2 at routing;
- core (0.784 + 1.581) / 0.52 = 4.551 mm2, at 1.4:1 2,523.84 x 1,803.06 um
  (whole sites and rows);
- die with 17.76 um and 18.90 um margins for the ring: 2,559.36 x
  1,840.86 um, 4.711 mm2, which is 1.390:1.

The die is the outline handed to the chip, so it was made 1.4:1 around the
same core: 2,567.04 x 1,833.30 um (4.706 mm2, 1.4002:1), with margins of
21.60 um east and west and 15.12 um north and south on the track grid. The
supply ring (two 5 um rings 2 um apart, 2 um off the core) takes 14 um of
them. The flow's configuration holds these figures (``CORE_AREA``,
``DIE_AREA``), and ``scripts/check_outline.tcl`` holds the die to 1.4:1
within 0.001.

Measured size
~~~~~~~~~~~~~

The requirements estimate about 31,000 placed cells. At the smallest
accepted lane count (two) the block comes to about 36,400 synthesized and
46,500 routed cells (lp-run17), because the estimate left the arithmetic of the pair
former and the lanes, and most of the infrastructure, out. We size the
design by the measured counts below; ``cells`` in the locked limits is set
at twice the estimate and is the size check's reference, not the plan.

Cells by unit, from a hierarchical synthesis of the RTL at commit 4d9d8f1
(``make unit-cells``, which synthesizes with module boundaries kept only
for this count; the flow's flat synthesis of the same RTL gives 34,864
cells, 16% fewer, because it optimizes across the boundaries):

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - flops and latches
   * - track_scorer
     - 1
     - 22,067
     - 1,939
   * - hit_ingest
     - 4
     - 4,491
     - 1,360
   * - binner (with readout and result FIFOs)
     - 1
     - 4,001
     - 1,003
   * - coincidence
     - 1
     - 3,621
     - 963
   * - range_fifo
     - 1
     - 2,958
     - 958
   * - wepl_conv
     - 1
     - 2,009
     - 134
   * - csr, apb_bridge
     - 2
     - 1,722
     - 252
   * - passthrough, clock mux, resets, guards, top level
     - 
     - 470
     - 324
   * - total
     - 
     - 41,339
     - 6,933

Placed cells by kind on the signed-off database of flow-run19 (the ECO
variant, eco-run14, commit 6b5b5fa; ``make cell-kinds``), fill and taps
left out:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
   * - flops
     - 6,472
     - 411,020
   * - logic
     - 23,847
     - 219,252
   * - repair buffers
     - 6,305
     - 57,094
   * - clock tree buffers, leaf buffers, gates and clones
     - 3,398
     - 77,676
   * - hold and delay cells
     - 1,897
     - 30,975
   * - ties
     - 2,010
     - 14,588
   * - port buffers, lockup latches, antenna diodes
     - 894
     - 6,325
   * - total
     - 44,823
     - 816,930

The infrastructure that the plan's first estimate counted at 3,300 cells
(tree, scan-enable and reset buffers, hold cells, ties) takes about 13,600.

Arrangement
~~~~~~~~~~~

The data flow runs west to east. Hits enter on the west edge into the FIFO
column, events are built and scored between the column and the bank field,
and histories are binned in the bank field and read out on the east edge.
The macros are placed by query (``flow/macros.tcl``). The standard cells are
placed by the global placer at a target density of 0.55
(``PLACE_DENSITY``), with no region or fence for any unit, so where a unit
lies is a result of the placement.

Macro placement
^^^^^^^^^^^^^^^

- FIFO column, west edge. The four FIFOs form two facing pairs, planes 0
  and 1 above, planes 2 and 3 below. In each pair the upper macro is R0
  (pins down) and the lower one MX (pins up), so that the pins face a
  channel of 200 um on the placement grid (203 um macro to macro). The hit
  pins of the pair enter the channel from the west. Each channel keeps about
  114,000 um2 of rows outside the halos.
- Bank field, east edge, 2 x 2. Half A lies above in R0 and half B below in
  MX, the even bank west and the odd bank east, all facing one horizontal
  channel of 162.5 um. The channel opens east onto the ``hist_`` pins and
  west onto the corridor, and the core's centre lies in it, so the CORE
  trunk ends there.
- Corridor. A macro-free north-south corridor, 242 um from the FIFO column
  to the bank field and 222 um between their halos, carries the
  pass-through from the ``pt_in_`` pins on the north edge to the ``pt_out_``
  pins on the south edge, so that its 129 wires need cross no SRAM.
- Table. The table stands 20 um above bank 0, mirrored (MX) so that its pins
  face north into the 127 um of rows between it and the core's north edge.

The bank channel and the FIFO column are both centred on the core's
horizontal centre line. Half B starts 484 um above the core's south edge,
and the FIFO column is 981 um tall, its two pairs 26.5 um apart on the row
grid.

Halos are 20 um on pin edges and 10 um on edges without pins. The two banks
of a half stand 10 um apart, so their halos overlap. Macros sit on the
placement grid, flush with the core edge where they meet it, and the channel
mouths that open onto the corridor get soft blockages 40 um deep.

The east-west row across the core (FIFO, halo, corridor, halo, two banks)
needs 702.83 + 10 + 80 + 10 + 784.48 + 10 + 784.48 = 2,382 um with the
smallest corridor of 80 um. The core fixed at RTL freeze is 2,523.84 um
wide, which gives the corridor its 242 um.

Signals route on Metal2 to Metal5 and TopMetal1. TopMetal2 belongs to the
chip grid and is not used.

Antenna diodes at the SRAMs
^^^^^^^^^^^^^^^^^^^^^^^^^^^

An SRAM's LEF gives the gate area of each pin, but the GDS also holds the
wire and the gates inside the macro, which the router's antenna check
does not see. The kit's rule counts a diode or a driver only from the
metal that joins it to the gate, so a net that reaches an SRAM pin on
Metal2 and Metal3 before it meets its driver on a higher layer can break
the rule. We therefore place an ``sg13g2_antennanp`` at every SRAM input
driven by logic, in line with the pin just outside its 20 um halo, and one
beside every gate that an SRAM output drives (``flow/macro_diodes.tcl``).
Tied pins keep the tie cell that the floorplan puts beside each of them,
and its diffusion serves as their diode. That makes 990 pins: 416
``A_DIN``, 114 address, 31 enable and 13 clock inputs, and 416 gates
behind the read data.

The diodes are added after hold repair at global route, when the nets
into the SRAMs no longer change before the ECO. A pin counts as served
when a diode on its net lies within 40 um of an SRAM pin, or 20 um of a
gate, and the repaired database gets a further diode at every pin without
one, since a buffer of the ECO can move a pin onto a new net. In lp-run18
global route added 982 diodes, after which 162 pins had their nearest
diode beyond that reach (up to 92.9 um, where the rows beside a pin edge
were full), and the repaired database 158 more, after which 47 pins still
had (up to 68.8 um). The strict copy of the kit's antenna deck on the
final GDS (``make check-antenna``) checks the result.

Regions
^^^^^^^

We divide the core into regions bounded by the macro edges.
``make unit-picture`` finds the SRAMs by master name and derives the boxes
from them. Free rows are the placement rows inside a region less the hard
halos, and density is the cell area (fill left out) over the free rows.
Figures are from the released database, flow-run19 with its ECO eco-run14
(commit 6b5b5fa), in die coordinates:

.. list-table::
   :header-rows: 1

   * - region
     - bounds
     - box (um)
     - free rows (um2)
     - cells (um2)
     - density
   * - north-west
     - above the FIFO column
     - 21.6, 1,407.0 to 724.4, 1,818.2
     - 281,610
     - 94,057
     - 33%
   * - FIFO column
     - the four FIFOs and their two channels
     - 21.6, 426.2 to 724.4, 1,407.0
     - 231,133
     - 142,469
     - 62%
   * - south-west
     - below the FIFO column
     - 21.6, 15.1 to 724.4, 426.2
     - 281,610
     - 63,402
     - 23%
   * - corridor
     - between the FIFO column and the bank field, full height
     - 724.4, 15.1 to 966.5, 1,818.2
     - 418,073
     - 250,752
     - 60%
   * - table strip
     - above half A, as far east as the table
     - 966.5, 1,334.4 to 1,383.1, 1,818.2
     - 44,097
     - 7,290
     - 17%
   * - north-east
     - above half A, east of the table
     - 1,383.1, 1,334.4 to 2,545.4, 1,818.2
     - 545,416
     - 34,866
     - 6%
   * - bank channel
     - between half A and half B
     - 966.5, 835.4 to 2,545.4, 997.9
     - 196,959
     - 110,736
     - 56%
   * - south
     - below bank 2
     - 966.5, 15.1 to 1,751.0, 498.9
     - 370,667
     - 110,377
     - 30%
   * - south-east
     - below bank 3
     - 1,751.0, 15.1 to 2,545.4, 498.9
     - 375,392
     - 1,408
     - 0.4%

Units as placed
^^^^^^^^^^^^^^^

The flow synthesizes flat, so only registers and the cells behind wrappers
(clock gates, synchronizers, SRAMs) keep the names of their units.
``make unit-picture`` assigns every other standard cell by connectivity. A
cell takes the unit that holds most pins on its signal nets, counting named
cells and cells assigned in earlier rounds, so logic between two units goes
to the nearer one. The clock tree
(``clkbuf``, ``clock_leaf``, ``core_tree`` and ``core_trunk`` cells) is a
group of its own, and fill and antenna diodes are left out. Clock gates and
their clones belong to their units. The totals equal those of the cells by
kind in section Measured size less the 289 antenna diodes. The split
between units differs from the hierarchical count there, because flat
synthesis optimizes across the boundaries and the assignment gives each unit
its own buffers and hold cells. The split between the pair former and the
lanes in particular depends on the rule.

The picture ``runs/pct_evr_units.png`` (``make unit-picture``) shows each
unit in its own colour on the released database, flow-run19 with eco-run14
(commit 6b5b5fa), with the SRAMs labelled by use. The table lists the same
run. The centroid is weighted by cell area.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - share of area by region
     - centroid (um)
   * - hit ingest, plane 0
     - 2,395
     - 41,249
     - north-west 54%, FIFO column 37%, south 9%
     - 429, 1,251
   * - hit ingest, plane 1
     - 2,201
     - 39,405
     - FIFO column 91%, south 8%
     - 338, 1,056
   * - hit ingest, plane 2
     - 2,218
     - 39,768
     - FIFO column 91%, south 8%
     - 385, 670
   * - hit ingest, plane 3
     - 2,147
     - 38,913
     - FIFO column 54%, south-west 36%, corridor 5%, south 5%
     - 331, 501
   * - range FIFO
     - 3,204
     - 60,122
     - north-west 86%, corridor 10%, south 4%
     - 552, 1,575
   * - coincidence builder
     - 4,501
     - 101,808
     - south-west 31%, corridor 28%, FIFO column 21%, north-west 14%,
       south 5%
     - 635, 899
   * - pair former
     - 9,062
     - 180,605
     - corridor 86%, south-west 9%, FIFO column 3%, south 2%
     - 826, 772
   * - score lanes and minimum
     - 5,475
     - 78,796
     - south 56%, bank channel 27%, corridor 17%
     - 1,191, 575
   * - WEPL converter
     - 1,515
     - 22,321
     - north-east 53%, table strip 24%, corridor 22%
     - 1,323, 1,619
   * - binner with its result FIFOs
     - 5,927
     - 100,200
     - bank channel 65%, north-east 21%, south 12%, south-east 1%
     - 1,777, 947
   * - readout
     - 1,040
     - 18,231
     - bank channel 100%
     - 2,169, 915
   * - CSR and APB bridge
     - 1,565
     - 28,025
     - south 68%, corridor 26%, table strip 6%
     - 1,102, 512
   * - pass-through
     - 993
     - 23,417
     - corridor 100%
     - 842, 1,028
   * - clock mux, resets, switch guard, age timer
     - 221
     - 5,793
     - south 95%, corridor 4%
     - 1,265, 160
   * - clock tree
     - 2,070
     - 36,703
     - corridor 23%, FIFO column 20%, south 17%, north-west 15%, bank
       channel 13%, other regions 12%
     - 913, 909
   * - total
     - 44,534
     - 815,357
     -
     -

Where each unit lies, and why:

- Hit ingest, planes 1 and 2. Each is placed in its channel, between its
  hit pins on the west edge and the FIFO pins that face the channel.
- Hit ingest, planes 0 and 3. Only 37% of plane 0 and 54% of plane 3 lie in
  their channels. Two planes measure about 80,000 um2 placed, which is 70%
  of a channel's 114,000 um2 of rows and over the placer's target of 0.55,
  and the coincidence builder uses the channels too. The read side of the
  outer plane (output queue, head registers and, for plane 0, the read data
  registers and age marks) is therefore pushed across its own FIFO into the
  band beyond, next to the coincidence builder's slot for that plane. The
  write side and the cells at the SRAM pins stay in the channel, so the
  wires between the two cross the FIFO, where only TopMetal1 runs
  north-south. The record Global-route congestion of the first full pass
  traced flow-run1's overflow to this pattern. flow-run19 routes it with no
  global-route overflow.
- Overflow and aged counters. About 8% of each plane's area, mostly its
  overflow and aged counters, is placed in the south band beside the CSR's
  read multiplexer and the ``apb_`` pins, which read them.
- Range FIFO. It is placed in the north-west band under the ``range_`` pins
  (north edge, x 361 to 385 um).
- Coincidence builder. Its slot for each plane lies next to that plane's
  logic: plane 0's north of the column, plane 3's in the south-west. Its
  event registers lie in the corridor beside the pair former, which reads
  them. It therefore spreads along the whole west side.
- Pair former. It is the largest unit, 22% of the cell area, and lies in the
  corridor over most of its height. It reads the event hits from the
  coincidence builder to its west and drives the pair registers into both
  lanes east of it, in the bank channel and below bank 2. The corridor lies
  between the two, and apart from the pass-through it had free rows.
- Score lanes and minimum. They are placed next to the pair former, below
  bank 2 and in the west end of the bank channel. The minimum's result goes
  into the binner's score FIFO, which is placed in the south band beside it.
- WEPL converter. Its table interface registers sit in the strip above the
  table at the table's pins. The lookup and interpolation logic lies east of
  the table in the north-east band, and its input registers and the
  table-load path from the CSR lie in the corridor.
- Binner. The read registers of all four banks and the accumulate loop are
  placed in the bank channel at the bank pins. The WEPL result FIFO and its
  pipeline registers follow the converter into the north-east band, and the
  score FIFO follows the minimum into the south band.
- Readout. It is placed in the east end of the bank channel, at the
  ``hist_`` pins (east edge, y 889 to 945 um).
- CSR and APB bridge. They are placed in the south band at the ``apb_`` pins
  (south edge, x 1,192 to 1,269 um). The configuration registers that other
  units read (the window and timeout, the lever of the pair former, the
  table address and data) are pulled into the corridor toward them.
- Pass-through. Stage 1 lies under the ``pt_in_`` pins and stage 2 above the
  ``pt_out_`` pins, at the two ends of the corridor, with the repair
  buffers of the wires between.
- Clock mux, resets, switch guard and age timer. They are placed in the
  south band at the ``clk_ts``, ``clk_osc``, ``pclk`` and reset pins (south
  edge, x 1,270 to 1,284 um).

Departures from the data flow
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The released layout departs from the arrangement planned before placement
in these places. It signs off as it is (flow-run19 with eco-run14: hi setup +0.491 ns
at the slow corner, no global-route overflow, no DRC errors), so these are
differences between plan and layout, not failures.

- Scorer. The plan put the scorer in the north band east of the table
  (about 1,150 x 460 um). That band is 6% used and holds the WEPL converter
  and the binner's WEPL result FIFO. The pair former lies in the corridor
  and the lanes and minimum in the south band and the bank channel, because
  no region holds the scorer and the placer minimizes wire length. The
  scorer's inputs come from the coincidence builder along the west side and
  its result goes to the score FIFO in the south band. The north-east band
  is near neither.
- South-east. The band below bank 3 is empty (0.4%). It has no pins, bank
  3's pins face north into the channel, and no unit connects to it.
- Result FIFOs. The two result FIFOs pop together, but the WEPL FIFO lies
  north of the bank field and the score FIFO south of it. The banks block
  Metal1 to Metal4 between them.
- FIFO channels. The plan expected two planes to fill a channel to about
  42%. The planes measure about 40,000 um2 each as placed, and the outer
  planes spill out of the column (above).
- Coincidence builder and WEPL converter. The plan put the coincidence
  builder at the west end of the north band and the converter in the strip
  above the table. The builder follows the planes along the whole west
  side, and the converter lies mostly east of the table.

At the 52.70% utilization of flow-run19, 1.93 mm2 of the free rows carry
no cells, and 0.88 mm2 of them (46%) lie in the north-east and south-east
bands. The corridor, the FIFO column and the bank channel stand at 56% to
62%, a little over the placer's target of 0.55 because of the cells added
after global placement.

Revision
^^^^^^^^

The released scripts stay as they are. A revision of the floorplan would
make the following changes. None of them has been run.

- Outline. The core cannot shrink. It was fixed at RTL freeze, and at 52%
  utilization about 48% of it stays free. A revision only decides where the
  free area lies.
- FIFO channels. Channels of at least 250 um would keep planes 0 and 3 in
  the column. Two planes at 80,000 um2 need 146,000 um2 of rows at the
  target density, which is 208 um of rows over the 703 um of a FIFO, plus
  the two 20 um pin halos. The column grows by about 95 um to about
  1,075 um and still fits the core's 1,803 um height. The read side of
  every plane would then stay at its FIFO pins.
- Scorer by the plan. A placement region for ``u_track_scorer`` over the
  north-east band restores the plan's data flow. The scorer's 259,000 um2
  would fill the band's 545,000 um2 of rows to about 54% with what lies
  there already, and the corridor would be freed. In exchange every event
  travels about 1.1 mm east from the coincidence builder, every score
  travels back to the score FIFO in the south band, and the pair registers,
  which fan out to every lane, move away from their source. A placement
  trial through global placement would measure the cost before the change
  is adopted.
- Scorer as placed. Alternatively the plan adopts the corridor and the south
  band as the scorer's place and moves the rest to fit. The table would move
  below bank 3 with its pins facing south, so that the converter and its
  WEPL FIFO use the south-east band beside the score FIFO, and the two
  result FIFOs stand together. The bank field would move up against the
  north edge, which leaves a south band about 968 um tall beside the
  corridor. The bank channel and the ``hist_`` pins would move north by
  about 484 um. The pin order changes with them, and the chip integration
  must take the new order. The CORE trunk, which ends at the core's centre
  in the bank channel, would need a new end point.

Power
-----

- Metal1 followpins run along every row.
- TopMetal1 straps run north-south, 2.2 um wide, with a pitch of 75.6 um for
  each net. Via stacks join them to every followpin they cross. These straps
  are the block's supply pins.
- Over every macro, Metal5 straps 2 um wide run east-west at a 20 um pitch.
  They connect to each Metal4 supply pin they cross (``VDD!`` and
  ``VDDARRAY!`` to VDD, ``VSS!`` to VSS) and to the TopMetal1 straps above.
- A TopMetal1 ring, 5 um wide, surrounds the core in the 17.5 um margin.

The static IR-drop limit is 3% per rail, 32 mV at 1.08 V. We estimate the
current from the typical-corner access energies in the SRAM Liberty files,
so the figures below are estimates. With the binner at the specified rate and
the readout draining at one word per cycle, the SRAMs take about 33 mW
(banks 25 mW, hit FIFOs 6.5 mW, table 1.2 mW). With an allowance of 20 mW for
the standard cells and the clock tree this is about 55 mW, or 46 mA at 1.2 V.
We size the grid for 60 mA, 14 mA/mm2 on average over the core.

- TopMetal1 (0.021 ohm/sq), fed only at the north and south ends: each strap
  carries 1.05 uA per um over 1,759 um, and the drop at its middle is
  1.05 uA/um x 0.0095 ohm/um x 1,759^2 / 8 = 3.9 mV.
- Metal1 followpins between straps 75.6 um apart, and the via stacks: under
  0.5 mV.
- Metal5 over a bank draining at 8.5 mA, between TopMetal1 straps 75.6 um
  apart: well under 1 mV.

The grid therefore holds the drop to a few millivolts and is sized by
routing, not by drop. The rest of the 32 mV covers local peaks and the
uncertainty of the estimate.

Timing budgets
--------------

Ports
~~~~~

Each external budget, with the setup uncertainty, leaves the block this much
of the period. Budgets are taken against the mean clock arrival at the
registers, and LO scales the CORE budgets with the period.

.. list-table::
   :header-rows: 1

   * - ports
     - path inside the block
     - HI
     - LO
   * - ``hitN_``
     - pin to input register
     - 10 - 4.5 - 0.3 = 5.2 ns
     - 20 - 9.0 - 0.5 = 10.5 ns
   * - ``range_``
     - pin to input register
     - 10 - 5.0 - 0.3 = 4.7 ns
     - 20 - 10.0 - 0.5 = 9.5 ns
   * - ``hist_``
     - pin to register, register to pin
     - 10 - 4.0 - 0.3 = 5.7 ns
     - 20 - 8.0 - 0.5 = 11.5 ns
   * - ``pt_in_``, ``pt_out_``
     - pin to stage 1, stage 2 to pin
     - 16 - 7.2 - 0.5 = 8.3 ns
     - same
   * - ``apb_``
     - pin to first register, last register to pin
     - 40 - 16 - 1 = 23 ns
     - same

``clk_pt`` enters on the north edge beside ``pt_in_``, so stage 1 sits on a
short branch and stage 2 at the end of a tree that runs the 1.8 mm down the
corridor. Its 8.3 ns include that insertion delay. Between the stages, 16 -
0.5 = 15.5 ns cover the 1.8 mm of buffered wire.

SRAM reads
~~~~~~~~~~

- The 1024-word macros (table and banks) have 7.30 ns clock to output at the
  slow corner, 7.67 ns with 5% OCV. In HI, 10 - 0.3 - 7.67 = 2.03 ns remain
  for the read register's setup (about 0.2 ns), the wire and skew. The
  register sits at the macro's pins, so about 1.6 ns remain before skew,
  which covers the 0.6 ns skew limit without useful skew.
- The FIFO macros have 5.26 ns, 5.52 ns with OCV, which leaves 4.2 ns.
- SRAM inputs need up to 0.85 ns of hold at the slow corner and 0.34 ns at
  the fast corner. Their address, data and enable inputs get delay cells,
  which are part of the 3,300 infrastructure cells.
- The bank loop's accumulate cycle has about 9 ns, after the flops' clock to
  output and setup, for the same-bin compare, the bypass select, the 28-bit
  add and saturation. It is the tightest logic loop, so the binner is
  written and timed first.

Crossings
~~~~~~~~~

- PCLK to CORE and back through the request/acknowledge handshake. The held
  address and data are qualified by the synchronized request.
- Resets through their synchronizers, and ``clk_sel_lo`` and the mux's own
  handshake through two-flop synchronizers.

Each crossing has ``set_max_delay -ignore_clock_latency`` of one destination
period and ``set_false_path -hold``, each with its reason beside it. No clock
groups are declared.

Clock tree
----------

Insertion delay from the block clock pin to every core flop and SRAM must be
2.7 ns or less at the slow corner with 5% OCV, in HI and in LO. The tree may
therefore be built to 2.7 / 1.05 = 2.57 ns before derate, and we plan it as
follows.

.. list-table::
   :header-rows: 1

   * - segment
     - delay (ns)
   * - pin to mux
     - 0.10
   * - glitch-free mux and test clock mux
     - 0.55
   * - TopMetal1 trunk to the bank channel
     - 0.35
   * - distribution, five levels of fanout 8
     - 0.90
   * - clock gate and leaf
     - 0.50
   * - built
     - 2.40
   * - with 5% OCV
     - 2.52

About 6,000 CORE sinks need five levels at fanout 8, since four levels give
only 4,096. The mux cells and the test clock mux are placed at the clock
pins, which sit side by side in the middle of the south edge, so the CLK_TS
and CLK_OSC routes into the mux differ by a few tens of microns. A strong
buffer beside the test mux drives the trunk about 900 um north on the upper
metals to the tree's root near the core's centre. The leaf level is a clock
gate clone or a buffer in front of at most four registers; above it the
flow builds three levels of fanout 8 by halving the leaves into groups of
equal size, with each driver at the centre of its loads. Every clock net
that drives no register routes on Metal4 to TopMetal1.

HI and LO share everything below the mux. Their difference at the interface
registers is the difference of the two short routes and gating legs, far
below the 0.3 ns allowed, and hold is closed on the same buffers for both
modes.

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with
the test enable tied to ``scan_en``. Each register group with a common
enable is gated: configuration, event buffer, pair store, lane operands and
binner write data.

Skew
~~~~

Skew is held to 0.6 ns over every sink of a mode's clock, in each mode, and
no useful skew is planned. In SHIFT each root's test clock mux takes
SCAN_CLK, and the roots' trees differ in depth: unpadded, the PCLK and
mux-flop roots reach their flops at about 1.3 to 1.6 ns, CORE at about 2.2
to 2.6 ns and CLK_PT, whose own tree spans the core's height, at about 3.0
ns. The scan input of each test clock mux is therefore padded with delay
cells (``sg13g2_dlygate4sd3_1``, about 0.6 ns each at the slow corner), so
that one SCAN_CLK tree can meet the limit and the functional trees are left
as they are: three cells for the PCLK root and for each side of the
glitch-free mux, one and an ``sg13g2_dlygate4sd1_1`` (about 0.2 ns) for CORE
and none for CLK_PT.

The plan first tapped these roots below the CORE trunk. That does not serve
the glitch-free mux's own flops, because CORE comes out of their enables:
the timer then sees a loop through the CORE test mux and cuts it there, and
CORE loses every sink. The taps for PCLK and CLK_PT alone would work, but
padding all four roots in the same way keeps the scan branches alike.

Release 1.1: counter clear
--------------------------

Release 1.1 adds ``COUNTER_CLEAR`` at 0x02C ("pct_evr ports and
registers", section Registers). Writing 1 to bit k clears counter k at the
edge at which the core performs the write, and the clear wins over a count
at that edge. The decode is one term on the held request word,
``perform_write`` for word 0x00B gating ``request_wdata[15:0]``, so the
change adds no register. Each counter's next state takes the clear ahead of
its count, and ``ID`` reads 0x50C7_E011.

The change is made as an ECO on the released database of release 1.0.1
(flow-run19 with its ECO eco-run14, commit 6b5b5fa), whose RTL, bench,
constraints and flow stay as they are. The database has no spare cells, so
this is an all-layer ECO:

- The RTL and bench changes are patches in ``eco/counter_clear``, applied to
  a copy under ``build/counter_clear``. The patched RTL is synthesized with
  the released settings, and that netlist is the ECO's reference for
  equivalence.
- ``flow/counter_clear_cones.py`` compares the two syntheses. The registers
  whose RTL the patch touches are the 256 counter bits and bit 4 of the read
  data, which takes ``ID``'s new value. For each of them whose logic
  differs, it walks the patched netlist back to registers, ports and
  macros, and lists the cells to copy. A patched net whose structure equals
  a released net that the database still holds by name is used as it is.
  Synthesis's buffers are left out, as the flow removes them before
  placement.
- ``flow/counter_clear.tcl`` copies those cells into the database, moves
  each changed register's input onto its new cone, sweeps the released
  cells that then drive nothing, places the new cells at the centre of their
  pins, and legalizes them with every released cell locked. It repairs
  slew, fanout, setup and hold on the new nets and on the released nets that
  gained or lost pins, and keeps every other released net as it is.
- ``flow/counter_clear_route.tcl`` repairs hold in shift and routes the nets
  whose pins changed.
- ``flow/counter_clear_extract.tcl`` extracts the routed ECO as
  ``flow/eco_extract.tcl`` extracts the released database, and
  ``flow/counter_clear_fix.tcl`` makes one repair round against that
  extraction: a buffer at each output of a changed net over its capacitance
  limit, setup repair on the changed nets with 0.1 ns of margin, hold repair
  on them, and hold repair on every net but the clock nets where the fast
  corner reads under 0.075 ns. Released cells keep their size and place; the
  nets whose pins changed are routed again. The first two sessions time the
  released nets that gained pins with their released wires, which hides
  their new loads; this round sees them.
- ``flow/counter_clear_antennas.tcl`` places diodes on the nets over the
  antenna ratio, routes them again and fills.

The cone measured before the first ECO run was 1,034 cells for 257
registers, with 150 released nets used again. The ECO's sign-off
configuration holds ports, pins, pin order, outline, placement and the
clock tree to the released database, and its goals on the frozen figures
come from that measurement (``signoff/pct_evr_counter_clear.toml``). The
fourth ECO run, cc-run4, is release 1.1's database: it added 1,138 cells
(the 1,034 copied, 72 repair buffers, 5 buffers of the repair round and 27
antenna diodes), swept 839 released logic cells and 3 diodes on their dead
nets, and routed 1,627 nets again (1,617, then 10 in the repair round);
sign-off counts 2,943 nets rerouted, the detailed router's moves of
neighbouring wires included. It gets SIGNOFF PASS
(``runs/counter-clear.rst``).

Release 1.2: power
------------------

Release 1.2 is 1.1's function at lower power. Ports, pins, pin order, the
outline and the macro places stay as released, so the block drops in where
1.1 sits.

Release 1.1 draws 41.8 mW on the workload at the typical corner in hi
(cc-run4, ``runs/power.rst``). The clock network takes 19.3 mW, and the
4,094 registers that are clocked in every cycle take another 16.6 mW of
internal power, nearly all of it on their clock pins. A flop clocked at
100 MHz costs about 6.0 uW with its share of leaf buffer, and a gated flop
whose enable is mostly off about a tenth of that. The SRAMs take 1.07 mW and
make no access that the function does not need, so they are left as they
are. Combinational logic takes 0.7 mW.

The target is 37.6 mW, a tenth below 1.1, at 3.0 cycles per history, so
that the saving is energy per history. We aim at 15 mW for the clock
network. Hold at the fast corner stays at +0.047 ns or better, shift skew at
0.55 ns or less, insertion within 2.7 ns and the hi/lo difference within
0.3 ns.

Changes and their estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each change names the line of the breakdown that it attacks. A group of N
flops at enable duty d, gated, saves N x 6.0 uW x (1 - d), less about 1 uW a
flop for gate clones at today's clone size.

============================================= ============================ ===========
Change                                        Breakdown line               Estimate mW
============================================= ============================ ===========
Gate the hit queues (4 x 98 flops, d 0.013)   Registers, ungated; leaves           2.0
Gate the range FIFO ring (354, d 0.067)       Registers, ungated; leaves           1.7
Gate the age marks (300, d 0.016)             Registers, ungated; leaves           1.5
Gate the result FIFOs (262, d 0.067)          Registers, ungated; leaves           1.2
Gate FIFO heads, readout fetch, score
minimum, binner intake (about 360)            Registers, ungated; leaves           1.6
Gate the event counters (192)                 Registers, ungated; leaves           0.9
Load pipeline registers on valid only         Registers, free-running        up to 5.6
Larger clock-gate clones and leaves           Clock gates; leaf buffers            2.0
============================================= ============================ ===========

- Register groups with a common enable are clock-gated through
  ``clock_gate``, with the test enable on ``scan_en`` as for the groups that
  1.0 already gated. Groups under about eight flops, and enables that are on
  in nearly every cycle (the readout's ``port_load`` while ``hist_ready`` is
  high), keep their multiplexer.
- A pipeline register that loads in every cycle, but whose content is read
  only while its valid is set, loads only when its valid input is set. This
  applies only where no port, status register or compare reads the data
  without its valid, so that what the ports and registers show stays exactly
  as in 1.1.
- Synchronizers, the clock mux, the reset synchronizers, the APB bridge's
  handshake flops and the pass-through stages are not gated. The
  pass-through would save 0.04 mW and would change what ``pt_out_data``
  shows while ``pt_out_valid`` is low.
- A gate's enable is high in every cycle in which 1.1's next state of any
  register in its group differs from its present state. Counters open on a
  count or a clear and test saturation inside the group, and valid flops
  stay outside their data groups, so that no gate can shut itself off for
  good.
- Each enable comes from a register or from shallow logic after one, and is
  defined from reset. Where 1.1 selected with a deep term (a FIFO head's
  ``pop``), the gate opens on a shallow superset and the deep term still
  drives the select inside the group.
- Register writes take their strobe from ``perform_write``, which is made
  of CORE flops that only ``rst_n`` resets and of the request word, which
  ``presetn`` does not reset. A ``presetn`` pulse therefore never moves a
  gate enable next to a CORE edge.
- The clock-gate clones (``flow/gate_clone.tcl``) and the ungated leaves
  (``flow/clock_leaves.tcl``) take up to eight sinks within 80 um, the
  kit's fanout limit, in place of four within 40 um. 1.1's 1,330 clones
  drive 1.8 flops each and cost 1.7 uW apiece. The leaf stage then carries
  more load, so its delay rises by about 0.05 ns at the slow corner, which
  the insertion budget (2.49 ns in 1.1 against 2.7 ns) and the tree's
  balancing absorb.

The first six lines add up to 8.7 mW by the formula, and with larger clones
the estimate is about 10.7 mW, which puts the block near 31 mW without
counting the pipeline registers. The ring and FIFO entries are gated per
entry, each at a fraction of the group's duty, which the estimate does not
credit.

Spare cells
~~~~~~~~~~~

1.2 carries spare cells for the metal-only ECOs that will follow it. There
are 36 clusters, each of twelve gates in about the proportions of the cells
that 1.1's ECO added (three ``nor2_1``, two ``nor3_1``, two ``inv_1``, one
each of ``a21oi_1``, ``nand2_1``, ``buf_2``, ``xnor2_1`` and ``nor2b_1``),
two ``sg13g2_antennanp`` diodes for the nets that such an ECO lengthens, and
four ``sg13g2_tielo`` cells, each tying at most eight of the cluster's
inputs. The 432 gates are 1.0% of 1.1's 44,806 placed standard cells and
1.4% of the 30,268 that sign-off counts as logic. 1.1's ECO added no
register, so the clusters hold none.

- The clusters are spread over the standard-cell area in proportion to the
  cell area that 1.1's routed database places in each tile of a 10 x 8 grid
  over the core, at the centre of that area (``scripts/spare_plan.tcl``,
  ``flow/spare_plan.txt``).
- ``flow/spares.tcl`` creates them before global placement, places each
  cluster in one stretch of the free row nearest its centre, clear of the
  macros' halos and of the cells already placed, and fixes them. Cells and
  tie nets are named ``spare_<cluster>_*`` and are dont_touch, so no repair
  step removes or moves them.
- They add 5,030 um2 of cells, 0.11 points of utilization.

Layout
~~~~~~

The flow variant ``lp`` (``flow/lp.mk``, ``make lp``) lays out ``rtl/``
with the settings of the 1.0.1 layout and ten differences, each from a run
(``runs/low-power.rst``, ``runs/release-1.3.rst``, ``runs/release-1.4.rst``,
``runs/release-1.6.rst``):

- The spare clusters are placed before global placement.
- CORE's ungated register leaves take up to eight sinks within 80 um.
  Clock-gate clones keep four flops within 40 um, as in 1.1, since clones
  of eight broke the 150 ps clock slew limit at the typical corner and
  clocked their flops 0.21 ns late. SRAM clock pins and the other roots
  keep leaves of four within 40 um.
- The CLK_TS and CLK_OSC roots' scan inputs take one ``sd1`` cell more, so
  that their first sinks no longer come ahead of CORE's in shift.
- Each driver of CORE's tree stands where its longest path down to a leaf
  is shortest, not at the mean of its loads (``CORE_TREE_CENTRE=reach``).
- After the long-wire repair of the clock-tree stage, CORE's tree is
  balanced (``flow/clock_balance.tcl``), timed with the platform's RC. The
  drivers and repeaters above the latest sink are sized up or moved while
  that brings the latest arrival down, and then every tree driver whose
  subtree arrives early gets delay cells ahead of its input, level by level,
  until every sink is within 0.45 ns of the latest by that estimate.
- After the ECO sessions, a repair round against the repaired database's
  own extraction repairs setup with 0.1 ns of margin and then hold with
  0.15 ns (``flow/lp_extract.tcl``, ``flow/lp_fix.tcl``). The nets that it
  routes again get up to two rounds of antenna diodes, as the ECO's own
  routes do.
- In the same round, tied SRAM pins share their tie cells: up to eight pins
  of one macro that take the same value, within 40 um along its pin edge,
  keep the middle group member's cell (``flow/tie_share.tcl``). The
  floorplan's one cell per pin came to 1,960 cells, 0.31 points of
  utilization, and 311 remain.
- Ahead of that round's timing repair, delay cells whose hold slack less
  their own delay still leaves 0.3 ns in hi, lo and shift are removed, at
  most one on any path (``flow/hold_trim.tcl``; lo's and shift's slack come
  from ``flow/lp_hold_slack.tcl``).
- Then every first-level driver of CORE's tree whose earliest sink arrives
  before 2.05 ns, by the round's extraction in hi at the slow corner, gets
  up to three ``buf_2`` cells ahead of its input (``flow/clock_pad.tcl``).
  The balance works on the platform's estimate, and lp-run10's routed tree
  came out 0.69 ns wide where the balance had estimated 0.49 ns.
- After that round the database is extracted again, and every data driver
  over its capacitance or slew limit by that extraction gets a ``buf_4`` at
  its pin, while the driver of a clock net with a pin over its limit becomes
  the next larger buffer (``flow/lp_electrical.tcl``). The ECO's own repair
  works on placement estimates, and lp-run16 left five long data routes and
  one SRAM clock pin over their limits.

The macro places, pins and power grid are 1.1's, since nothing in the power
breakdown argued for moving them.

The tree builder splits the leaves into groups by count, and over the
leaves of the gated RTL, 82% of which lie west of the core's centre, groups
of equal size cover very different areas. Without the balance, the FIFO
column's sinks arrived 0.80 ns (lp-run4) and 1.02 ns (lp-run6's placement)
after the readout's by the platform's estimate, and the routed lp-run4 read
0.757 ns of skew. With the balance and the repair round's pads,
lp-run15's repaired database read 2.426 ns of insertion delay in HI and
2.343 ns in LO, and 0.460, 0.460 and 0.517 ns of skew in HI, LO and shift.
On lp-run16's placement the balance estimated 1.998 to 2.719 ns, but the
routed tree, as lp-run17 repaired it, reads 3.017 ns in HI and 2.926 ns in
LO, and 0.763, 0.764 and 0.957 ns of skew, which miss the specification
(``signoff/pending``).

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

This document is the specification. Port and register behaviour that a
verification engineer needs is in ``interface.rst``.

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
     - hi, lo
     - CORE in HI, and the CLK_TS side of the clock mux
   * - CLK_OSC
     - port ``clk_osc``
     - 20 ns
     - 0.5 / 0.05 ns
     - hi, lo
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
     - hi, lo
     - APB side of the control bridge
   * - CLK_PT
     - port ``clk_pt``
     - 16 ns
     - 0.5 / 0.05 ns
     - hi, lo
     - the two pass-through stages
   * - SCAN_CLK
     - port ``scan_clk``
     - 40 ns
     - 1.0 / 0.05 ns
     - shift
     - every flop, through a test clock mux at each root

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
#. ``force_lo`` also clears ``enable_ts`` asynchronously, but only while
   ``clk_ts`` is low. If ``clk_ts`` is low at any moment after ``force_lo``,
   ``enable_ts`` is cleared then, and the AND gate output is already low, so
   no CORE edge results.
#. If ``clk_ts`` stays high, ``enable_ts`` is cleared unconditionally once
   the CLK_OSC side has seen ``clk_ts`` high and no CLK_TS falling edge (a
   toggle flop on the CLK_TS falling edge, synchronized) for 4 more CLK_OSC
   cycles. ``enable_ts`` high at that time means ``clk_ts`` has been high
   since ``force_lo`` was set, so the CORE high phase being ended is at
   least 80 ns long.
#. ``force_lo`` is held until HI is selected again.

This covers the two failing cases of the plan review: a restart within one
synchronizer delay of the forced disable, and a CLK_TS that restarts just
before the timeout and is sampled high by CLK_OSC at a constant phase.

Port hold around a switch
~~~~~~~~~~~~~~~~~~~~~~~~~

The neighbours mux the same clocks locally and synchronize ``clk_sel_lo``
themselves, so two muxes can stop CLK_TS one edge apart. A transfer across
that edge would be lost or duplicated. The block therefore holds its
CORE-domain ports around every switch:

- ``port_hold`` rises when the CORE-domain synchronized ``clk_sel_lo``
  differs from the mode in use, which is at least 3 CORE cycles before the
  old clock's last edge at the mux. It falls 32 CORE cycles after the first
  edge of the new clock.
- While ``port_hold`` is high, ``hist_valid`` is low and ``hitN_valid`` and
  ``range_valid`` are ignored.
- ``hist_valid`` is also forced low, combinationally, by ``switch_hold_osc``,
  a CLK_OSC-domain flop that is set within 3 CLK_OSC cycles of a change of
  ``clk_sel_lo`` and cleared 32 CLK_OSC cycles after the switch completes.
  This covers a dead CLK_TS, where the CORE-domain hold cannot act.
- Neighbours must apply the same window: no transfer is offered or taken
  from 2 CORE cycles after they see ``clk_sel_lo`` change until 32 cycles of
  the new clock after their own switch.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum assertion
     - what it clears
   * - ``rst_n``
     - CORE and the clock mux
     - 200 ns
     - every CORE register, the mux enables (both low, then the selected
       source is enabled after release), the table-loaded bit, the banks
       (by the clear that follows)
   * - ``presetn``
     - PCLK
     - 160 ns
     - the APB bridge, its request, tag and timeout state
   * - ``rst_pt_n``
     - CLK_PT
     - 64 ns
     - both pass-through stages (valid and data to 0)

Each reset is asserted asynchronously and released through a two-flop
synchronizer in each domain it reaches. The minimum lengths are four cycles
of the slowest clock the reset must clear (CLK_OSC for ``rst_n``, four
periods at 20 ns plus margin for the mux, which is clocked by both sources),
so every synchronizer, pipeline and handshake sees the reset on a clock edge.

What each reset alone does:

- ``rst_n`` alone: the core drops everything in flight, including FIFO
  contents and counters, clears all four banks (1,024 cycles) and shows the
  end of the clear in ``STATUS.clear_done``. The WEPL table is treated as
  lost: ``STATUS.table_loaded`` is cleared and no history is binned until
  software reloads the table and sets ``CTRL.table_loaded``. APB accesses
  during ``rst_n`` time out with PSLVERR. The pass-through is not affected.
- ``presetn`` alone: an APB access in progress is abandoned. A request
  already handed to the core may still be performed, and its acknowledge is
  discarded. The core is not affected.
- ``rst_pt_n`` alone: the pass-through outputs go low within one CLK_PT
  cycle of assertion, and the words in the two stages are lost. Nothing else
  is affected.

No port accepts a transfer while the logic behind it is in reset: hit and
range words are ignored while the core reset is asserted or not yet released
by its synchronizer, ``hist_valid`` is low, ``apb_pready`` is high with
PSLVERR only after the timeout, and ``pt_out_valid`` is low.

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
     - ``acc = (value << 4) + slope * energy[4:0]`` (21-bit signed), then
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

Age bound. Every 64 CORE cycles in HI and every 32 in LO (a mark interval
of 64 timestamp ticks) the write pointer is recorded in a ring of six marks.
A head word written before the mark recorded five intervals ago is dropped
and counted (16-bit saturating age count). So no word reaches the
coincidence builder once it is 384 ticks old, and none is dropped before it
is 320 ticks old. The range FIFO applies the same rule. With the specified
largest skew between a hit and its range word of 128 ticks, two words that
the builder compares are less than 512 ticks apart, so the modulo compare is
unambiguous.

Range FIFO
~~~~~~~~~~

A 16-entry flop FIFO for range words, with a 16-bit saturating overflow
count and the same age bound.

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
cycle. A closed event with at least
one hit on every plane is complete: it is passed to the two-entry event
buffer and its range word to the WEPL lookup. Otherwise it is counted as
incomplete and dropped. The range word is popped in both cases. Nothing is
built while ``CTRL.run``, ``STATUS.table_loaded`` or ``STATUS.clear_done`` is
low, or while ``port_hold`` is high.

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
is registered before the subtract. A new event can start forming while the
previous one is being scored.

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
same cycle, and the APB access takes the next free cycle.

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
cycles), then swaps the halves. A history belongs to the half that was active
when it left the binner's input FIFOs. The readout then starts draining the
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

Every stage averages under the budget of 4 cycles. The workload run offers
events at one every three core cycles, a third faster than the budget, and
measures the cycles per binned history between the 100th and the 100th from
the last history. A design that keeps up reads 3.0.

pct_evr ports and registers
===========================

pct_evr takes four hit streams and one range-detector stream, and sends
histograms out on one stream, all on CORE. CORE is CLK_TS in HI and CLK_OSC
in LO, and the neighbours clock the same ports from their own muxes of the
same two clocks. Control is an APB slave on PCLK, and a 129-bit bus passes
through on CLK_PT. The bit-exact word formats and arithmetic are given in
"pct_evr design plan", section Data formats.

Ports
-----

Every synchronous port is sampled or launched on the rising edge of its
clock. An external budget is the part of the period used outside the block,
taken against the mean clock arrival at the registers on both sides. LO
doubles the CORE budgets with the period. In ``shift`` every port has 16 ns.
Inputs are modelled as driven by ``sg13g2_buf_4`` and outputs as loading 20
fF. The minimum input delay is 0.1 ns and the minimum output delay 0.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 7 6 9 7 40 15

   * - name
     - dir
     - width
     - clock
     - edge
     - description
     - external budget (HI / LO)
   * - ``clk_ts``
     - in
     - 1
     -
     -
     - 100 MHz from the facility timing system, locked to the tracker tick.
       Source of CORE in HI. Can stop.
     -
   * - ``clk_osc``
     - in
     - 1
     -
     -
     - 50 MHz from the board oscillator, asynchronous to ``clk_ts``. Source
       of CORE in LO.
     -
   * - ``clk_sel_lo``
     - in
     - 1
     - async
     -
     - 1 selects LO. Synchronized inside.
     -
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Core and clock-mux reset, active low.
     -
   * - ``hitN_valid`` (N = 0 to 3)
     - in
     - 1
     - CORE
     - rising
     - A hit word for plane N is offered. Planes 0 and 1 are upstream of the
       patient, 2 and 3 downstream.
     - 4.5 ns / 9.0 ns
   * - ``hitN_data``
     - in
     - 32
     - CORE
     - rising
     - ``{timestamp[9:0], x[10:0], y[10:0]}``
     - 4.5 ns / 9.0 ns
   * - ``range_valid``
     - in
     - 1
     - CORE
     - rising
     - A range word is offered.
     - 5.0 ns / 10.0 ns
   * - ``range_data``
     - in
     - 25
     - CORE
     - rising
     - ``{timestamp[9:0], stage[2:0], energy[11:0]}``
     - 5.0 ns / 10.0 ns
   * - ``hist_valid``
     - out
     - 1
     - CORE
     - rising
     - A histogram word is offered.
     - 4.0 ns / 8.0 ns
   * - ``hist_ready``
     - in
     - 1
     - CORE
     - rising
     - The receiver takes the word.
     - 4.0 ns / 8.0 ns
   * - ``hist_last``
     - out
     - 1
     - CORE
     - rising
     - Marks the last word of a half.
     - 4.0 ns / 8.0 ns
   * - ``hist_data``
     - out
     - 64
     - CORE
     - rising
     - ``{count[15:0], wepl_sum[27:0], square_sum[19:0]}``
     - 4.0 ns / 8.0 ns
   * - ``pclk``
     - in
     - 1
     -
     -
     - 25 MHz APB clock, asynchronous.
     -
   * - ``presetn``
     - in
     - 1
     - async
     -
     - APB bridge reset, active low.
     -
   * - ``apb_paddr``
     - in
     - 12
     - PCLK
     - rising
     - Byte address. Bits 1 and 0 are ignored.
     - 16 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - PCLK
     - rising
     - APB controls.
     - 16 ns
   * - ``apb_pwdata``
     - in
     - 32
     - PCLK
     - rising
     - Write data.
     - 16 ns
   * - ``apb_prdata``
     - out
     - 32
     - PCLK
     - rising
     - Read data, valid while ``apb_pready`` is high.
     - 16 ns
   * - ``apb_pready``
     - out
     - 1
     - PCLK
     - rising
     - Ends the access phase.
     - 16 ns
   * - ``apb_pslverr``
     - out
     - 1
     - PCLK
     - rising
     - Error, only with ``apb_pready``.
     - 16 ns
   * - ``clk_pt``
     - in
     - 1
     -
     -
     - 62.5 MHz from the storage-link block, asynchronous.
     -
   * - ``rst_pt_n``
     - in
     - 1
     - async
     -
     - Pass-through reset, active low.
     -
   * - ``pt_in_valid``
     - in
     - 1
     - CLK_PT
     - rising
     - Storage-link valid from the range-detector receive block.
     - 7.2 ns
   * - ``pt_in_data``
     - in
     - 128
     - CLK_PT
     - rising
     - Storage-link data.
     - 7.2 ns
   * - ``pt_out_valid``
     - out
     - 1
     - CLK_PT
     - rising
     - ``pt_in_valid`` two CLK_PT cycles later.
     - 7.2 ns
   * - ``pt_out_data``
     - out
     - 128
     - CLK_PT
     - rising
     - ``pt_in_data`` two CLK_PT cycles later.
     - 7.2 ns
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - 25 MHz scan shift clock.
     -
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 clocks every flop from ``scan_clk``. Low in HI and LO.
     -
   * - ``scan_en``
     - in
     - 1
     - SCAN_CLK
     - rising
     - Shift enable. Also opens every clock gate. Low in HI and LO.
     - 16 ns in ``shift``
   * - ``scan_in``
     - in
     - 8
     - SCAN_CLK
     - rising
     - Chain inputs.
     - 16 ns in ``shift``, 40% of the period in HI and LO
   * - ``scan_out``
     - out
     - 8
     - SCAN_CLK
     - rising
     - Chain outputs. Low outside test mode.
     - 16 ns in ``shift``, 40% of the period in HI and LO

Hit and range ports
-------------------

- A word is taken at each CORE rising edge at which its valid is high. There
  is no back-pressure, and data are ignored while valid is low.
- A hit word is written into its plane's FIFO of 256 words. A word that finds
  the FIFO full is dropped and counted (counters 0 to 3).
- A range word is written into a FIFO of 48 words. Overflow is counted
  (counter 4). The FIFO does not overflow while the event builder runs with
  ``WINDOW`` at most 8, range words up to 112 ticks ahead of their hits
  (below) and at most one event every 4 cycles of the selected clock, also
  through a switch in either direction with the neighbours' latest windows
  (Clock switch).
- Words offered while ``rst_n`` is asserted, before the core has left reset,
  or while ``STATUS.port_hold`` is high are ignored and not counted.
- Words are also taken while the event builder is disabled (``CTRL.run`` or
  ``CTRL.table_loaded`` low, or the bank clear running). They wait in the
  FIFOs and are dropped by the age bound, which is counted (counters 5 to 9).
- The age bound drops a queued word between 320 and 384 ticks after it
  arrived, counted in CORE time. After a clock switch, a word taken in the
  first 121 CORE cycles in HI (105 in LO) after ``STATUS.port_hold`` falls
  counts as arrived 96 ticks before it was taken, but not before
  ``STATUS.port_hold`` rose, because a neighbour may have held it back
  (Clock switch). Such a word is dropped between 320 and 384 ticks after
  that time and at least 256 ticks after it was taken. This does not follow
  ``rst_n``.
- The upstream latency of a hit (arrival less timestamp) may differ from
  that of its range word by at most 112 ticks, the specification's limit.
  The latency that a neighbour's switch window adds to the words that it
  holds back comes on top of these 112 ticks. The derivation is in "pct_evr
  design plan", section Age bound.
- A hit may come ahead of its range word only while no clock switch comes
  within 512 ticks of it. Through a switch to LO at the full rate, a hit
  that comes ahead of its range word can be dropped by the age bound behind
  the builder's backlog ("pct_evr design plan", section Backlog after a
  switch).
- The range word of an open event is not dropped by the age bound. When it
  reaches the bound, the event takes no further hit and closes at the next
  cycle in which the builder is enabled, as on its timeout, and is counted
  as complete or incomplete. Each range word is counted once, in counter 4,
  9, 12 or 13.

Histogram port
--------------

- A word is transferred at a CORE rising edge at which ``hist_valid`` and
  ``hist_ready`` are both high.
- While ``hist_valid`` is high and no transfer has taken place,
  ``hist_data`` and ``hist_last`` hold. ``hist_valid`` falls without a
  transfer only when ``STATUS.port_hold`` rises or ``rst_n`` is asserted.
  After a port hold the same word is offered again.
- ``hist_ready`` may stay low for any time, and no word is lost. It is
  ignored during a port hold and while the core is in reset.
- After a taken projection change the old half is sent in bin order: angle
  bin 0 to 7, and in each, projection bin 0 to 255. A half is 2,048 words,
  and ``hist_last`` is high with the 2,048th. Each word is the bank word of
  its bin. The half is cleared behind the readout.
- ``hist_valid`` is low while the core is in reset, during the bank clear
  after reset, and during a port hold.

APB port
--------

The slave follows APB with wait states. Registers are 32 bits wide at word
addresses, and accesses are performed one at a time in the order they
arrive.

- In the access phase ``apb_pready`` stays low until the core has performed
  the access. The number of wait states depends on the CORE clock and on the
  synchronizers in both directions, so a testbench must accept any number
  below the timeout.
- ``apb_prdata`` is valid in the cycle in which ``apb_pready`` is high. It
  is 0 for writes and for accesses that end with PSLVERR.
- If no acknowledge has come by the 64th cycle of the access phase, that
  cycle ends the access with ``apb_pready`` and ``apb_pslverr`` high. Such an
  access may still be performed later. This happens while CORE is stopped
  (CLK_TS dead in HI) or held in reset for longer than the timeout.
- After a timeout, and until the core acknowledges the held request, every
  access ends in its first access-phase cycle with PSLVERR and is not
  performed.
- PSLVERR has no other cause. Unmapped addresses read 0 and ignore writes,
  and writes to read-only registers are ignored.
- An access in progress when the bridge leaves ``presetn`` is served as if
  it had started in the first cycle after the release.

``presetn`` reaches both ends of the handshake, so that no request that it
withdraws can be taken later:

- In the bridge it clears the request, the tag and the timeout state. The
  request word (address, write flag and write data) has no reset and holds
  until the next request.
- In the core it clears the request synchronizer at once, without a CORE
  edge, and releases it two or three CORE edges after the pin rises. A
  request that the core had seen but not taken when CORE stopped is
  therefore gone when CORE restarts.
- A core access that coincides with the assertion reads the steady request
  word, so it is the abandoned access, performed in full. A table access
  that the core had taken sees its request fall and ends without an
  acknowledge.
- The bridge raises no request until it has seen the acknowledge low. An
  acknowledge that is high when ``presetn`` comes therefore delays the next
  request until it falls. With CORE running that is within a few CORE
  cycles. An acknowledge held by a stopped CORE falls only after the
  restart (see Resets).

After the release the core takes only a request raised after it, and
acknowledges it with that request's tag and data.

The clear reaches the request synchronizer at any time, also next to a CORE
edge, and flops that sample the synchronized request at that edge may see
it on either side of the clear. The core's handshake is therefore built so
that every decision on the synchronized request changes exactly one flop.
It has no state register of its own:

- Idle is ``acknowledge`` and ``table_request`` both low. The tag, the read
  value, the write flag and the write data are loaded in every idle cycle,
  whatever the request. A take at CORE edge k raises either ``acknowledge``
  (a register access) or ``table_request`` (a ``TABLE_DATA`` access), chosen
  by the held address.
- A register access is performed at edge k+1, from the held request word.
  The bridge cannot change that word while the acknowledge is high. A read
  returns the value loaded at edge k, that is the register's value before
  that edge, and a write takes effect at edge k+1.
- While ``acknowledge`` is high it takes the value of the synchronized
  request at every edge. Nothing else reads the request in this state.
  After it falls it stays low for at least 8 CORE cycles.
- While ``table_request`` is high only the abandoned flag reads the request,
  until the cycle in which the table answers. In that cycle
  ``table_request`` falls whatever the request, and only ``acknowledge``
  reads it.

An edge that meets the clear thus leaves the core either where the old
value of the request leads or where the new one leads, and both are
ordinary states. A raised acknowledge falls at the next edge, because the
request stays cleared until two or three CORE edges after the release, and
a table access ends without an acknowledge when the table answers. The flop
that decides can go metastable, and it has one CORE cycle to settle before
any other flop reads it.

Pass-through
------------

A word at ``pt_in_valid`` and ``pt_in_data`` on CLK_PT rising edge k is
driven on ``pt_out_valid`` and ``pt_out_data`` after edge k+1, and the south
neighbour takes it at edge k+2. The latency is exactly two CLK_PT cycles, pin
to pin. Data pass whether valid is high or not, and there is no handshake.

Clock switch
------------

- ``clk_sel_lo`` may change at any time, at least 256 CLK_OSC cycles after
  its previous change. ``STATUS.mode_lo`` follows it when the port hold
  ends.
- Each switch completes within 16 CLK_OSC cycles, also when CLK_TS has
  stopped, and CORE shows no high or low phase under 4.5 ns.
- With both clocks running, ``STATUS.port_hold`` rises at the second or
  third CORE edge after ``clk_sel_lo`` changes at the pin, at least 3 CORE
  cycles before the old clock's last edge, and falls at the 10th edge of the
  new source. Words are taken from the 11th edge. With CLK_TS stopped it
  rises within 3 CORE cycles of the restart on CLK_OSC.
- The neighbours keep ``hitN_valid``, ``range_valid`` and ``hist_ready`` low
  from the second CORE edge after ``clk_sel_lo`` changes at the pin until 32
  cycles of the new clock after their own switch. Every word offered after
  that is taken. A word that reaches them from the start of their window
  until 64 cycles of the new clock after its end is offered at most 960 ns
  (HI to LO) or 640 ns (LO to HI) after it would have been without the
  window, and by those 64 cycles at the latest. Every later word is offered
  without delay.
- From the change of ``clk_sel_lo`` on, events reach the ports at most at
  the rate of the new mode, one every 4 cycles of the new clock. Words of
  events that left the detectors at the HI rate and reach the ports after a
  switch to LO can overflow the range FIFO.
- The timeout of an open event does not run from the rise of
  ``STATUS.port_hold`` until 63 cycles of the new clock in HI (47 in LO)
  after it falls. With both clocks running it runs again from the 74th
  edge of the new source in HI and the 58th in LO, after the latest end of
  any neighbour's window. Words are taken meanwhile, so an event open at a
  switch completes when its last hit comes right after a late neighbour's
  window.
- An APB access during a switch waits and completes normally. Only a dead
  CLK_TS with HI selected makes it time out.

Resets
------

Each reset is asserted asynchronously and released inside the block at the
second or third rising edge of the domain's clock after the pin rises. A
transfer at any later edge is taken. All resets may be asserted together or
in any order.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - reset
     - minimum
     - what it does alone
     - first transfer after release
   * - ``rst_n``
     - 200 ns
     - Stops CORE while asserted. Drops every queued word and event, clears
       every register and counter, clears all four banks (1,024 CORE cycles,
       then ``STATUS.clear_done``), and clears ``CTRL.table_loaded``. No
       history is binned until software has reloaded the table and set
       ``CTRL.table_loaded``. A half being read out is lost without
       ``hist_last``. Outstanding APB accesses wait (see below).
     - CORE restarts within 12 cycles of the selected source. Hit and range
       words are taken from the 20th to the 21st rising edge of CLK_TS after
       ``rst_n`` rises in HI, and from the 22nd to the 23rd of CLK_OSC in
       LO. Registers can be accessed as soon as the core leaves reset, also
       during the bank clear.
   * - ``presetn``
     - 160 ns
     - Abandons an APB access in progress, with CORE running or stopped.
       Clears the bridge and the core's request synchronizer (see APB
       port). A request that the core had already taken may still be
       performed, and its acknowledge is discarded. The registers are not
       affected.
     - The bridge waits for any acknowledge of the abandoned request to
       fall, then serves the next access, which returns its own data.
       While CORE is stopped that access ends with PSLVERR at the timeout.
       If the acknowledge was low when CORE stopped, the bridge holds the
       request and the core performs the access once CORE restarts. If
       CORE stopped while the acknowledge was high, no request is raised
       and the access is never performed. Every later access then ends
       with PSLVERR until the acknowledge has fallen after the restart,
       and software repeats the access.
   * - ``rst_pt_n``
     - 64 ns
     - Takes ``pt_out_valid`` and ``pt_out_data`` low at once. The two words
       in flight are lost. Nothing else is affected.
     - Words at the first three CLK_PT edges after the pin rises may be
       lost. From the fourth edge on every word passes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Lookup and APB table access in the same cycle
     - The lookup goes first, and the APB access takes the next cycle
       without a lookup, at most 16 CORE cycles later.
   * - APB table write while lookups run
     - A lookup issued after the write cycle reads the new word, one issued
       before or in the same cycle the old word. To avoid histories built
       from two tables, software reloads only while
       ``STATUS.pipeline_idle`` is high and no traffic arrives.
   * - ``TABLE_DATA`` access
     - Reads or writes ``table[TABLE_ADDR]``, then adds 1 to ``TABLE_ADDR``
       (1023 wraps to 0). After an access that ended with PSLVERR the
       address is unknown and software writes ``TABLE_ADDR`` again.
   * - Projection change and histories in flight
     - A history belongs to the half that was active when it left the
       binner's input FIFOs. Histories before the swap are all in the
       drained half, because the readout starts after their last
       write-back. Later ones go to the new half.
   * - Projection change while the idle half is not drained
     - Refused, with ``ERROR.change_refused`` set. This covers a change
       during the readout, before ``STATUS.clear_done``, and a second change
       while the first is pending or its readout runs. ``STATUS.idle_drained``
       falls when the halves swap, at most 4 cycles after a change is taken.
       For this purpose the readout ends when its last word has been read
       from the banks and cleared. Up to two words may then still wait at
       the port, and a change taken then sends the next half after the
       ``hist_last`` word of this one.
   * - Readout and binner
     - They always use different halves, so the order is free.
   * - Write of 1 to ``ERROR.change_refused`` in the cycle in which a
       change is refused
     - The bit stays set.
   * - Counter at 0xFFFF
     - It stays at 0xFFFF until ``rst_n`` or a ``COUNTER_CLEAR`` write with
       its bit set. Reading does not clear it.
   * - Counter read in the cycle in which it counts
     - The read returns the value before the increment.
   * - ``COUNTER_CLEAR`` write with bit k set
     - Counter k is 0 after the CORE edge at which the core performs the
       write, and counts again from the next edge. Counters whose bits are
       0 are not affected, and bits 16 to 31 are ignored.
   * - ``COUNTER_CLEAR`` clears counter k at the edge at which counter k
       counts
     - The clear wins. The counter is 0 after that edge, and the words or
       events counted at that edge are not counted.
   * - ``COUNTER_CLEAR`` clears a counter at 0xFFFF
     - The counter is 0 after the edge and saturates again only after
       65,535 more counts.
   * - Read of counter k in the cycle of its clear
     - Cannot occur, since accesses are performed one at a time. A read that
       completes without PSLVERR after a ``COUNTER_CLEAR`` write that
       completed without PSLVERR returns only what was counted after the
       clear edge. A read completed before that write returns the count
       before the clear. For a write that was abandoned or ended with
       PSLVERR, the two rows below say whether and when the clear is
       performed.
   * - ``COUNTER_CLEAR`` write abandoned by ``presetn``
     - As for any abandoned access, the clear may have been performed, or
       may still be performed once, if the core had taken the write.
       Software that needs the counters cleared writes ``COUNTER_CLEAR``
       again after the release. A second clear only loses the counts made
       between the two.
   * - ``COUNTER_CLEAR`` write that ends with PSLVERR
     - A write that timed out while CORE was stopped may still be performed
       once CORE restarts, by the timeout rule, and one that ended in its
       first cycle after a timeout is never performed. Software writes it
       again once an access has completed without PSLVERR.
   * - ``COUNTER_CLEAR`` between runs
     - Words still in the hit and range FIFOs are counted after a clear, by
       the age bound (counters 5 to 9) or by the builder and the stages
       after it (counters 10 to 15), and ``STATUS.pipeline_idle`` does not
       cover those FIFOs. To start a run from 0, software stops the
       traffic, keeps ``CTRL.run`` and ``CTRL.table_loaded`` set, waits 384
       ticks after the last word and then until ``STATUS.pipeline_idle`` is
       high, and writes ``COUNTER_CLEAR``. No counter then changes until new
       words arrive.
   * - Write to ``WINDOW``, ``TIMEOUT``, ``CUT`` or ``LEVER`` while events
       are in flight
     - The new value applies from the next CORE cycle, so one event may see
       both. Software changes them while ``STATUS.pipeline_idle`` is high and
       no traffic arrives.
   * - ``CTRL.run`` or ``CTRL.table_loaded`` cleared during an event
     - The builder pops nothing more, and the open event is held, with its
       timeout stopped, until both bits are set again (and, around a clock
       switch, until the timeout runs again as under Clock switch).
       ``STATUS.pipeline_idle`` stays low meanwhile. Histories already past
       the builder are binned or rejected as usual.
   * - APB access outstanding when ``presetn`` is asserted, with CORE
       running or stopped
     - It is abandoned. It may have been performed, or may still be
       performed if the core had taken it, and its acknowledge completes no
       later access. An access made while CORE is still stopped ends with
       PSLVERR, and is performed after the restart only if the acknowledge
       was low when CORE stopped (see Resets). The first access after CORE
       restarts returns its own data, or ends with PSLVERR by the timeout
       rule.
   * - APB access outstanding when ``rst_n`` is asserted
     - It is performed once the core leaves reset, on the reset state of the
       registers, and may have been performed before the reset as well. It
       ends normally, or with PSLVERR if the core stays in reset past the
       timeout. An access is outstanding until ``apb_pready`` is high. One
       whose ``apb_pready`` is already high when ``rst_n`` is asserted ends
       at that PCLK edge, and the reset then clears its effect as it clears
       that of any earlier access.
   * - Hit, range or histogram transfer at ``rst_n``
     - Ignored or abandoned, as in the reset table.
   * - Clock switch and port transfers
     - No transfer during ``STATUS.port_hold``, as above.
   * - Counters during ``STATUS.port_hold``
     - No word is taken and the builder pops nothing, as while ``CTRL.run``
       is low, so counters 0 to 4 and 10 to 13 do not count after the first
       edge of the hold. The age bound and the stages after the builder keep
       running, so counters 5 to 9, 14 and 15 can count, also right after a
       ``COUNTER_CLEAR`` performed in the hold. Nothing counts while CORE has
       no edges during the switch.
   * - ``rst_pt_n`` and any other port
     - Independent.

Registers
---------

Every register lives in the CORE domain and is reset by ``rst_n``.
``presetn`` resets none of them. Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50C7_E011
     - [31:0] block identifier, see below
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``run``, [1] ``table_loaded``
   * - 0x008
     - ``WINDOW``
     - RW
     - 4
     - [9:0] coincidence window W, in ticks. The age bound keeps every
       word for its partner with W and the builder's backlog up to 199
       ticks, up to 103 ticks for a word that a neighbour's window keeps
       from its partner, and up to 39 ticks for a word taken after a switch
       whose partner a neighbour holds back. At the full rate and lead, the
       range FIFO and the age bound keep every word with W up to 8, also
       through a switch in either direction with the neighbours' latest
       windows and delays (Hit and range ports)
   * - 0x00C
     - ``TIMEOUT``
     - RW
     - 32
     - [7:0] event timeout, in CORE cycles. 0 acts as 1. With the builder
       idle, an event takes hits offered up to ``TIMEOUT`` - 4 CORE cycles
       after its range word, not counting the cycles around a clock switch
       in which its timeout is stopped (Clock switch), or until its range
       word reaches the age bound if that comes first, so ``TIMEOUT`` must
       be at least the largest lead of a range word over its hits plus W,
       in CORE cycles, plus 4 (116 + W in HI and 60 + W / 2 in LO for 112
       ticks, rounded up). A run that
       switches between HI and LO under traffic needs the HI value. The
       reset value covers 28 ticks in HI and 56 in LO.
   * - 0x010
     - ``CUT``
     - RW
     - 0x1FF_FFFF
     - [24:0] largest accepted chi-square
   * - 0x014
     - ``LEVER``
     - RW
     - 0x0100_0100
     - [11:0] ``lever_front``, [27:16] ``lever_rear``, unsigned, 8 fraction
       bits
   * - 0x018
     - ``STATUS``
     - RO
     - see below
     - status bits, see below
   * - 0x01C
     - ``PROJ_CMD``
     - WO
     -
     - [0] ``change``: writing 1 requests a projection change. Reads 0.
   * - 0x020
     - ``ERROR``
     - RW1C
     - 0
     - [0] ``change_refused``, sticky. Writing 1 clears it.
   * - 0x024
     - ``TABLE_ADDR``
     - RW
     - 0
     - [9:0] table address
   * - 0x028
     - ``TABLE_DATA``
     - RW
     -
     - [31:0] table word ``{value[15:0], slope[15:0]}`` at ``TABLE_ADDR``,
       which then increments. The contents after ``rst_n`` are undefined.
   * - 0x02C
     - ``COUNTER_CLEAR``
     - WO
     -
     - [15:0]: writing 1 to bit k clears counter k, and a bit written 0
       leaves its counter alone. Reads 0.
   * - 0x040 + 4k
     - counter k (0 to 16)
     - RO
     - 0
     - [15:0] saturating count, see below

``ID`` identifies the register map, not the release. Releases 1.0 and
1.0.1 read 0x50C7_E001 and have no ``COUNTER_CLEAR``, so there 0x02C is
unmapped, reads 0 and ignores writes. Releases 1.1, 1.2 and 1.3 read
0x50C7_E011 and have ``COUNTER_CLEAR``. Software uses ``COUNTER_CLEAR`` only
when ``ID`` reads 0x50C7_E011.

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 18 52 22

   * - bit
     - name
     - meaning
     - after ``rst_n``
   * - 0
     - ``clear_done``
     - The bank clear after reset has finished.
     - 0, then 1 after 1,024 cycles
   * - 1
     - ``pipeline_idle``
     - No event open, all credits back, binner input FIFOs and bank loop
       empty.
     - 1
   * - 2
     - ``active_half``
     - Half being filled, 0 = A (banks 0 and 1), 1 = B (banks 2 and 3).
     - 0
   * - 3
     - ``idle_drained``
     - The idle half has been read out and cleared. A change is taken only
       while this bit is set. It rises once the last word has been read from
       the banks and cleared, when up to two words may still wait at the
       port. They are sent ahead of the next half.
     - 0, then 1 with ``clear_done``
   * - 4
     - ``readout_busy``
     - The readout is draining the idle half.
     - 0
   * - 5
     - ``table_loaded``
     - Mirror of ``CTRL.table_loaded``.
     - 0
   * - 6
     - ``mode_lo``
     - The block runs in LO. Follows ``clk_sel_lo`` when the port hold ends.
     - 0, then the selected mode
   * - 7
     - ``port_hold``
     - The CORE ports are held for a clock switch or after reset.
     - 1, then 0 when the port hold after reset ends

.. list-table:: Counters (16 bits, saturating, cleared by ``rst_n`` and ``COUNTER_CLEAR``)
   :header-rows: 1
   :widths: 10 12 78

   * - k
     - address
     - counts
   * - 0 to 3
     - 0x040 to 0x04C
     - hit words of plane 0 to 3 dropped because the FIFO was full
   * - 4
     - 0x050
     - range words dropped because the FIFO was full
   * - 5 to 8
     - 0x054 to 0x060
     - hit words of plane 0 to 3 dropped by the age bound
   * - 9
     - 0x064
     - range words dropped by the age bound
   * - 10
     - 0x068
     - stray hits, older than the window of the open event
   * - 11
     - 0x06C
     - extra hits, beyond three on a plane in one event
   * - 12
     - 0x070
     - incomplete events, without a hit on some plane
   * - 13
     - 0x074
     - complete events, passed on to scoring
   * - 14
     - 0x078
     - histories binned
   * - 15
     - 0x07C
     - histories rejected by the cut
   * - 16
     - 0x080
     - reserved, reads 0

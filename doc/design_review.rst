pct_evr design review
=====================

The plan was reviewed against the requirements by reading, in three passes:
ordinary operation, then limits, errors and mode changes, then the budgets.
Each pass worked concrete cases through the plan, recomputed its budgets and
kept only faults that it could show with a failing case (R1 to R11). A
second pass over the fixed plan found four more (S1 to S4). The change after
the RTL freeze that lets ``presetn`` come while CORE is stopped (commit
155159c) had the same kind of review, by reading and scratch simulation,
which found T1 and T2. The plan, "pct_evr
design plan", has been fixed for every case below.

The covering runs are those of the top-level testbench (``workload``,
``lo``, ``resets``, ``change``, ``clear``, ``age``, ``apb``,
``passthrough``, ``edges``, ``switch``) and the project's scripts for
insertion delay, skew, the floorplan check and the switch simulation. The
testbench runs pass at commit e26c4e9. The switch simulation runs on the
clock mux RTL (``make switch-sim``) and the floorplan check on the placed
trial database. The first full pass (``runs/first-pass.rst``) adds the
clock-tree runs (``runs/clock-tree.rst``), the global routes
(``runs/congestion.rst``), the insertion-delay and skew script
(``scripts/clock_report.tcl``) and the switch simulation on a netlist with
the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Events offered at one per 4 cycles read 4.006 cycles per history for a
       design that keeps up (N = 4,000, 32-cycle timeout), because the first
       event meets an empty pipeline and the last closes on the timeout.
     - high
     - Offer the mix at one event per 3 cycles, measure from the 100th to the
       100th-from-last binned history, add uncounted trailing events, fail on
       any loss.
     - ``workload`` run and its ``FIGURE cycles_per_history``
     - passes (e26c4e9)
   * - R2
     - History H1 reads A.even[x] in cycle n and writes in n+3. A change
       taken in n+1 starts the drain of half A, which collides with H1's
       write-back, and H2 (first of half B, same bin) is bypassed H1's sum.
     - high
     - Each history carries its half, the bypass compare includes it, the
       change is applied with the bank loop empty, the drain starts after the
       last write-back, and ``STATUS.pipeline_idle`` is added.
     - ``change`` run, with a change in each cycle of an in-flight
       read-modify-write, same bin before and after
     - passes (e26c4e9)
   * - R3
     - After power-up the active half has never been drained, so projection
       0 accumulates onto random words and saturated fields stay saturated.
     - medium
     - After ``rst_n`` the binner clears all four banks (1,024 cycles), marks
       both halves drained and sets ``STATUS.clear_done``.
     - ``clear`` run (``rst_n`` in mid-run, then no binning before the
       table is loaded), ``resets`` run with ``rst_n`` alone in mid-run, and
       netlist runs from random and all-ones memory
     - passes (e26c4e9), netlist starts planned
   * - R4
     - In a LO cosmic run an unmatched plane-0 hit at t = 100 reads +324
       ticks against an event at 800, blocks the real hit behind it and loses
       the event. In HI a backlog over about 141 entries does the same.
     - high
     - Marks on the FIFO write pointers drop queued words before 384 ticks
       and count them. The specification limits the latency difference
       between hits and range words.
     - ``age`` run (sparse events and stray hits over several wraps, backlog
       past the bound), ``lo`` run
     - passes (e26c4e9)
   * - R5
     - A write issued just before the core leaves reset times out, is then
       performed, and its late acknowledge completes the next read with
       stale data. Every later read returns the previous access's data.
     - medium
     - A request tag returns with the acknowledge, and a mismatch is
       discarded. An access that ended with PSLVERR may have taken effect.
     - ``apb`` run, accesses in each PCLK cycle around the release of
       ``rst_n`` and around a switch
     - passes (e26c4e9)
   * - R6
     - CLK_TS stops low in HI, the CLK_OSC timeout fires at t_f and CLK_TS
       restarts 3 ns before t_f with the enable set. CORE rises and is cut
       at t_f, a 3 ns phase.
     - medium
     - The forced disable acts only while CLK_TS is low, or after CLK_TS has
       been high for the whole timeout. The decision between a CLK_TS rise
       and the disable is taken by a NAND latch at the gate ("pct_evr design
       plan", section Glitch-free clock mux).
     - switch simulation, stops at both levels and a restart within one
       synchronizer delay of t_f; ``make mux-race`` and ``make
       mux-race-test``
     - RTL passes (``make switch-sim``, 8eac3b7). ``make mux-race`` passes
       on the NAND latch (604 trials, 5.000 ns), and fails on the earlier
       clear (26 runts, 0.150 ns). flow-run10's routed netlist, with the
       earlier clear, failed at the slow corner with a 0.34 ns high phase
       (``runs/switch-netlist.rst``). With the NAND latch, the routed
       netlist of flow-run19's ECO database (eco-run14, commit 6b5b5fa,
       ``make switch-sim-netlist``, cell and wire delays) passes at the
       slow and the fast corner: no CORE phase under 4.970 ns, every
       switch within 12.95 CLK_OSC cycles, six runs.
   * - R7
     - CLK_TS passed a root test mux, AND, OR and a second test mux (0.77 ns
       against 0.5 ns budgeted). The tree came to 2.87 ns, 3.01 ns with OCV,
       against 2.7 ns.
     - high
     - The gating cells take the raw pad clocks, one test mux follows the
       mux, the trunk and the tree's upper levels route on Metal4 to
       TopMetal1, and the tree is planned at 2.4 ns (2.52 ns with OCV, 2.57
       ns at most) with five levels of fanout 8.
     - insertion-delay script on the routed database, ``hi`` and ``lo``,
       slow corner with OCV
     - passes: 2.468 ns (hi) and 2.381 ns (lo) on flow-run19 with
       eco-run14 (commit 6b5b5fa, ``make check-clocks``), with CORE's tree of
       fanout eight built by the flow (``runs/clock-tree.rst``); three trees
       before it missed, the last at 3.267 ns and 3.177 ns (flow-run16 with
       eco-run11, commit 2a37e04)
   * - R8
     - In SHIFT the CORE registers see about 2.3 ns of insertion, PCLK 0.9
       ns and the mux flops 0.35 ns, 1.95 ns of skew against 0.6 ns. In HI a
       0.6 ns useful-skew allowance with OCV reads 0.73 ns.
     - medium
     - The scan clock for the other roots is padded with delay cells in the
       scan branches alone (a tap below the CORE trunk makes a timing loop
       through the clock mux's own flops). No useful skew is planned.
     - skew script over every sink of each mode's clock, ``hi``, ``lo`` and
       ``shift``
     - passes: 0.457 ns in hi, 0.403 ns in lo and 0.551 ns in shift on
       flow-run19 with eco-run14 (commit 6b5b5fa, ``make check-clocks``),
       with one leaf stage under every register and CORE's scan input
       padded as well (``runs/clock-tree.rst``); flow-run10 had 1.034 ns
   * - R9
     - An 80 um FIFO channel less two 20 um halos leaves 26,570 um2 for about
       23,000 um2 of cells (87%) under some 750 macro pins. The 100 um bank
       channel comes to about 75%.
     - high
     - FIFO channels of at least 120 um and a bank channel of at least 160
       um, macro to macro. The first global routes showed 120 um too small
       for the measured ingest logic, so the channels are 200 um.
     - floorplan check in CI, congestion map at global route
     - floorplan check passes; global route without overflow in flow-run3,
       flow-run4 and flow-run7 (``runs/congestion.rst``); flow-run10
       routed in detail with 0 violations at pass 8 once Metal4 was
       blocked over the SRAMs (``runs/routing.rst``)
   * - R10
     - FIFO, a 150 um corridor, two banks and their halos need 2,482 to
       2,502 um against a 2,463 um core.
     - medium
     - Corridor of at least 80 um, 10 um halos on edges without pins, banks
       10 um apart: 2,382 um, which fits while the standard cells take at
       least 0.526 mm2. Below that the pass-through crosses the bank field.
     - outline derivation at the first synthesis, floorplan check
     - outline fixed at RTL freeze, corridor 222 um (flow-run4); on
       flow-run19's ECO database (eco-run14, commit 6b5b5fa, ``make
       check-outline``) the die is 2,567.04 x 1,833.30 um (1.400:1) and
       utilization 52.70%, within 2 points of 52%; flow-run10 had
       54.07%
   * - R11
     - Scan-enable and reset trees, about 850 clock buffers, hold cells on
       SRAM inputs and ties take about 3,300 of the 31,000 placed cells,
       which the logic estimate did not count.
     - medium
     - ``SCORE_LANES`` is set against the placed count.
     - cell count at placement of the first trial netlist, in the run table
     - done: two lanes (trial-lanes2). flow-run19's ECO database
       (eco-run14, commit 6b5b5fa) places 44,823 cells, 30,350 of them logic
       cells by sign-off's count; the plan (section Outline) gives the
       measured size by unit and by kind
   * - S1
     - The neighbours' muxes can stop CLK_TS one edge apart from this
       block's, so a switch under traffic duplicates or loses words at the
       CORE ports.
     - high
     - Port hold around a switch, on both sides of each port ("pct_evr
       design plan", section Port hold around a switch).
     - ``switch`` run
     - passes (e26c4e9)
   * - S2
     - ``rst_n`` in mid-traffic cuts a pulse at the table's SRAM clock while
       its address changes, and can silently corrupt the WEPL table.
     - high
     - ``rst_n`` clears ``table_loaded``. No history is binned until
       software reloads the table and sets ``CTRL.table_loaded``.
     - ``resets`` and ``clear`` runs, which check that
       ``STATUS.table_loaded`` is cleared and that nothing is binned until
       it is set
     - passes (e26c4e9)
   * - S3
     - After an APB timeout the next access overwrites the request data that
       CORE may still sample.
     - medium
     - The bridge keeps request, tag and data until they are acknowledged,
       and answers every access meanwhile with PSLVERR.
     - ``apb`` run
     - passes (e26c4e9)
   * - S4
     - The forced CLK_TS disable can still put a short pulse on CORE,
       because CLK_OSC samples a restarted CLK_TS at a constant phase.
     - medium
     - Forced disable in five steps ("pct_evr design plan", section
       Glitch-free clock mux, steps 1 to 5).
     - switch simulation, with restarts at several phases of CLK_TS around
       ``force_lo``
     - RTL passes (``make switch-sim``, 8eac3b7), and ``make mux-race``
       passes with restarts from low, from high and running. On
       flow-run10's routed netlist, with the earlier clear, the restarts
       from high passed at both corners and the runs failed on the window
       of R6. The routed netlist has not been simulated with the NAND
       latch.
   * - T1
     - ``presetn`` falls 0.23 ns before a CORE edge while the core holds an
       ID read. The asynchronous clear of ``request_sync`` reaches the state
       register's input before the acknowledge flop's, so the core is left
       idle with its acknowledge high, no request is raised again, and
       every access ends with PSLVERR until ``rst_n``. The take and
       table-done edges fail the same way.
     - high
     - ``csr`` keeps no state register. Hold is ``acknowledge`` and table
       wait is ``table_request``, and every decision on ``request_sync``
       changes one flop ("pct_evr ports and registers", section APB port).
     - ``make csr-race`` (synthesized ``csr``, unit gate delays, ``presetn``
       swept across four kinds of CORE edge) and ``make csr-race-test``
     - passes (ea08a3b): 1,037 trials, no lockup; the earlier ``csr``
       locks up in 69
   * - T2
     - CORE stops while the core holds an acknowledge, ``presetn`` is
       pulsed for 160 ns, and a CUT write made while CORE is still stopped
       ends with PSLVERR and is never performed, while the reset table said
       it would be performed after the restart.
     - medium
     - The documents state both outcomes. The access is performed after
       the restart only if the acknowledge was low when CORE stopped, and
       software otherwise repeats it.
     - none yet; ``test=presetn_stopped`` writes nothing while CORE is
       stopped
     - documents fixed (b02f4fe), not tested

COUNTER_CLEAR interface, release 1.1
------------------------------------

The interface text for ``COUNTER_CLEAR`` ("pct_evr ports and registers",
sections Where requests meet and Registers) was reviewed before the RTL
change, by reading it against the requirements only. The review worked the
clear through a count at the same edge, the 0xFFFF saturation, reads around
the clear, back-to-back clears, the clock switch and port hold, ``rst_n``
and ``presetn`` alone at each phase of the handshake, PSLVERR by timeout and
after a timeout, and test mode. It found the four faults below, and the
text was fixed for each. Writing the bench cases raised two more questions
that the text leaves open and that are not yet answered there: what a
clock switch or a CLK_TS stop inside the 384-tick wait of C1 does, and
where the port hold starts relative to a change of ``clk_sel_lo``. The
bench runs C1 in HI without a switch, and checks ``STATUS`` before it
writes the clear of C2. The bench cases are in the ``counter_clear`` phase
of the patched bench (``eco/counter_clear/tb.patch``), which runs after
``passthrough`` in the same simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - Software stops traffic, clears ``CTRL.run``, sees
       ``STATUS.pipeline_idle`` and clears every counter. Hit words still
       queued are dropped by the age bound 320 to 384 ticks later and
       counted in counters 5 to 8, so the next calibration run starts with
       counts of the last one.
     - high
     - New row "COUNTER_CLEAR between runs": stop the traffic, keep
       ``CTRL.run`` and ``CTRL.table_loaded`` set, wait 384 ticks and then
       for ``STATUS.pipeline_idle``, then clear.
     - ``counter_clear`` phases "counter clear between runs" and "counter clear
       with words queued"
     - passes (bench of sign-off run cc-run3)
   * - C2
     - A clear written during a clock switch is performed in the port
       hold. The text said only that port words are not counted in the
       hold, so a bench could expect every counter at 0 when the hold ends,
       while the age bound and the stages after the builder keep counting.
     - medium
     - New row "Counters during STATUS.port_hold": counters 0 to 4 and 10
       to 13 stop after the first edge of the hold, counters 5 to 9, 14 and
       15 can count.
     - ``counter_clear`` phase "counter clear in a port hold"
     - passes (bench of sign-off run cc-run3)
   * - C3
     - With CLK_TS dead, a clear that ends with PSLVERR in its first cycle
       is never performed, but the read-after-clear row alone predicted 0
       for the next good read.
     - low
     - The row now holds only for a write that completed without PSLVERR
       and points to the rows for abandoned and failed writes.
     - ``counter_clear`` phase "counter clear with CORE stopped", with and
       without a ``presetn`` pulse
     - passes (bench of sign-off run cc-run3)
   * - C4
     - "ID tells the releases apart", but 1.0 and 1.0.1 read the same
       value, and the text did not say how software finds
       ``COUNTER_CLEAR``.
     - low
     - ``ID`` identifies the register map, and software uses
       ``COUNTER_CLEAR`` only when ``ID`` reads 0x50C7_E011.
     - ``counter_clear`` register phase (ID and the 0x02C read)
     - passes (bench of sign-off run cc-run3)

Power plan, release 1.2
-----------------------

The section "Release 1.2: power" of the plan was reviewed by reading it
against the requirements, with the plan's clock-mux, port-hold, reset and
scan sections for reference, and without the RTL. The review worked mode
changes, a CLK_TS stop and the forced disable, the port hold, ``rst_n`` and
``presetn`` alone, scan shift and capture, the gating checks at the slow
corner, the load-on-valid rule and the spare cells, and recomputed the
estimates. It found no fault in mode changes, the port hold, ``rst_n`` alone
or scan. The RTL was written while the review ran, so each finding was then
checked against the RTL as written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - The plan bars an enable taken only from a register behind the same
       gate, but a gate can still lock: a saturating counter whose gate
       closes at 0xFFFF never sees a later ``COUNTER_CLEAR``, and a valid
       flop gated by its own input in its data group keeps a history alive.
     - medium
     - The rule is now that a gate's enable is high in every cycle in which
       1.1's next state of any register in its group differs from its
       present state. The counter gates open on a count or a clear and test
       saturation inside the group, and valid flops stay outside their data
       groups.
     - locked bench, ``counter_clear`` phase "counter clear at 0xFFFF" and
       the bit walk over every counter, on the 1.2 RTL
     - passes (bench of sign-off run lp-run2); no sequential equivalence of
       1.1 and 1.2 RTL was run
   * - P2
     - ``presetn`` clears the request synchronizer next to a CORE edge
       during a ``COUNTER_CLEAR`` write, so the counter's gate enable could
       fall inside the latch's setup window and give a runt clock.
     - medium
     - None needed in the RTL: the write strobe is ``perform_write``, made
       of CORE flops that only ``rst_n`` resets and of the request word,
       which ``presetn`` does not reset, so no gate enable follows the
       synchronizer's clear. The plan now says so.
     - ``make csr-race`` (``presetn`` swept across the CORE edge of a take
       and of a table access, with the gated table address and the
       configuration gate in kit cell models)
     - passes on the 1.2 RTL: 1,037 trials, no lockup, no mixture
   * - P3
     - The plan's SRAM access energies give at least 1.6 mW for the table
       alone at the workload's rate, while the sign-off power check reports
       1.07 mW for all nine SRAMs, so the baseline may leave SRAM access
       energy out.
     - medium
     - None in the design. The target is measured by the sign-off
       command's power check on both releases, and 1.2 makes the same SRAM
       accesses as 1.1, so the SRAM share is the same in both. Listed as a
       reading of the check.
     - sign-off ``power`` on 1.1 and 1.2, SRAM rows of ``runs/power.rst``
     - open reading
   * - P4
     - The estimates do not add up: the six gating lines give 8.7 mW by the
       section's own formula, the range ring and result FIFO entries are
       gated per entry at a lower duty, and 432 gates are 1.4% of sign-off's
       30,268 logic cells, not 1%.
     - low
     - Sums and counts corrected in the plan. The measured saving of each
       change is recorded beside its estimate in ``runs/power.rst``.
     - sign-off ``power`` on lp-run2, ``runs/power.rst``
     - fixed in the plan; measured
   * - P5
     - A FIFO head's enable that includes ``pop`` is deep logic (timestamp
       compare, close decision over four planes), against the plan's own
       rule of shallow enables.
     - low
     - The head registers' gates open on a superset of the load (a word
       queued or arriving), and ``pop`` still drives the select inside the
       group, as in 1.1.
     - sign-off ``slack`` (clock-gating checks) in hi and lo at the slow
       corner
     - no gating check misses in lp-run2; its two misses are score-lane
       data paths
   * - P6
     - The spare clusters hold no antenna diode, and a metal-only ECO can
       place none, so a spare input wired to a distant net fails the
       antenna rule, which the kit does not waive.
     - medium
     - Two ``sg13g2_antennanp`` cells, unconnected and dont_touch, in each
       cluster.
     - sign-off ``antenna``, ``drc`` and ``lvs`` on the 1.2 database
     - pass on lp-run2; no metal-only ECO has used a diode yet
   * - P7
     - The spares hold no flop and no clock gate, so a change that needs a
       register cannot be made metal-only.
     - low
     - None: the mix is sized from the cells that 1.1's ECO added, which
       held no register. Listed.
     - none
     - open

Port mends, release 1.3
-----------------------

Release 1.3 changes the plan in five places: the port hold ends 8 cycles
after the synchronized mux enables show the new source, the neighbours'
window starts at the second CORE edge after ``clk_sel_lo`` changes at the
pin, the open event's range word is exempt from the age bound and closes its
event when it reaches it, the range FIFO holds 32 words, and ``rst_n``
reaches the APB bridge on PCLK. These sections were reviewed by reading the
plan against the requirements, without the RTL or the testbench. The review
worked switch phases and synchronizer outcomes in both directions and with
CLK_TS stopped, events held while their word ages, credits, counting of each
range word, ``rst_n`` at each moment of an APB access, the 112-tick lead at
one event every 4 cycles, and timer phases at a switch, and recomputed the
port-hold table, the age spread and the compare budget. Each finding was
then checked against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - M1
     - An event held by ``CTRL.run`` keeps its aged word at the head, so the
       words behind it are never dropped; at re-enable the plan would open
       one stale event per cycle on them and bin histories with an unrelated
       range word.
     - high
     - None in the RTL: the range FIFO shows an aged word behind the head as
       not valid, so no event opens on it, and drops it when it reaches the
       head. The plan now says so, and that no event opens while the
       builder is disabled.
     - testbench ``repairs`` run, case ``aged_event`` (an event held
       across a pause, the five events after it built from their own words)
     - the case with aged words queued behind the held event is not run
   * - M2
     - ``clk_sel_lo`` reaches a neighbour's pin just after a CORE edge and
       this block's just before it, or the neighbour's synchronizer
       resolves one edge later than ours: the neighbour's last word is
       launched into the first edge that ``port_hold`` ignores and is lost.
     - medium
     - None. The window start is written from the pin, as the integration
       notes require of the neighbours; a one-edge later start of the input
       hold would remove the case.
     - none
     - open
   * - M3
     - CLK_TS stopped with HI selected: a neighbour that restarts later than
       this block shows frozen valids in this block's first new cycles, and
       the switch simulation's rule of 3 old edges cannot hold.
     - medium
     - The plan states that the ports are not protected in a forced switch,
       which is followed by ``rst_n``. The old-edge and window rules of the
       switch simulation apply to switches with both clocks running.
     - ``make switch-sim`` and the routed-netlist switch simulation
     - fixed in the plan
   * - M4
     - ``rst_n`` with HI selected: by the plan's definition ``port_hold`` is
       low from the first edge, so words would be taken at once.
     - medium
     - ``port_hold`` also covers the settling count, which ``rst_n`` clears,
       as the RTL does. The interface gives the first edge at which words
       are taken after ``rst_n``.
     - testbench ``resets`` runs (transfers in the first cycles after each
       reset)
     - fixed in the plan
   * - M5
     - ``rst_n`` falls just before the PCLK edge at which ``apb_pready`` is
       high: if the clear reached ``apb_pready`` it would change
       asynchronously, and the master could complete the access while the
       bridge keeps its request.
     - medium
     - ``apb_pready`` is a register that the clear does not reach. An access
       whose ``apb_pready`` is already high completes, performed once before
       the reset. The interface says so.
     - testbench ``repairs`` run, case ``reset_write`` (``rst_n`` swept
       across a write in 5 ns steps)
     - fixed in the plan
   * - M6
     - At the 112-tick lead and one event every 4 cycles in HI the range
       FIFO holds about 31 words, so a missing hit that delays a close by one
       event, twice in a row on one plane, overflows 32.
     - low
     - None: 32 words, as the change sets. Listed as the FIFO's margin.
     - testbench ``repairs`` run, case ``depth`` (600 events, leads of 90 to
       110 cycles)
     - open
   * - M7
     - Two switches from HI to LO within 384 ticks take the age spread to
       408 ticks and the compare budget to 520, past 511.
     - low
     - None: ``clk_sel_lo`` changes that often are outside operation. The
       plan states the budget for one switch in a word's life.
     - none
     - open
   * - M8
     - CORE stops for up to 110 ns in a switch, not 90.
     - low
     - Figure corrected; the spread is 398 ticks and the budget 510.
     - ``make switch-sim`` (longest stop)
     - fixed in the plan
   * - M9
     - The port-hold table's arithmetic: the count could be 15, not 14,
       and the earliest new edges were given as exact.
     - low
     - Corrected, with upper bounds only.
     - ``make switch-sim``
     - fixed in the plan
   * - M10
     - A close on age or timeout with no credit left was undefined.
     - low
     - A complete event waits for buffer space and a credit, as the RTL
       does. The plan says so.
     - testbench ``workload``
     - fixed in the plan
   * - M11
     - The age compare over pointer wrap was unstated.
     - low
     - Write counts and marks are 10 bits, 1,024 words. The plan says so.
     - testbench ``age`` run
     - fixed in the plan
   * - M12
     - The reset table left PCLK out of ``rst_n``'s domains, the text did
       not say that an access can be performed twice across ``rst_n``, and
       the size tables showed the 16-word FIFO.
     - low
     - Updated.
     - none
     - fixed in the plan

Open events at a switch, release 1.4
------------------------------------

Release 1.4 stops the builder's timeout around a clock switch until the
latest end of a neighbour's window (``timer_hold``), and the spacing of
``clk_sel_lo`` changes was restated. The changed sections (Port hold around
a switch, Coincidence builder, Age bound, and the interface's Clock switch)
were reviewed by reading only, without the RTL or the testbench. The review
worked switches in both directions, changes as close as the interface
allowed, the forced switch, ``rst_n`` at a switch, events that open during
``timer_hold`` or had nearly timed out, ``TIMEOUT`` 0, 1, 32 and 255, and
the age of a held event's word, and recomputed the window ends, the cycle
counts and the compare budget.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - N1
     - Changes of ``clk_sel_lo`` to LO 192 CLK_OSC cycles apart, or a
       switch to LO and one back to HI 64 cycles later, inside one range
       word's life: each stop adds missed ticks (14 and 9), and the spread
       of one compare reaches 519 ticks or more, past 511.
     - medium
     - Every change at least 256 CLK_OSC cycles after the previous one, so
       no word's life spans two stops; the switch to HI is budgeted in the
       plan.
     - none (a rule for the neighbours and software)
     - fixed in the plan
   * - N2
     - A late neighbour holds a range word back for about 94 ticks at a
       switch; with a hit whose latency is 112 ticks shorter arriving 310
       ticks later, the compare reads 516 ticks as -508 and pops the hit as
       a stray.
     - medium
     - Closed in release 1.5: every word written while ``arrival_hold`` is
       high, from the rise of ``port_hold`` until 2 cycles after the latest
       write of a held word, ages as if it had arrived at that rise, so the
       age bound counts a held word from when it would have arrived (plan,
       Age bound).
     - testbench ``repairs`` run, case ``held_words``
     - fixed
   * - N3
     - The derivation of the stop gave 22 new cycles from the fall of
       ``port_hold`` to the latest end of a window; with only the stated
       premises it is 23 (55 in HI, 39 in LO).
     - low
     - Restated as 23, and the margin to 63 and 47 named.
     - testbench ``repairs`` run, case ``open_event``
     - fixed in the plan
   * - N4
     - After a forced switch ``port_hold`` can fall an edge or two later,
       so the interface's 74th and 58th edges do not hold there.
     - low
     - The interface gives the stop from the fall of ``STATUS.port_hold``
       and the edges for both clocks running.
     - none (the run is restarted with ``rst_n``)
     - fixed in the plan
   * - N5
     - The interface's row for ``CTRL.run`` cleared and the integration
       notes' ``TIMEOUT`` paragraph left out the stop at a switch.
     - low
     - Both name it.
     - none
     - fixed in the plan
   * - N6
     - ``TIMEOUT`` set to 60 for LO, then a switch to HI under traffic:
       events opened in HI close after 56 ticks, short of the 112-tick lead.
     - low
     - The interface says that a run switching under traffic needs the HI
       value.
     - none
     - fixed in the plan
   * - N7
     - No test checked that an event open at a switch still completes, or
       when its timeout runs again.
     - low
     - A testbench case.
     - testbench ``repairs`` run, case ``open_event``
     - fixed

Held words at a switch, release 1.5
-----------------------------------

Release 1.5 counts the age of every word written after a clock switch, while
a neighbour may still be offering words that it held back, from 96 ticks
before the word was written (``arrival_hold``). The changed sections (Port
hold around a switch, Age bound, Range FIFO, the interface's Hit and range
ports and Clock switch, the integration notes on clocks) were reviewed by
reading only, without the RTL or the testbench, in two passes: the first
on the text that counted held words from the rise of ``port_hold`` until 2
cycles after a word offered at the latest end of a window, the second on
the text below. The passes worked switches in both directions with early
and late neighbours, several held words per port, mark phases around the
hold, latency spreads from 0 to 112 ticks, the 256-cycle spacing, ``rst_n``,
the forced switch, ``TIMEOUT`` 32 to 255 and large windows, and recomputed
the compare budget, the waits for a partner and the range FIFO's fill.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - A neighbour offers its held words one per cycle after its window, so
       the last of 11 held range words is written after ``arrival_hold``
       fell, ages from its arrival with 34 ticks of uncounted latency, and
       a later hit 112 ticks shorter in latency reads 530 ticks as -494 and
       is popped as a stray.
     - high
     - Neighbours offer held words in order within 64 new cycles after
       their window, ``arrival_hold`` lasts until 2 cycles past that, and a
       word written meanwhile ages from 96 ticks before it was written
       rather than from the rise of ``port_hold``, which also caps how much
       older an unheld word is counted.
     - testbench ``repairs`` run, case ``held_words``
     - fixed
   * - P2
     - ``WINDOW`` 100 with ``TIMEOUT`` 255: a range word written late in
       the hold reaches the bound before a hit inside its window arrives.
     - medium
     - The plan derives the margin for W and the builder's backlog (205
       ticks without a switch, 109 around one, 13 when a port carries a
       word every cycle through a window and its drain), and the
       ``WINDOW`` row gives it.
     - none
     - documented
   * - P3
     - "Only the two newest marks follow" could be read to include the mark
       taken before the hold, whose words would then be dropped 64 ticks
       early.
     - medium
     - The plan says that the mark taken before the rise never follows.
     - testbench ``repairs`` run, case ``held_words`` (mark phases)
     - fixed in the plan
   * - P4
     - The ``TIMEOUT`` row promised hits up to ``TIMEOUT`` - 4 cycles while
       the age bound can close the event sooner.
     - low
     - The row names the age bound.
     - none
     - fixed in the plan
   * - P5
     - The interface did not say that a switch to LO under the full lead
       and rate can overflow the range FIFO, and the plan's count for a
       switch to HI left out the builder's latency.
     - low
     - Release 1.6 enlarges the range FIFO to 48 words, which the plan
       counts for both directions with the latency and a margin (Range
       FIFO), and the interface's sentence on the overflow is removed.
     - testbench ``repairs`` run, case ``range_lead``
     - fixed
   * - P6
     - The last cycle of ``arrival_hold`` and its behaviour after
       ``rst_n`` were not stated.
     - low
     - The interface gives the cycles (121 in HI, 105 in LO after
       ``STATUS.port_hold`` falls) and says that the rule does not follow
       ``rst_n``.
     - testbench ``repairs`` run, case ``switch_age``
     - fixed in the plan
   * - P7
     - The neighbours' rule (held words in order within 64 new cycles after
       the window) let a held range word come 222 ticks late, past the 96
       ticks that the age bound allows, and a later hit read 513 ticks as
       -511.
     - high
     - The rule now bounds the delay itself: every word that reaches a
       neighbour from the start of its window until 64 new cycles after its
       end is offered at most 960 ns (HI to LO) or 640 ns (LO to HI) late
       and by those 64 cycles, and later words without delay.
     - testbench ``repairs`` run, case ``held_words`` (back-to-back drain)
     - fixed in the plan
   * - P8
     - A port with a word every cycle never catches up after the window, so
       words after ``arrival_hold`` stay 72 ticks late.
     - medium
     - The same rule: no delay from 64 new cycles after the window.
     - none
     - fixed in the plan
   * - P9
     - ``rst_n`` around a switch: the count is not loaded, and held words
       age from their write.
     - medium
     - None in the RTL. The builder waits for the bank clear of 1,024
       cycles after ``rst_n``, and the age bound drops every such word
       (written at most 254 ticks after the release) before then. The plan
       says so.
     - none
     - fixed in the plan
   * - P10
     - An event open at a switch whose held hit comes late in the drain
       times out after ``timer_hold`` falls.
     - medium
     - With the delay bounded by the rule, the timer's stop (at least 114
       ticks, 74 at a switch to HI) is longer than any word is held. The
       plan says so.
     - testbench ``repairs`` run, case ``open_event``
     - fixed in the plan
   * - P11
     - With late drains the range FIFO fills to 47 words at a switch to HI.
     - medium
     - The rule bounds the drain, and the plan's count (30 plus the
       builder's latency) holds again.
     - none
     - fixed in the plan
   * - P12
     - The plan let a following mark run on for 96 ticks after
       ``arrival_hold`` fell, against the interface's 121 and 105 cycles.
     - low
     - A mark stops following when ``arrival_hold`` falls. The plan says
       so.
     - none
     - fixed in the plan
   * - P13
     - The margins for W and the backlog left out the 3 cycles from a
       partner's pin to its pop.
     - low
     - The margins are given for LO with the 3 cycles taken off.
     - none
     - fixed in the plan

Range FIFO size, release 1.6
----------------------------

Release 1.6 enlarges the range FIFO from 32 to 48 words. The changed
sections (Range FIFO, Age bound and Port hold around a switch in the plan,
the interface's Hit and range ports, Clock switch and the ``WINDOW`` and
``TIMEOUT`` rows) were reviewed by reading only, without the RTL or the
testbench, in one pass. The pass worked switches in both directions with
early and late neighbours, the range neighbour's window ending first, the
full lead, two-hit events, ``WINDOW`` up to the largest value in the
documents, ``TIMEOUT`` 116 to 255, and recomputed the count.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - Q1
     - The count left out ``WINDOW``: an event closes only when the hits
       of the first event after T + W are popped, so at a switch to LO
       with ``WINDOW`` 48 the FIFO holds 54 words, and in HI without a
       switch ``WINDOW`` 76 already needs 49.
     - high
     - The plan counts 42 + floor(W / 4) words at a switch to LO. The
       interface promises no overflow for ``WINDOW`` up to 8 (44 words),
       and the ``WINDOW`` row says so. Larger windows at the full lead and
       rate are not covered.
     - testbench ``repairs`` run, case ``range_lead`` (``WINDOW`` 1 only)
     - fixed in the plan
   * - Q2
     - The count for a switch to HI stopped at the window's end, but a hit
       neighbour may hold any word that reaches it until 64 new cycles
       after its window: 40 words, not 32.
     - low
     - The plan counts 40 + floor(W / 8) words.
     - none
     - fixed in the plan
   * - Q3
     - The count took the LO rate from the change on. Range words of
       events sent upstream at the HI rate that reach the port after a
       switch to LO add up to 12 words (54 at ``WINDOW`` 1).
     - medium
     - The interface and the integration notes state that events reach the
       ports at most at the new mode's rate from the change on.
     - none
     - fixed in the plan
   * - Q4
     - The ``WINDOW`` row bounds W and the builder's backlog together, but
       no document bounds the backlog. With two lanes and a two-hit event
       in ten, the backlog after a switch to LO is about 40 ticks, which
       leaves W up to about 63, not 103.
     - low
     - Release 1.7 derives the backlog after a switch at the full lead and
       rate with the neighbours' latest windows and delays (plan, Backlog
       after a switch): 122 ticks behind a range word taken after a switch
       to LO, more than the 1.6 margin allowed. Words written while the
       marks follow are now kept 256 ticks, not 224, which leaves 19 ticks
       in that case, and the ``WINDOW`` row states W up to 8 through a
       switch.
     - testbench ``repairs`` run, case ``switch_backlog``
     - fixed in 1.7

Age bound after a switch, release 1.7
-------------------------------------

Release 1.7 keeps the words written while the age marks follow half an
interval longer and derives the builder's backlog after a switch. The
changed sections (Age bound and Backlog after a switch in the plan, the
interface's Hit and range ports and the ``WINDOW`` row) were reviewed by
reading only, with the requirements and the plan, in one pass. The pass
worked switches in both directions with early and late neighbours, the
range neighbour's window ending before and after the hit neighbours', held
and unheld words, the full lead in either direction, the full rate, one
two-hit event in ten, ``WINDOW`` 1, 4 and 8, ``TIMEOUT`` 116 to 255 and
every phase of the mark interval, and recomputed the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - A plane-0 hit whose latency is 112 ticks shorter than its range
       word's, with the other planes 112 ticks longer, waits behind 53
       events after a switch to LO at the full rate and is dropped about
       260 ticks after it was written. Hits of the events sent before the
       change are lost the same way in most mark phases, in every release.
     - medium
     - The spread leaves no room for a longer bound. The interface allows
       a hit ahead of its range word only away from a clock switch, and the
       plan says why.
     - none
     - excluded in the interface
   * - S2
     - With ``WINDOW`` 8 and ``TIMEOUT`` 116 in HI, a hit stamped T + 8
       with 112 ticks more latency reaches the pin after the event has
       timed out.
     - low
     - The ``TIMEOUT`` row and the integration notes add W to the lead.
     - none
     - fixed in the documents
   * - S3
     - The offers of the worked case needed two words a cycle on one
       plane, the margin of the old rule did not follow from the section's
       own figures, and W was charged to a wait in which the next event's
       hits are already queued.
     - low
     - The section gives a schedule of one word a cycle (the finish at 317
       ticks is unchanged), the old rule's margins word by word (-3 to -8
       ticks) and the margin without W.
     - testbench ``repairs`` run, case ``switch_backlog`` (the old rule)
     - fixed in the plan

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
   * - at RTL freeze (``fn-s3``)
     - 7ce994b
     - 27 of 30
     - 16 of 20
     - 21.2
   * - freeze tests below (``out-mut``, bench ``out-bench3``)
     - 1f49186 and the tests below
     - 28 of 30
     - 18 of 20
     - 15.8
   * - test-mode reset phase (``out-mut1``, bench ``out-bench1``)
     - cf6c162 and the phase below
     - 29 of 30
     - 19 of 20
     - 19.0

Mutants at RTL freeze
---------------------

The frozen RTL gives a new draw, because several expressions moved (the age
marks went into a module of their own, for one). The run at freeze,
``fn-s3``, left seven survivors. We worked each one through the ports, and
three of them were gaps in the bench:

- ``full_adder.sv`` carry in the rear y product tree of the pair former
  (``g_channel[3]``, stage 2, column 17, ``b`` stuck at 1 in ``a & b``). The
  adder sees a = 1, b = 0, c = 0 only when bit 11 of the rear lever arm is
  set. A scan of all 4,096 arm values with 3,000 random hit pairs each found
  that input for every value from 0x800 up and for none below, and no case
  had a rear arm above 1.25. The new ``lever`` case has a rear arm of 8.75
  (0x8C0), a front arm of 2.75 and 24 straight tracks, with the cut 16 above
  the largest chi-square. In 9 of the 24 events the mutant moves the rear y
  position by 1,024 and the event is rejected. It is a phase of the
  ``edges`` run.
- ``age_marks.sv`` ``tick_seen`` stuck at 1 in plane 3. Each mark then holds
  the write pointer from just before its own tick instead of the one
  recorded after the tick before, so plane 3 drops words one mark interval
  (64 ticks) early. The age-mark phase step probed plane 0 only. It also
  polled the counter from the offer on, in reads of about 37 ticks, and
  with that polling the mutant's plane-3 probes read 321 to 360 ticks, all
  past the bound of 320. The step now probes all four planes and starts
  polling 270 ticks after the offer. The mutant then reads 303 ticks, and
  the design 375 or more.
- ``apb_bridge.sv`` ``!pready`` stuck at 1 in ``complete``. When the core's
  acknowledge is confirmed in the cycle after a timeout, the mutant raises
  ``apb_pready`` again one cycle later. With accesses back to back, the
  bridge then takes each access phase for the start of a new transfer, and
  while it refuses accesses after the timeout, every refusal raises
  ``apb_pready`` once more in the following setup phase. The first access
  after the refusals meets that pulse and is launched one cycle late, and
  if the core is in reset by then, it times out in its 65th access cycle.
  A new phase at the end of the ``apb`` run releases ``rst_n`` in 33 steps
  of 10 ns, so that a write is answered near its 64th access cycle, reads ID
  back to back and asserts ``rst_n`` again one cycle after the write ends.
  Every PSLVERR must come in the first or the 64th access cycle. The phase
  runs in LO, because in HI the core drops its acknowledge a cycle sooner
  and the refusals end before the late launch can occur. The phase depends
  on where the earlier parts of the run leave the clocks' relative phase.
  Its 33 steps span about three PCLK cycles either side of the window, so a
  change to the earlier phases can move the window out and the phase will
  then need centring again.

Each new check was seen to fail on its mutant, with the mutants built into
the bench from the ``fn-s3`` netlist, before the full run::

   [edges long lever arm] pipeline never settled: status 0000002b, histories 119/128, rejected 78/69, incomplete 18/18
   [age mark phase] plane 3 probe hit at reset phase 0 aged after only 303 ticks
   [apb acknowledge at the timeout] release after 2120 ns: read 2 ended with PSLVERR in access cycle 65

From the ``out-mut`` report (``signoff run --only mutants``)::

   93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
   survivor 3 (all): rtl/pair_former.sv:353: u_track_scorer.u_pair_former.product_index is never reset
   survivor 16 (all): rtl/wepl_conv.sv:158: u_wepl_conv.wepl_valid is never reset
   survivor 102 (control): rtl/apb_bridge.sv:107: u_apb_bridge.request_tag stuck at 1
   survivor 104 (control): rtl/binner.sv:300: u_binner.change_pending is never reset

The bench with the new tests passes (``signoff run --only bench``) in 15.8 s
over its eleven runs in ``out-bench3``, the longest run 2.7 s. It took 26.6 s
in ``out-bench2`` and 22.0 s in ``out-bench4`` (the file as handed over, with
``design`` as well), as the load on the machine varied. The new phases add
about 230 us of simulated time to ``apb`` and less to ``age`` and ``edges``,
and the number of runs is unchanged.

Lost resets in test mode
~~~~~~~~~~~~~~~~~~~~~~~~

In the functional modes ``wepl_valid`` and ``change_pending`` cannot keep a
value through ``rst_n``. ``rst_n`` stops CORE, and after its release the
core reset synchronizer gives two CORE edges with the core still in reset.
On the first, ``wepl_valid`` loads ``word_lookup``, which is held at 0, and a
pending change is cleared by ``swap``, because the loop is empty. In test
mode ``reset_sync`` passes ``rst_n`` straight to the flops and every root
takes ``scan_clk``, so a pulse given while the tester holds ``scan_clk``
has no edge under it. A register without its reset then keeps what it held
before the pulse.

We added a phase at the end of both ``resets`` runs. It enters test mode
with ``rst_n`` and ``presetn`` asserted, holds ``scan_en`` low, and runs
twelve trials on ``scan_clk``. Each trial writes the case registers and
``CTRL``, offers random workload events one every 3 cycles, writes
``PROJ_CMD`` after 60 cycles, and stops ``scan_clk`` high just after edge 2
to 13 counted from the start of that write. ``rst_n`` is pulsed for 200 ns
with the clock stopped, then the clock restarts. Once ``STATUS.clear_done``
is set, STATUS must read as after any ``rst_n`` (0x0B: clear done, pipeline
idle, half A active, idle half drained).

- The change is pending from edge 6 for 2 to 4 edges, since pops stop
  until the loop is empty. A ``change_pending`` kept through the pulse
  swaps the halves on the first edge after it, and STATUS reads 0x1F
  (``active_half`` and ``readout_busy`` set).
- Under this traffic ``wepl_valid`` is high on about every third edge. Kept
  through the pulse, it pushes one WEPL result into the binner's FIFO,
  where no score meets it, and ``pipeline_idle`` stays low (0x09).

The window of twelve edges covers both with either seed, and we looked up
the pending edges (6 to 9 with seed 1, 6 and 7 with seed 2) with a monitor
in a scratch copy of the bench only. The bench strobes now follow
``scan_clk`` for CORE and PCLK while ``test_mode`` is high, and the
``scan_out`` check applies outside test mode only, because the stitched
netlist drives the chains there.

Each register was first moved by hand into a process of its own without a
reset, in scratch copies of the RTL, and both ``resets`` runs failed::

   [resets in test mode, stop at edge 4] STATUS reads 00000009, expected 0000000b
   [resets in test mode, stop at edge 6] STATUS reads 0000001f, expected 0000000b

The same copy made of ``product_index`` passed both runs. In ``out-mut1``
the tool's own mutants 16 and 104 fail ``test=resets,seed=2`` with the same
lines::

   all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   survivor 3 (all): rtl/pair_former.sv:353: u_track_scorer.u_pair_former.product_index is never reset
   survivor 102 (control): rtl/apb_bridge.sv:107: u_apb_bridge.request_tag stuck at 1

The bench passes in 19.0 s over its eleven runs in ``out-bench1``, against
17.4 s for the unchanged bench in ``out-bench0``. Each ``resets`` run grows
from 1.26 ms to 1.94 ms of simulated time and from about 2 s to 3.2 s, the
longest run. Coverage in ``out-bench1`` is 99.6 % of lines and 99.4 % of
branches.

Survivors that remain
~~~~~~~~~~~~~~~~~~~~~

No input sequence at the ports makes the other two differ from the design,
in test mode as well as in the functional modes:

- ``pair_former.sv`` ``product_index`` never reset. It is read only in
  ``front_write`` and ``rear_write``, behind ``product_front_valid`` and
  ``product_rear_valid``. Those are reset, and they are set only on an edge
  after ``slope_valid`` was high. ``slope_valid`` opens ``product_clock``,
  which loads ``product_index`` on that same edge, so a kept value is
  overwritten before it is read. Test mode does not change this. The gate
  latch follows ``slope_valid`` while the clock is low and holds it while
  the clock is high, and ``slope_valid`` and ``slope_front_valid`` are
  cleared by the same pulse, so stopping ``scan_clk`` at either level
  leaves no edge that loads a valid without the index. ``scan_en`` high
  only opens the gate on more edges. The blocking signals are therefore
  ``product_front_valid`` and ``product_rear_valid``.
- ``apb_bridge.sv`` ``request_tag`` stuck at 1. The earlier note called for
  an access abandoned by a reset while its acknowledge crosses, but that
  does not reach the tag either. The core samples the tag and the request
  level on the same CORE edge, and an acknowledge outlives its take only
  while the request it sampled stays up, so it always carries the tag of
  the request that the bridge holds. A stale request kept in the core's
  synchronizer through a CORE stop is answered with the new request's tag,
  address and data. We also drove ``presetn`` alone while a dead CLK_TS
  stopped CORE, which the reset rules exclude, in a bench variant outside
  the repository: 288 trials with CLK_TS stopped 1 to 28.5 ns after the
  request rose and the next read started 240 to 355 ns after the switch to
  LO. Both the design and a copy of the bridge with the tag tied to 1
  returned the right value on every read. A monitored rerun of a quarter of
  the trials showed the core taking a stale request in 48 of its 96. The
  tag therefore never meets a foreign acknowledge in simulation.

Not run: the gate-level bench (``gatesim``) with the new phase. The
netlists take ``test_mode`` from the bench, but the phase has not been
simulated on them.

Not covered: the range FIFO has its own copy of ``age_marks``, which the
phase step does not probe. Only the timed mark trials of the ``age`` run
reach it.

presetn with CORE stopped
-------------------------

The specification now allows ``presetn`` alone while CORE is stopped (CLK_TS
stopped in HI). The first access after CORE restarts must return its own
data, and an access that times out while CORE is still stopped ends with
PSLVERR under the timeout rule. The bench run ``test=presetn_stopped`` checks
this in 120 trials, under unscored random traffic:

- 104 trials leave a ``TABLE_DATA`` read or write pending and stop CLK_TS
  0 to 62.5 ns after the PCLK edge that ends its setup phase, in 2.5 ns
  steps, high and low. 16 trials do the same with a ``WINDOW`` write or a
  ``LEVER`` read, at 0, 20, 40 and 60 ns.
- ``presetn`` is then pulsed for 160 ns with CORE stopped.
- CORE restarts in one of four ways, drawn from the trial number: CLK_TS
  restarts while a read of ``CUT`` is pending, CLK_TS restarts just before
  that read starts, the read times out first (PSLVERR in access cycle 64
  to 66, because the bridge leaves ``presetn`` two or three PCLK edges after
  the pin), or a forced switch to LO.
- Every register then gets a new value, distinct from the others, and each
  is read back, including two ``TABLE_DATA`` words and ``TABLE_ADDR``.

The run fails on the current bridge, as expected. In the sign-off run
``tb-bench`` (``signoff run --only bench``, commit 8213d26) every other run
passes, the bench takes 19.7 s of simulation over its twelve runs, and this
one reports 17 failing trials::

   fail run/test=presetn_stopped: BENCH FAIL: 17 errors, first: [presetn with CORE stopped, trial 26] trial 26, TABLE_DATA read pending as access 1 after presetn, CLK_TS stopped high 15.0 ns after the request, restart in HI: CUT read across the restart 19 PCLK cycles after ...

Two lines from the same run built locally with Verilator::

   trial 35, TABLE_DATA write pending as access 1 after presetn, CLK_TS stopped high 20.0 ns after the request, restart in HI: CUT read across the restart 24 PCLK cycles after presetn: outcome 0 in access cycle 29, data 00000000, expected 016d5e31
   trial 42, TABLE_DATA read pending as access 1 after presetn, CLK_TS stopped high 25.0 ns after the request, restart in HI before any access: first CUT read after the restart: outcome 0 in access cycle 7 after 0 refusals, data 9227b5ab, expected 011d03fa

Every failing trial has a table access pending, and in each the access was
the first since a ``presetn`` given with CORE running. The ``CUT`` read
returns the table word, or 0 for a write. csr takes the tag when it starts a
table access and keeps it while it waits for the macro. If CORE stops
there, the bridge's reset sets its tag back to the same value that the
abandoned request carried, so the first request after the release looks
like the old one. When that request is up before csr's synchronizer has
seen the request low for two CORE edges, csr finishes the table access and
acknowledges it, and the bridge takes the table word as the answer. When
the pending access was the second since a ``presetn``, the tags differ, the
bridge withdraws the request, and those trials pass.

Survivors in the new draw
~~~~~~~~~~~~~~~~~~~~~~~~~

We drew the mutants again on commit 3200323, before the new run was added
(``tb-mutants``, ``signoff run --only mutants``, 450 s)::

   96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   survivor 3 (all): rtl/pair_former.sv:353: u_track_scorer.u_pair_former.product_index is never reset
   survivor 102 (control): rtl/apb_bridge.sv:107: u_apb_bridge.request_tag stuck at 1

No age-mark bit of the range FIFO survives in this draw.

``request_tag`` stuck at 1 is no longer unobservable. With the tag fixed at
1, every pending table access meets a matching tag, so the run also fails
trials in which the pending access was the second since a ``presetn``
(trials 27, 30, 31, 34, 36, 39, 40, 50, 51, 55 and 60, until the bench stops
at 20 errors). The argument above for this mutant therefore does not hold
once ``presetn`` may be asserted alone while CORE is stopped. The tool can
count the mutant only once the run passes on the design, because the check
needs every run to pass with no mutant on. We checked this ahead of the
bridge change with two scratch copies of the bridge, built locally with
Verilator and not committed:

.. list-table::
   :header-rows: 1

   * - bridge
     - ``test=presetn_stopped``
     - other eleven runs
   * - as committed
     - fails, 17 trials
     - pass
   * - as committed, tag stuck at 1
     - fails, 20 trials before the bench stops
     - pass (mutant 102 in ``tb-mutants``)
   * - tag kept across ``presetn`` (no reset on ``request_tag``)
     - passes
     - pass
   * - tag kept across ``presetn``, tag stuck at 1
     - fails, 20 trials before the bench stops
     - pass

The copy with the tag kept across ``presetn`` passed all twelve runs from
two random initial states. With a bridge that tells the two requests apart
by their tags, the new run is the only one that catches mutant 102. A fix that works some other way may not rely
on the tag, and the draw must then be run again.

``product_index`` never reset stays a survivor, for the reason given
above. We made that copy again, with ``product_index`` in a process of its
own without a reset, and ran all twelve runs on it locally with two random
initial states (``+verilator+rand+reset+1`` and ``+2``). The eleven older
runs passed, and ``test=presetn_stopped`` failed with the same 17 trials as
the design.

Not judged yet: coverage and the mutant draw with the new run. Both need
every run to pass on the design, and ``tb-coverage`` (``signoff run --only
coverage``) stops with an error on ``test=presetn_stopped``. The gate-level
bench has not been run with it either.

Proofs for the last two survivors
---------------------------------

The mutant check of the release sign-off run leaves two survivors on the
signed-off RTL (unchanged since 8eac3b7)::

   survivor 3 (all): rtl/pair_former.sv:353: u_track_scorer.u_pair_former.product_index is never reset
   survivor 104 (control): rtl/apb_bridge.sv:107: u_apb_bridge.request_tag stuck at 1

We worked both through the RTL again. No port sequence that the
specification allows tells either one from the design, so neither gets a
bench case. Each is instead proved equivalent to the design by a miter of
the unit that holds the register, read once as is and once with the mutant
applied as a patch to a copy under ``build/mutant_proofs``. ``make
mutant-proofs`` runs both proofs, and ``make mutant-proofs-test`` runs the
same proofs on two observable mutants, which must fail with a
counterexample.

Why no port sequence sees them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``product_index`` never reset. The earlier argument holds. The index is
  read only by the entry write enables, behind ``product_front_valid`` and
  ``product_rear_valid``. Those are reset, and they load a 1 only from
  ``slope_front_valid`` or ``slope_rear_valid``, which are set together
  with ``slope_valid``. ``slope_valid`` opens the product clock gate, so the
  index is loaded on the same edge. A value kept through a reset is
  overwritten before any write reads it, in test mode as well.
- ``request_tag`` stuck at 1. The note above found this mutant observable
  with the bridge of commit 3200323, where ``presetn`` set the tag back to
  the value that an abandoned request had carried. Since 155159c
  ``presetn`` also clears the core's request synchronizer, and the core
  loads ``acknowledge_tag`` from ``request_tag`` in every idle cycle. An
  acknowledge that the bridge acts on then always carries the tag of its
  own request, with the tag toggling or fixed at 1, and the tag compare
  never differs between the two. The run ``test=presetn_stopped`` passes
  on the design and on the mutant alike.

The proof also shows what the tag still guards against. We lowered the
``rst_n`` bound of the control proof (below) from three PCLK edges to two
in a scratch copy of its work folder and ran the same steps. The design's
own tag check then fails (step 49), and the output miter has a
counterexample (step 45): the core is
reset while its acknowledge crosses, takes the old request again after
the release, and the bridge sees that acknowledge after it has launched
the next access. The design withdraws the request on the foreign tag, and
the mutant completes the access with the old one's data. The reset table
of "pct_evr ports and registers" sets ``rst_n`` to at least 200 ns, five
PCLK periods, so this cannot happen at the ports, and a bench case would
have to break that minimum.

What the proofs assume
~~~~~~~~~~~~~~~~~~~~~~

Both proofs use Yosys (``read_slang``) and SymbiYosys with ``multiclock
on``, so that every flop and latch keeps its own clock and asynchronous
reset. The kit's clock gate is replaced by a behavioural latch and AND
(``tests/mutants/clock_gate_cell.sv``), as in its model. Flops and latches
without a reset start at any value, each copy its own, except where the
table says otherwise. A step of a trace is one time slot, in which any
input or clock may change.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - item
     - ``product_index`` (pair former)
     - ``request_tag`` (bridge and csr)
   * - unit
     - ``pair_former`` with ``LANES`` = 2, as the top sets it
     - ``apb_bridge``, ``csr`` and the three reset synchronizers that
       serve them, connected as in ``pct_evr``
       (``tests/mutants/control_harness.sv``)
   * - clocks
     - one clock, one phase per step. A stopped clock only stretches a
       phase, so this covers every clock that the port can give
     - PCLK and CORE free and unrelated, any one may stop. In test mode
       both are ``scan_clk``
   * - resets
     - ``rst_n`` low in the first step, then free in every phase
     - ``rst_n`` and ``presetn`` low in the first step, then free. In HI
       and LO ``rst_n`` spans at least three PCLK rising edges (the
       specification gives five)
   * - other inputs
     - free, ``scan_en`` included
     - free. APB, the core's status, counters and table answers follow no
       protocol. ``test_mode`` is static
   * - start state
     - reset. The mutant's ``product_index`` starts at any value
     - reset. The bridge's request word, which has no reset, starts at
       zero in both copies, because the core copies it into
       ``table_write`` and ``table_wdata`` while idle
   * - compared
     - every output at every step
     - every output at every step

Inputs left free add behaviour, so a pass holds for any environment the
block can give the unit.

Plain k-induction does not close either miter. A state in which the two
copies differ in a register that no output shows for some cycles (a pair
store entry, a configuration field) extends backwards without limit. We
strengthen both proofs in the same way:

- Every register and clock-gate latch of the two copies is compared as an
  output (``expose -dff``), except the mutated register. In the pair former
  the write enables of the nine entries are compared in place of
  ``product_index``.
- In the pair former the multiply-add inputs are cut, so that both copies'
  multipliers read one shared free value, while the slope registers that
  drive them are compared. Any run of the design is a run of the cut model
  with that value equal to the registers. Without the cut the solver has
  to show that two copies of each multiplier agree, and the proof took
  96 s at depth 6 and 157 s at depth 4, against 23 to 30 s with it.
- In the control unit the compare leaves out ``request_tag``,
  ``sample_tag`` and ``acknowledge_tag``, which differ by design, and the
  csr clock-gate latch, whose power-up value may differ. The step then
  needs the tag check ``acknowledge_final -> sample_tag == request_tag``
  (``tests/mutants/tag_check.sv``, bound into the bridge). That check is
  first proved on each copy alone with ABC's PDR, under the same
  constraints, and only then used as an assumption in the miter.

Plain PDR on the whole miters did not finish. We stopped it on the pair
former at frame 8 after 290 s, and on the control unit at frame 54 after
120 s.

Results
~~~~~~~

``make -f Makefile.test mutant-proofs``, with the block appended to a copy
of the Makefile, on two cores (``taskset -c 12,14``)::

   scripts/mutant_proof.sh
     prove: PASS in 23 s
   PROOF product_index_unreset: PASS in 29 s
     tags_gold: PASS in 2 s
     tags_mutant: PASS in 1 s
     prove: PASS in 2 s
   PROOF request_tag_stuck_1: PASS in 5 s

.. list-table::
   :header-rows: 1

   * - proof
     - step
     - engine
     - result
     - time (s)
   * - ``product_index_unreset``
     - strengthened miter
     - k-induction, depth 3 (yices)
     - pass
     - 23
   * - ``request_tag_stuck_1``
     - tag check, design
     - PDR
     - pass
     - 2
   * -
     - tag check, mutant
     - PDR
     - pass
     - 1
   * -
     - strengthened miter
     - k-induction, depth 4 (yices)
     - pass
     - 2

The whole target took 33 s, with the miter builds.

Failing case
~~~~~~~~~~~~

When a step does not pass, the script searches a miter that compares the
outputs only, and only a trace in which they differ counts as a FAIL. A
step that fails without such a trace, or times out (150 s), is
UNDECIDED, and the target fails. The observable mutants are
``product_index`` stuck at 0 (every pair goes to entry 0) and
``sample_tag`` stuck at 0 (every acknowledge of a request with tag 1 looks
foreign). ``make -f Makefile.test mutant-proofs-test``::

     prove: UNDECIDED (induction failed) in 15 s
     search: counterexample at step 9 in 23 s (build/mutant_proofs/observable/product_index_stuck_0/pair_former_search/engine_0/trace.vcd)
     rear_pairs: design 345ffff8229a243c3c12b7e9e, mutant 345ffff8229a
   PROOF product_index_stuck_0: FAIL in 45 s
     tags_gold: PASS in 2 s
     tags_mutant: FAIL in 1 s
     search: counterexample at step 24 in 39 s (build/mutant_proofs/observable/sample_tag_stuck_0/control_search/engine_0/trace.vcd)
     apb_prdata: design 1ffffff, mutant 0
     apb_pready: design 1, mutant 0
   PROOF sample_tag_stuck_0: FAIL in 42 s
   mutant proofs found a counterexample for both observable mutants

In the pair former trace the design writes the second rear pair of an
event into entry 1 and the mutant into entry 0. In the control trace the
design completes the first APB read after the resets (``CUT``, 0x1FFFFFF
after reset), and the mutant withdraws its request on the foreign tag. The search for the pair former
ties the cut multiplier inputs to the design's slope registers, so its
trace is a run of both copies. The target took 88 s.

We also ran the bench on both observable mutants, each in a copy of the
sources under ``build/mutant_proofs`` (``signoff run
signoff/pct_evr.toml --only bench``). ``product_index`` stuck at 0 fails
8 of the 12 runs (first ``[workload drain] half A bin 27 ... drained
0001000091c00052, expected 000300010f70008f``), and ``sample_tag`` stuck
at 0 fails all 12 (first ``[workload setup] read of 018 ended with
outcome 1``).

Not covered: the clock mux and the rest of the core are outside both
units, and CORE is taken as any clock. The proofs run on the RTL, not on
the netlists.

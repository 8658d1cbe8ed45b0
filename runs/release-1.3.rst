Release 1.3: the port mends
===========================

Release 1.3 is 1.2's low-power block with five defects at the ports mended
in the RTL and one timing exception narrowed, laid out again in the flow
variant lp. Releases 1.0 to 1.2 have all five defects. This record gives
the defects, the testbench cases that show them, the review of the changed
plan, and the layout runs.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - defect
     - cause in 1.2
     - mend
   * - words lost after a switch
     - ``switch_guard`` counted 32 cycles of the new source after the
       synchronized enables showed it alone, so ``port_hold`` fell 34 or 35
       new cycles after this block's own switch, after the earliest end of a
       neighbour's window (up to 40 words lost a switch)
     - the count is 8, so the hold falls at the 10th new edge
   * - event outliving the age bound
     - the range FIFO dropped the open event's word while ``coincidence``
       kept the event open on its copied time: the word was counted as aged
       and as an event, and later hits were compared with a time older than
       the bound
     - the open event's word is never dropped. The FIFO shows it as aged,
       and the builder closes the event at its next enabled cycle, as on
       its timeout
   * - range FIFO overflow at the 112-tick lead
     - 16 words against 28 in flight at one event every 4 cycles in HI
     - 32 words (head, next and a ring of 30)
   * - APB write lost at ``rst_n``
     - the bridge completed on an acknowledge that ``rst_n`` had cleared in
       the core but the PCLK synchronizer still showed
     - ``rst_n`` reaches the bridge through a reset synchronizer on PCLK
       (``u_acknowledge_reset``), which clears the acknowledge count at once
   * - age across a switch
     - ``age_timer`` counted cycles and ended an interval at 63 in HI and at
       each count ending in 31 in LO, so a switch stretched an interval to
       up to 94 ticks or cut it to about 32
     - 1 or 2 ticks a cycle from the synchronized enable, and a mark on the
       carry out of 64
   * - exception without a true reason
     - CLK_OSC to all of CORE in hi (and CLK_TS to CORE in lo), justified by
       a CLK_OSC switch hold that does not exist
     - the pair names the switch guard's enable synchronizer, the only CORE
       flop those clocks reach (checked on the placed database: one
       endpoint each, ``u_switch_guard.u_osc_enable.first_stage`` and
       ``u_switch_guard.u_ts_enable.first_stage``)

``rst_n`` to PCLK is a new crossing, bounded by one PCLK period in hi and lo
like ``presetn``.

Testbench cases
---------------

The five cases are the ``repairs`` run of the testbench, chained after
``lo`` (``+test=lo +then=repairs``), because the design check allows twelve
runs. The testbench and the RTL were written by different authors, the
cases from the defect descriptions and the changed specification. Each case
was run on 1.2's RTL (commit de23a61) and on the mended RTL:

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - case
     - first error on 1.2's RTL
     - mended RTL
   * - ``hold``
     - ``HI to LO, select 1.5 ns after an old clock edge: 21 of 24 words
       offered after the window of a neighbour switching 2 old cycles after
       the select are not counted``; all 12 checks fail, 24 of 24 words lost
       from LO to HI
     - passes
   * - ``aged_event``
     - ``(a) event still open 420 ticks after its range word arrived``;
       in (b) counter 10 reads 20 and counter 13 gains 0 of 5
     - passes
   * - ``depth``
     - ``40 range words with the builder stopped: counter 4 reads 24,
       expected 8``; of 600 events, 352 binned, 248 overflows
     - passes
   * - ``reset_write``
     - ``rst_n 162.5 ns after the request edge: the write of 00000129 to
       WINDOW ended normally 78.2 ns into rst_n, and WINDOW then reads
       00000004``; 16 of 64 trials fail
     - passes
   * - ``switch_age``
     - ``HI to LO 100 ticks ...: the hit was still queued 397.8 ticks after
       it arrived``; 8 of 36 trials fail
     - passes

The sign-off run of the testbench on 1.2's RTL gave 15 of 19 bench items:
besides ``repairs``, the age-mark trial (now requiring each range word to be
counted once), the counter-clear phase (5 overflows and 32 aged from 37
words) and the edges run (20 words into 32) failed, as intended. Three
existing checks follow the new specification: the FIFO figures (depth as
``RANGE_DEPTH``), the age-mark trial (a probe that ages before its hits now
closes its event incomplete), and the switch run's ``hist_valid`` check (low
only through this block's own switch).

``make switch-sim`` now requires 9 new edges of hold and, in a switch with
both clocks running, the first word taken no later than the earliest end of
a neighbour's window. On 1.2's ``switch_guard`` it fails::

  ERROR 1766.000 ns: HI to LO: first word taken 143.6 ns after the neighbours' window
  ERROR 2461.000 ns: LO to HI: first word taken 130.9 ns after the neighbours' window

and on the mended RTL it passes, with the first word at least 98.4 ns
before the window's end.

Sign-off's function checks on the mended sources (run fn1, commit 6cbf7ff):
lock, design, bench 19 of 19, coverage and mutants pass. The two survivors are the ones that ``make mutant-proofs``
proves equivalent (``product_index`` never reset, ``request_tag`` stuck at
1), and the proofs pass with the control harness connecting the bridge's
new reset. ``make csr-race`` passes (1,037 trials).

Review
------

The changed plan sections were reviewed by reading (design review, section
Port mends, release 1.3). Of twelve findings, M1 (stale words opened after
a pause) was already handled by the RTL and is now stated. M2 (a neighbour
whose synchronizer resolves one edge later), M6 (one word of FIFO margin at
the full 112-tick lead) and M7 (two switches within one word's life) are
open.

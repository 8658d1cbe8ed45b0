presetn against the CORE edge
=============================

Since commit 155159c ``presetn`` clears the core's request synchronizer
asynchronously, so that a stopped CORE keeps no withdrawn request. The clear
can therefore fall next to a CORE edge, while the flops of ``csr`` that read
``request_sync`` are reset by ``rst_n`` only. In that ``csr`` one decision
on the request updated a state register and the acknowledge flop over paths
of different depth. An edge that met the clear could leave the core idle
with its acknowledge high. Idle never lowers it, and the bridge raises no
request after ``presetn`` until it has seen the acknowledge low, so every
access ended with PSLVERR until ``rst_n``.

We now keep the handshake state in the ``acknowledge`` and
``table_request`` flops themselves, with no state register beside them, and
every decision on ``request_sync`` changes one flop. The argument is given
in "pct_evr ports and registers", section APB port.

The check is ``make csr-race``. It synthesizes ``csr`` with yosys to generic
cells, simulates it with unit gate delays (0.02 to 0.06 ns a gate, 0.10 ns
clock to output) next to the RTL bridge, and moves the fall of ``presetn``
in 61 steps of 0.01 ns, from 0.10 ns after to 0.50 ns before the CORE edge.
The edges are the take, the first and the second edge with the acknowledge
high and, for ``TABLE_DATA``, the edge at which the table answers. The
accesses are an ID read, a CUT write, a TABLE_ADDR write and a TABLE_DATA
read and write. After each trial the next ID read must complete, CUT and
TABLE_ADDR must hold the old or the new value, and each table access must
carry its own write flag and data. ``make csr-race-test`` runs the same
sweep on the ``csr`` of 155159c. Lines from the two runs::

   CSR RACE PASS: 1037 trials, 0 lockups, 0 mixtures, CUT written in 163
   LOCKUP ID_READ at AT_TAKE, offset 0.23 ns: outcome 1 data 00000000, acknowledge 1 request 0 request_sync 0 table_request 0
   CSR RACE FAIL: 1037 trials, 69 lockups, 0 mixtures, CUT written in 156

.. list-table::
   :header-rows: 1

   * - ``csr``
     - trials
     - lockups
     - mixed values
     - bench (``rtl2-bench``)
   * - 155159c (``make csr-race-test``)
     - 1,037
     - 69, at every edge and for every access
     - 0
     - not run
   * - ea08a3b (``make csr-race``)
     - 1,037
     - 0
     - 0
     - twelve runs pass, ``test=presetn_stopped`` included,
       ``bench_cycles_per_history`` = 3

The bench run is ``signoff run signoff/pct_evr.toml --only
lock,design,bench`` on the tree of ea08a3b. Lock, design and bench pass.

Not checked:

- The sweep uses unit delays, not the kit's cells or extracted delays, and
  the gate netlist is yosys's generic one, not the flow's. Another mapping
  could give request paths other depths. Glitches on an input that does not
  decide are seen only as far as the unit delays produce them.
- Metastability of the deciding flop is not simulated.
- Mutants, coverage and the gate-level bench were not run on this change.
  The mutant record expects the draw to be run again once
  ``test=presetn_stopped`` passes.
- No run checks an access made after ``presetn`` while CORE is stopped with
  the acknowledge high, which is never performed.

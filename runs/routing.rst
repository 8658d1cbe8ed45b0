Detailed routing
================

flow-run4: where the router stalled
-----------------------------------

flow-run4 (``first-pass.rst``) routed globally without overflow, and its
detailed routing stalled near 1,000 violations. The router writes a report
every fifth pass (``-drc_report_iter_step 5``); the one after pass 10 was
read and each marker sorted by layer, by the kind of its sources (signal,
supply, macro) and by whether it lies inside an SRAM's outline::

    violations after pass 10: 969
    inside u_binner.bank[2] (1024x64, MX):      631
    inside g_plane[3].u_hit_ingest (256x32, MX): 307
    inside g_plane[0] and g_plane[2]:             34 (Metal4 shorts)
    outside every SRAM:                           20 (Metal2, Metal3)

    550  Short          Metal4     signal against VDD or VSS
     68  Metal Spacing  Metal5     signal against VDD or VSS
     57  Metal Spacing  TopMetal1  signal against signal
     53  Short          Metal5     signal against VDD or VSS
     48  Metal Spacing  Metal4     signal against the SRAM
     43  Cut Spacing    Via4       signal against VDD or VSS

A typical marker is a 7.4 um signal segment on Metal4 at x = 1183.10 to
1183.27 um, y = 508.9 to 516.3 um, in bank 2. The supply shapes there, read
from the global-route database: a VDD! pin column of the SRAM on Metal4 at
x = 1180.46 to 1183.27 um, the Metal5 straps of the macro grid (VSS at
y = 509.7 to 511.7, VDD at 513.7 to 515.7) and the Via4 array between them.
The signal ran on Metal5 over the SRAM and jogged on Metal4 under the two
straps, on a track that overlaps the pin column.

Over an SRAM, Metal4 holds the supply pins and obstructions, with gaps of
3.33 um (1024x64) and 4.94 um (256x32) between them, and Metal5 the straps.
The global router's guides of flow-run4 had no Metal4 inside an SRAM but
52 Metal5 guides inside bank 2 and 33 inside FIFO 3 (26 nets in bank 2,
among them scorer and pass-through nets); the detailed router added the
Metal4 jogs and could not clear them.

Fix and the global route that judged it
---------------------------------------

Each run read flow-run4's clock-tree database and ran ``global_route``
alone (4 threads, 30 congestion iterations), without repair:

.. list-table::
   :header-rows: 1

   * - run
     - blockages over the SRAMs
     - layer adjustments (Metal2 to TopMetal1)
     - overflow
     - wire length (um)
   * - grt-base
     - none
     - 0.45 0.45 0.1 0.1 0.0 (flow/routing.tcl)
     - 0
     - 3,761,208
   * - grt-m4
     - Metal4
     - as grt-base
     - 0 (the same route: the router already saw Metal4 there as full)
     - 3,761,208
   * - grt-m45
     - Metal4 and Metal5
     - as grt-base
     - 0
     - 3,880,843
   * - grt-b
     - Metal4 and Metal5
     - 0.55 0.5 0.15 0.15 0.0
     - 12 (Metal5, at the SRAMs' edges), after 30 extra iterations
     - 4,119,876
   * - grt-a
     - Metal4 and Metal5
     - 0.65 0.5 0.15 0.15 0.15
     - overflow left after 29 extra iterations; stopped
     - not reached

flow-run6 (commit 3326f43) took the full blockages through a new placement,
and its global route stopped with one overflow::

    [INFO GRT-0096] Final congestion report:
    Metal5          875807         68784            7.85%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion.

    violation type: Horizontal congestion
        srcs: net:clknet_7_112__leaf_core_trunk_4_net
        comment: capacity:0 usage:1 overflow:1
        bbox = (957.6000, 640.8000) - (964.8000, 648.0000)

The clock leaf net runs from a buffer north of bank 2 to six leaf buffers
south of it, and the router left one horizontal step in a gcell on the
SRAM's west edge, where Metal3 (the SRAM's obstruction) and Metal5 (the
blockage) have no horizontal capacity. The same experiments on flow-run6's
clock-tree database:

.. list-table::
   :header-rows: 1

   * - run
     - Metal4 over the SRAMs
     - Metal5 over the SRAMs
     - overflow
     - wire length (um)
   * - grt-i0
     - blocked
     - blocked
     - overflow after 28 extra iterations; stopped
     - not reached
   * - grt-i4
     - blocked
     - blocked, 4 um inside the SRAM's edge
     - 2 (a two-pin net across three SRAMs, at x = 965 to 979 um)
     - 3,913,538
   * - grt-r7
     - blocked
     - adjustment 0.7
     - 0
     - 3,915,712
   * - grt-r9
     - blocked
     - adjustment 0.9
     - 0
     - 3,914,517

With grt-r9, 22 Metal5 guides of 15 nets lie inside an SRAM, against 105 of
56 nets without blockages (flow-run4's placement). Those few cross on Metal5
between the straps and change tracks on TopMetal1, since Metal4 is closed
to them.

``flow/pre_grt.tcl`` now blocks Metal4 over every SRAM and keeps a tenth of
the Metal5 tracks there for the global router (grt-r9). flow-run7 restarts
flow-run6 from global route with it (commit 1f49186).

flow-run7
---------

The global route of flow-run7 ended without overflow. Setup read -2.302 ns
before repair (306 endpoints, the worst at an ingest head register behind a
FIFO SRAM) and +0.060 ns after it, hold -0.152 ns and 0 after 16 hold
buffers. The repair took 2,428 s of the stage's 3,396 s. Detailed routing
then converged where flow-run4 had stalled:

.. list-table::
   :header-rows: 1

   * - pass
     - flow-run4
     - flow-run7
   * - 0
     - 22,898
     - 22,140
   * - 1
     - 6,264
     - 5,539
   * - 2
     - 5,714
     - 4,912
   * - 3
     - not read
     - 503
   * - 5
     - not read
     - 58
   * - 10
     - 969
     - 16

From pass 11 on, 14 violations stayed. Each was a Metal3 short between a side
pin and VDD::

    violation type: Short
        srcs: net:hit0_data[5] net:VDD
        bbox = (1.3600, 1149.0200) - (1.5400, 1149.2200) on Layer Metal3

The pin lies on Metal3 at x = 0 to 1.0 um, level with a VDD rail. The
Metal1 rails run out to the ring's TopMetal1 sides at x = 1.26 to 6.26 um
(VDD) and 8.26 to 13.26 um (VSS), and meet them through a stack of vias with
landing pads on every layer, every 3.78 um. A pin level with a rail has no
free Metal3 track past the stack, and the router did not find a way round
on Metal2 in the 0.36 um before it. We stopped flow-run7 after pass 16,
because every later pass and every antenna round would have run the
remaining passes up to 64 on the same 14 shorts.

``flow/pre_drt.tcl`` now removes, before detailed routing, the ring's via
stacks and pads within 1 um of a side pin (288 shapes for 199 side pins).
The rail keeps its vias to each TopMetal1 strap inside the core. flow-run8
restarts detailed routing from flow-run7's global route with it (commit
6e2df2f).

flow-run8
---------

With the ring vias gone, flow-run8 reached 2 violations at pass 8 (22,136,
5,547, 4,970, 383, 115, 60, 32, 32, then 2). Both sat on one spot::

    violation type: Short
        srcs: net:u_track_scorer.u_pair_former.product_clock_clone_9 net:counters\[132\]
        bbox = (893.7550, 274.0550) - (893.9550, 274.2550) on Layer Metal2

The first net is the root net of a cloned clock gate, which carries the tree
builder's double-spacing rule, and it passes on Metal2 between the pins of
a NAND3 and an AOI22 that ``counters[132]`` joins. flow-run7 had a spacing
marker between the same two nets. The router ran pass after pass on it, so
we stopped flow-run8 after pass 13.

``flow/pre_drt.tcl`` now takes the double-spacing rule off every net before
detailed routing (1,563 clock nets), and the detailed router stops after
pass 30, so that a violation it cannot clear costs at most that many passes
in each antenna round. flow-run9 restarts detailed routing from flow-run7's
global route with both (commit 5ce5457).

flow-run9
---------

Without the rule, flow-run9's detailed routing reached 0 violations at pass
8 in 1,148 s (17,749, 3,830, 3,208, 264, 66, 42, 37, 37, then 0). Its first
antenna round then found 217 antenna violations and inserted 781 diodes::

    [INFO GRT-0012] Found 217 antenna violations.
    [INFO GRT-0015] Inserted 781 diodes.

The detailed route after the diodes started from 11,920 violations and
stayed at 101 from pass 7 to pass 30, about an hour, after which 14 nets and
15 pins still broke the antenna rules::

    [INFO ANT-0002] Found 14 net violations.
    [INFO ANT-0001] Found 15 pin violations.

We stopped flow-run9 in its second antenna round, since each round would
have taken another hour. The route stage now skips antenna repair
(commit 9c31e3b), and flow-run10 reruns detailed routing from flow-run7's
global route without it. Its antenna violations are left open for an ECO
round that places diodes on the few nets that need them.

flow-run10
----------

flow-run10 (commit 9c31e3b) repeats flow-run9's detailed route without the
antenna rounds. It reached 0 violations at pass 8 in 1,112 s (17,749,
3,830, 3,208, 264, 66, 42, 37, 37, then 0), the same sequence as
flow-run9, and the route stage took 32 minutes with pin access and the
router's antenna check::

    [INFO ANT-0002] Found 217 net violations.
    [INFO ANT-0001] Found 246 pin violations.

Fill, extraction and GDS followed. Its sign-off is in ``first-pass.rst``,
and the ECO that repairs it in ``eco.rst``.

Workload power of release 1.1
=============================

Release 1.1 is cc-run4 (commit 02ba62d), the COUNTER_CLEAR ECO on the routed block. Its sign-off run with
signoff/pct_evr_counter_clear.toml reports 41.785 mW on the testbench's workload at the typical corner in mode
hi, of which 19.396 mW is clock network. These notes break that figure down before any change for release 1.2.

Every power figure below comes from the per-instance table that this sign-off run's power check wrote from the
routed database, the typical-corner extraction and the workload's gate-level activity. The instances add up to
the reported 41.785 mW. Enable duties come from one RTL run of the locked testbench's ``+test=workload``
(59,886 core cycles out of reset, 4,030 histories, 17,732 hits) with a monitor bound into the design. SRAM pin
duties come from the sign-off run's activity. The tables are printed by ``scripts/power_breakdown.py`` after
``scripts/power_duty.sh`` has written the RTL enable list and the duty counts.

By group
--------

Switching power of a clock net is charged by OpenSTA to its driver. The share that charges register and SRAM
clock pins (half of pin capacitance times V squared times the pin's toggle rate, capacitance from the Liberty
files) is moved to rows of its own, so the buffer rows hold their internal power and their wire switching.

===================================== ===== ======== ========= ======== =====
Group                                 Cells Internal Switching Total mW Share
===================================== ===== ======== ========= ======== =====
Clock trunk buffers                       2    0.031     0.111    0.142  0.3%
Upper tree buffers (core_tree)          438    3.637     4.273    7.910 18.9%
Leaf buffers                           1573    5.478     1.207    6.686 16.0%
Other clock roots (PCLK, CLK_PT, mux)    55    0.416     0.213    0.630  1.5%
Clock gates and clones                 1330    2.231     0.021    2.253  5.4%
Register clock pins, ungated                       0     1.653    1.653  4.0%
Register clock pins, gated                         0     0.036    0.036  0.1%
Registers, ungated                     4094   16.600     0.358   16.961 40.6%
Registers, gated                       2378    0.732     0.046    0.779  1.9%
Hold cells                             1883    0.594     0.224    0.819  2.0%
Repair buffers                         6352    0.354     1.460    1.815  4.3%
Port buffers                            567    0.092     0.186    0.278  0.7%
Combinational logic                   24106    0.254     0.463    0.720  1.7%
Lockup latches                            9    0.023     0.001    0.025  0.1%
SRAM 2P 256x32 (hit FIFOs)                4    0.689     0.004    0.694  1.7%
SRAM 1P 1024x64 (banks)                   4    0.329     0.001    0.334  0.8%
SRAM 1P 1024x32 (WEPL table)              1    0.041     0.001    0.042  0.1%
Total                                         31.502    10.268   41.785
===================================== ===== ======== ========= ======== =====

Leakage is 0.015 mW for the whole block and is left out of the columns. Ties, fill, taps and diodes draw
nothing measurable.

The clock network as we count it (tree, gates and clock pins) is 19.317 mW, close to the report's 19.396 mW.
Add the ungated registers' 16.6 mW of internal power, which is almost all clock: a fit of internal power against
clock and output toggle rates over the 6,472 registers gives 19.9 fJ per clock transition and 48.1 fJ per output
transition, so a flop clocked at 99.9 MHz spends 3.97 uW on its clock alone. The clock network and the ungated
registers' internal power together make 35.9 mW of the 41.8 mW.

The 3,700 ungated flops behind the tree see six named buffer levels (trunk, four upper-tree levels, leaf), 390
see one. The 2,378 gated flops sit directly on a gate clone, and the 1,330 clones hang on the upper tree. A clone
drives 1.8 flops on average and costs 1.72 uW.

Average cost per register:

============ ===== =========== ====== ====================
Class        Flops Internal uW Pin uW Leaf buffer share uW
============ ===== =========== ====== ====================
Free-running  1535       4.369  0.391                1.507
Enable-muxed  2559       3.866  0.412                1.628
Clock-gated   2378       0.308  0.015        (gate: 0.962)
============ ===== =========== ====== ====================

By unit
-------

Registers and named cells take their unit from their names. Each remaining cell takes the unit that most of the
cells it drives already have, in rounds from the registers backwards (21 rounds), and what is still open then
takes the unit of its drivers (4 rounds). Eleven cells (0.033 mW) stay unassigned. Clock gates are counted in the
unit named in their instance. Clock-tree buffers and roots form their own row.

======================= ===== ===== ======== =====
Unit                    Cells Flops Total mW Share
======================= ===== ===== ======== =====
Hit ingest, plane 0      2149   338    1.899  4.5%
Hit ingest, plane 1      2067   338    1.909  4.6%
Hit ingest, plane 2      2103   338    1.901  4.5%
Hit ingest, plane 3      2108   338    1.916  4.6%
Range FIFO               3155   555    2.502  6.0%
Coincidence builder      4552   964    1.698  4.1%
Pair former              8619  1414    2.390  5.7%
Score lanes              5440   350    1.509  3.6%
Score minimum             837   131    0.577  1.4%
WEPL converter           1429   133    0.616  1.5%
Binner and result FIFOs  5857   820    3.700  8.9%
Readout                  1212   179    0.796  1.9%
CSR and APB bridge       1988   250    0.534  1.3%
Pass-through              999   258    2.429  5.8%
Clock mux and resets      221    66    0.347  0.8%
Clock tree               2068     0   17.028 40.8%
Unassigned                 11     0    0.033  0.1%
======================= ===== ===== ======== =====

The pass-through is the only unit with more switching than internal power (1.165 mW of 2.429 mW), since the
testbench drives its 128-bit bus with random data at CLK_PT while ``pt_in_valid`` is high 70% of the time.

Register census and enable duty
-------------------------------

A register is clock-gated when its clock pin traces back through buffers to a ``sg13g2_slgcp_1``. It is
enable-muxed when Yosys (``proc``, ``opt_dff``) on the 1.1 RTL makes it a ``$dffe`` or ``$adffe``. Of the 2,632
such bits, 2,628 were found in the netlist by name, and 2,630 netlist flops carry the ``$_DFFE_`` suffix, which
agrees. The 69 configuration registers in the CSR are both gated and muxed.

======================= ===== ===== ============ ============
Unit                    Flops Gated Enable-muxed Free-running
======================= ===== ===== ============ ============
Hit ingest, each plane    338     0          268           70
Range FIFO                555     0          520           35
Coincidence builder       964   808           62           94
Pair former              1414  1333           69           12
Score lanes               350   104            0          246
Score minimum             131     0           48           83
WEPL converter            133     0           60           73
Readout                   179     0          159           20
Binner and result FIFOs   820    64          392          364
CSR and APB bridge        250    69          166           15
Pass-through              258     0            0          258
Clock mux and resets       66     0           11           55
Total                    6472  2378         2559         1535
======================= ===== ===== ============ ============

Gated groups: the GATE pin duty from the sign-off activity matches the ratio of gated to ungated clock
transitions within 0.0001 in every group.

============================================== ====== ===== ====== ========
Gate                                           Clones Flops Duty   Total mW
============================================== ====== ===== ====== ========
u_coincidence.u_first_gate                        113   272 0.0672    0.332
u_coincidence.u_second_gate                       131   272 0.0133    0.249
u_coincidence slot gates, slot 0 (four planes)     53    88 0.0672    0.152
u_coincidence slot gates, slots 1 and 2           101   176 <0.007    0.189
u_track_scorer.u_pair_former.u_product_gate        85   189 0.0874    0.285
u_track_scorer.u_pair_former.u_slope_gate          42   104 0.0874    0.160
u_track_scorer.u_pair_former.u_operand_gate        41   104 0.0874    0.166
Pair former entry 0, front and rear                71   104 0.0672    0.190
Pair former entries 1 to 8, front and rear        580   832 <0.007    1.039
Score lane 0 operand gate                          22    52 0.1143    0.091
Score lane 1 operand gate                          28    52 0.0538    0.072
u_binner.u_write_data_gate                         31    64 0.0672    0.093
u_csr.u_config_gate                                32    69 0.0001    0.049
============================================== ====== ===== ====== ========

Enable-muxed groups, with the duty measured in the RTL run (fraction of core cycles, PCLK cycles for the APB
bridge). The last column is the estimate used below.

================================================== ===== ======= ======== ===========
Enable                                             Flops Duty    Total mW If gated mW
================================================== ===== ======= ======== ===========
u_range_fifo.ring_push                               354  0.0673    2.117       1.676
mark_tick (age marks of the four planes and range)   250  0.0156    1.445       1.210
queue_push, four planes                              392  0.0126    2.351       2.001
u_binner.u_wepl_fifo.write                           163  0.0673    0.978       0.759
u_binner.u_score_fifo.write                           99  0.0673    0.594       0.477
head_from_queue or head_from_sram, four planes       128  0.0740    0.780       0.597
u_binner.u_readout.fetch_valid                        65  0.0342    0.418       0.320
tick_seen (age marks)                                 50  0.0156    0.295       0.249
u_track_scorer.u_score_min.group_valid                36  0.1144    0.226       0.159
u_binner.pop_accept                                   32  0.0673    0.199       0.151
u_coincidence.opening                                 25  0.0673    0.165       0.129
Range FIFO head and next words                        50  0.0673    0.304       0.235
u_binner.u_readout.port_load                          66  1.0000    0.404      -0.064
Event counters (twelve, 16 bits each)                192 not run    1.220           -
================================================== ===== ======= ======== ===========

The smaller groups are in the script's output. 64 groups (517 flops, among them the event counters, the APB
read data and the table write data) have enables with no RTL name, and the monitor does not compute them.
``port_load`` is on in every cycle because the bench holds ``hist_ready`` high, so the mux does nothing there.

SRAM accesses
-------------

Counts are duty times the 59,889 core cycles of the activity window. The function needs one write and one read
per hit in each plane FIFO (4,433 hits per plane), one table read per history, and in the banks one read and one
write per history plus one read and one clearing write per drained word (2,048 words), and the clear after
reset (1,054 cycles across both halves).

========================== ====== ===== ====== =========== ========
Macro                      Writes Reads MEN    Per history Total mW
========================== ====== ===== ====== =========== ========
Plane FIFO, each (A write)   4429     0 0.0740       1.099    0.173
Plane FIFO, each (B read)       0  4429 0.0740       1.099
Bank 0                       4072  3019 0.1184       1.760    0.160
Bank 1                       4106  3053 0.1195       1.776    0.163
Bank 2                       1053     0 0.0176       0.261    0.005
Bank 3                       1053     0 0.0176       0.261    0.005
WEPL table                   1023  4026 0.0843       1.253    0.042
========================== ====== ===== ====== =========== ========

Banks 0 and 1 read 6,072 words against 6,078 needed (4,030 histories and 2,048 drained), and write 8,178
against 4,030 histories, 2,048 drain clears and about 2,100 reset clears. The table reads once per history and
takes the 1,024-word load. No SRAM shows needless accesses on this workload, and the SRAMs together draw
1.07 mW, most of it in the hit FIFOs, whose clocks toggle in every cycle.

Where the power goes
--------------------

Estimates are ranked by saving. Per flop, the clock part is 6.01 uW at the core clock (3.97 uW of internal
clock power from the fit, 0.41 uW of clock pin and 1.63 uW of leaf buffer, the enable-muxed averages). A group
of N flops at duty d, gated, saves N x 6.01 uW x (1 - d) less N x 0.96 uW for gate clones at today's 1.8 flops
per clone.

#. Enable-muxed groups with a measured duty, gated: 9.3 mW (sum of the last column, ``port_load`` left out).
   The largest are the four hit queues (2.0 mW at duty 0.013), the range FIFO ring (1.7 mW at 0.067), the age
   marks (1.5 mW with ``tick_seen``, at 0.016) and the two result FIFOs (1.2 mW at 0.067).
#. Free-running core registers qualified by a valid: at most 5.6 mW. This is 1,207 flops (1,535 less the
   pass-through, the clock-mux flops and the APB bridge) at 6.01 uW x (1 - 0.067) less 0.96 uW, taking the
   history rate as their duty. Their real duty was not measured, and the score lanes (246 free flops) see up to
   0.114.
#. Fewer, larger gate clones: 2.0 mW for 1,330 clones merged to about 150 (16 flops each) at 1.72 uW per clone,
   and up to 1.6 mW more in the upper tree, whose 4.27 mW of wire switching serves 3,217 sinks of which 1,180
   would go. The clones were made for the enable timing, so the second part rests on that timing closing.
#. Event counters gated: 0.9 to 1.0 mW for 192 flops, from 6.01 uW x (1 - d) less 0.96 uW with d between the
   history rate and zero. Their enables were not in the duty run.
#. Gating at the upper tree instead of at the flops, so that whole branches stop: not estimated here, since the
   upper tree's 7.9 mW would first have to be split by the units below each buffer.
#. Hold cells and repair buffers: 0.82 mW and 1.82 mW today, bounded by those figures. They follow skew and
   placement and were not estimated further.
#. Pass-through gated by ``pt_in_valid``: about 0.04 mW (258 flops at CLK_PT, 3.75 uW of clock each, off 30% of
   the time, which is 0.29 mW, less 0.25 mW of clones). It would also change what the outputs show while valid
   is low.

Not measured
------------

- The duty of the 64 enable-muxed groups whose enables have no RTL name (517 flops, the event counters among
  them).
- The enable duty that free-running pipeline registers would have if they were qualified by a valid.
- SRAM power with the macro clock gated by the memory enable. The Liberty models were not read for it.
- Every figure rests on typical-corner extraction and the workload's activity in mode hi. Mode lo was not
  broken down.

Release 1.2 against 1.1
-----------------------

lp-run2 (a clean clone of commit 6202311, ``make signoff``) is the best
routed database of release 1.2. It is not signed off (``runs/low-power.rst``),
but its sign-off run measured power on the same workload and corner as
cc-run4's, and ``scripts/power_breakdown.py`` read its instance table, its
activity and its netlist the same way. Its breakdown still names enables by
1.1's RTL, so "enable-muxed" there means a register whose 1.1 enable is not
behind a gate in 1.2.

============================== ============ ============ ===========
Figure                         1.1, cc-run4 1.2, lp-run2 change
============================== ============ ============ ===========
Power, mW                            41.785       25.725      -38.4%
Clock network, mW (report)           19.396       16.383      -15.5%
Sequential, mW (report)              17.765        5.710      -67.9%
Combinational, mW (report)            3.554        3.059      -13.9%
SRAMs, mW (report)                    1.069        0.573      -46.4%
Workload energy, nJ                  25,047       15,420      -38.4%
Energy per history, nJ                 6.22         3.83      -38.4%
Cycles per history                      3.0          3.0
Registers clocked every cycle         4,094          895
Clock-gate clones                     1,330        2,886
============================== ============ ============ ===========

Energy per history is the workload energy over the 4,030 histories of the
duty run. Both runs simulate the same locked workload at 3.0 cycles per
history.

By the groups of the breakdown (mW):

===================================== ============ ============ ======
Group                                 1.1, cc-run4 1.2, lp-run2 change
===================================== ============ ============ ======
Registers, ungated                          16.961        3.551 -13.41
Registers, gated                             0.779        2.151  +1.37
Register clock pins                          1.689        0.398  -1.29
Leaf buffers                                 6.686        1.340  -5.35
Clock gates and clones                       2.253        4.967  +2.71
Upper tree and trunk                         8.052        8.733  +0.68
Hold cells and repair buffers                2.634        2.182  -0.45
SRAM 2P 256x32 (hit FIFOs)                   0.694        0.197  -0.50
Combinational logic and port buffers         0.998        1.180  +0.18
===================================== ============ ============ ======

Each change of the plan against its estimate:

- Gating the enable-muxed groups and loading pipeline registers on their
  valid were estimated at 8.7 mW and up to 5.6 mW. The ungated registers,
  their clock pins and the leaves fell by 20.1 mW, and the gated registers
  and the clones rose by 4.1 mW, a net 16.0 mW. The estimate priced a clone at
  1.0 uW a flop at 1.8 flops a clone; lp-run2's 2,886 clones drive 1.9 flops
  each at 1.76 uW.
- Larger clock-gate clones (estimate 2.0 mW) were not kept: clones of eight
  broke the clock slew limit and skew in lp-run1, so the clones stay at four
  flops within 40 um and their cost rose with their number.
- The hit FIFO SRAMs fell by 0.50 mW, which the plan did not estimate. The
  pin registers now load only on a valid hit, so the macros' write-data
  pins hold still between writes.
- The clock network came to 16.4 mW against the aim of 15 mW. Its upper
  tree is 8.7 mW, 0.7 mW more than 1.1's, and lp-run2's tree is the one that
  misses insertion delay and skew.

lp-run1, with clones of eight and 580 hold cells in place of lp-run2's
3,165, read 20.205 mW on a copy of its database (``runs/low-power.rst``).

lp-run4 (commit 2504355, build folder), whose CORE tree places its drivers
by their longest path, read 25.156 mW, 16.134 mW of it clock network, and
15,079 nJ on the workload (3.74 nJ per history) in its sign-off run.

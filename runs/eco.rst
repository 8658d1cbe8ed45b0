ECO on the routed database
==========================

flow-run10's sign-off (``first-pass.rst``) left setup, hold, removal and
electrical misses that are repaired on the routed database rather than by
a new placement: ``make eco`` runs ``flow/eco.tcl`` and
``flow/eco_route.tcl`` on flow-run10's final database and writes the eco
variant (``build/flow/results/ihp-sg13g2/pct_evr/eco``), which the
sign-off configuration and the own scripts read.

eco-run1: the flow's extraction, incremental global route
----------------------------------------------------------

The first version read flow-run10's own extraction (``6_final.spef``),
buffered the ports, split the PCLK root buffer and repaired in hi with a
0.8 ns setup margin, the gap between the flow's extraction and sign-off on
the worst path (-1.585 against -2.360 ns). Four things came out of it:

- ``insert_buffer`` stops on a floating-point exception in the detailed
  placer's legality check once a parasitics source is set
  (``dpl::Opendp::pointOffMacro``), so the hand-placed buffers come first.
- The global-route parasitics source fails on nets whose guides, read back
  from the routed database, miss pins::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_49862_/Y' and net '_23832_' at grid (75600, 702000): found route to 1 pins, expected 3

  Changed nets take placement estimates instead; the others keep the
  extracted parasitics.
- ``repair_design`` left ``scan_en`` alone: the SDC of every mode sets case
  analysis on it, and a constant net is not repaired. The ECO lifts the
  case analysis on ``scan_en`` and ``test_mode`` for ``repair_design`` and
  sets it again before timing repair; ``repair_design`` then built a tree of
  about 1,300 buffers.
- ``global_route -end_incremental`` from the guides kept in the database
  ran 38 minutes in FastRoute's maze stage (seen in a stack trace of the
  process) and was stopped. A plain ``global_route`` routes only the nets
  without wires, 5,545 here, in 36 seconds without overflow.

eco-run2: routed, then judged
-----------------------------

With those changes the ECO repaired 3,748 cells (1,314 scan-enable buffers
among them) and 5,545 nets lost their wires. Setup reached +0.073 ns in the
ECO's own view. Detailed routing reached 0 violations at pass 8
(17,622 at pass 0, as many as a full route). ``signoff run --only
slack,electrical`` on it:

- ``scan_en`` slew, port buffers, the PCLK root's fanout, hold in hi and lo
  and removal in shift now pass;
- setup in hi at the slow corner is -2.548 ns (135 endpoints), a path of
  the same scorer cone from ``g_lane[1].u_lane.rear_operand[1]``, 2.6 ns
  worse than the ECO had seen;
- hold in shift fails on ``scan_in[0]`` (-0.038 ns) and from the APB
  bridge to the CSR (-0.014 ns at the fast corner), paths that hi bounds
  without hold;
- 32 pins over the slew limit (up to 3.49 ns on scorer residual
  registers), 43 over 300 fF, and SRAM outputs over 64 fF at the fast
  corner.

Sign-off's help on timing says that it extracts with the flow's rules and
IHP's via resistances, about 11% heavier at the slow corner; its wire
capacitance on flow-run10 was 1.12 times the typical corner's. The ECO was
repairing against a lighter view. Changes for eco-run3 and eco-run4:

- the ECO extracts in its own session with the kit's rules, the via
  resistances of the technology LEF's cut layers, and resistance and
  capacitance scaled by 1.12 (``ECO_RC_SCALE``); its starting view then
  reads -2.380 ns on flow-run10, against sign-off's -2.360 ns;
- a second session (``flow/eco_route.tcl``) repairs hold with the shift
  SDC before routing;
- SRAM outputs over their capacitance limit get a buffer at the pin;
- ``repair_design`` keeps a 10% slew and capacitance margin.

eco-run3: extraction in the repair session
------------------------------------------

eco-run3 extracted in the repair session and wrote the repaired database
from it. Its starting view read -2.380 ns (setup TNS -72.3 ns) on
flow-run10, against sign-off's -2.360 ns, so the views now agree. Setup
repair, with pin swaps allowed, stopped at -0.268 ns (a try just before,
with pin swaps skipped, had stopped at -0.350 ns and then failed on a
missing ``source`` in its second session)::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    eco after setup repair: setup -0.268 ns, hold -0.003 ns, setup tns -0.610 ns, hold tns -0.003 ns

Its detailed routing stopped at once: ``extract_parasitics`` had left wires
in the database that the router rejects::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(805.92, 0.84) end=(804.48, 9.24), layer Metal2 on net pt_out_data[28]

The extraction now runs in a session of its own that writes no database
(``flow/eco_extract.tcl``); the repair session reads its SPEF.

eco-run4: pin swaps
-------------------

eco-run4 extracted in its own session and repaired as eco-run3 did, to
-0.268 ns in hi. Hold repair in shift then found 100 endpoints below its 0.1 ns margin and inserted 96
delay cells (-0.133 to +0.100 ns). Detailed routing stopped in its third
pass::

    Error: _08830_ 1 pin not visited #guides = 2
    Error: checkConnectivity break, net _08830_
    [ERROR DRT-0206] checkConnectivity error.

A pin swap reconnects a cell in place, so the ECO, which looked only at
cells that were new, moved or resized, kept that net's old wire on the
pin it had lost. The ECO now compares each cell's nets as well.

eco-run5: routed, then judged
-----------------------------

eco-run5 changed 12,149 cells, and 22,567 nets lost their wires; detailed
routing reached 0 violations. ``signoff run --only slack,electrical``:

- setup in hi at the slow corner -2.252 ns, 182 endpoints, -106.4 ns in
  all (flow-run10: -2.360 ns, 151 endpoints, -71.0 ns), against -0.268 ns
  in the ECO's own view;
- hold in shift -0.140 ns on 117 pass-through input registers
  (``pt_in_data[7]`` to ``u_passthrough.stage_data[7]``), and removal
  -0.133 ns from ``rst_pt_n``, neither of which flow-run10 had;
- slew over the limit on 12 pins, capacitance on 27, the worst an SRAM
  output at 250.7 fF against 64 fF: the buffers placed at SRAM outputs
  were moved off the macro by legalization and left a long wire ahead of
  them;
- ``scan_en``, port buffers, fanout, hold in hi and lo, and removal on
  ``presetn`` pass.

In shift the late paths run from ``scan_clk`` through two placement
buffers, one of them driving 358 fF, to the CLK_PT test mux: SCAN_CLK
reached CLK_PT's registers about 1 ns later than the CORE register that
the port budget refers to. The first guess was that the repair in hi,
which times ``scan_clk`` as data, had resized those buffers.

eco-run6: clock nets kept, no setup repair
------------------------------------------

eco-run6 keeps every net of the clock network as it is (4,158 nets from
the clock ports through buffers, muxes and clock gates to the register
clock pins, ``scan_clk`` included), places no SRAM output buffers, and
repairs no setup. It changed 11,561 cells and rerouted 21,548 nets.
Sign-off (``--only slack,electrical``):

- setup in hi -3.832 ns, 559 endpoints, -312.6 ns in all;
- hold in shift -0.150 ns on 115 pass-through input registers and removal
  -0.137 ns from ``rst_pt_n``, as in eco-run5, so the repair in hi was not
  their cause;
- capacitance over the limit on 40 pins (SRAM outputs up to 204.5 fF),
  slew on 21.

Diagnosis at this point: the ECO rips every net of a cell that has a pin
on a changed net. The scan-enable tree moves the SCE pin of every scan flop to a new
net, so about 11,500 cells and 21,500 nets, nearly the whole block, are
routed again, the global router routing them around the wires that remain.
The new routes are longer than flow-run10's: the scorer's cone loses 1.5
ns and SRAM outputs reach 200 fF. The misses that flow-run10 did not have
come from this rerouting, not from the repair.

eco-run7: only the changed nets
-------------------------------

eco-run7 marks a net for routing only where a cell on it is new, moved or
resized, or where a pin left or joined it: 4,129 cells and 6,283 nets
(eco-run6: 21,548). Detailed routing reached 0 violations at pass 8, but
it started from 17,527 violations, as many as a route from scratch
(flow-run10: 17,749), so the router seems to draw every net again, not only
those without wires; how it treats the wires it is given was not looked
into. ``signoff run -D variant=eco --only slack,electrical``:

- hold and removal pass in hi, lo and shift at every corner (worst hold
  +0.027 ns), the pass-through misses of eco-run5 and eco-run6 gone;
  ``scan_en``, port buffers and fanout pass;
- setup in hi at the slow corner -3.644 ns, 345 endpoints, -194.5 ns in
  all;
- slew over the limit on 22 pins (3.42 ns worst), capacitance on 45
  (415 fF worst, a placement buffer).

Where this leaves the ECO
-------------------------

The ECO clears hold, removal and the ``scan_en``, port and fanout items,
but every routed ECO so far has lost setup against flow-run10 (-2.252,
-3.832 and -3.644 ns against -2.360 ns) and kept or added slew and
capacitance misses. It does not yet improve on flow-run10, so the
signed-off database is still flow-run10's (``FINAL_VARIANT = base`` in the Makefile; ``signoff
run -D variant=eco`` judges the ECO). What it showed to work: the port
buffers, the ``scan_en`` tree, the PCLK root split and the delay cell on
``presetn`` clear the electrical and removal misses they aimed at, and
the extraction of ``flow/eco_extract.tcl`` agrees with sign-off to 0.02 ns
on flow-run10. Not done, and next:

- make the detailed router keep flow-run10's wires on the nets that did
  not change (eco-run7 rips only the changed nets, yet routing starts from
  as many violations as a full route);
- setup: the repair in the ECO sees its own new nets with placement
  estimates and overrates them (eco-run5); the scorer's cone needs a
  placement that keeps it together, or a second ECO pass on routed
  parasitics;
- SRAM outputs: a buffer at the pin needs a legal site next to the pin.

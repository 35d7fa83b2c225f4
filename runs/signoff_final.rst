.. ----------------------------------------------------------------------------
.. signoff_final.rst  Whole sign-off run after the ECO on corner parasitics
.. ----------------------------------------------------------------------------

=================================================
Run record: make signoff on the frozen RTL
=================================================

1. Run
======

``SIGNOFF_RECORD=1 make signoff`` ran on the RTL of d4bb291 and the flow of
727fd18. Every stage from synthesis to detailed routing was rebuilt in this
working copy after the RTL change; the ECO, extraction, final and GDS stages
were rebuilt after the flow change. The run wrote ``runs/signoff.csv``.

::

   global route final: slow setup WNS   -0.323 ns  TNS     -9.254 ns  hold WNS    0.000 ns
   [INFO DRT-0199]   Number of violations = 0.
   routed detail_route: slow setup WNS   -1.081 ns  TNS    -28.932 ns  hold WNS    0.000 ns
   eco eco: 72 cells added or resized, 0 removed, 88 nets rerouted
   final: slow setup WNS   -0.197 ns  TNS     -1.672 ns  hold WNS    0.000 ns
   final: cells 563239 um2, macros 296931 um2, utilization 63.5%

The flow's own slow figures use its nominal extraction with every capacitance
scaled by 1.12, which reads about 0.2 ns more pessimistic than sign-off here.

.. image:: route_final.png

2. Sign-off result
==================

26 checks passed, among them bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, parasitics, sdc, constrained and exceptions. Slack passed as
well, and failed only because its pending row was left from the run before.
The run that followed, with that row removed, on the same database ended in
the verdict below, and its record check found all 17 figures within 2% of
``runs/signoff.csv``. Two checks stay open.

::

   PASS  slack        36 of 36 items passed, 78 s
   PASS  drc          3 of 3 items passed, 816 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN sld (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults

=============== ==================================================================
Check           Result
=============== ==================================================================
electrical      13 macro data input pins over the slew limit at slow (worst
                ``u_edge_bank_1`` ``A_DIN[14]``, 0.876 ns for 0.595), one macro
                output at 64.49 fF for 64
clocks          one clock pin at 267 ps at typical (limit 150 ps),
                ``u_code_unit.window_address[2]_reg``
=============== ==================================================================

The table gives the main figures against the run before (d4bb291 with the
ECO on nominal parasitics).

============================ ================ ================
Figure                       Before           This run
============================ ================ ================
setup slack, slow            -0.281 ns        +0.021 ns
hold slack, fast             +0.042 ns        +0.062 ns
port skew                    0.173 ns         0.173 ns
clock latency                2.14 ns          2.14 ns
clock pin slew, typical      267 ps           267 ps
DRC, LVS                     clean            clean
power on the workload        43.74 mW         43.75 mW
static drop                  0.11%            0.11%
cell area                    562,930 um2      563,239 um2
============================ ================ ================

The project's own checks in the same run: scan shift PASS (10 chains, 3,583
flops), floorplan PASS (51.9% at the floorplan, 63.5% routed), four-state
reset PASS, ring crossing under resets PASS (5,384 cases). The clock report
FAILS: ``clk`` insertion 2.357 ns at slow against 2.00 ns, register skew
0.401 ns against 0.36 ns, and the SRAM clock pins up to 0.158 ns behind the
register mean against 0.15 ns.

3. Causes of what is open
=========================

The macro data input pins of the edge banks are driven from the channel over
wires that the first ECO round buffers only partly. A second round from the
ECO database stopped in ``repair_design`` with RSZ-0074 (a global route of
``net8218`` that reaches one of its three pins), and with the incremental
route started after the parasitics were read it stopped with EST-0104.

The clock pin slew and the clock report misses come from the tree. A
mid-level ``clk`` net crosses the east edge bank, whose detour the tree
builder's placement estimate does not see, and the gated branches of the
broadcast penalty registers arrive about 0.5 ns after those of the column
cost registers, which also binds the worst setup paths. Buffering every clock
wire over 150 um unbalanced the tree (runs record of the first sign-off run).

4. Not checked
==============

Density is not checked by the DRC deck as run. The macros are checked as black
boxes in DRC and LVS.

5. Clean checkout
=================

``make signoff`` on a fresh clone of d61d1fa, with an empty build folder,
rebuilt every stage from synthesis to the hand-off views and ran the command
and the own checks in 46 minutes (4 threads, 8 for detailed routing and the
sign-off jobs). It gave the same result: cell area 563,239 um2, SIGNOFF OPEN
with 28 checks passed and clocks and electrical open, the record check within
2% of ``runs/signoff.csv``, and "5 passed, 2 failed" over the sign-off run and
the own checks, the two failures being the open sign-off verdict and the clock
report.

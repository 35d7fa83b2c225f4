.. ----------------------------------------------------------------------------
.. signoff_ports.rst  Port placement, clock tree steps and the sign-off pass
.. ----------------------------------------------------------------------------

==================================================================
Run record: memory ports at their pins, clock tree steps, sign-off
==================================================================

1. Starting point
=================

The whole sign-off run of d4bb291 and 727fd18 (runs record of the first
whole sign-off on the frozen RTL) was open in two checks. Thirteen edge bank
data input pins broke the 0.595 ns slew limit at slow, one pointer bank
output drove 64.49 fF for 64, and one register clock pin had 267 ps of slew
at typical. The project's clock report missed its insertion, skew and SRAM
targets at slow (2.357 ns, 0.401 ns, +0.158 ns).

2. Causes
=========

A query of the routed database traced each macro input back to the first
cell that is not a buffer. The edge bank write data registers lay north of
the upper macro row, and the address multiplexers and enables of edge bank 0
came from about 1.1 mm away. Their wires ran through a gap of the upper row
and along the channel.

::

   u_edge_bank_0  A_ADDR  mean 1038 um  max 1142 um
   u_edge_bank_0  A_DIN   mean  558 um  max 1276 um
   u_edge_bank_1  A_DIN   mean  169 um  max  464 um

``repair_design`` on the routed database found these pins but changed none
of them. The slow clock pin came from a level-5 tree net whose driver sat
north of the east edge bank while its register sat south of it. The report of
the latest and earliest registers showed the free registers of the edge unit
about 0.4 ns ahead of the gated column registers, and trunk runs of
single-load buffers placed every 100 um.

3. Changes
==========

The table lists each change with its commit.

============================================================== =========
Change                                                         Commit
============================================================== =========
memory port cells moved to their macro pins after global        2cdc3ed
placement (specification, section 12.2)
trunk buffers 200 um apart, clock pins across a macro behind   2cdc3ed
a buffer of their own, early registers delayed to within
0.30 ns of the latest (specification, section 12.4)
ECO loads repaired to 80% of their limit                       49cde33
a 1 ns slew limit of the flow's own at global route and in     797a84d
the ECO round
early register window 0.25 ns                                  7084053
============================================================== =========

The ring fix of 385be64 (design review, L3) changed the netlist as well, so
every run below starts from a new synthesis.

4. Runs
=======

Run A, 2cdc3ed in the working build. Every functional macro pin had its
driver within 35 um after placement. The whole sign-off run passed 28 checks
and failed electrical on one load. The clock report passed.

::

   FAIL  electrical   17 of 19 items passed
   capacitance/func/slow_1p08V_125C: edge_bank_1_data[26]_reg/Q 300.5 fF (at most 300)
   slack setup slow +0.007 ns, hold fast +0.032 ns

Run B, 49cde33 in the working build. With the loads repaired to 80% the ECO
left the flow's slow setup at -0.412 ns, on ``back_bank_reg`` to the code
bank 1 enable, where ``buf_1``, ``inv_1`` and ``nor3_1`` cells drove the long
port wires with slews of 1 to 1.5 ns. It was not taken to sign-off.

Run C, ``SIGNOFF_RECORD=1 make signoff`` on a fresh clone of c373523
(flow of 797a84d) with an empty build folder.

::

   routed detail_route: slow setup WNS   -1.042 ns  TNS    -10.677 ns
   eco eco: 413 cells added or resized, 0 removed, 743 nets rerouted
   final: slow setup WNS    0.000 ns  TNS      0.000 ns  hold WNS    0.000 ns
     SIGNOFF PASS sld: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   CLOCK REPORT FAIL: clk slow register skew 0.365 ns over 0.360 ns

The lock check is not applicable in a clone that has no locked folder beside
it. The clock report missed only the register skew at slow, by 5 ps, because
the tree step judged the early registers on placement parasitics, which read
that skew as 0.27 ns.

Run D, ``SIGNOFF_RECORD=1 make signoff`` on a fresh clone of 7084053 with an
empty build folder, 4 threads and 8 for detailed routing and the sign-off
jobs. It wrote ``runs/signoff.csv``.

::

   cts: round 0, latest clk arrival 2.103 ns at slow, 27 early leaves delayed
   global route final: slow setup WNS   -0.272 ns  TNS    -17.720 ns  hold WNS    0.000 ns
   eco eco: 432 cells added or resized, 0 removed, 769 nets rerouted
   final: slow setup WNS   -0.050 ns  TNS     -0.082 ns  hold WNS    0.000 ns
     SIGNOFF PASS sld: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   CLOCK REPORT PASS
   RING RESET PASS: 5384 cases
   7 passed, 0 failed

The flow's own slow figures use its nominal extraction with every capacitance
scaled by 1.12, which read 0.25 ns more pessimistic than sign-off here. The
own checks passed with it: scan shift through all 10 chains (3,583 flops),
the floorplan and scan targets (51.8% at the floorplan, 63.2% routed), the
four-state reset check, the ring crossing under resets and the clock report.

5. Figures
==========

The table compares the run before these changes with runs C and D. Slack,
slew and skew are the sign-off command's figures, insertion delay and the
SRAM window the clock report's.

============================== =========== =========== ===========
Figure                         d4bb291     Run C       Run D
============================== =========== =========== ===========
setup slack, slow              +0.021 ns   +0.218 ns   +0.200 ns
hold slack, fast               +0.062 ns   +0.071 ns   +0.063 ns
macro input slew, slow         0.876 ns    0.563 ns    0.553 ns
macro output load, slow        64.49 fF    16.6 fF     12.8 fF
clock pin slew, typical        267 ps      111 ps      101 ps
clk register skew, slow        0.401 ns    0.365 ns    0.340 ns
clk insertion, slow            2.357 ns    1.903 ns    1.866 ns
SRAM clock, slow               +0.158 ns   +0.107 ns   +0.088 ns
port skew, slow                0.173 ns    0.143 ns    0.144 ns
cell area                      563,239 um2 561,188 um2 559,173 um2
utilization, routed            63.5%       63.4%       63.2%
power on the workload          43.7 mW     41.2 mW     41.3 mW
static drop                    0.11%       0.08%       0.09%
DRC, LVS                       clean       clean       clean
verdict                        OPEN        PASS        PASS
own checks                     5 of 7      6 of 7      7 of 7
============================== =========== =========== ===========

Macro input slew and load are the worst pin of any macro, against limits of
0.595 ns and 64 fF.

.. image:: route_ports.png

6. Not checked
==============

Density is not checked by the DRC deck as run, and the macros are black boxes
in DRC and LVS. The static drop is read with ideal supplies at the TopMetal1
pins, so it holds only the block's share. The flow's own 1 ns slew limit is
not a sign-off limit and is not in the hand-off constraints.

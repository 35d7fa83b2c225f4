.. ----------------------------------------------------------------------------
.. clock_tree_2_0.rst  Clock tree balanced at its own stage, release 2.0
.. ----------------------------------------------------------------------------

==================================================
Run record: clock tree balanced at its stage, 2.0
==================================================

1. Starting point
=================

Release 1.3's tree is the tree builder's, with the back-end control gate's
registers south of the upper macro row behind a crossing buffer, and the
balance is set by the ECO round on the routed database. The builder treats
the 107 clock gates as macro sinks and clusters them four at a time over up
to 1,193 um, and several of its level-5 buffers stand at the north edge of
the upper row while their leaves lie south of it. On release 1.3's
placement the registers spread over 0.331 ns at slow on placement
parasitics, 0.512 ns once routed, and the ECO round's absolute rules added
215 clock buffers to bring them to 0.246 ns.

All runs below were made on the detailed placement of release 1.3's base
build (the RTL differs only in the label confidence bits), with clk at
6.666 ns, 4 threads and 6 for detailed routing, each in a scratch folder of
the build folder.

2. Cause
========

Two things kept the tree stage from predicting the routed tree.

- Nets across the upper row. 23 tree nets ran from one side of the row to
  the other with neither end over a gap, so the router detoured through a
  gap. Placement parasitics read these 0.2 to 0.3 ns short, and the control
  gate's south-east registers were the latest of the routed tree.
- The clock wire model. With the platform's clock wire values
  (``set_wire_rc -clock``), placement parasitics read long tree nets up to
  0.33 ns slower than routed, because the router takes long clock nets on
  the upper layers. A first balanced tree (0.188 ns at the tree stage)
  routed at 0.466 ns of skew at slow, and its ECO round stopped at the new
  cap, needing 36 buffers.

Comparing the routed arrivals of that tree with placement parasitics on each
layer's values gave these differences (routed less placed, per register):

==================== ============ ==================== ==================
Clock wire values    mean         standard deviation   range
==================== ============ ==================== ==================
platform clock       -0.161 ns    0.060 ns             -0.328 to +0.079
Metal3               -0.149 ns    0.045 ns             -0.246 to +0.060
Metal4               +0.002 ns    0.041 ns             -0.047 to +0.193
Metal5               +0.180 ns    0.056 ns             +0.104 to +0.415
==================== ============ ==================== ==================

The upper tail of the Metal4 row is the nets through the east gap of the
upper row, which carries ten of the tree's crossings and the south-east
corner's traffic: they came 0.10 to 0.19 ns later routed than estimated,
where the nets through the west gap matched.

3. Fix
======

The tree stage (``flow/cts.tcl``, specification section 12.4):

- A tree net may cross the upper row only where one of its ends stands over
  a gap. A buffer whose loads all lie across the row moves to the mouth of
  the gap on their side, other loads across it get a buffer at that mouth,
  and each net already sent through a gap counts as 100 um of extra path.
  The crossings are judged on legal places and again after each change
  (the fix of fba02b1, which 95d4e94 had reverted).
- Every branch of clk is balanced on the timer's arrivals at slow, with
  placement parasitics on Metal4's wire values (``clock_wire_layer``). Early
  branches get a 2x buffer, late ones move to an earlier net of their tree,
  and where a late branch's tree has no earlier net its clock gate moves
  instead and the gate's other branches are delayed to it. That rebalances
  the control gate with its south-east registers, the step that 1.2's
  crossing fix lacked.

The ECO round (``flow/eco.tcl``) takes the tree's own register mean at slow
and the balance window of 0.12 ns as targets for late branches, early gates and
early leaves, keeps the slew repair at
0.15 ns and the macro moves, and prints its clock buffers and stops above
20. The clock report holds the routed tree to 0.25 ns at slow, 0.20 ns at
fast and 120 ps of clock pin slew at typical.

Tree stage log of the kept version:

::

   cts: 7 clock pins across a macro moved to another leaf, 7 buffers moved to a gap, 11 given a buffer
   cts: balance pass 1, registers 1.599 to 2.215 ns at slow on placement parasitics, target 1.811 ns
   cts: balance pass 10, registers 1.763 to 1.934 ns at slow on placement parasitics, target 1.818 ns
   cts: clk registers 1.763 to 1.934 ns at slow on placement parasitics, 70 balance buffers, 33 branches moved

4. Results
==========

The figures below are the clock report's (``scripts/clock_report.sh``):
the mean of the early and late derated arrivals at slow and fast, and the
worst clock pin slew at typical over every register and macro. Tree-stage
rows are on placement parasitics, routed rows on the flow's extraction of
the detailed route, before and after the ECO round.

============================================ ========== ========== =========== ========== ==========
Database                                     skew slow  skew fast  insertion   ECO clock  clock pin
                                                                   slow        buffers    slew typ
============================================ ========== ========== =========== ========== ==========
1.3, tree stage, platform clock values       0.331 ns   0.229 ns   1.977 ns
1.3, tree stage, Metal4 values               0.383 ns   0.157 ns   1.824 ns
1.3, routed before the ECO round             0.512 ns   0.283 ns   2.014 ns               129.9 ps
1.3, final                                   0.246 ns   0.166 ns   1.917 ns    215        67.3 ps
first balanced tree, tree stage              0.188 ns   0.189 ns   2.003 ns
first balanced tree, routed before ECO       0.466 ns   0.195 ns   2.000 ns    36, stops  70.9 ps
second tree, tree stage                      0.199 ns   0.113 ns   1.906 ns
second tree, routed before ECO               0.377 ns   0.203 ns   2.040 ns               75.2 ps
second tree, after the ECO round             0.309 ns   0.129 ns   1.891 ns    2          77.7 ps
kept tree, tree stage                        0.163 ns   0.100 ns   1.825 ns
kept tree, routed before ECO                 0.312 ns   0.150 ns   1.936 ns               74.6 ps
kept tree, after the ECO round               0.277 ns   0.149 ns   1.875 ns    0          84.4 ps
kept tree, ECO round with the early guard    0.300 ns   0.152 ns   1.879 ns    0          84.3 ps
============================================ ========== ========== =========== ========== ==========

The first balanced tree is the tree stage on the platform's clock wire
values (commit 6f851dd), the second adds Metal4's values and the spread
over the gaps, and the kept tree (1ed6489) adds the 2x delay buffers and
the late passes' moves of small branches. The 1.3 rows are the build
folder's copies of release 1.3's base build.

The ECO round on the kept tree's routed database:

::

   eco eco: clk registers 1.731 to 2.052 ns at slow, mean 1.846 ns, window 0.12 ns
   eco eco: clkbuf_3_5_0_clk_regs, 136 registers at 1.926 to 2.016 ns against the mean of 1.846 ns, moves from clknet_2_2_0_clk_regs to clknet_1_1_0_clk_regs, -0.161 ns expected
   eco eco: 0 clock gates delayed towards the mean by 0 buffers
   eco eco: clk arrivals 1.731 to 1.990 ns at slow, 0 early leaves delayed
   eco eco: 0 buffers for clock pins over 0.15 ns of slew at slow
   eco eco: 0 clock buffers added (0 at gates, 0 at leaves, 0 for slew), at most 20

and the clock report on its result::

   clk       slow        2962     12    1.598    1.875    1.722    1.722    0.277   +0.004   +0.052
   clk       fast        2962     12    0.678    0.827    0.758    0.758    0.149   +0.003   +0.022
   slew      typ         3639      -     84.4 ps at u_memory.u_edge_bank_1.u_macro/A_CLK
   CLOCK REPORT FAIL: clk slow register skew 0.277 ns over 0.250 ns

The round made eight late-branch moves and three macro moves and added no
clock buffer, against 215 in release 1.3. Its moves overshot: the earliest
registers after the round (1.70 ns on the flow's late arrivals) are those
below ``clkbuf_cross_911856`` and ``clkbuf_3_5_0_clk_regs``, which moved by
0.16 ns for their latest register while their earliest lay only 0.08 to
0.13 ns behind the mean. A guard that rejected a move taking a branch's
earliest register more than half the window ahead of the mean was
run on the same routed database. It moved ``clkbuf_5_21_0_clk_regs`` and
``clkbuf_5_22_0_clk_regs`` in place of ``clkbuf_3_5_0_clk_regs``, onto the
gate-tree leaf ``clknet_leaf_20_clk``, whose column gates 21 and 23 then came
0.15 to 0.16 ns behind the mean, and the skew at slow rose to 0.300 ns. The
guard was taken back and is not in the repository. A candidate net that also drives clock
gates should be refused as one with registers is, but that is not built or
run. The SRAM clocks stay within +0.004 to +0.052 ns of the
register mean, and no clock pin reads more than 84.4 ps at typical.

Routed, before the round, the latest registers of the kept tree were the
traceback gate's (0.18 ns behind the mean), column 25's and the channel's
port, pointer port, code bank read and spare gates (0.09 to 0.16 ns), which
placement parasitics had read inside the window. After the round the
latest are the port and pointer port gates' in the south-east of the
channel (0.08 ns behind the mean), and the earliest those below the two
moved branches and column 25's gate (0.13 ns ahead).

5. What was run and what was not
================================

Run: the tree stage of each version with the clock report on placement
parasitics, and for three versions post_cts, global_route, detail_route and
extraction, then the ECO round and extraction, with the clock report and
``scripts/clock_tree.tcl`` on each routed database. The first balanced tree
went through the flow's own post_cts and global_route scripts with their
timing repair. The second and the kept tree went through copies of those two
stages without setup and timing repair (hold repair and antenna repair kept),
because with setup repair at 6.666 ns those stages took 7 and 17 minutes
on the first tree, so their
routed setup slack (-2.56 ns before the ECO round) says nothing about the
tree, and their ECO round resized about 1,600 cells. The clock arrivals are
those of the same tree and routing.

Not run: the final step, the sign-off command's timing and clocks checks
(setup, hold and its own clock pin slew figure), and the workload power of
the new tree (70 balance buffers and 33 moves at the tree stage, no ECO
buffer, against 215 ECO buffers in release 1.3). The routed skew at slow of
the kept tree after the ECO round, 0.277 ns, misses the 0.25 ns target.
The mispredicted crossings of the east gap are open: the tree stage reads
them on placement parasitics, which do not see the router's detour there.

6. What release 2.0 takes
=========================

Release 2.0 takes the tree stage of 1ed6489 and the ECO round of c88764f.
The later ECO step that moves a whole clock gate as a late branch
was tried and is not in 2.0: on 2.0's own layout (run C of the release record)
the tree stage gave 0.192 ns at slow on placement parasitics, the ECO round
added no clock buffer, and the routed block read 0.212 ns at slow and
0.126 ns at fast, within the targets.


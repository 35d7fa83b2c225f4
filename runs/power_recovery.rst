.. ----------------------------------------------------------------------------
.. power_recovery.rst  Power recovery of the workload and release 1.1
.. ----------------------------------------------------------------------------

==========================================================
Run record: power recovery of the workload, release 1.1
==========================================================

1. Starting point
=================

Release 1.0 drew 43.6 mW at the typical corner on the sustained workload,
by the sign-off command's ``power_mw``. The chip carries two instances, so
release 1.1 was to bring the block to 30.0 mW or less with its function,
outline, pins and every sign-off target unchanged. The goal stands in
``signoff/sld.toml``, beside the specification's limits.

A clean clone of c99b18f, the commit first named as release 1.0, failed
the sign-off command's record check alone, on two figures:

::

   power_mw        43.611, recorded as 41.288 (within 0.826)
   wire_length_um  1.9295e+06, recorded as 1.8887e+06 (within 3.78e+04)

The release run had been made with ``--record``, which leaves the record
check out, and its ``runs/signoff.csv`` was committed only afterwards, in
eb27208, so c99b18f still carried the figures of run D. Release 1.0 is
therefore 7986f0c, the first commit that carries its own record, with the
same design inputs as c99b18f. A fresh clone of 7986f0c, given the release
run's build folder, reran extraction, the ECO round, finishing, the GDS and
the hand-off, because the extraction rule then followed file dates, and
ended as below. Every figure equalled the release run's (``power_mw``
43.6107, setup slack +0.179 ns, hold slack +0.070 ns).

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sld: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   8 passed, 0 failed

The lock check is not applicable in a clone that has no locked copy beside
it. The release procedure is now: the release candidate's ``make signoff``
with ``SIGNOFF_RECORD=1``, a commit of ``runs/signoff.csv``, then a
``make signoff`` without ``--record`` on a fresh clone of that commit with an
empty build folder, which is the release run.

Two views also held the time at which they were written: the GDS in its
library and structure headers and each SPEF in its ``*DATE`` line, so their
checksums could not show that a rebuild was the same. ``flow/gds.py`` now
writes no timestamps and ``flow/extract.tcl`` writes a fixed date (3a3c713),
and extraction reruns on the content of its database rather than its date
(ee985ac).

2. Where the power goes
=======================

``scripts/power_split.tcl`` splits the sign-off command's power of a run by
unit, by cell class, by level of the ``clk`` tree and by clock gate group.
It reads the instance power that the command wrote and the design,
parasitics and workload activity that the command loaded, and each table
adds up to ``power_mw`` within 0.001 mW. Logic cells go to the unit of most
of the registers that they feed, and clock cells to the unit of the
registers below them.

The release run's power by unit is listed below (mW).

================================= ===== ===== ======== ========= ====== ====== ======
Unit                              Cells Flops Clock    Registers Other  Macros Total
================================= ===== ===== ======== ========= ====== ====== ======
edge unit                          3718   764    4.008     4.919  0.500  0.000  9.427
code unit                          1720   248    1.178     1.383  0.111  0.000  2.672
memory and banks                   2680   358    2.324     2.037  0.293  1.490  6.143
column array                      22073  1186    7.730     4.149  0.466  0.000 12.346
broadcast                            58    22    0.205     0.135  0.006  0.000  0.346
argmin                             1697   126    1.546     0.751  0.030  0.000  2.328
traceback                           189    13    0.000     0.053  0.001  0.000  0.053
back-end control and label output  1827   320    2.712     1.659  0.029  0.000  4.400
ring and settings                  1744   412    0.563     0.388  0.007  0.000  0.957
test port                           744   126    0.651     0.748  0.002  0.000  1.401
reset synchronizers                  20     8    0.000     0.028  0.000  0.000  0.028
clock root and trunk                104     0    3.511     0.000  0.000  0.000  3.511
total                                                                            43.611
================================= ===== ===== ======== ========= ====== ====== ======

The units follow register names. The group registers of the broadcast
clock column registers, so their trees count with the column array, and the
traceback's label register is named in the back end, so its gate counts
with the back-end control.

The release run's power by cell class is listed below (mW).

========================================== ===== ======== ========= ======= ======
Class                                      Cells Internal Switching Leakage  Total
========================================== ===== ======== ========= ======= ======
clock buffers, 16x                           931   14.385     6.233   0.001 20.619
clock buffers, 8x                             83    0.816     0.531   0.000  1.347
clock buffers, 4x                            201    0.956     1.008   0.000  1.964
dummy loads of the tree builder, inverters   113    0.078     0.000   0.000  0.078
clock gates                                   78    0.255     0.163   0.000  0.418
flip-flops behind a clock gate              1531    7.165     0.069   0.001  7.235
flip-flops free-running on clk              1381    8.201     0.227   0.001  8.429
flip-flops on ring_clk                       671    0.580     0.005   0.000  0.586
logic cells                                22041    0.338     0.522   0.003  0.862
buffers and inverters off the clock trees   8404    0.112     0.401   0.001  0.514
hold and delay cells                         677    0.052     0.015   0.000  0.068
macros                                         6    1.488     0.001   0.001  1.490
total                                                                       43.611
========================================== ===== ======== ========= ======= ======

The 16x buffers are 547 tree buffers, 311 leaves, 41 delay buffers, 30
dummy loads and the port and root buffers. The ECO round's 261 leaf buffers
are the 4x and 60 of the 8x ones. The clock network took 24.4 mW and the
flip-flops 16.2 mW, almost all of it internal power at their clock pins, so
the power follows the clock edges that reach each register.

Each clock gate group of the release run was open in the share of workload
cycles listed below, the toggle density of its output over that of its
clock input.

================= ===== ===== ======= ===== ===== ====== ======
Group             Gates Flops  Open % Gates Below  Flops  Total
================= ===== ===== ======= ===== ===== ====== ======
column               32   510  99.997 0.248 5.129  2.967  8.345
column settings      32   256   0.129 0.067 0.003  0.004  0.074
argmin                1   141  99.997 0.008 1.538  0.840  2.386
broadcast groups      4   168  99.997 0.031 1.141  0.983  2.155
broadcast central     1    17  99.997 0.008 0.198  0.105  0.310
back-end control      1    51  99.997 0.008 0.527  0.287  0.822
label output          1    40  99.997 0.008 0.331  0.218  0.556
back-end requests     1    81  99.997 0.008 1.078  0.445  1.530
back-end settings     1    28   0.129 0.002 0.000  0.008  0.010
traceback             1    47  99.997 0.008 0.473  0.265  0.746
bank read data        2    96 100.000 0.016 0.830  0.545  1.390
pointer read data     1    96  99.874 0.008 0.829  0.570  1.407
not behind a gate        2052                     23.880 23.880
================= ===== ===== ======= ===== ===== ====== ======

The workload keeps ``label_ready`` at 1, so every gate enabled by the
registered ready alone was open in all but the first cycles. A row of 128
stripes needs at most 2n + 48 = 304 enabled cycles of its 1,024, so the
column array, broadcast, argmin and traceback, 15.1 mW together with their
trees and logic, held their values in at least 70% of the cycles in which
they were clocked. That decided the order of the work: the gates first, then the tree.

3. Changes
==========

The table lists each change with its commit.

=================================================================== =========
Change                                                              Commit
=================================================================== =========
GDS without timestamps, SPEF with a fixed date                      3a3c713
matcher, traceback, label, pointer word and back-end read data      c73358a
registers clocked only when they can change (specification 10.4,
change after freeze, reason the power split above)
8x leaves, no dummy loads, leaf buffers sized to their loads        693085e
power goal, power split script                                      0285c98
stall sweep bench beside the locked bench                           61c4b94
specification corrections from the reading of the gates (design     b3fab48
review G1, G2), ``rst_n`` window against ``ring_clk``
extraction reruns on content                                        ee985ac
pointer requests on a gate of their own                             0b6a399
leaf sizing dropped, ECO window 0.20 ns                             34457b5
hand-off check holds the pin table to release 1.0's                 8480730
ECO round: second buffer for far leaves, buffer for slow clock      7b54655
pins, setup repair without buffer insertion
record of the release candidate                                     bd113ca
=================================================================== =========

4. Runs
=======

4.1 Gates and leaves sized to their loads (run A)
-------------------------------------------------

Run A (working build of 0285c98) carried the gated RTL and a tree whose
leaf buffers were sized down to their loads. At the tree stage, on
placement parasitics, sizing every clock buffer below the trunk had read
the latest register 0.62 ns later than the unsized tree, because 4x buffers
above the leaves drive branches of 100 to 500 um. Only leaves were sized,
to the smallest buffer that kept their pins within 0.12 ns of slew and
0.03 ns of the arrival with the builder's size. The tree stage read the
clock group 11.4 mW against 17.2 mW unsized (slow corner, every clock edge
counted), with the latest register at 2.001 ns against 1.968 ns.

Routed, the sign-off command's power was 22.54 mW, and every check passed
but the record, whose figures were release 1.0's. The clock report failed:

::

   clk       slow        2912     12    1.563    2.083    1.804    1.804    0.520   -0.159   +0.091
   CLOCK REPORT FAIL: clk slow insertion delay 2.083 ns over 2.000 ns; clk slow register skew 0.520 ns over 0.360 ns

The ECO round found the arrivals between 1.520 and 2.204 ns (late derate,
slow) and put buffers in front of 513 early leaves. The latest registers
were the back end's request registers, behind the request gate:

::

   1.270 (+0.238)  delay sg13g2_buf_16   ( 1026,  416)  delaybuf_6_clk
   1.667 (+0.397)  gate  sg13g2_slgcp_1  ( 1196,  257)  u_back_end.u_gate_port.u_cell
   1.835 (+0.169)  tree  sg13g2_buf_16   ( 1192,  253)  clkbuf_0_u_back_end.port_clk
   1.972 (+0.137)  tree  sg13g2_buf_16   ( 1283,  268)  clkbuf_2_3__f_u_back_end.port_clk
   2.207 (+0.234)  cross sg13g2_buf_4    ( 1235,  431)  clkbuf_cross_711959

The placer had put that gate at (1163, 453), north of the upper macro row
(y 283 to 402). Nine of its 19 registers drive the pointer macros from the
channel and ten the bank ports from north of the row. The tree builder
moved every clock gate to the centroid of its registers, by up to 900 um,
and roots the gated branch there. This gate's centroid fell inside the
row, the placer pushed it into the channel, and its branch crossed the row
twice. With the gates held in place (FIRM) the builder still rooted each
branch at the centroid, and the tree stage read the latest register at
2.586 ns, so the gates were left free. Beyond that branch, 324 free-running
registers arrived after 1.99 ns, against 108 in run B below, so the sized
leaves had also slowed the routed tree as a whole.

4.2 Gates on the tree of release 1.0 (run B)
--------------------------------------------

Run B (working build of 0285c98 with the tree settings of release 1.0:
16x leaves, dummy loads, no sizing) isolated the gates. Its power was
27.75 mW, so the gates alone met the goal, and the sized leaves of run A
were worth another 5.2 mW. Its clock report failed on skew alone, and its
latest register was again behind the request gate in the channel (2.103 ns
late derated):

::

   clk       slow        2912     12    1.575    1.979    1.760    1.760    0.404   -0.091   -0.005
   CLOCK REPORT FAIL: clk slow register skew 0.404 ns over 0.360 ns

Two changes followed (0b6a399, 34457b5). The pointer requests moved to a
gate of their own, with the same enable, so that each request gate's
registers lie on one side of the row. The leaf sizing step was dropped,
because run A showed it costing more insertion delay than the tree could
give. The builder's leaves are 8x and its dummy loads are left out, which
at the tree stage read the latest register 0.08 ns earlier and the clock
group 2.7 mW lower than the tree of release 1.0. The ECO round now delays
every leaf more than 0.20 ns ahead of the latest, where release 1.0 used
0.25 ns, because a wide leaf behind an 8x buffer gained only 0.12 ns and the
earliest registers of run B sat behind such buffers.

4.3 Request gates split (runs C1 and C2)
----------------------------------------

Runs C1 (0b6a399 and 34457b5, 8x leaves) and C2 (the same with the tree of
release 1.0) rebuilt the block from synthesis side by side. Both met the
goal and the latest registers came 0.06 to 0.10 ns earlier than in runs A
and B (2.004 and 2.005 ns late derated at the ECO round), but neither passed
whole:

============================== ============ ============
Figure                         C1           C2
============================== ============ ============
power                          24.58 mW     28.29 mW
setup slack, slow              +0.027 ns    -0.326 ns
clock report, slow             0.364 ns     0.336 ns
                               skew, FAIL   skew, PASS
insertion delay, slow          1.943 ns     1.907 ns
clock pin slew, typical        167.7 ps,    met
                               FAIL
============================== ============ ============

The worst setup path of both was an add-compare-select path from a
broadcast group's penalty register into a column's cost register, with a
chain of 13 1x buffers (``rebuffer14481`` to ``rebuffer14493`` in C1) that
the ECO round's setup repair had inserted. Each buffer drove a few fF, so
the chain was 1.45 ns of pure delay. The repair had seen the routed net
with its detour in the parasitics and buffered it as a long wire, and the
router then took the short way between pins a few um apart. The six slow
clock pins hung on a control-clock net that the router took around edge
bank 1. The earliest registers were leaves already delayed by one 8x
buffer.

4.4 ECO rounds on C1's routed database (C1 v2, C1b)
---------------------------------------------------

The ECO round reran on C1's detailed route with the changes of 7b54655. A
leaf more than 0.35 ns ahead of the latest got a second buffer (13
leaves), the slow clock pins got a buffer at their centroid (one net), and
setup repair was made to size and swap only, without inserting buffers,
while hold repair keeps its buffers. The first two alone (C1 v2) gave a
clock report of 0.332 ns skew and 1.929 ns insertion and met the clock pin
slew, with setup slack +0.002 ns. All three (C1b) gave:

::

   clk       slow        2912     12    1.597    1.927    1.741    1.742    0.330   -0.135   -0.012
   clk       fast        2912     12    0.712    0.912    0.773    0.773    0.201   -0.053   -0.012
   CLOCK REPORT PASS
   SIGNOFF FAIL sld (not signed off): 28 passed; failed: record
   7 passed, 1 failed

The record failed because ``runs/signoff.csv`` still held release 1.0's
figures. A ``signoff run --record`` on the same build then ended in SIGNOFF
PASS, and its record was committed as bd113ca, the release candidate.

C1b's worst setup slack, +0.030 ns, is a recovery path from the core reset
synchronizer to the pointer read data registers, where placement built the
reset tree of 1x and 2x buffers of up to 0.8 ns a stage, and timing repair
leaves recovery paths alone. Its worst add-compare-select path has +0.206
ns. Release 1.0 kept +0.179 ns, and 1.1 gives most of that margin away on
this path. Sizing the reset tree's buffers to 4x in the ECO round is the
identified fix, tried as run C1c in section 8.

5. Clock tree before and after
==============================

The ``clk`` trees of the release 1.0 run and of C1b, the build of the
release candidate, are compared below. Power is the sign-off command's on
the workload, split by ``scripts/power_split.tcl``. The wire length sums the
routed nets that the tree's buffers and gates drive.

================================= =============== ===============
Quantity                          1.0 (c99b18f)   1.1 (C1b)
================================= =============== ===============
16x buffers                       931             597
8x buffers                        83              397
4x buffers                        201             324
dummy loads, inverters            113             0
clock gates                       78              82
levels from the clk pin           11 to 14        11 to 14
``clk`` tree wire                 114.1 mm        116.8 mm
buffers of the ECO round          261             401 (387 leaves,
                                                  13 of them twice,
                                                  one slow-pin buffer)
``clk`` tree power                23.87 mW        11.12 mW
clock network power (sign-off)    24.43 mW        11.49 mW
insertion delay, slow / fast      1.924 / 0.918   1.927 / 0.912 ns
register skew, slow / fast        0.232 / 0.166   0.330 / 0.201 ns
SRAM clock from register mean     -0.039 to       -0.135 to
(slow)                            +0.027 ns       -0.012 ns
================================= =============== ===============

The tree's buffer count hardly changed. Its power halved because the
gated branches below the matcher, traceback, label, pointer word and read
data gates now switch in about 7% of the cycles, and because 8x leaves and
no dummy loads lighten every leaf net. The trunk keeps its 16x port buffer
and repeaters at most 200 um apart. The ECO round adds more buffers than in
1.0, because the gated branches arrive further apart, and its window is
0.20 ns against 0.25 ns. Skew leaves 0.030 ns of the specification's
0.36 ns, against 0.128 ns in 1.0.

The level table of C1b, with levels counted from the clk pin (level 1 is
the port buffer), is listed below.

================== ===== ========================================== ======== ======= =======
Level              Cells Masters                                    Total mW Wire um Load pF
================== ===== ========================================== ======== ======= =======
1                      1 1 buf_16                                      0.047     861   0.133
2                      2 2 buf_16                                      0.064     618   0.124
3                      3 3 buf_16                                      0.093     601   0.165
4                      5 5 buf_16                                      0.179    1745   0.395
5                      8 5 buf_16, 3 buf_8                             0.200    1100   0.352
6                     12 8 buf_16, 4 slgcp_1                           0.251    1448   0.454
7                     16 13 buf_16, 3 buf_8                            0.405    4698   1.212
8                     39 27 buf_16, 7 buf_8, 5 slgcp_1                 0.626    5763   1.936
9                     83 57 buf_16, 20 slgcp_1, 6 buf_8                0.932   11490   3.817
10                   158 93 buf_16, 38 slgcp_1, 22 buf_8, 5 buf_4      0.989   13566   5.715
11                   252 177 buf_16, 41 buf_4, 22 buf_8, 12 slgcp_1    2.218   33877  11.255
12                   429 235 buf_8, 140 buf_16, 51 buf_4, 3 slgcp_1    2.919   20625   7.180
13                   271 227 buf_4, 33 buf_16, 11 buf_8                2.198   20177   7.848
14                     6 6 buf_16                                      0.000     187   0.104
================== ===== ========================================== ======== ======= =======

In 1.0 levels 11 to 13 took 17.9 mW with 656 16x buffers among them.

6. Power after
==============

The split of C1b against the release 1.0 run, from ``scripts/power_split.tcl``
on each run's sign-off folder and ``scripts/power_compare.py``, is listed
below in mW.

================================= ====== ====== =======
Unit                              1.0    1.1    Change
================================= ====== ====== =======
edge unit                          9.427  8.228  -1.199
code unit                          2.672  2.245  -0.427
memory and banks                   6.143  4.343  -1.800
column array                      12.346  2.386  -9.960
broadcast                          0.346  0.042  -0.304
argmin                             2.328  0.199  -2.129
traceback                          0.053  0.017  -0.036
back-end control and label output  4.400  1.988  -2.412
ring and settings                  0.957  0.763  -0.194
test port                          1.401  1.314  -0.087
reset synchronizers                0.028  0.029  +0.001
clock root and trunk               3.511  3.055  -0.456
total                             43.611 24.608 -19.003
================================= ====== ====== =======

By cell class, flip-flops behind a gate fell from 7.235 to 1.362 mW and
16x clock buffers from 20.619 to 5.584 mW, while 8x and 4x clock buffers
rose from 3.311 to 5.690 mW. Free-running flip-flops (8.402 mW on ``clk``)
and the edge unit are now the largest part.

The gate groups of C1b and their open share of the workload's cycles are
listed below.

=========================== ====== ====== ========== ==========
Group                       1.0 mW 1.1 mW Open % 1.0 Open % 1.1
=========================== ====== ====== ========== ==========
column                       8.345  0.740     99.997      7.298
column settings              0.074  0.078      0.129      0.129
argmin                       2.386  0.188     99.997      7.298
broadcast groups             2.155  0.170     99.997      7.298
broadcast central            0.310  0.028     99.997      7.298
back-end control             0.822  0.871     99.997     99.997
label output                 0.556  0.051     99.997      6.611
code and edge bank requests  1.530  0.147     99.997     99.997
pointer requests                    0.140                99.997
pointer word                        0.095                 6.608
back-end settings            0.010  0.007      0.129      0.129
traceback                    0.746  0.055     99.997      6.695
bank read data               1.390           100.000
edge bank read data                 0.965                96.325
code bank read data                 0.043                 6.485
pointer read data            1.407  0.110     99.874      6.485
not behind a gate           23.880 20.920
total                       43.611 24.608
=========================== ====== ====== ========== ==========

The workload's rows hold few stripes, so the matcher is busy in 7.3% of
the cycles. The back-end requests of 1.0 included the pointer word, which
has a gate of its own in 1.1. The edge bank read data stays open while the
front end owns the bank, as the specification requires. The next power
would come from the front end's free-running registers, such as the fit
divider's pipeline, which carries an edge in few cycles.

7. Worst paths
==============

``scripts/worst_paths.py`` on C1b's sign-off folder gives the ten worst
setup endpoints of mode ``func`` at slow below. The re-timed column is the
project's own timing on the flow's extraction, which reads about 0.2 ns more
pessimistic than the sign-off command.

=== ============================================================= ===================================== ======== ======= ========
No. Startpoint                                                    Endpoint                              Check    Slack   Re-timed
=== ============================================================= ===================================== ======== ======= ========
1   ``u_core_reset.sync_stage2_reg/Q``                            ``pointer_east_data[21]_reg/RESET_B`` recovery 0.030   -0.037
2   ``u_core_reset.sync_stage2_reg/Q``                            ``pointer_east_data[28]_reg/RESET_B`` recovery 0.034   -0.033
3   ``u_core_reset.sync_stage2_reg/Q``                            ``pointer_east_data[19]_reg/RESET_B`` recovery 0.081   0.014
4   ``u_core_reset.sync_stage2_reg/Q``                            ``pointer_east_data[20]_reg/RESET_B`` recovery 0.082   0.014
5   ``u_core_reset.sync_stage2_reg/Q``                            ``pointer_east_data[29]_reg/RESET_B`` recovery 0.091   0.024
6   ``u_core_reset.sync_stage2_reg/Q``                            ``pointer_east_data[30]_reg/RESET_B`` recovery 0.093   0.025
7   ``u_back_end.gen_column[24].u_column.penalty_skip2[1]_reg/Q`` ``u_back_end.costs[270]_reg/D``       setup    0.206   0.005
8   ``u_back_end.gen_column[24].u_column.penalty_skip2[1]_reg/Q`` ``u_back_end.costs[273]_reg/D``       setup    0.208   0.007
9   ``u_back_end.gen_column[24].u_column.penalty_skip2[1]_reg/Q`` ``u_back_end.costs[272]_reg/D``       setup    0.208   0.007
10  ``u_back_end.gen_column[24].u_column.penalty_skip2[1]_reg/Q`` ``u_back_end.costs[271]_reg/D``       setup    0.214   0.013
=== ============================================================= ===================================== ======== ======= ========

The recovery paths cross the reset tree in 11 cells, 9 of them buffers,
6.3 ns of cell delay, and their capture registers arrive 0.235 ns before
the synchronizer. The add-compare-select paths have 37 cells and 6.4 ns of
logic, launched 0.244 ns after capture, from a broadcast group register to
a column's cost register, as in 1.0. The worst hold endpoints at fast are
test port write data into pointer macro 1's test inputs (+0.037 ns) and
bank addresses (+0.051 ns).

The new gate enables are timed into each clock gate's enable pin. On the
flow's extraction at slow the worst of them has +0.551 ns (pointer word),
the argmin +0.978 ns, the traceback +1.209 ns and the column and group gates
+1.326 ns and more, so the busy terms added to the enables cost no margin.

8. Reset tree sized in the ECO round (run C1c)
==============================================

Run C1c repeated C1b's ECO round on the same detailed route with one more
step after hold repair: every 1x and 2x buffer in the fanout of the core
reset synchronizer took the 4x size (482 buffers). It ran beside the
release run, with 4 routing threads, as a working build only. The sign-off
command's timing, clock and power checks and the clock report gave:

::

   figures: power_mw=24.616 period_ns=7.27 setup_slack_ns=0.18994 hold_slack_ns=0.037741
   clk       slow        2912     12    1.598    1.937    1.743    1.743    0.339   -0.132   -0.020
   clk       fast        2912     12    0.711    0.921    0.773    0.773    0.210   -0.052   -0.010
   CLOCK REPORT PASS

Setup slack rose from +0.030 to +0.190 ns for 0.008 mW. The step is not in
the flow of release 1.1, because the release run had already started, and a
flow that gives other figures would fail the record check of the release
commit. It is the first change for the next release, with DRC, LVS and the
other checks still to be run on it.

9. Release 1.1
==============

The release run was a ``make signoff`` on a fresh clone of bd113ca in an
empty build folder, started at 18:50 and run with the flow's 4 threads and
8 for detailed routing. The stages took the times below.

=================================== ========
Stage                               Time
=================================== ========
synthesis                           26 s
floorplan, scan, power grid         4 s
global placement                    72 s
detailed placement                  40 s
clock tree                          17 s
repair after the tree               60 s
global route and repair             715 s
detailed route                      1005 s
extraction                          15 s
ECO round                           812 s
extraction, finishing, GDS          47 s
hand-off views                      111 s
sign-off command                    959 s
own checks                          197 s
whole run                           68 min
=================================== ========

The sign-off command and the own checks ended with the lines below.

::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
     SIGNOFF PASS sld: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SCAN SHIFT PASS: 10 chains, 3583 flops
   CLOCK REPORT PASS
   PASS floorplan, utilization and pin order
   PASS no output is unknown in the 40 cycles after reset
   RING RESET PASS: 5384 cases
   handoff check: 125 passed, 0 failed, 29 of 29 named items judged
   8 passed, 0 failed

Its figures equal C1b's: power 24.608 mW, setup slack +0.030 ns at slow,
hold slack +0.037 ns at fast, clock report and power split as in sections
5 to 7. The lock check is not applicable in a clone without a locked copy
beside it, and ``signoff run --only lock`` passes in the project's own
checkout. The goal of 30.0 mW is met, so nothing stands on the pending
list.

Every hand-off view of the release run is listed below with its size and
SHA-256. C1b, a working build of the same design inputs, built every view
with the same checksum, so two builds of one commit give the same views.

====================== ========= ================================================================
View                   Bytes     SHA-256
====================== ========= ================================================================
sld.gds                 41017686 a3c2fa79921584f02894836be47606fb17aeedf254770c6a74ebfd3d205cb8f2
sld.lef                    34659 73e41a19a158bdeddbca7fb12993f2d648a3f03e350db65e0eb1a55f12367afb
sld.spef                35002243 daf0631277f1b3a217c05e6a505286334da023410575a397f593e3aae759fd53
sld.v                    4403395 a9df7d1145df68d495eb1290f163b8fb74d4dd1fc87482eaae99d445d0687168
sld_common.sdc              3331 672073e339fbdd1a617d6f3edd64357a53848afe6f16d6a8b6876b7b5511e09f
sld_fast.lib              167263 5fec34da5c895b6ba1e916d8722520f595b6993222f5e648f0ccb2f8b53710bd
sld_fast.spef           35015091 6196f87a897d7580ad130138662f3abf8e4ece8cb0c7f073373321e1a8c889c3
sld_func.sdc                3868 4b8eff5ad3be27a3f41025b120c3d35d54ab41192d537a588e7283d78305fc1d
sld_func_fast.sdc          82361 224a999d36fcb77cb8ffb445a165ff83245166907550d16b7c554e6633f94714
sld_func_slow.sdc          97785 1b86046b9879fda8ac181a98dc83e05f59f8c957589d2006f95d97245400ab3e
sld_pg.v                 8268250 b2c27b98ff45a6282403f1fe2d5915321ab81c3c3f685029017c473f9e7d36e3
sld_pins.csv               15451 9cf9970c746fc4c121a4d0d63f2f6a1d556651ebd57605ac802c4b4b73571a3e
sld_ring_map.csv           30613 fca6ff2ec35d316795a8654d352852cf40f3ac918bb6a01c00abb1d3738204ce
sld_shift.sdc               3358 6de3c2dcadf1072ecacbc8fc86352ffdce67bffaa5454190b41c70b550dc2548
sld_shift_fast.sdc         82803 61fab9bc60cc869567033fec2ef56836efe83738e68ff584e9d0cf95e06487ae
sld_shift_slow.sdc         98305 c24bde591d0e3876a8d10f0b8484908006d6983607e80955e938a1f5b2042bf9
sld_slow.lib              167223 86bb83f7cdcc7379ac090bfaf41efafb6dd4b93a67d01ff67ae6922fbf4db92e
sld_slow.spef           34994615 cf99f596dd099d4b401cece400c4e25740d67d0dc7624813ca68bdbaf4522d4e
====================== ========= ================================================================

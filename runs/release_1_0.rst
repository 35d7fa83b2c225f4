.. ----------------------------------------------------------------------------
.. release_1_0.rst  Closure of the signed-off block and release 1.0
.. ----------------------------------------------------------------------------

==================================================
Run record: closure of the signed-off block, 1.0
==================================================

1. Starting point
=================

Run D of the sign-off record (commit 7084053, runs record of the memory ports
at their pins) ended in SIGNOFF PASS with every own check passing. Five
things were left open: the specification's cell estimate, the outline, which
the flow still derived from each netlist, the clk register skew of 0.339 ns
against 0.36 ns at slow, the static drop, which the specification gave to
the block whole, and the hand-off views, which no check read back. A second
reading of the specification added two faults of the RTL (design review, S1
and S2).

2. Changes
==========

The table lists each change with its commit.

=================================================================== =========
Change                                                              Commit
=================================================================== =========
limits copied with the frozen outline as a goal                     ac4b095
an empty row taken at its truncation edge gives one label; the      4e89163
overflow count of truncated rows saturates and keeps its copy mark
(change after freeze, reason the failing overload run)
truncation limits, corrected cell estimate, static drop shared      eb4020a
with the chip (specification, sections 10.3, 12.1 and 12.3)
ring map and pin order as hand-off tables                           caaa563
hand-off Liberty with the block's derates, stand-alone constraints, c82e732
read-back check of the views                                        6510003
die held to the frozen outline, checked after placement             f1ed996
worst paths, cell census and clock tree stages as scripts           aa6bee9
clk balance in the ECO round on extracted parasitics                ff32060
sinks across the upper macro row moved to a leaf on their side,     d321d9c
early-leaf step of the tree stage dropped
late SRAM clock pin moved to a leaf near the register mean in the   c99b18f
ECO round
=================================================================== =========

3. Clock tree
=============

Run D's clk tree at slow, with the flow's extraction and the late derate,
reached its registers between 1.624 and 1.996 ns after detailed routing. The
spread was 0.372 ns, where placement parasitics had read 0.250 ns at the tree
step, so the tree step's window of 0.25 ns left too little room.

Global-route parasitics were tried first. With the platform's layer values
they read every clock net's capacitance 26% high and the arrivals 0.12 ns
late, and scaled by 0.79 and 0.80 they came within 0.06 ns of the extraction
on run D's tree. On the new netlist, though, the tree step judged on them
put 241 buffers in front of early leaves and predicted 1.821 to 2.050 ns,
while the routed tree came out at 1.749 to 2.186 ns. A 4x buffer on a leaf
spread over 300 um added 0.34 ns where 0.15 ns was assumed. The estimate was
dropped.

The balance moved to the ECO round instead, on the flow's extraction of the
routed database. On run D's routed database it took the spread from 0.372
to 0.246 ns without moving the latest register (1.994 ns). The first run of
the new netlist with it (ff32060, working build) passed the skew target and
missed insertion by 15 ps:

::

   CLOCK REPORT FAIL: clk slow insertion delay 2.015 ns over 2.000 ns
   clk       slow        2912     12    1.736    2.015    1.853    1.854    0.245   -0.117   +0.049

Every one of its latest registers sat behind ``delaybuf_6_clk``, a delay
buffer that the tree builder had put in the channel at (1015, 268). Its net
ran north across the upper macro row to the back end's control clock gate
at (1269, 514), after the leaf above it had come south across the row. The
stages read as follows (ns at slow, arrival and stage delay):

::

   0.656 (+0.157)  clkbuf_2_2_0_clk           (1019, 593)
   0.936 (+0.280)  clkbuf_leaf_18_clk         ( 995, 257)
   1.096 (+0.160)  delaybuf_6_clk             (1015, 268)
   1.425 (+0.330)  u_back_end.u_gate_control  (1269, 514)
   2.139 (+0.242)  clkbuf_cross_311695        (1420, 249)

The tree step now treats the upper macro row as one band, and moves a sink
across it to the nearest leaf of its clock on its side. The control gate
went to a leaf of the gate tree 105 um away. The tree step's own early-leaf
buffers, which had also come up to 0.34 ns slow, were dropped, and the ECO
round sets the whole balance with an 8x buffer on leaves wider than 100 um.

A clone of that commit (d321d9c, whose make was stopped once during
detailed routing and started again in the same clone) met insertion and
skew, and missed
the SRAM window by 12 ps. The tree step had hung code bank 1 on the latest
leaf of the register tree, the nearest with room, 219 um from its pin:

::

   clk       slow        2912     12    1.692    1.944    1.783    1.783    0.247   -0.039   +0.162
   CLOCK REPORT FAIL: clk slow SRAM clock 0.162 ns behind the register mean, window 0.150 ns

The ECO round now also moves a macro clock pin more than 0.08 ns behind the
register mean to the register-tree leaf within 400 um, on its side of the
macro, whose driver arrives nearest the mean (c99b18f). The same run ended
in SIGNOFF PASS and its other own checks passed (7 of 8). It is not recorded
further here, because the release run below repeats it.

The release run's clock report passed with margin at both corners:

::

   clock     corner registers  SRAMs      min      max     mean reg mean reg skew SRAM min SRAM max
   clk       slow        2912     12    1.692    1.924    1.783    1.783    0.232   -0.039   +0.027
   clk       fast        2912     12    0.752    0.918    0.798    0.798    0.166   -0.016   +0.030
   CLOCK REPORT PASS

The insertion delay follows from the tree's structure. Its stages from the
west clk pin to the latest register read as follows, late derated on the
flow's extraction at slow (``scripts/clock_tree.py``):

::

   latest pin u_memory.edge_data_q[1]_reg/CLK at 2.044 ns
   0.165 (+0.165)  tree  sg13g2_buf_16   (   11,  650)  clkbuf_port_clk11691
   0.328 (+0.163)  delay sg13g2_buf_16   (  153,  612)  delaybuf_37_clk
   0.447 (+0.119)  delay sg13g2_buf_16   (  305,  578)  delaybuf_38_clk
   0.564 (+0.118)  delay sg13g2_buf_16   (  450,  544)  delaybuf_39_clk
   0.682 (+0.118)  delay sg13g2_buf_16   (  609,  507)  delaybuf_40_clk
   0.792 (+0.110)  tree  sg13g2_buf_16   (  750,  484)  clkbuf_regs_0_clk
   0.913 (+0.121)  tree  sg13g2_buf_16   (  750,  472)  clkbuf_0_clk_regs
   1.044 (+0.131)  tree  sg13g2_buf_16   (  939,  480)  clkbuf_1_1_0_clk_regs
   1.176 (+0.132)  tree  sg13g2_buf_16   ( 1068,  571)  clkbuf_1_1_1_clk_regs
   1.324 (+0.148)  tree  sg13g2_buf_16   ( 1170,  446)  clkbuf_2_2_0_clk_regs
   1.478 (+0.154)  tree  sg13g2_buf_16   ( 1022,  416)  clkbuf_3_4_0_clk_regs
   1.639 (+0.161)  tree  sg13g2_buf_16   ( 1060,  416)  clkbuf_5_16_0_clk_regs
   2.042 (+0.403)  tree  sg13g2_buf_16   ( 1118,  257)  clkbuf_leaf_170_clk_regs
   2.044 (+0.002)  pin

A 16x buffer beside the pin drives the trunk, and the tree builder's four
delay buffers carry it 600 um east to the register tree's root in the middle
of the die, 0.79 ns after the edge. They also hold the register tree back
against the gated branches, whose clock gates add 0.23 to 0.35 ns. Seven
levels of the register tree follow, 0.11 to 0.17 ns each, and the last wire
is the longest: the leaf buffer of the channel at (1118, 257) is fed from
north of the upper macro row, 0.40 ns for that stage. The tree step moves
sinks across the row but leaves buffer inputs alone, because a stage in
front of a whole branch unbalances the tree, so this wire is what would
move the latest arrival next. Of the 2,918 clk pins, 1,531 are behind a
clock gate, 1,396 behind one of the ECO round's 261 leaf buffers and 55
behind a buffer across a macro. Every pin has 11 to 14 stages.


4. Worst paths
==============

The worst paths of the release run come from the sign-off command's
reports, split by ``scripts/worst_paths.py`` as below.

.. Written by scripts/worst_paths.py from the sign-off folder build/signoff/sld.
   Re-timed on build/flow/final.odb,
   build/flow/final_slow.spef and build/flow/final_fast.spef.

The ten worst setup endpoints of mode func at slow, over the output setup, recovery and setup checks
of every path group, are these.

=== ============================================================= =============================== ===== ========== ============= ===========
No. Startpoint                                                    Endpoint                        Check Slack (ns) Re-timed (ns) Detail from
=== ============================================================= =============================== ===== ========== ============= ===========
1   ``u_back_end.costs[240]_reg/Q``                               ``u_back_end.costs[260]_reg/D`` setup 0.179      -0.045        setup.rpt
2   ``u_back_end.costs[240]_reg/Q``                               ``u_back_end.costs[261]_reg/D`` setup 0.183      -0.041        setup.rpt
3   ``u_back_end.costs[240]_reg/Q``                               ``u_back_end.costs[262]_reg/D`` setup 0.184      -0.040        setup.rpt
4   ``u_back_end.costs[240]_reg/Q``                               ``u_back_end.costs[263]_reg/D`` setup 0.195      -0.029        setup.rpt
5   ``u_back_end.costs[240]_reg/Q``                               ``u_back_end.costs[265]_reg/D`` setup 0.198      -0.025        setup.rpt
6   ``u_back_end.costs[240]_reg/Q``                               ``u_back_end.costs[264]_reg/D`` setup 0.205      -0.018        re-time
7   ``u_back_end.costs[240]_reg/Q``                               ``u_back_end.costs[266]_reg/D`` setup 0.205      -0.018        re-time
8   ``u_back_end.costs[240]_reg/Q``                               ``u_back_end.costs[267]_reg/D`` setup 0.227      0.005         re-time
9   ``u_back_end.gen_column[24].u_column.penalty_skip1[0]_reg/Q`` ``u_back_end.costs[244]_reg/D`` setup 0.320      0.100         re-time
10  ``u_back_end.costs[240]_reg/Q``                               ``u_back_end.costs[268]_reg/D`` setup 0.323      0.098         re-time
=== ============================================================= =============================== ===== ========== ============= ===========

The same paths are split into their delays (ns) below.

=== ===== ======= ======= ======= ======== ====== ======= ====== =========== ===== =======
No. Cells Buf/inv Cell    Wire    External Launch Capture Skew   Uncertainty CRPR  Library
=== ===== ======= ======= ======= ======== ====== ======= ====== =========== ===== =======
1   37    6/1     6.475 * 0.063 *          1.918  1.641   -0.277 -0.220      0.089 -0.337
2   37    6/1     6.477 * 0.063 *          1.918  1.641   -0.277 -0.220      0.089 -0.331
3   37    6/1     6.476 * 0.063 *          1.918  1.642   -0.277 -0.220      0.089 -0.331
4   37    6/1     6.467 * 0.063 *          1.918  1.641   -0.277 -0.220      0.089 -0.328
5   37    6/2     6.442 * 0.056 *          1.918  1.636   -0.282 -0.220      0.089 -0.351
6   36    6/2     6.437   0.056            1.944  1.611   -0.333 -0.220      0.108 -0.351
7   36    6/2     6.443   0.056            1.944  1.619   -0.324 -0.220      0.108 -0.352
8   36    6/2     6.427   0.057            1.944  1.619   -0.324 -0.220      0.108 -0.346
9   37    7/4     6.349   0.048            1.888  1.678   -0.209 -0.220      0.058 -0.402
10  37    6/2     6.334   0.048            1.944  1.611   -0.333 -0.220      0.108 -0.345
=== ===== ======= ======= ======= ======== ====== ======= ====== =========== ===== =======

The five worst hold endpoints of mode func at fast, over the hold, output hold and removal checks of
every path group, are these.

=== ==================================== ============================================ ===== ========== ============= ===========
No. Startpoint                           Endpoint                                     Check Slack (ns) Re-timed (ns) Detail from
=== ==================================== ============================================ ===== ========== ============= ===========
1   ``u_memory.code_data_q[31]_reg/Q``   ``u_memory.u_code_bank_0.u_macro/A_DIN[15]`` hold  0.070      0.054         hold.rpt
2   ``u_back_end.trace_label[24]_reg/Q`` ``u_back_end.list_row[41]_reg/SCD``          hold  0.071      0.041         hold.rpt
3   ``u_memory.code_data_q[22]_reg/Q``   ``u_memory.u_code_bank_0.u_macro/A_DIN[6]``  hold  0.075      0.059         hold.rpt
4   ``u_memory.code_data_q[29]_reg/Q``   ``u_memory.u_code_bank_0.u_macro/A_DIN[13]`` hold  0.076      0.060         hold.rpt
5   ``u_memory.code_data_q[28]_reg/Q``   ``u_memory.u_code_bank_0.u_macro/A_DIN[12]`` hold  0.077      0.060         hold.rpt
=== ==================================== ============================================ ===== ========== ============= ===========

The same paths are split into their delays (ns) below.

=== ===== ======= ===== ===== ======== ====== ======= ===== =========== ====== =======
No. Cells Buf/inv Cell  Wire  External Launch Capture Skew  Uncertainty CRPR   Library
=== ===== ======= ===== ===== ======== ====== ======= ===== =========== ====== =======
1   1     1/0     0.381 0.001          0.774  0.821   0.047 0.050       -0.055 0.272
2   0     0/0     0.137 0.001          0.734  0.855   0.121 0.050       -0.006 -0.097
3   1     1/0     0.384 0.001          0.768  0.821   0.053 0.050       -0.055 0.265
4   1     1/0     0.383 0.001          0.774  0.821   0.047 0.050       -0.055 0.268
5   1     1/0     0.383 0.001          0.774  0.821   0.048 0.050       -0.055 0.268
=== ===== ======= ===== ===== ======== ====== ======= ===== =========== ====== =======

The worst setup path of mode shift at slow (over the output setup and setup checks of every path
group) is this one.

=== =============== ============================================================== ===== ========== ============= ===========
No. Startpoint      Endpoint                                                       Check Slack (ns) Re-timed (ns) Detail from
=== =============== ============================================================== ===== ========== ============= ===========
1   ``ring_update`` ``u_back_end.gen_column[23].u_column.window_setting[7]_reg/D`` setup 18.515     18.312        setup.rpt
=== =============== ============================================================== ===== ========== ============= ===========

The same paths are split into their delays (ns) below.

=== ===== ======= ===== ===== ======== ====== ======= ====== =========== ===== =======
No. Cells Buf/inv Cell  Wire  External Launch Capture Skew   Uncertainty CRPR  Library
=== ===== ======= ===== ===== ======== ====== ======= ====== =========== ===== =======
1   16    12/1    4.947 0.065 16.000   0.935  0.846   -0.089 -0.220      0.000 -0.344
=== ===== ======= ===== ===== ======== ====== ======= ====== =========== ===== =======

The worst hold path of mode shift at fast (over the hold and output hold checks of every path group)
is this one.

=== ================================== ============================================ ===== ========== ============= ===========
No. Startpoint                         Endpoint                                     Check Slack (ns) Re-timed (ns) Detail from
=== ================================== ============================================ ===== ========== ============= ===========
1   ``u_memory.code_data_q[31]_reg/Q`` ``u_memory.u_code_bank_0.u_macro/A_DIN[15]`` hold  0.070      0.054         hold.rpt
=== ================================== ============================================ ===== ========== ============= ===========

The same paths are split into their delays (ns) below.

=== ===== ======= ===== ===== ======== ====== ======= ===== =========== ====== =======
No. Cells Buf/inv Cell  Wire  External Launch Capture Skew  Uncertainty CRPR   Library
=== ===== ======= ===== ===== ======== ====== ======= ===== =========== ====== =======
1   1     1/0     0.381 0.001          0.774  0.821   0.047 0.050       -0.055 0.272
=== ===== ======= ===== ===== ======== ====== ======= ===== =========== ====== =======

The columns of the tables above come from these sources. The sign-off files are those of the path's
mode and corner under timing/ in the sign-off folder. The re-time is an OpenROAD session per mode
and corner on the flow's routed database and its extraction of that corner, with only that corner's
views and with the constraints read by read_timing of flow/lib.tcl as the flow reads them, pointed
at sld_shift.sdc for mode shift. It times each endpoint through the startpoint that the sign-off
names.

================================== ====================================================================================
Column                             Source
================================== ====================================================================================
Startpoint, Endpoint, Check, Slack sta.tsv of the sign-off
Re-timed                           the re-time
Detail from                        setup.rpt or hold.rpt of the sign-off where it lists the path, the re-time otherwise
Cells, Buf/inv, External           the source named under Detail from
Launch, Capture, Skew              the source named under Detail from
Uncertainty, CRPR, Library         the source named under Detail from
Cell, Wire                         the re-time, because the sign-off reports list no input pins
================================== ====================================================================================

Re-timed is shown for information only, and its difference from Slack is not checked. The re-time
reads the flow's extraction rather than the sign-off's parasitics, chooses the registers that the
port delays refer to before its parasitics are read, and in mode func leaves scan_en free as the
flow does. Cells counts the cells between the launching register and the capturing pin, and Buf/inv
how many of them are buffers (delay cells included) and inverters by their Liberty function. Cell
delay includes the clock to output of the launching register. Wire is the delay from each driver
output to the next input pin, so the load of a long net shows in its driver's cell delay. Launch and
Capture are the clock arrivals at the two registers after the clock edge, and Skew is Capture minus
Launch. Uncertainty, CRPR (clock reconvergence pessimism removal) and Library (setup, hold, recovery
or removal time) are signed as they enter the required time, and External is the port's input and
output delay. All figures include the 5% derates of the constraints. The largest difference of
Re-timed from Slack is -225 ps, on path 10 of the setup paths of mode func at slow. Cell and Wire
marked with an asterisk are of a re-timed path that runs through other cells than the one in the
sign-off report.

Read against the floorplan, the paths fall into three groups.

The add-compare-select recursion of the back end holds all ten setup paths,
from one column's cost register to its neighbours' (``costs[240]`` to
``costs[260]`` to ``costs[268]``) and from a broadcast penalty register
(path 9). Each path is 36 to 37 cells and about 6.5 ns of cell delay with
well under 0.1 ns of wire, so it is logic depth, two carry chains in series
(the penalty is added, the candidates are compared and selected, and the
mismatch is added). The launch clock arrives 0.21 to 0.34 ns after the
capture clock, which the column registers' leaves leave within the 0.25 ns
window. Forming the penalty and mismatch sum one step ahead, as the mismatch
already is, would remove one carry chain; a narrower clock window over the
cost registers would return the skew. Neither was needed for the release.

The hold paths at fast are code bank 0 write data (one buffer, 0.27 ns of
macro hold time) and scan-chain hops from register to register with no cell
between them and 0.12 ns of positive skew. They carry the flow's 0.05 ns
hold margin and need no change.

The shift mode's worst setup path runs from the ``ring_update`` pin through
16 cells, mostly buffers of the update enable's fanout tree, against a
budget of 16 ns, and has 18.5 ns to spare. Its worst hold path is the code bank 0
write data path that leads ``func``.

None of the stall enable, the ECO's port buffers, the macro read data or the
reset tree is among these paths in the release run.

5. Release run
==============

``make signoff`` ran on a fresh clone of c99b18f with an empty build folder
(``SIGNOFF_RECORD=1``, flow at 4 threads and 8 for routing, sign-off at 8
cores). It took 65.5 minutes: 44.6 for the flow to GDS, 2.0 for the hand-off
views, 15.1 for the sign-off command and 3.8 for the own checks. The table
gives the flow's stages as logged.

================== ========== ================== ==========
Stage              Seconds    Stage              Seconds
================== ========== ================== ==========
synthesis          30         cts                20
floorplan          1          post_cts           56
scan swap          0          global_route       481
power grid         1          detail_route       911
global_place       104        eco                959
scan_stitch        1          final              30
detail_place       41
================== ========== ================== ==========

The verdict and the own checks ended as follows (the sign-off's 29 check
lines, each PASS, are left out):

::

   eco eco: clk arrivals 1.645 to 2.060 ns at slow, 261 early leaves delayed
   eco eco: u_memory.u_code_bank_1.u_macro at +0.240 ns from the register mean moves to clknet_leaf_195_clk_regs, driven at +0.061 ns
   final: cells 564957 um2, macros 296931 um2, utilization 63.7%
   gds: build/flow/final.gds written, 309 cells, 67 via cells, 0 errors
     SIGNOFF PASS sld: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 10 chains, 3583 flops
   CLOCK REPORT PASS
   CHECK PASS
   PASS no output is unknown in the 40 cycles after reset
   RING RESET PASS: 5384 cases
   handoff check: 124 passed, 0 failed, 28 of 28 named items judged
   8 passed, 0 failed

The hand-off views of the run, with their SHA-256 and size in bytes, are
listed below so that a rebuild can be compared.

::

   d3ae7bcc6a537f7778a5daf05277e1b1652470fea11169ca9485052f1c7adcb0   41008640 sld.gds
   fd004fc9701bb7b9da27698e3a9677c6352851e0656fd665c45c24cb34b5c20a      34659 sld.lef
   dfbc8c5adee56caeffea787a5e9579898af0df18a1879795d198baa06520d916   35004940 sld.spef
   c50e1c7cf2e5a9ebb0a7b551ff730a88b27e5fd0d95a1c8fc8e295167602294b    4385080 sld.v
   672073e339fbdd1a617d6f3edd64357a53848afe6f16d6a8b6876b7b5511e09f       3331 sld_common.sdc
   b095a28a56ea4cb59dcfb7e77ee5e6cc69c01fcd91fa0db784a41987df69dd12     167263 sld_fast.lib
   c969128923284cdadd1cd3250cbd692dd8270be91ab69f854a48de2d9d1c7b2c   35017428 sld_fast.spef
   4b8eff5ad3be27a3f41025b120c3d35d54ab41192d537a588e7283d78305fc1d       3868 sld_func.sdc
   cd6276e0ee196821fc0c4ffbfed9b432fbc621dcc02e2ed5a76f3c497fd4994c      85540 sld_func_fast.sdc
   c721fb57bd5cc5aee5d4847768c6dbdf41f362426be80e0acb6211f97a42cae9      96186 sld_func_slow.sdc
   71d9a81b322cd46a928403e8a15ff381deb6dfb07762dd3fa464ba550ac738e9    8200196 sld_pg.v
   9cf9970c746fc4c121a4d0d63f2f6a1d556651ebd57605ac802c4b4b73571a3e      15451 sld_pins.csv
   fca6ff2ec35d316795a8654d352852cf40f3ac918bb6a01c00abb1d3738204ce      30613 sld_ring_map.csv
   6de3c2dcadf1072ecacbc8fc86352ffdce67bffaa5454190b41c70b550dc2548       3358 sld_shift.sdc
   f71e1b457b1dcc6dd24e92b8d4bf124a6a3e29d3fde372e1afa46c0ed9cb17cc      85998 sld_shift_fast.sdc
   5c93a2b3a07c6ec219f6b707cfa5a2faa1727d3b27beb17e0df7eb32b31036e0      96698 sld_shift_slow.sdc
   79b369bb64163cb7697670bdb7c6d15120b75b79d7c0f0a96f6d16b2daaa56de     167247 sld_slow.lib
   7b833c35504bd4b08f60faabb560ea1bbee4153b2389502176345785ed52162f   34996818 sld_slow.spef

6. Figures
==========

The table compares run D of the sign-off record with the release run. Slack,
slew, port skew, drop and power are the sign-off command's figures, insertion
delay, register skew and the SRAM window the clock report's.

============================== =========== ===========
Figure                         Run D       Release
============================== =========== ===========
commit                         7084053     c99b18f
setup slack, slow              +0.200 ns   +0.179 ns
hold slack, fast               +0.063 ns   +0.070 ns
hold slack, slow               +0.180 ns   +0.169 ns
macro input slew, slow         0.553 ns    0.563 ns
clock pin slew, typical        101 ps      74 ps
port skew, slow                0.144 ns    0.074 ns
clk insertion, slow            1.866 ns    1.924 ns
clk register skew, slow        0.339 ns    0.232 ns
clk register skew, fast        0.169 ns    0.166 ns
SRAM clock, slow               +0.088 ns   -0.039 to +0.027 ns
cells, synthesis               36,661      36,452
cells, routed                  36,676      36,741
cell area                      559,173 um2 564,957 um2
utilization, routed            63.2%       63.7%
power on the workload          41.3 mW     43.6 mW
static drop, worst rail        0.09%       0.08%
DRC, LVS, antennas             clean       clean
verdict                        PASS        PASS
own checks                     7 of 7      8 of 8
============================== =========== ===========

The release's clock tree holds 261 leaf buffers from the ECO round, where
run D's tree step had put in 29, which shows in the clock power (24.4 mW of the 43.6 mW)
and the cell area. Power rests on a simulation without cell delays and is an
estimate.

7. Not checked
==============

Density is not checked by the DRC deck as run, and the macros are black boxes
in DRC and LVS. The static drop is read with ideal supplies at the TopMetal1
pins, so it holds only the block's share (specification, section 12.3). The
SRAM fast view is characterized at -55 C while the cells are at -40 C. Scan
shift is simulated without timing. The hand-off check compares the Liberty
views with flat timing of the block alone, not inside a chip.

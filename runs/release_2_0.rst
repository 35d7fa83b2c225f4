.. ----------------------------------------------------------------------------
.. release_2_0.rst  Full-layer revision at 137.5 and 150 MHz
.. ----------------------------------------------------------------------------

=========================================================
Run record: release 2.0, one layout at 137.5 and 150 MHz
=========================================================

.. image:: release_2_0.png

The picture is the final layout of the candidate: the pixel pins in the
north-west, the label pins in the north-east, the column array across the
middle, and the six macros in their two rows above and on the south edge.

1. Starting point
=================

Release 1.3 is 1.2's layout with a change in Metal1 to Metal3. Its sources
were 1.2's with a patch, and its clock tree was balanced by 215 buffers of the
ECO round. Release 2.0 folds the patch into the sources (4b3f2a2), builds one
layout with clk at 6.666 ns in every stage, and signs it off with
``signoff/sld.toml`` at 7.27 ns and ``signoff/sld_150.toml`` at 6.666 ns.

1.3's base database timed at 6.666 ns by the sign-off command missed on 154
endpoints, worst -0.342 ns (runs record of 1.3's base at 6.666 ns). The
classes that failed set the RTL changes.

============================ =================== ==================================
Class                        1.3 at 6.666 ns     2.0 at 6.666 ns, candidate
============================ =================== ==================================
add-compare-select           130 misses, -0.342  0 misses, +0.319 ns
argmin                       15 misses, -0.224   0 misses, +0.750 ns
edge unit (fit divider)      9 misses, -0.170    0 misses, +0.491 ns
code unit                    0, +0.159           0, +0.282 ns
clock-gate enables           0, +0.066           0, +1.178 ns
SRAM read data               0, +0.398           0, +0.349 ns
other (memory port control)  0, +0.018           0, +0.512 ns
worst hold at fast           +0.034              +0.051 ns
============================ =================== ==================================

The right-hand column comes from ``scripts/endpoint_classes.py`` on the
candidate's sign-off run of the grade (``build/sigD150``).

2. RTL changes
==============

The add-compare-select (e70fde9) now adds the mismatch cost to each of the
four candidates before the compare, as unsaturated 11-bit sums, with the
penalty and mismatch summed from the column's own registers while the
neighbours' costs travel. No adder follows the select. The sums keep the
order and ties of adding the cost after the compare (specification, section
9.3). The argmin's first stage reduces pairs instead of fours, since its
inputs come from across the array, and its last stage takes up to eight.
Its latency stays three cycles.

At global placement with ideal clocks the worst setup path read -0.821 ns at
6.666 ns, against -1.508 ns for 1.3's netlist at 7.27 ns. The change costs
1,254 logic cells (30,157 against 28,903, 44 in each column) and lifts the
utilization at the floorplan from 51.8% to 53.8% in the frozen outline. The
locked bench passes 16 of 16 items at both clocks. One new mutant survived
the locked bench (column 7's two-skipped cost, bit 0 stuck at 0), and the
recursion bench beside it catches it (runs record of the recursion bench).
The fit divider was left as it was, and the flow's repair at 6.666 ns closed
it.

3. Runs
=======

Four layouts were built and signed off at both clocks. The table below gives
the sign-off command's figures of each.

=== ========================================= ========= ========= ======== ======== ======== ======== ==========
Run Change                                    Setup     Setup     Hold     Power    Power    Skew     ECO clock
                                              7.27 ns   6.666 ns  fast     137.5    150      slow     buffers
=== ========================================= ========= ========= ======== ======== ======== ======== ==========
A   RTL changes, 1.3's tree, ECO and flow     +0.952    +0.348    +0.030   24.92    27.05    -        188
B   tree balanced at its stage, flow timed    +0.506    -0.098    -0.025   26.03    28.27    0.337    11
    as sign-off, margins 0.10 and 0.15 ns
C   tree of 1ed6489, margins 0.20, 0.25 and   +0.692    +0.088    +0.040   25.83    28.05    0.212    0
    0.08 ns, closing round
D   closing round buffers long wires          +0.886    +0.282    +0.051   25.83    28.05    0.212    0
=== ========================================= ========= ========= ======== ======== ======== ======== ==========

Run A failed the electrical check on one slew (a test port input of code
bank 0, 0.758 ns against 0.595 ns) and passed everything else. Its flow still
read the kit's newer cell Liberty, whose pin capacitance ranges made it time
about 0.22 ns pessimistic, and that error had served as a hidden setup
margin. Run B removed the error (runs record of flow correlation) and left 2
setup endpoints at -0.098 ns and one hold endpoint at -0.025 ns after the ECO
round's reroute. The margins were raised for run C and a closing round was
added after the ECO round (``flow/close.tcl``). Run C left one path at
+0.088 ns at 6.666 ns, under the grade's +0.10 ns goal::

   0.3032    1.2075    7.0531 v _63084_/Y (sg13g2_nand2_2)    317 fF
   0.0879   slack (MET)   u_code_unit.queue_count_q[0]_reg to u_memory.edge_data_q[10]_reg

A NAND2 in the north drove 317 fF over 548 um into the edge bank's data
register in the channel. Setup repair in the routed rounds sizes cells but
does not buffer, so the wire stayed. The closing round now puts an 8x buffer
halfway on each single-load wire over 200 um on a data path under its
margin. In run D it buffered three and the path read +0.28 ns.

4. Clock tree
=============

The tree stage balances every gated and free branch on the timer's arrivals
at slow, with clock wires estimated on Metal4 and crossings of the upper
macro row judged on legal places (runs record of the clock tree for 2.0). On
the candidate it reported::

   cts: balance pass 1, registers 1.386 to 1.998 ns at slow on placement parasitics, target 1.757 ns
   cts: clk registers 1.729 to 1.921 ns at slow on placement parasitics, 73 balance buffers, 46 branches moved
   eco eco: clk registers 1.715 to 2.001 ns at slow, mean 1.811 ns, window 0.12 ns
   eco eco: 0 clock buffers added (0 at gates, 0 at leaves, 0 for slew), at most 20

The ECO round moved four late branches to earlier nets of their own tree and
one macro clock pin, and added no clock buffer. The clock report of the
final database reads register skew 0.212 ns at slow and 0.126 ns at fast,
insertion at most 1.840 ns, macro clocks -0.004 to +0.058 ns from the
register mean and clock pin slew 73.4 ps at typical. No group has useful
skew.

5. Flow timing against sign-off
===============================

``scripts/timing_correlation.tcl`` on the candidate's final database against
both sign-off runs, 20 worst setup endpoints at slow and 20 worst hold
endpoints at fast::

   setup slow: flow - sign-off mean -0.0000 ns, largest 0.0000 ns, limit 0.050 ns: PASS
   hold fast: flow - sign-off mean -0.0000 ns, largest 0.0000 ns, limit 0.010 ns: PASS
   database build/flow/final.odb (SHA-256 cde94dee1dd4), clk 6.666 ns, sign-off run build/sigD150
   CORRELATION PASS

The same script passed at 7.27 ns against ``build/sigD``. No residual is
left, so the flow's margins (0.20 ns setup at placement, tree and global
route, 0.25 ns in the ECO round, 0.15 ns in the closing round, 0.08 ns hold
and 0.05 ns hold in the closing round) are guard band against the reroutes
alone.

6. Power and peak current
=========================

Power on the sustained workload at typical, from the bench's activity at each
clock, is 25.83 mW at 137.5 MHz (bound 26.1 mW) and 28.05 mW at 150 MHz (bound
28.5 mW). The clock network takes 12.44 and 13.53 mW of it. Run D draws
0.91 mW more than run A, which had 1.3's tree. The power split of runs A and
B (``scripts/power_split.tcl``, ``scripts/power_compare.py``) puts that in
the clock buffers, 1.13 mW more in B, most of it in 16x buffers above the
leaves.

``make peak_power`` on the candidate gave the figures below. They rest on a
simulation without cell delays and are estimates.

=================================== ========= ======== ============== ==========
Window                              Corner    Power    Current a rail Drop
=================================== ========= ======== ============== ==========
forward pass, 137.5 MHz             typical   65.26 mW 54.4 mA        0.071%
forward pass, 137.5 MHz             fast      80.36 mW 60.9 mA        0.071%
steady rows, 137.5 MHz              fast      37.13 mW 28.1 mA        0.070%
forward pass, 150 MHz               typical   71.06 mW 59.2 mA        0.078%
forward pass, 150 MHz               fast      87.50 mW 66.3 mA        0.078%
steady rows, 150 MHz                fast      40.39 mW 30.6 mA        0.077%
=================================== ========= ======== ============== ==========

Two instances in a forward pass at 150 MHz and fast draw about 133 mA a rail.

7. Candidate sign-off and own checks
====================================

The record runs on the candidate's build (commit 3cd14b6 holds their figures
in ``runs/signoff.csv``) ended::

   SIGNOFF PASS sld: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sld_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same database: scan shift through all 10
chains (3,737 flip-flops), clock report, floorplan check (53.8% at the
floorplan, 65.3% routed, frozen outline, pins, macros, keep-outs, chains,
layers), four-state reset check, ring reset sweeps (5,384 cases at 7.27 ns
and 5,432 at 6.666 ns) passed. The hand-off check passed 123 items and failed
2::

   FAIL func_slow  delays   Warning: There are 50 unconstrained endpoints. (bist_dout[3]_reg/SCD pointer_east_data[11]_reg/SCD ...)
   FAIL func_fast  delays   Warning: There are 50 unconstrained endpoints. (...)

The spare clock gates of 2.0 take GATE from ``scan_en`` (specification,
section 12.6). With ``scan_en`` held at 0 in func, the timer takes each spare
gate as closed, so the two spare flip-flops of each of the 25 groups get no
clock there, and the scan data pins that follow them on the chains have no
launching clock. The sign-off command's constrained check passed. Release
1.2 drove GATE from a spare flip-flop and passed the hand-off check, so that
connection returns in the next layout. The miss stands in
``signoff/pending``.

The pin table is bit for bit 1.2's (``sld_pins.csv``, SHA-256 9cf9970c...),
and the 214 pin blocks of the LEF, supply pins among them, equal 1.2's.

8. Metal-only change tools on 2.0's database
============================================

The tools of ``eco/`` were run on the candidate's final database with no
change map and with the example map, which the database itself supplies::

   eco spares: 575 spare cells present, 0 connected as the change map, the others tied and on their chains, gates enabled by scan_en
   spare check test, used: fails as it must (check_eco_spares: spare_edge_unit_0_inv_0/A is on spare_edge_unit_0_low0, not _32619_)
   spare check test, unused: fails as it must (check_eco_spares: spare_edge_unit_0_nand2_0/A is not on a sg13g2_tielo net)
   eco: 4 nets changed, saved in 619 s
   layers that differ: Metal1 (8/0), Metal2 (10/0), Via1 (19/0), Via2 (29/0), Metal3 (30/0)

The example change (a spare inverter of edge unit group 0 reading a nearby
net) routed on Metal1 to Metal3 with every other wire held, and only those
masks changed.

9. Release run
==============

Release 2.0 is commit 3cd14b6. ``make signoff`` on a fresh clone of it with
an empty build folder took 64 min on this machine: 30 min for the flow to
its GDS and hand-off views (detailed routing 16 min, ECO round 10 min,
closing round 4 min), 20 min for both sign-off runs side by side, and
14 min for the project's own checks. It ended::

   SIGNOFF PASS sld: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS sld_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   handoff check: 123 passed, 2 failed, 29 of 29 named items judged
   8 passed, 1 failed

Both runs' record checks passed against the candidate's figures, and the
figures are the candidate's to the last digit. The lock check is not
applicable in a clone outside the workplace that holds the locked files; the
candidate's runs passed it. The failed own check is the hand-off check of
section 7. The GDS, LEF, netlists, Liberty views, SPEF and spare list are
bit for bit those of the candidate's build. The table below gives each
hand-off view of the release run.

======================== ============ ================================================================
View                     Bytes        SHA-256
======================== ============ ================================================================
sld.gds                  42,327,482   3da50699d2eb2500e0541ae263dfa143d099d3e43be46c590c08bdc853f0b5b2
sld.lef                  34,659       dc342d4a8f3072e931d1a69192bb7ca945cb2e39dae2daa9b8c7c4a2813f1f4e
sld.v                    4,631,366    bf65f0f549faa4c2eebd98891bf5635f2221bf1302ad71e1cdfaf1650d3c4233
sld_pg.v                 8,333,693    77959b707e701ee60dac06a990a28eb7389516cfc291a63c95b233280f491ec2
sld.spef                 36,114,402   b556adb12d0deb79f9d0975054271598ac0a44f80d4771e71d8344957918d07d
sld_slow.spef            36,105,884   0f5a4d8c77da29586c4ba6e870e226e68b70c22f5cf220d07bf683cf8ba1a482
sld_fast.spef            36,128,083   4bef247b078e1ddd25c810e0b597c7432f1d504b0012624a5e40e6bb0ceeb753
sld_slow.lib             167,174      c0e579978cd5009f3d46042f28fd4dbb09227f012a05e0dfb81242c4f14f1836
sld_fast.lib             167,249      6cb1606abeb53833cd92783cd86adc08ef83754ded0f69e6e831b04941684377
sld_func.sdc             4,059        6fa3c1fee4be9b32e4d90a2e9da1238837a8431509e50a708ed81cb8fbfbc172
sld_common.sdc           3,331        672073e339fbdd1a617d6f3edd64357a53848afe6f16d6a8b6876b7b5511e09f
sld_shift.sdc            3,358        6de3c2dcadf1072ecacbc8fc86352ffdce67bffaa5454190b41c70b550dc2548
sld_func_slow.sdc        85,983       2cec8ec28a77f00ae6728d4915ca685cf0924e77a6859f5f54f1c35053b862c9
sld_func_fast.sdc        95,839       09b4509ed3cbc4c42e226ec49b3bcd118309b68869e8414cc6fedd74e5f7829d
sld_func_150_slow.sdc    85,988       eaff7a86b709552d3fa821f2cb8b58ab537fd3efa72ae894b0f0eac19e97ac0e
sld_func_150_fast.sdc    95,844       adccd01fecd93fab12608a10ae883198433d8b2e5e040ed3a2adad9e58824d01
sld_shift_slow.sdc       83,268       361487b704f11b0efec4d446da95afcba7a2f9884701a11e7f142cdad695dea6
sld_shift_fast.sdc       87,219       1f5e2b0b6b72c583d280321ba0912d181e2849ec33debf64fea87454cf07eb8c
sld_pins.csv             15,451       9cf9970c746fc4c121a4d0d63f2f6a1d556651ebd57605ac802c4b4b73571a3e
sld_ring_map.csv         30,613       fca6ff2ec35d316795a8654d352852cf40f3ac918bb6a01c00abb1d3738204ce
sld_spares.csv           52,268       d36e830f5fde1e0762751dca75cf1f8fb8ea67ffb1572223d2537de1d2f5b237
======================== ============ ================================================================

CI (``.ci/run``) on a clean clone of 2d9dabd, which differs from 3cd14b6 in
documents only, ended ``11 passed, 0 failed`` in 307 s while the release
run shared the machine.

10. Not run or not checked
==========================

The hand-off views were read back only against the 137.5 MHz constraints.
Workload power was measured at typical only, as the sign-off command does.
Density and fill are not checked. The spare gate connection of release 1.2
was not built again in this release.

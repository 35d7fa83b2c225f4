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

9. Not run or not checked
=========================

The hand-off views were read back only against the 137.5 MHz constraints.
Workload power was measured at typical only, as the sign-off command does.
Density and fill are not checked. The spare gate connection of release 1.2
was not built again in this release.

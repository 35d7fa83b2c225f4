.. ----------------------------------------------------------------------------
.. spares_2_0.rst  Spare clock gate enables for release 2.0
.. ----------------------------------------------------------------------------

==================================================
Run record: spare clock gate enables, release 2.0
==================================================

1. Starting point
=================

Release 1.2 placed 25 spare groups of 23 cells (specification, section
12.6). Each group's two spare flip-flops are clocked through the group's
spare clock gate, whose SCE is ``scan_en``, and its GATE came from the Q of
the group's first spare flip-flop, whose D is tied low. That gate could pass
one edge after power-up, and it tied the gate to a spare that a fix might
take. Release 2.0 asks for GATE tied low through a tie cell, or for a
written reason.

Every run below started from the reset tree database of release 1.3's base
build (1.2's layout, ``build/flow/reset_tree.odb``) and ran the stage
scripts directly, with two threads (``taskset``), since the sources of 2.0
are not built yet. The flow now times ``clk`` at 6.666 ns, so the slack of
the detailed placement is printed but not judged here.

2. GATE on a tie cell
=====================

``flow/spares.tcl`` put GATE on the group's tie-low list (a sixth
``sg13g2_tielo`` per group, 175 tie cells), and ``check_spares`` expected it
there. The spares stage, the scan stitching and the spare check passed, with
the chains of 1.2 (370 or 371 registers on each ``clk`` chain). The
detailed placement then stopped in its constraint check:

::

   Warning: There are 50 unconstrained endpoints.
     bist_dout[12]_reg/SCD
     ...
     spare_back_end_1_flop_0/SCD
     ...
   Error: detail_place.tcl, 34 check_setup is not clean

The timer's values on one spare gate, with the shift mode's constraints read
on the stitched database, show the cause:

::

   shift: GCLK sim 0 SCE 1 GATE 0

The kit's clock gate passes the clock when GATE or SCE is 1, but the timer
takes its output as constant 0 whenever GATE is constant 0, whatever SCE.
The 50 spare flip-flops then have no clock in any mode, and the 50 chain
pins that follow them have no launching clock. The sign-off command's early
run (``signoff run signoff/sld.toml --early build/flow/scan_stitch.odb``)
fails the same way in both modes:

::

   FAIL  constrained  17 of 19 items passed, 58 s
           fail endpoints/func: 46 endpoints are unconstrained: bist_dout[12]_reg/SCD, ...
           fail endpoints/shift: 46 endpoints are unconstrained: bist_dout[12]_reg/SCD, ...

Case analysis or a disabled arc on those pins would be a new timing
exception, and the release allows none, so the tie cell was dropped.

3. GATE on scan_en
==================

GATE now goes to ``scan_en``, like SCE. The gate's enable is the OR of the
two, so the gate still opens only while ``scan_en`` is 1, as with GATE tied
low, and no spare flip-flop takes an edge in ``func``. The timer sees a
clock in ``shift`` (``scan_en`` held at 1) and in the flow (``scan_en``
free). It takes the group as unclocked in ``func``, which the sign-off
command accepts because the chain pins after it are timed in ``shift`` (the
run with the tie cell had noted them as timed in no mode). ``check_spares`` now expects GATE on ``scan_en``. The tie
cells stay at 150, as in 1.2.

The spare check also looked up a chain pin's source through the first port
on its net, so before the port buffers of the detailed placement it took
``bist_dout[15]``, an output, for the source of
``spare_channel_1_flop_0/SCD``. It now takes only input ports, so that the
check can run on the stitched database.

The same stages, the spare check and the constraint check on the stitched
database, the detailed placement stage, the early sign-off run, the
floorplan check and the scan shift simulation of the stitched database
(``scripts/scan_shift.sh build/flow/scan_stitch.odb``, as in CI) gave:

::

   spares: 25 groups of 23 cells in edge_unit 6, code_unit 2, column_array 8, back_end 5, channel 4, 575 spare cells and 150 tie cells
   spares: 575 spare cells present, inputs tied, flip-flops on their chains and gates
   constraints: check_setup clean, 0 scan pins wait for stitching
   PASS  constrained  19 of 19 items passed, 43 s
   PASS scan_chains            10 chains of 370 370 370 371 370 370 370 371 335 336 registers, one domain each
   SCAN SHIFT PASS: 10 chains, 3633 flops

The three enables are compared below on the stitched database, the 1.2
enable rebuilt with the same scripts (its spares and stitched databases were
bit for bit those of the base build).

=================== ========== ============================ ====================== ============== ==================
GATE of the gate    Tie cells  Detailed placement check     Early constrained      Timed          Scan shift
                                                            check                  endpoints
=================== ========== ============================ ====================== ============== ==================
first flip-flop's Q 150        clean                        19 of 19               19,328         3,633 flops, pass
tie cell            175        50 unconstrained endpoints   17 of 19 (46 and 46)   19,086         not run
``scan_en``         150        clean                        19 of 19               19,182         3,633 flops, pass
=================== ========== ============================ ====================== ============== ==================

4. Spare check seen to fail
===========================

Two damaged copies of the stitched database were checked with
``check_spares``. One gate's enable was moved onto its group's tie-low net,
and one spare NAND2 input was taken off its tie (its dont_touch cleared to
allow it). Both failed, and the undamaged database passed:

::

   spare check failed: check_spares: spare_back_end_2_gate_0/GATE is not on port scan_en
   spare check failed: check_spares: spare_column_array_3_nand2_1 has dont_touch 0; spare_column_array_3_nand2_1/A is not on a sg13g2_tielo net

5. Tools of metal-only changes
==============================

The scripts of ``eco/`` were written for release 1.3 with its map and 1.2's
net names built in. They now read a database and a change map that they are
given (specification, section 14.2), and the seen-to-fail cases of the
spare check use an example map that the scripts choose from the database.
Every target of the Makefile's eco section was run on the final database of
the build (1.2's, with GATE on the first flip-flop's Q), with two threads.
On it the example map took ``spare_edge_unit_2_inv_0`` and the net
``_23847_``:

::

   eco spares: 575 spare cells present, 0 connected as the change map, the others tied and on their chains, gates enabled by their first flip-flop (1.2)
   spare check test, used: fails as it must (check_eco_spares: spare_edge_unit_2_inv_0/A is on spare_edge_unit_2_low2, not _23847_)
   spare check test, unused: fails as it must (check_eco_spares: spare_edge_unit_2_nand2_0/A is not on a sg13g2_tielo net)

The example change, routed by ``make eco_route ECO_MAP=example``, gave:

::

   net                      pins   Metal1   Metal2   Metal3  Via1  Via2  above
   _23847_                     3     0.00     8.48    15.28     3     3  -
   eco_example                 2     0.00     6.72     6.24     2     2  -
   spare_edge_unit_2_low3      8     0.00     8.64    10.02     8     6  -
   spare_edge_unit_2_low4      8     0.00    22.86    37.38     8     6  -
   detailed route violations: 0, and 0 between a routed and a held net
   compare_def: 37697 of 37700 base nets identical, 4 changed (1 new), upper layers of changed nets kept
   compare_def: PASS
   layers that differ: Metal1 (8/0), Metal2 (10/0), Via1 (19/0), Via2 (29/0), Metal3 (30/0)

The base's GDS streamed from the DEF that ``eco_route`` writes was bit for
bit the build's ``final.gds``. The results of every target are listed
below.

================================================= ============ ======================================================
Target                                            Time         Result
================================================= ============ ======================================================
``eco_spare_check``, no map                       2 s          pass, 0 used, list of 725 cells
``eco_spare_check ECO_MAP=example``               2 s          fails, the map is not connected in the database
``eco_spare_check_fails``                         4 s          fails on both broken cases, as it must
``eco_route ECO_MAP=example``                     49 s         4 nets routed, 0 violations, compare_def PASS
``eco_layers``                                    62 s         Metal1, Via1, Metal2, Via2 and Metal3 differ
``eco_final``                                     47 s         spare check passes, paths through the 4 nets reported
``eco_spare_check`` on the change, its map        2 s          pass, 2 used
``eco_spare_check_fails`` on the change, its map  2 s          fails on both broken cases, as it must
``eco_spare_check`` on the stitched 2.0-style     1 s          pass, gates enabled by ``scan_en``
database of section 3
================================================= ============ ======================================================

6. Not run
==========

The clock tree, routing, ECO round and final stage were not run on the
databases of section 3, nor the sign-off command beyond its early run, so
the equivalence, gate-level, clock and slack checks of the new spare gates
are left to the first full build of 2.0. The scan shift simulation was not
run with GATE on a tie cell, since that layout already failed its
constraint checks. The eco targets were run on 1.2's database alone, and the
example change was not signed off. They must run again on 2.0's final
database.

7. On 2.0's full build
======================

The candidate of release 2.0 was built with GATE on ``scan_en``. Both
sign-off runs passed, equivalence, gate-level simulation, clocks and the
constrained check among them, and the eco targets passed on its final
database (runs record of release 2.0, section 8). The hand-off check then
failed in both functional corners::

   FAIL func_slow  delays   Warning: There are 50 unconstrained endpoints. (bist_dout[3]_reg/SCD pointer_east_data[11]_reg/SCD ...)

In ``func`` the hand-off constraints hold ``scan_en`` at 0, so the timer
takes every spare gate as closed, exactly as it took a tied GATE in
``shift``, and the scan data pins that follow the 50 spare flip-flops have
no launching clock. The early sign-off run of section 3 could not show it,
because the check belongs to the hand-off views. Release 1.2's connection,
GATE on the group's first spare flip-flop, passed the same check and returns
in the next layout.

8. On 2.1's build
=================

Release 2.1 takes GATE from the Q of the group's first spare flip-flop again
(4683405), and its candidate passed the hand-off check in both functional
corners::

   handoff check: 125 passed, 0 failed, 29 of 29 named items judged

The spare check and its two seen-to-fail cases passed on 2.1's final
database, and the scan shift simulation shifted all 3,737 flip-flops (runs
record of release 2.1, section 6).

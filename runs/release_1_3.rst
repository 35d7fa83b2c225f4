.. ----------------------------------------------------------------------------
.. release_1_3.rst  Overflow label confidence as a metal-only change
.. ----------------------------------------------------------------------------

====================================================================
Run record: overflow label confidence, metal-only release 1.3
====================================================================

.. image:: release_1_3.png

The picture is the final layout of the change. The white boxes mark back-end
spare group 4, which holds the used spares, and the four label registers
that the change reaches.

1. Starting point
=================

Release 1.2 (9bc6a04) sends an overflow label and the label of a listed
truncated row numbered 2,047 as the same 40 bits (specification, section
10.3). Release 1.3 gives every overflow label confidence 15 and changes
nothing else at the ports (specification, sections 10.1, 10.3 and 14). The
base stays that of 1.2: ``rtl/``, ``model/``, ``tb/``, ``tests/``,
``constraints/`` and every base stage are unchanged, and the change is made
on 1.2's final database with the spare cells that 1.2 placed.

2. The patch and its tests
==========================

``eco/overflow_confidence.patch`` changes the label register's load on a pop
of the overflow count in ``rtl/sld_back_end.sv``, adds the model function
``overflow_label()``, and makes the copies of the locked bench and of the
drain bench expect confidence 15 on every overflow label and 0 on every
listed one. The stall bench never sees an overflow label (each run has 521
line starts and at most four rows truncated by one stall) and is unchanged.
The patched drain bench gains a section of 2,047 line starts after a frame
start, 2,046 of them short empty rows, followed by a stall that lists rows
2,047, 0, 1 and 2 and counts 2 to 6 more (design review E3). The section
fails if the stall does not begin at row 2,047 or if no listed label of row
2,047 reaches the output. A scratch copy with 8 fewer lead rows failed on
both guards.

The patched benches were run on the patched RTL, on 1.2's RTL and on a copy
patched to mark every truncated-row label of row 2,047 (``eco/faults/
mark_row_2047.patch``). The stall and drain benches in the table were built
with the sign-off command's own Verilator command line.

==================================== ================================= ==================================
Benches                              Patched RTL                       Result elsewhere
==================================== ================================= ==================================
locked bench, 12 runs                16 of 16 items pass               1.2's RTL: ``test=overload``
                                                                       fails; wrong patch: passes
stall bench, seeds 1 to 3            pass                              passes on both
drain bench, seeds 1 to 3            pass                              1.2's RTL: fails every seed;
                                                                       wrong patch: fails every seed
coverage                             100% lines (801), 99.6% branches  1.2: 100% (799), 99.6%
mutants                              29 of 30, 20 of 20                1.2: 29 of 30, 20 of 20
==================================== ================================= ==================================

The first failing lines on 1.2's RTL and on the wrong patch were:

::

   1.2's RTL, test=overload,seed=3:
   ERROR at 292905.665 ns: row 0 (alternating, 128 stripes) label 0: expected stripe 0 column 125088 row 0 confidence 3 unresolved 1 end 0, got stripe 0 column 0 row 2047 confidence 0 unresolved 1 end 1
   1.2's RTL, drain bench seed 1:
   ERROR at 162743.585 ns, clk edge 22386, seed 1: overflow drain section, row 3 (line 51, stall, 0 stripes, counted, 0 labels received): expected stripe 0 column 0 row 2047 confidence 15 unresolved 1 end 1, got stripe 0 column 0 row 2047 confidence 0 unresolved 1 end 1
   wrong patch, drain bench seed 1 (one error on each seed):
   ERROR at 1833702.195 ns, clk edge 252229, seed 1: row 2047 section, row 2047 (line 6962, stall, 0 stripes, listed, 0 labels received): expected stripe 0 column 0 row 2047 confidence 0 unresolved 1 end 1, got stripe 0 column 0 row 2047 confidence 15 unresolved 1 end 1

On 1.2's RTL the drain bench stops after 20 errors in its overflow drain
section, so its row 2,047 section was seen to fail only on the wrong patch.
The one mutant of the draw that moved fell on the changed line (``list_count
!= 3'd0`` stuck at 1 in the logic of ``head_confidence``), and the locked
overload run caught it. The survivor is 1.2's (``penalties_q`` of a broadcast
group never reset).

The sign-off command runs the stall and drain benches only inside its
coverage and mutant checks, where a run that fails without a mutant stops the
check instead of failing an item. Both faults therefore stand in the
change's configuration: ``release_1_2_rtl`` copies 1.2's back end into the
patched sources and is caught by the bench check, and ``mark_row_2047``
applies the wrong patch and is caught by ``eco/drain_bench.sh``, which runs
the patched drain bench for three seeds. The first try named the mutant
check for the second fault, and the command reported that no item went from
pass to fail because the check stopped on the failing run.

3. Mapping onto the spares
==========================

The changed logic alone (``eco/size_patch.tcl``) maps to 12 cells. The
nearest spares are those of back-end group 4, beside the list and pop logic
and 190 to 290 um south of the four label registers. Three mappings were
routed and timed with the flow's extraction (capacitance scaled by 1.12,
about 0.22 ns more pessimistic than the sign-off command on the worst
paths). The setup slack at the four label registers is listed below.

==================================== ======= ======= ======= ======= =========================================
Mapping                              bit 34  bit 35  bit 36  bit 37  Router
==================================== ======= ======= ======= ======= =========================================
1: old value ORed with the pop, 1x   -0.003  -0.099  -0.071  -0.383  3 violations, one tie net hand-edited
drivers, group 4 (9 cells)                                           to keep its Metal4 drop
2: the same with 4x drivers back,    -0.037  +0.213  -0.167  +0.111  1 violation
groups 4 and 3 (12 cells)
3: A inputs of the 1.2 o21ai         +0.205  +1.067  +1.063  +1.039  2 spacing pairs with held nets, see
masked for bits 35 to 37, bit 34 as                                  below
2 with group 4's inv4 (9 cells)
==================================== ======= ======= ======= ======= =========================================

Mappings 1 and 2 put the old load value on a 290 um leg south to the group
and the new value on another leg back. The old value comes from a 1x o21ai
whose output already carries the list's and the traceback's critical path
(0.83 ns and 1.15 ns of slew on that leg at slow), so each gate and each
leg added to that path, and 4x drivers on the way back gained only part of
it. Mapping 3 leaves the 1.2 gate and its output net in place for bits 35
to 37. The o21ai gives 1 when both A inputs are 0, so its A1 (the register's
inverted value) and A2 (the load) are masked by the pop, and the 1 is loaded
by the 1.2 gate. The critical path then holds no new gate. Bit 34's A2 comes
on a net that reaches Metal4, so it keeps mapping 2's form with group 4's
4x inverter. Tie nets that reach Metal4 (the aoi21 and oai21 ties of group
4, and the nor2, aoi21 and oai21 ties of group 3) were kept out of the
mapping, so that hand edits like that of mapping 1 were not needed.

The cells and nets of mapping 3, which ``eco/spare_map.tcl`` holds as the
ECO's table, are listed below. Every cell is ``spare_back_end_4_KIND_I``.

=========== ===================================== =========================================== ===============================
Cell        Function                              Inputs                                      Output
=========== ===================================== =========================================== ===============================
nand2_0     overflow pop, inverted                ``_23324_`` (pop_request), ``_28023_``      ``eco_overflow_pop_n``
                                                  (list_count == 0)
inv_0       overflow pop                          ``eco_overflow_pop_n``                      ``eco_overflow_pop``
nand2_3     load masked by the pop, inverted      ``net8427`` (load), ``eco_overflow_pop_n``  ``eco_load_masked_n``
inv_2       load masked by the pop                ``eco_load_masked_n``                       ``eco_load_masked``, to A2 of
                                                                                              ``_62189_``, ``_62186_``,
                                                                                              ``_62183_``
nor2_1      bit 35 inverted value, masked         ``net10982``, ``eco_overflow_pop``          ``eco_value_n_35``, to A1 of
                                                                                              ``_62189_``
nor2_2      bit 36 inverted value, masked         ``net10983``, ``eco_overflow_pop``          ``eco_value_n_36``, to A1 of
                                                                                              ``_62186_``
nor2_0      bit 37 inverted value, masked         ``net10984``, ``eco_overflow_pop``          ``eco_value_n_37``, to A1 of
                                                                                              ``_62183_``
nor2_3      bit 34 next value, inverted           ``_01730_``, ``eco_overflow_pop``           ``eco_confidence_n_34``
inv4_0      bit 34 next value                     ``eco_confidence_n_34``                     ``eco_confidence_34``, to D of
                                                                                              label_data[34]
=========== ===================================== =========================================== ===============================

Each mapping was first proved against the patched synthesis on a database
with the connections alone (sign-off ``equiv``, 11 to 28 s).

The routing session holds every other net as special wiring and routes the
22 changed nets on Metal1 to Metal3 (``eco/route.tcl``, 412 s at 8
threads). In mapping 3 the router left two spacing pairs, each between a
routed net and a held net at a pin that both reach (``_25942_`` and
``net8427`` at label_data[33]'s o21ai, ``spare_back_end_4_low2`` and
``spare_back_end_4_low3`` at oai21_0). Mapping 2 left the second one too.
The sign-off routing check passed on the spliced databases of mappings 2
and 3 (6 of 6 items each), and the DRC deck passed on the final GDS, so the
stage lists such pairs in its report and stops on any other violation.

4. Masks and frozen figures
===========================

The ``frozen`` check compares the change's final database with 1.2's. Its
items and figures in the record run were:

::

   PASS  frozen       14 of 14 items passed
   ports, base_layers, clock_tree, pins, pin_order, outline: 0 changes
   layer/Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 22

``scripts/gds_layer_diff.py`` compares the two GDS files layer by layer, as a
report for the mask list. The layers that differ are listed below. Every
other layer, the base layers and Via3 to TopMetal2 among them, is identical.

========== ============ ============ =================
Layer      GDS layer    XOR polygons XOR area (um2)
========== ============ ============ =================
Metal1     8/0          7            0.111
Via1       19/0         80           1.186
Metal2     10/0         2,753        609.303
Via2       29/0         454          16.389
Metal3     30/0         1,115        280.072
========== ============ ============ =================

The masks to cut again are therefore Metal1, Via1, Metal2, Via2 and Metal3.
The Metal1 polygons are the via landings on the spare and register pins.

5. Equivalence and timing
=========================

``equiv`` proved the final netlist equal to the patched synthesis (3,583 of
3,583 registers' next states, 90 of 90 outputs, 924 of 924 macro inputs),
and ``rtl`` proved it equal to the patched RTL (3,632 of 3,632), both with
``scan_en`` and ``test_mode`` at 0.

The worst path through each changed net is listed below from the flow's
final timing of the change (``build/eco/reports/changed_nets.txt``), setup at
slow and hold at fast. The two tie nets have no timed path, and the three
1.2 inverters that lost their loads and the emptied tie net are left out
because they have one pin.

::

   net                            corner check     slack
   _01730_                        slow   max       0.205
   _01730_                        fast   min       0.582
   _23324_                        slow   max       0.205
   _23324_                        fast   min       0.545
   _28023_                        slow   max       0.205
   _28023_                        fast   min       0.399
   eco_confidence_34              slow   max       0.205
   eco_confidence_34              fast   min       0.399
   eco_confidence_n_34            slow   max       0.205
   eco_confidence_n_34            fast   min       0.399
   eco_load_masked                slow   max       1.039
   eco_load_masked                fast   min       0.494
   eco_load_masked_n              slow   max       1.039
   eco_load_masked_n              fast   min       0.494
   eco_overflow_pop               slow   max       2.227
   eco_overflow_pop               fast   min       0.399
   eco_overflow_pop_n             slow   max       2.227
   eco_overflow_pop_n             fast   min       0.399
   eco_value_n_35                 slow   max       2.423
   eco_value_n_35                 fast   min       0.578
   eco_value_n_36                 slow   max       2.439
   eco_value_n_36                 fast   min       0.571
   eco_value_n_37                 slow   max       2.227
   eco_value_n_37                 fast   min       0.625
   net10982                       slow   max        3.06
   net10982                       fast   min       0.281
   net10983                       slow   max         3.0
   net10983                       fast   min        0.28
   net10984                       slow   max       3.066
   net10984                       fast   min       0.269
   net8427                        slow   max       1.039
   net8427                        fast   min       0.683
   spare_back_end_4_low0          slow   max        none
   spare_back_end_4_low0          fast   min        none
   spare_back_end_4_low3          slow   max        none
   spare_back_end_4_low3          fast   min        none

The flow's worst setup on the change's database is -0.017 ns at
``u_memory.u_pointer_read_gate`` (its SCE pin), as on 1.2's with the same
extraction, where the sign-off command reads +0.670 ns on the gate enables.

The sign-off command's figures of the record run against release 1.2 are
listed below.

=============================================== ============================= =============================
Figure                                          1.2 (9bc6a04)                 1.3 record run
=============================================== ============================= =============================
setup at slow                                   +0.262 ns                     +0.251 ns
gate enables at slow                            +0.670 ns                     +0.670 ns
worst hold at fast, code bank 0 address         +0.0344 ns                    +0.0344 ns
scan path into label_data[1], fast              +0.0415 ns                    +0.0415 ns
recovery at slow, removal at fast               +4.357, +0.498 ns             +4.357, +0.498 ns
register skew at slow, port skew                0.246, 0.099 ns               0.246, 0.099 ns
clock pin slew at typical                       59.3 ps                       59.3 ps
power on the workload (clock network)           24.857 mW (11.696)            24.857 mW (11.697)
IR drop                                         0.085%                        0.085%
wire length, vias                               1,919,697 um, 259,523         1,923,620 um, 259,878
=============================================== ============================= =============================

The worst setup path is the same add-compare-select path of 1.2,
``costs[271]`` to ``costs[291]`` in columns 27 and 29. It lost 11 ps spread
over its cells in steps of 1 to 3 ps, which is coupling to the rerouted
Metal2 and Metal3 near the east edge, where both run. The port delays of the
per-corner SDC views count from another reference register than 1.2's,
because the register nearest the mean arrival moved by a few ps.

6. Checks of the change's database
==================================

The project's own checks on the change's database passed: scan shift of 10
chains and 3,633 flip-flops, the clock report (skew and insertion at both
corners equal to 1.2's), the floorplan and pin order checks (11 of 11), the
hand-off check against flat timing (125 passed), and the spare check test,
which failed as it must on a used spare left on its tie cell and on an
unused spare taken off its tie cell:

::

   spare check test, used: fails as it must (check_eco_spares: spare_back_end_4_nand2_0/A is on spare_back_end_4_low0, not _23324_)
   spare check test, unused: fails as it must (check_eco_spares: spare_back_end_4_buf_0/A is not on a sg13g2_tielo net)

The hand-off LEF and pin table are bit for bit 1.2's, and the base's GDS
keeps 1.2's SHA-256 (``eco/release_1_2.sha256``).

7. Record run
=============

``signoff run signoff/sld_eco.toml -j 8 --record`` on the candidate's build
(commit bd9ce81 for the change, 1.2's base) took 18 min 49 s:

::

   PASS  frozen       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       2 of 2 items passed
   SIGNOFF PASS sld_eco: 31 passed; not applicable: rebuilt, levels, record

Its figures were committed in ``runs/signoff.csv`` as d0055cf.

A second ``make signoff`` on the same build, with the design and scripts of
d0055cf, rebuilt nothing. It passed both configurations and every
own check in 47 min, and the base's GDS kept 1.2's SHA-256 (design review
E1):

::

   PASS base GDS, LEF and pin table of release 1.2
   build/flow/final.gds: OK
   SIGNOFF PASS sld: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sld_eco: 32 passed; not applicable: rebuilt, levels
   16 passed, 0 failed

The stage times of the change on the candidate's build were 7 min 2 s for the connections and
routing, 27 s of final timing and views, and 9 min 48 s for the whole
``make eco_gds eco_handoff`` with extraction, GDS and hand-off views.

8. Hold of the two 1.2 candidates
=================================

The worst hold at fast moved from +0.050 ns (first release run, 287f6c7) to
+0.034 ns (9bc6a04) on ``code_address_q[12]`` into code bank 0's
``A_ADDR[4]``. The two builds' routed databases before the ECO round are
byte for byte the same, and the ECO rounds made the same moves and the same
56 hold buffers apart from the one clock buffer of 9bc6a04. From routing on
they differ (312,856 against 312,370 route guides, 1,256 nets routed
otherwise). On this path the launch clock came 4.5 ps earlier, the data 7.7
ps earlier and the capture clock 6.0 ps later, for 15.9 ps in all. Timing the
first candidate with the second's parasitics on three nets alone (the
shared clock trunk ``clknet_2_2_0_clk_regs``, 91.0 to 98.4 fF after 167 um
moved from Metal5 to Metal3, the capture leaf ``clknet_leaf_209_clk_regs``,
36.3 to 41.6 fF of coupling, and the data net ``_21713_``, 91.0 to 86.8 fF)
moved it by 14.8 ps. The cause is the ECO round's reroute after one added
cell, not a change on the path. The ECO round was not run again to see
whether another route would gain the margin back.

9. Release run
==============

Release 1.3 is commit d0055cf. ``make signoff`` on a fresh clone of d0055cf
with an empty build folder took 107 min: 50 min for the base flow to its
GDS and hand-off views, 18 min for the base's sign-off run, 4 min for its
own checks, 12 min for the change to its GDS and hand-off views (8 min of
them in the routing session), 21 min for the change's sign-off run and 3
min for its own checks. Its verdict lines were:

::

   PASS base GDS, LEF and pin table of release 1.2
   build/flow/final.gds: OK
   SIGNOFF PASS sld: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sld_eco: 32 passed; not applicable: rebuilt, levels
   16 passed, 0 failed

Both record checks passed (17 of 17 items each), and the change's figures
were those of the record run (setup +0.251 ns, hold +0.0344 ns, 24.857 mW,
22 nets rerouted, 0 cells added or moved). The fresh base rebuilt 1.2's GDS
bit for bit, and the change's hand-off views were bit for bit those of the
candidate's build. They are listed below with their size and SHA-256.

::

   sld.gds                41,991,046  bf563283c1f349f540319dff15a85c9ca7431d50c0608e5442dc504727367845
   sld.lef                    34,659  73e41a19a158bdeddbca7fb12993f2d648a3f03e350db65e0eb1a55f12367afb
   sld.spef               35,695,101  bf5ad01934c0318f296ca1179c8a49e2786ff44667cdda3ccf1385d418c6f97f
   sld.v                   4,627,382  607f77f6ab033b9e87e68ca2458c714bcd2dc829b033eb94df94997ba3c32c48
   sld_common.sdc              3,331  672073e339fbdd1a617d6f3edd64357a53848afe6f16d6a8b6876b7b5511e09f
   sld_fast.lib              167,248  29130747df18b554de985d14b36c8c5e4184de7cbdcfc246f3c0e2c82da24288
   sld_fast.spef          35,708,362  a898b15cad25b7e75a166853d1df9683a145a7f30469f0ed853ff3b4c899c8ab
   sld_func.sdc                3,868  4b8eff5ad3be27a3f41025b120c3d35d54ab41192d537a588e7283d78305fc1d
   sld_func_fast.sdc          89,490  f0999f3a6811ed6fb70f6c1647bb3a2bcbc9305e52226e4186b964d81a684a60
   sld_func_slow.sdc          88,468  8ec7025259dbe78ea2370987a98fbf87398ff1355f3267bef2240db2b77f7023
   sld_pg.v                8,431,913  0ec63082cefdc36880a85ffcae2e2ea11b7d35e6ad803b46a50a5adfd0e0de65
   sld_pins.csv               15,451  9cf9970c746fc4c121a4d0d63f2f6a1d556651ebd57605ac802c4b4b73571a3e
   sld_ring_map.csv           30,613  fca6ff2ec35d316795a8654d352852cf40f3ac918bb6a01c00abb1d3738204ce
   sld_shift.sdc               3,358  6de3c2dcadf1072ecacbc8fc86352ffdce67bffaa5454190b41c70b550dc2548
   sld_shift_fast.sdc         89,968  0b88c411fd646b43f8aa1ca79479baa1c6a041602e174ffbcfc0368f36ff9035
   sld_shift_slow.sdc         88,944  c26cb982dcc3c60fd4041967931b77af1f90f166524ff25d4c1b2210c8b26fda
   sld_slow.lib              167,191  67342968b97847de9364f230f2dde829cd0e11cc1a4df7bf9c301b2e8a660bd4
   sld_slow.spef          35,687,350  86d33cf0051a547016a63906d831c593a34d6be1ca1479391590a26116dd9492
   sld_spares.csv             57,557  b222a812da76af89ad7a5dc0c9bcd922cc43916234c5feef4a478f7d04427a32

``sld.lef``, ``sld_pins.csv``, ``sld_ring_map.csv`` and the three mode SDC
files are 1.2's. The spare list has the column ``use`` beside 1.2's.

10. Not checked
===============

- The spacing pairs that the routing session reports against held nets are
  judged by the sign-off routing check and the DRC deck only.
- The extra benches are not run at the sign-off command's release bar, and
  the drain bench's row 2,047 section rests on the fault of section 2 and on
  CI's run of ``eco/drain_bench.sh``.
- The changed label register's next state is proved with ``scan_en`` at 0
  only, as for the rest of the block. The scan shift simulation covers the
  chains.

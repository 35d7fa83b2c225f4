.. ----------------------------------------------------------------------------
.. release_2_3.rst  Late clock gates in the ECO round
.. ----------------------------------------------------------------------------

==========================================================
Run record: release 2.3, late clock gates in the ECO round
==========================================================

.. image:: release_2_3.png

The picture is the final layout of release 2.3, in the outline, pin order
and floorplan of release 2.2.

1. Fault
========

Release 2.2 (da17055) passed the sign-off command at both clocks, but the
project's clock report on its final database failed::

   clk       slow        3066     12    1.665    1.915    1.754    1.754    0.250   -0.019   +0.112
   CLOCK REPORT FAIL: clk slow register skew 0.250 ns over 0.250 ns

The register skew at slow was 0.2504 ns against the specification's
0.25 ns (section 12.4). Its two latest registers were the spare
flip-flops of spare group ``code_unit_1`` at 1.914 and 1.915 ns, and the
other 3,064 registers spanned 0.203 ns. Release 2.1 read 0.205 ns.

2. Cause
========

The two flip-flops are clocked through ``spare_code_unit_1_gate_0``, south
of the upper macro row at (1,202, 231) um. Its clock input hangs on
``clknet_cross_19235``, which ``clkbuf_cross_19236`` drives from the north
mouth of the gap between code bank 1 and edge bank 1, at (1,047, 416) um,
together with the clock gate of spare group ``edge_unit_5`` at
(1,459, 472) um. The tree stage built that net, and its ends are the same
in 2.1 and 2.2.

The routes differ. In 2.1's DEF the net runs down the gap on Metal4 and
east under edge bank 1 on Metal5, 822 um of wire in all. In 2.2's DEF it
runs west on Metal5 to x = 748 um, down the gap between the two code banks
on Metal4, and back east on Metal5 along y = 263 and 232 um, 1,417 um of
wire, 1,155 um of it on Metal5 against 557 um in 2.1. The detour was
already in 2.2's detailed route database, before the ECO round. Why the
router left the eastern gap was not traced: 2.2's diodes changed the
placement beside the macro pins, and the gap's congestion was not
measured. On 2.2's extracted parasitics at slow, read on the detailed
route, ECO, closing and final databases:

======================================== ======== ======== ======== ========
Figure at slow, ns                       detailed ECO      closing  final
                                         route
======================================== ======== ======== ======== ========
slew at ``spare_code_unit_1_gate_0/CLK`` 0.288    0.276    0.276    0.276
arrival at that pin                      1.455    1.446    1.446    1.446
arrival at its two flip-flops            2.022    2.011    2.011    2.011
register mean                            1.844    1.842    1.841    1.841
======================================== ======== ======== ======== ========

These arrivals are the flow's (the late arrival at each pin), not the
clock report's mean of the early and late arrivals, and read about
0.09 ns higher. The ECO round already moved late tree buffers to earlier
nets of the same tree. Its search for late branches walked up from each
register through tree buffers and stopped at a clock gate, so no branch
below a gate could move, and its slew rule buffers register clock pins
only. In 2.2 it moved three tree buffers and left the spare flip-flops
0.178 ns behind the mean.

The own clock report, run again at 0ad631f on 2.2's final database, fails
as it did in 2.2's release run (exit status 1)::

   clk       slow        3066     12    1.665    1.915    1.754    1.754    0.250   -0.019   +0.112
   CLOCK REPORT FAIL: clk slow register skew 0.250 ns over 0.250 ns

3. Change
=========

The ECO round (``flow/eco.tcl``, 0ad631f) now judges each clock gate,
functional or spare, on the registers below it up to the next gate, by the
rule that it applies to tree buffers: a branch whose registers all lie
more than half the balance window (0.06 ns) behind the tree mean, and
whose latest lies more than the window (0.12 ns) behind it, moves its
clock input to an earlier net of the same tree whose 8x or 16x driver has
room, on the same side of the macro row. A gate's new driver lies within
250 um of the gate's clock pin, and the expected change counts from the
arrival at that pin, since a gate is late where the route of its clock
input is long. A gate is not moved when a buffer below it has already
been moved. A tree buffer that a move leaves with no load is removed. The
stages before the ECO round are unchanged, and the rebuilt detailed route
database and its SPEF have the same SHA-256 as 2.2's.

On that database the round made one move more than in 2.2::

   eco eco: spare_code_unit_1_gate_0, 2 registers at 2.022 to 2.022 ns against the mean of 1.844 ns, moves from clknet_cross_19235 to clknet_leaf_24_clk, -0.087 ns expected

``clknet_leaf_24_clk`` is driven from (1,045, 229) um, south of the row,
157 um from the gate. The three buffer moves and the SRAM clock move of
2.2 were made as before. No functional gate was late. The spare gate of
``edge_unit_5`` (0.124 ns behind the mean) found no earlier net within
reach and stays on ``clknet_cross_19235``, now its only load. At the ECO
round's own extraction the gate's clock pin had 0.154 ns of slew, the two
flip-flops came to 1.877 ns (-0.145 ns), and the registers spanned 1.748
to 1.975 ns.

4. Trial on 2.2's detailed route
================================

The trial copied release 2.2's build folder and ran the changed ECO round,
the closing round, the final stage and the GDS from 2.2's detailed route
database, in the working tree of 0ad631f's flow. Its final GDS and DEF have
the same SHA-256 as the release run's (section 5), so the figures of the
trial's own checks are those of the release. On its final database:

- ``scripts/clock_report.sh`` passed, ``clk`` register skew 0.216 ns at
  slow and 0.106 ns at fast (section 5).
- ``scripts/macro_antennas.sh`` passed after 485 s of the deck::

     stands ratio  200.7 from Ant.b_Metal3, 5 markers, at (1117.9, 690.8) cell in u_back_end.gen_column\[24\].u_column.penalty_skip2\[5\]_reg, nearest input SCD (net u_back_end.gen_column\[24\].u_column.penalty_skip2\[7\])
     stands ratio  200.7 from Ant.b_Metal3, 5 markers, at (1117.7, 689.2) cell in u_back_end.gen_column\[24\].u_column.penalty_skip2\[5\]_reg, nearest input D (net u_back_end.penalties\[21\])
     MACRO ANTENNAS PASS: 2 gates over the kit's limit of 200, 2 of them up to 220, 0 over

  No marker lies inside a macro or on a net into or out of one. The two
  gates are a column penalty register's, on nets whose routes differ from
  2.2's; 2.2 had none over 200.
- ``signoff run signoff/sld.toml`` (3 jobs, without ``--record``) ended in
  ``SIGNOFF PASS sld: 30 passed``, its record check comparing the trial
  with 2.2's ``runs/signoff.csv``, 17 of 17 items.

5. Release run
==============

The release run was ``make signoff`` with ``SIGNOFF_RECORD=1`` on a fresh
clone of 0ad631f with an empty build folder, in 72 min 16 s (detailed route
893 s, ECO round 915 s, closing round 294 s), partly beside the trial's
sign-off run and peak run. Its detailed route database and SPEF have the
same SHA-256 as 2.2's, and its ECO round printed the move of section 3.
The run ended::

   SIGNOFF PASS sld: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sld_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   MACRO ANTENNAS PASS: 2 gates over the kit's limit of 200, 2 of them up to 220, 0 over
   SCAN SHIFT PASS: 10 chains, 3737 flops
   CLOCK REPORT PASS
   RING RESET PASS: 5384 cases (sld at 7.27 ns: 5384)
   handoff check: 125 passed, 0 failed, 29 of 29 named items judged
   12 passed, 0 failed

Both sign-off runs wrote their figures to ``runs/signoff.csv``. The
floorplan check, the four-state reset check, the ring decision check and
the ring sweep of the copy at both clocks passed as well. The clock report
of the release's final database::

   clock     corner registers  SRAMs      min      max     mean reg mean reg skew SRAM min SRAM max
   clk       slow        3066     12    1.664    1.881    1.756    1.755    0.216   -0.022   +0.117
   ring_clk  slow         671      0    0.714    0.881    0.854    0.854    0.167        -        -
   clk       fast        3066     12    0.737    0.843    0.783    0.783    0.106   -0.014   +0.046
   ring_clk  fast         671      0    0.302    0.376    0.362    0.362    0.074        -        -
   slew      typ         3743      -     98.7 ps at u_memory.u_pointer_east.u_macro/A_CLK
   CLOCK REPORT PASS

The table compares the release with release 2.2.

===================================== =============== ===============
Figure                                2.2 (da17055)   2.3 (0ad631f)
===================================== =============== ===============
setup at slow, 137.5 MHz              +0.779 ns       +0.756 ns
setup at slow, 150 MHz                +0.175 ns       +0.152 ns
hold at fast                          +0.059 ns       +0.057 ns
workload power, 137.5 MHz             24.15 mW        24.13 mW
workload power, 150 MHz               26.21 mW        26.20 mW
static drop, worst rail, 137.5 MHz    0.093%          0.078%
register skew at slow, clk            0.2504 ns       0.216 ns
register skew at fast, clk            0.116 ns        0.106 ns
insertion at slow                     1.915 ns        1.881 ns
SRAM clock from the register mean     -0.019, +0.112  -0.022, +0.117
clock pin slew at typical             101.7 ps        98.7 ps
ECO clock moves (buffers, gates)      3, 0            3, 1
cells, fill excluded                  38,279          38,271
utilization, routed                   65.8%           65.8%
stricter antenna deck                 none over 200   2 gates at 200.7
hand-off check                        125 of 125      125 of 125
===================================== =============== ===============

The worst setup path at both clocks is now from edge bank 0's read data
register ``edge_bank_0_data[0]_reg`` to ``u_code_unit.queue_q[33]_reg``.
In the flow's timing of the final databases at slow its data arrives
0.08 ns later than in 2.2 (7.56 against 7.48 ns) and its capture clock
0.014 ns later; the clock arrivals at its launch register differ by
0.003 ns. By path class at 6.666 ns (``scripts/endpoint_classes.py``) the
code unit has +0.152 ns (2.2: +0.220 ns), SRAM read data +0.172 ns (2.2:
+0.175 ns) and the add-compare-select +0.288 ns (2.2: +0.253 ns). The
static drop's worst point of VSS is still at ``clkbuf_cross_19236``, which
now drives one spare gate instead of two.

Two more sign-off runs on the release run's build, ``signoff run`` of each
configuration with 5 jobs and without ``--record``, compared the build with
the record that the release run had just written::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sld: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sld_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sizes and SHA-256 of the release run's views are below. The
constraints, pin table, ring map and spare list equal release 2.2's. The
abstract differs from 2.2's in its obstruction alone, whose east edge moved
from x = 1,498.225 to 1,499.185 um: signal wires that the router ran east
of edge bank 1 now reach 1,498.18 um. 2.2's integration notes gave 2.1's
east strip of 3.695 um where 2.2's abstract left 1.775 um.

::

   flow/final.gds            42,689,612  251aa949cb7278a9ddd59b58d8eec9f2ec7e07ce8ba0609558a91083c9f63f2a
   flow/final.def            39,424,323  bed6a9debe75d99249a8e59ddcc68754c0f06cfb7d91c48b46952362241ebd12
   flow/final.v               6,211,061  e20fcd83dde0e65143cecc53775fe5ff550db74593885bd1328fba749eacee74
   handoff/sld.gds           42,689,612  251aa949cb7278a9ddd59b58d8eec9f2ec7e07ce8ba0609558a91083c9f63f2a
   handoff/sld.lef               34,659  47376d24e35778df80424962eb692fde58f853d063aad7b0e6577b4af66a709f
   handoff/sld.v              4,696,373  b06f036350655e39bb8e8b1dca1b8f5bc1d36b0e00cf514e3d1810ccc49f224c
   handoff/sld_pg.v           8,424,539  adb6a8f35153e572f5b7227cd48c387163c83fae7624fd7ff8e753d2614183c1
   handoff/sld_slow.lib         167,149  26c5744364282b1642417565d1fffab41e31d16b9531cdc19df307b6ad250628
   handoff/sld_fast.lib         167,263  6a5a7dc70c247808f353db268da23f20dc846b8eed7f6a9d16d2e42f92ad389d
   handoff/sld.spef          36,393,190  785c1f2726d5fcbeb04531cd92ffa66c193cd177a0f3426183a569c400913534
   handoff/sld_slow.spef     36,384,437  3b09ce9041efd302d2c8aada568ef3dfed6002f066d3292099372413929b23f1
   handoff/sld_fast.spef     36,406,775  84ae00286af76d40b472b011e36fdf2db7d4448fff6342d49aa52b7ee495b96f
   handoff/sld_func.sdc           4,059  6fa3c1fee4be9b32e4d90a2e9da1238837a8431509e50a708ed81cb8fbfbc172
   handoff/sld_shift.sdc          3,358  6de3c2dcadf1072ecacbc8fc86352ffdce67bffaa5454190b41c70b550dc2548
   handoff/sld_common.sdc         3,331  672073e339fbdd1a617d6f3edd64357a53848afe6f16d6a8b6876b7b5511e09f
   handoff/sld_pins.csv          15,451  9cf9970c746fc4c121a4d0d63f2f6a1d556651ebd57605ac802c4b4b73571a3e
   handoff/sld_ring_map.csv      30,613  fca6ff2ec35d316795a8654d352852cf40f3ac918bb6a01c00abb1d3738204ce
   handoff/sld_spares.csv        52,237  752590af9d396080e03fb68fb083d64ee08ada77ad6a38b17ff70397ed927188

6. Runs on the release database
===============================

The integration notes take their measured figures from the release run and
from these runs on its build.

- ``make peak_power`` in the release clone, 22 min. The figures are
  estimates, since the activity comes from a simulation without cell
  delays::

     forward_typ      sld_peak-7.27ns-forward-typ_1p20V_25C      63.68 mW   53.06 mA per rail at 1.20 V, drop 0.0793% (0.952 mV)
     steady_typ       sld_peak-7.27ns-steady-typ_1p20V_25C       28.61 mW   23.85 mA per rail at 1.20 V, drop 0.0801% (0.961 mV)
     forward_fast     sld_peak-7.27ns-forward-fast_1p32V_m40C    78.42 mW   59.41 mA per rail at 1.32 V, drop 0.0774% (1.022 mV)
     steady_fast      sld_peak-7.27ns-steady-fast_1p32V_m40C     35.06 mW   26.56 mA per rail at 1.32 V, drop 0.0780% (1.030 mV)
     forward_typ_150  sld_peak-6.666ns-forward-typ_1p20V_25C     69.33 mW   57.78 mA per rail at 1.20 V, drop 0.0865% (1.038 mV)
     steady_typ_150   sld_peak-6.666ns-steady-typ_1p20V_25C      31.12 mW   25.93 mA per rail at 1.20 V, drop 0.0873% (1.048 mV)
     forward_fast_150 sld_peak-6.666ns-forward-fast_1p32V_m40C   85.39 mW   64.69 mA per rail at 1.32 V, drop 0.0845% (1.115 mV)
     steady_fast_150  sld_peak-6.666ns-steady-fast_1p32V_m40C    38.13 mW   28.89 mA per rail at 1.32 V, drop 0.0851% (1.123 mV)

  The peak run of the trial's copy gave the same lines.
- ``scripts/power_split.tcl`` on the release run's sign-off at 137.5 MHz:
  24.131 mW, reconciled with the sign-off's power to 0.0000 mW; the unit
  table of the integration notes is its.
- The reset recovery and removal slacks of the integration notes are the
  worst of each reset tree in the ``func`` mode's timing tables of the two
  release sign-off runs, grouped by the synchronizer that launches them.
- The Liberty adjustments are the hand-off build's messages::

     handoff slow: wrote build/handoff/sld_slow.lib, 428 setup and hold values with the derates, moved by at most +0.2711 ns
     handoff fast: wrote build/handoff/sld_fast.lib, 428 setup and hold values with the derates, moved by at most +0.1061 ns

7. CI
=====

``.ci/run`` with an empty HOME on a clean clone of 348cad7, which holds the
documents of 2.3 and the flow of 0ad631f, alone on the machine, took 5 min
42 s and ended with ``13 passed, 0 failed``.

A last ``make signoff``, without ``SIGNOFF_RECORD``, on a fresh clone of
2f5c7df (the flow of 0ad631f with the documents and the new record) with
an empty build folder took 63 min 37 s alone on the machine. Its final GDS
has the release run's SHA-256 (251aa949...), and it ended::

   SIGNOFF PASS sld: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sld_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   MACRO ANTENNAS PASS: 2 gates over the kit's limit of 200, 2 of them up to 220, 0 over
   CLOCK REPORT PASS
   handoff check: 125 passed, 0 failed, 29 of 29 named items judged
   12 passed, 0 failed

with the record check at 17 of 17 items in each sign-off run.

8. Not run or not checked
=========================

- The first change met the target, so no second or third attempt was
  made.
- Why the router left the eastern gap for ``clknet_cross_19235`` in 2.2
  was not traced, and the congestion of the gaps was not measured. The
  flow has no check of a routed clock net's length against the spread of
  its pins. The ECO round acts on the arrivals that a detour gives, and a
  late gate with no earlier net within 250 um on its side of the row stays
  late: the spare gate of ``edge_unit_5`` (0.124 ns behind the mean at the
  ECO round) found none, and its two flip-flops lie within the report's
  window only because the other registers do.
- The two gates at 200.7 in the stricter deck were let stand by the
  check's rule (up to 220). No repair of their nets was tried.
- The code unit path that lost 0.068 ns at 150 MHz was not repaired; it
  keeps 0.052 ns over the grade's goal.
- The power, drop and peak figures are estimates from zero-delay activity,
  as before.

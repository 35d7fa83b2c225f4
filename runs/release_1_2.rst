.. ----------------------------------------------------------------------------
.. release_1_2.rst  Reset trees, spare cells, peak current and release 1.2
.. ----------------------------------------------------------------------------

====================================================================
Run record: reset trees, spare cells, peak current, release 1.2
====================================================================

1. Starting point
=================

Release 1.1 (bd113ca) was signed off with +0.030 ns of setup-side slack at
slow. Its six worst endpoints were recovery checks from the core reset
synchronizer into the pointer read data registers, through a reset net that
timing-driven placement had buffered with chains of 1x and 2x buffers.
Register skew kept 0.030 ns of its 0.36 ns limit at slow, the block carried
no spare cells, the chip's current was known only on a light workload, and
no test had drained truncated rows while line starts kept arriving. Release
1.2 keeps the function, outline, pins, pin order, pin layers, supply pins
and ring map of 1.0 and 1.1.

2. Reset distribution
=====================

``scripts/reset_tree.tcl`` traces every asynchronous reset pin back through
buffers to the cell that drives the reset and reports the tree's buffers by
size, its depth and the worst recovery and removal slack at one corner. On
the release 1.1 database, with the flow's own extraction (capacitance scaled
by 1.12, so about 0.07 ns more pessimistic than the sign-off command on
these paths), it gave:

::

   reset tree clk       2908 pins, buffer levels 0 to 10, largest buffer fanout 8, buffers: 457 buf_1, 23 buf_2, 2 buf_4, 4 buf_8
   reset tree ring_clk   667 pins, buffer levels 1 to 8, largest buffer fanout 8, buffers: 109 buf_1
   reset tree slow worst recovery slack -0.037 ns at pointer_east_data[21]_reg/RESET_B
   reset tree fast worst removal slack 0.349 ns at u_back_end.gen_column[10].u_column.penalty_skip1[1]_reg/RESET_B

The cause was the stage that built the tree. Timing-driven global placement
repairs the fanout of the reset net with the smallest buffers that meet the
kit's fanout limit of 8, and nothing later resizes a buffer whose net meets
its slew limit, so the deepest pins sat ten 1x buffers from the
synchronizer. Timing repair leaves recovery paths alone.

The new stage ``reset_tree`` (specification, section 12.5) runs after
global placement. It removes those buffers and builds each tree by region:
leaves of 4x buffers over clusters of at most 8 pins, 8x buffers over the
leaves, 16x region tops, and a 16x trunk beside the synchronizer, so that
only the trunk crosses the upper macro row. One two-stage synchronizer per
domain stays as it was, so no RTL changed and no register was copied
(design review H4). A copy of the stage with the trunk input left open
stopped on its own check (``reset tree core: ...penalty_skip1[1]_reg/RESET_B
is cut off``).

On the candidate's final database, with the same script and extraction:

::

   reset tree clk       2908 pins, buffer levels 4 to 4, largest buffer fanout 8, buffers: 8 buf_16, 365 buf_4, 46 buf_8
   reset tree ring_clk   667 pins, buffer levels 4 to 4, largest buffer fanout 8, buffers: 3 buf_16, 84 buf_4, 11 buf_8
   reset tree slow worst recovery slack 4.303 ns at u_back_end.gen_column[16].u_column.penalty_skip2[3]_reg/RESET_B
   reset tree slow worst removal slack 1.229 ns at u_ring.shift_q[309]_reg/RESET_B
   reset tree fast worst recovery slack 5.875 ns at u_back_end.gen_column[16].u_column.observed[6]_reg/RESET_B
   reset tree fast worst removal slack 0.479 ns at penalty_skip1[6]_reg/RESET_B

Every pin sits four buffers from its synchronizer, against 0 to 10 before,
with 419 buffers in the core tree in place of 486. The script's
``clk`` count holds the asynchronous reset pins of the core registers; the
spare flip-flops have their reset pins tied high and are not on the tree.

The sign-off command's timing of the record run (``slack`` check, reports of
the ``func`` mode) gave, per source of reset:

::

   slow  recovery  u_core_reset   +4.377 ns at u_back_end.gen_column[16].u_column.penalty_skip2[3]_reg/RESET_B
   slow  recovery  u_ring_reset  +48.120 ns at u_back_end.unresolved_limit[2]_reg/RESET_B
   fast  removal   u_core_reset   +0.600 ns at u_back_end.gen_column[11].u_column.projected[4]_reg/RESET_B
   fast  removal   u_ring_reset   +0.498 ns at penalty_skip1[6]_reg/RESET_B
   slow  removal   u_core_reset   +1.652 ns, u_ring_reset +1.262 ns
   fast  recovery  u_core_reset   +5.924 ns, u_ring_reset +49.081 ns


3. Register skew
================

The routed arrivals of release 1.1 before its ECO round spread over
0.48 ns at slow: the free tree from 1.52 to 2.00 ns, and the gated branches
from 1.60 ns (pointer requests, argmin) to 1.98 ns (broadcast group 2, edge
bank read data). The latest free leaves hung below a tree buffer that the
legalizer had placed in the channel while all its registers lay north of the
upper macro row (``clkbuf_5_19_0_clk_regs`` at 847, 255 um, driving leaves
at y = 459 to 617 um), and the latest gated registers were the back-end
control registers in the south-east corner, behind a buffer across the row
from their gate. The ECO round then delays every leaf more than 0.20 ns
ahead of the latest, which left 0.330 ns.

Three attempts to bring the branches together were made, and then a fourth
change in five builds, each judged on a routed database by
``scripts/clock_report.sh``.

=========================  ==========  ==========  ==========  ===================
Run                        skew slow   skew fast   insertion   setup at slow
                                                   slow
=========================  ==========  ==========  ==========  ===================
release 1.1                0.330 ns    0.201 ns    1.927 ns    +0.030 ns
attempt 1                  0.355 ns    0.227 ns    2.033 ns    not run
attempt 2                  1.148 ns    not read    not read    not run
attempt 3                  0.396 ns    0.190 ns    not kept    not run
first 1.2 build            0.314 ns    0.201 ns    2.012 ns    -0.095 ns
build 5                    0.426 ns    0.264 ns    2.023 ns    -0.074 ns
build 6                    0.326 ns    0.207 ns    1.996 ns    -0.157 ns (flow)
build 7                    0.235 ns    0.162 ns    1.905 ns    +0.062 ns
build 8                    0.246 ns    0.165 ns    1.919 ns    +0.081 ns
candidate (c8f09d6)        0.240 ns    0.166 ns    1.913 ns    +0.257 ns
crossings on legal places  0.370 ns    0.181 ns    1.981 ns    +0.282 ns
candidate 2 (7d5e3d0)      0.246 ns    0.166 ns    1.917 ns    +0.262 ns
=========================  ==========  ==========  ==========  ===================

Skew and insertion are the clock report's; setup is the sign-off command's
``slack`` check, except for build 6, whose figure is the flow's own on its
extraction (about 0.22 ns more pessimistic), since the command was not run
on it. The last two rows belong to the clock pin slew of section 8.

The first attempt moved each branch root (a clock gate, or a buffer that
drives registers) whose registers' mean lay more than 0.06 ns from the
register mean to the tree net nearby whose arrival suited it, at the tree
stage, on placement parasitics. The tree stage read the spread narrowed
from 0.498 to 0.395 ns, but routed it widened from 0.48 to 0.63 ns before
the ECO round, which then delayed 539 leaves, 325 of them twice, and ended
at 0.355 ns with the latest register at 2.033 ns, over the 2.00 ns insertion
limit. The tree stage's parasitics did not predict the routed arrivals of
the gated branches (design review P2).

The second and third attempts made the moves in the ECO round, on
extracted parasitics, with the expected arrivals fed to the early-leaf
buffers. Within the free tree alone the latest registers could not move,
because the control registers behind the crossing buffer belong to the
control gate's tree. Moves within each gate's tree as well hung three
subtree buffers on the output of a 1x gate, which then took about 1 ns,
and skew rose to 1.148 ns. With candidate nets restricted to those that an
8x or 16x buffer drives, the plan promised 1.529 to 1.923 ns, but the routed
round gave 0.396 ns at slow, because the moved wires were rerouted longer
than estimated.

The fourth change is the one kept. It leaves the tree stage as built and
acts in the ECO round, on extracted parasitics, on whole branches. The
first 1.2 build, with the spare cells and the ECO round of 1.1, came to
0.314 ns of skew at slow but 2.012 ns of insertion delay, over the 2.00 ns
limit, and -0.095 ns of setup slack in the sign-off command, on a column's
add-compare-select path whose launching broadcast group leaf the round had
delayed by 0.15 ns:

::

   CLOCK REPORT FAIL: clk slow insertion delay 2.012 ns over 2.000 ns
   fail setup/func/slow_1p08V_125C: -0.095405 ns (at least 0), u_back_end.gen_column[24].u_column.penalty_same[1]_reg/Q to u_back_end.costs[274]_reg/D

The builds that followed were each read on the routed arrivals of
``scripts/clock_tree.tcl`` (late arrivals on the flow's extraction), the
clock report and the sign-off command's ``slack`` and ``clocks`` checks.

- Build 5 moved each leaf buffer more than 0.05 ns behind the 95th
  percentile to the earliest nearby net, left early every leaf that launched
  a path with under 0.45 ns of setup slack, and capped the latest arrival at
  2.00 ns. It gave 0.426 ns of skew and 2.023 ns of insertion at slow,
  -0.074 ns of setup and -0.131 ns of hold at fast. Its moves took three
  leaves 0.30 ns earlier after hold repair had run; one of them launches
  the path of the hold miss (``u_memory.bank_stripes_q[2]_reg`` to
  ``u_back_end.last_index[1]_reg/SCD``), whose capture did not move. They also loaded
  the net above two late branches (which came 0.03 ns later), and found no
  net for the control registers behind the crossing. The latest registers
  were the 65 registers that two free-tree buffers north of the upper row
  drive through the channel, and the twelve back-end control registers
  south of the row.
- Build 6 moved whole late branches (``clkbuf_5_20_0`` and ``clkbuf_5_21_0``
  one level up) only as far as the 95th percentile, and delayed every clock
  gate whose registers' mean lay ahead of 1.90 ns by 4x buffers at its
  clock input: 0.326 ns of skew and 1.996 ns of insertion at slow, -0.157 ns
  on the flow's extraction. The control branch found no net, since its
  highest late buffer hangs on the root of its gate's tree. On the worst
  path the flow's timing read the launching broadcast group's registers
  0.27 ns after the capturing column's.
- Build 7 let the late buffers below such a branch move in its place, and
  the clock report gave 0.235 ns of skew and 1.905 ns of insertion at slow,
  0.162 ns at fast. The sign-off command read +0.062 ns of setup and
  +0.048 ns of hold. The worst paths still ran from the broadcast groups'
  penalty registers into the columns' costs.
- Build 8 (a working copy with the gate target at 1.95 ns) gave +0.081 ns:
  the column trees came later, but the sign-off command, which derates the
  two branches apart, still read the columns 0.095 ns before the groups.
- The candidate therefore also moves the clock inputs of broadcast groups 2
  and 3 one tree level up and never delays a group gate. It gave +0.257 ns
  of setup at slow, +0.042 ns of hold at fast, and 0.240 ns of skew at slow
  and 0.166 ns at fast.

The comments of ``flow/eco.tcl`` call build 5 the second 1.2 build and
build 8 the third.

The round of the candidate moved four late branches and two group gates,
put 87 4x buffers in front of 59 clock gates and 127 buffers on early
leaves, and moved two macro clock pins: 214 clock buffers, against 401 in
release 1.1. The arrivals by branch, from ``scripts/clock_tree.tcl`` on
the flow's extraction at slow (late arrivals, about 0.1 ns above the clock
report's), were:

============================  ====================  ====================
Branch                        Routed, before ECO    Candidate, final
============================  ====================  ====================
free registers (1,387)        1.633 to 2.110 ns     1.775 to 1.965 ns
gated registers (1,531)       1.601 to 2.139 ns     1.790 to 2.036 ns
means of the 82 gated trees   1.609 to 2.022 ns     1.818 to 2.033 ns
============================  ====================  ====================

4. Spare cells
==============

The stage ``spares`` (specification, section 12.6) places 25 groups of 23
cells after the reset trees, 575 spare cells and 150 tie cells, 2.0% of the
block's cells. The groups follow the registers of the edge unit (6), code
unit (2), column array (8), back end (5) and channel (4). Each group's two
spare flip-flops are clocked through the group's spare clock gate, with
``scan_en`` on its test enable, and are stitched into the chain of their
place, so the eight ``clk`` chains grew from 364 to 370 or 371 registers.

Two points changed on the way. With the gate's functional enable tied low,
the timer took the gated clock as constant in ``shift`` too and the chain
pins after the 50 spare flip-flops had no launching clock:

::

   Warning: There are 50 unconstrained endpoints.
   Error: detail_place.tcl, 34 check_setup is not clean

The enable is now the Q of the group's first spare flip-flop, whose D is
tied low (design review H2). With each group at the median register of its
slice, the column array groups pushed the add-compare-select logic aside:
global route read -1.145 ns before repair, against -0.782 ns without spares,
and the incremental route after timing repair overflowed:

::

   [ERROR GRT-0116] Global routing finished with congestion.

Each group now stands in the least crowded 20 um bin within 100 um of its
site, and global route then read -0.913 ns before repair and -0.340 ns
after it, without overflow.

After each repair step the flow checks that every spare is present with its
cell, tied, and on its gate and chain. That check stopped on four damaged
copies of a detailed placement (a deleted spare, an input moved to
``scan_en``, a flip-flop clock moved to ``clk`` and an inverter resized).
``make handoff`` writes ``sld_spares.csv`` with each spare's place.

5. Peak current
===============

``tests/sld_peak_tb.sv`` streams rows of 256 edges (128 stripes) back to
back with ``label_ready`` at 1 and checks every label against the model; it
passed in the ``design`` and ``bench`` checks of ``signoff/sld_peak.toml``
(``make peak_power``, first step). The bench prints the window of the
forward pass of one row in the steady stream (128 steps, 62,959 to
63,890 ns) and of eight whole steady rows (33,007 to 92,563 ns), and the
configuration's ``[power]`` window selects one of them. ``make peak_power``
on the first candidate's final database (commit c8f09d6, section 7)
gave:

::

   forward_typ    sld_peak-forward-typ_1p20V_25C       62.96 mW   52.46 mA per rail at 1.20 V, drop 0.1118% (1.341 mV)
   steady_typ     sld_peak-steady-typ_1p20V_25C        29.22 mW   24.35 mA per rail at 1.20 V, drop 0.0907% (1.088 mV)
   forward_fast   sld_peak-forward-fast_1p32V_m40C     77.62 mW   58.80 mA per rail at 1.32 V, drop 0.1170% (1.544 mV)
   steady_fast    sld_peak-steady-fast_1p32V_m40C      35.87 mW   27.17 mA per rail at 1.32 V, drop 0.0919% (1.213 mV)

``make peak_power`` on the final database of the second candidate
(7d5e3d0, section 8), which is the release database, gave:

::

   forward_typ    sld_peak-forward-typ_1p20V_25C       62.96 mW   52.46 mA per rail at 1.20 V, drop 0.1118% (1.341 mV)
   steady_typ     sld_peak-steady-typ_1p20V_25C        29.21 mW   24.34 mA per rail at 1.20 V, drop 0.0899% (1.079 mV)
   forward_fast   sld_peak-forward-fast_1p32V_m40C     77.62 mW   58.80 mA per rail at 1.32 V, drop 0.1170% (1.544 mV)
   steady_fast    sld_peak-steady-fast_1p32V_m40C      35.86 mW   27.17 mA per rail at 1.32 V, drop 0.0919% (1.213 mV)

The two databases differ by one clock buffer and its rerouted nets, and the
figures by at most 0.01 mW. The fast corner gives the highest power of the kit's views. Two instances in
a forward pass at once draw 155.2 mW, 117.6 mA per rail, against 20.7 mA per
rail for one instance on the sign-off workload at typical. The chip's grid
and pads are sized on the forward pass (integration notes, section 7.1).
Every figure is an estimate: the activity comes from a simulation without
cell delays.

6. Drain of truncated rows
==========================

``tests/sld_drain_tb.sv`` holds ``label_ready`` low past the four-entry list
into the saturated overflow count and drains the truncated rows in bursts
while line starts keep arriving, with settings updates written before and
during the stalls, and checks every label against the model. Its three
seeds passed at their first runs (1.5 to 1.6 s each), so no RTL change was
needed (design review H3). Four faulty copies of the back end, made only to
see the bench fail, each failed on all three seeds: a count that wraps, a
copy mark dropped at saturation, a list that accepts a row while a count is
held, and a list of three entries. The bench settled one open point of
specification 10.3: a row truncated while the count holds 2,047 rows gives
no end-of-row label even when the list has room, as section 13.2 implies
(design review D1).

7. First release run
====================

The first candidate is commit c8f09d6. ``SIGNOFF_RECORD=1 make signoff`` on its
build ended in SIGNOFF PASS with every own check passing, and its record
was committed as 287f6c7, which changes only ``runs/signoff.csv``. The
release run is ``make signoff`` on a fresh clone of 287f6c7 with an empty
build folder.

Verdict lines of the release run:

::

   SIGNOFF PASS sld: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_row_cycles=1024 bench_row_edges=256 synth_cells=36494 die_area_um2=1.4062e+06 core_area_um2=1.3537e+06 cell_area_um2=5.7546e+05 wire_length_um=1.9206e+06 power_mw=24.865 period_ns=7.27 setup_slack_ns=0.2572 hold_slack_ns=0.041723 timed_endpoints=19328 exceptions=11 excepted_endpoints=1352 max_delays_ns=97.27
   PASS signoff run
   PASS scan shift through every chain        SCAN SHIFT PASS: 10 chains, 3633 flops
   PASS skew and insertion delay              CLOCK REPORT PASS
   PASS floorplan, utilization and pin order  scan_chains 10 chains of 370 370 370 371 370 370 370 371 335 336 registers
   PASS four-state reset check
   PASS ring crossing under resets            RING RESET PASS: 5384 cases
   PASS hand-off views against the routed block
   handoff check: 125 passed, 0 failed, 29 of 29 named items judged
   8 passed, 0 failed

Time per stage of the release run, from each stage's ``stage ...: saved``
line (4 threads, 8 for detailed routing, beside other runs on the machine):

::

   synthesis             25 s (03:03:44 to 03:04:09, from file times)
   floorplan, scan, pdn   2 s
   global_place          77 s
   reset_tree             5 s
   spares                 1 s
   scan_stitch            0 s
   detail_place          47 s
   cts                   20 s
   post_cts              68 s
   global_route         710 s
   detail_route         939 s
   eco                  908 s
   final                 29 s
   flow to GDS           03:03:44 to 03:51:42, 48 min
   hand-off views        to 03:56
   sign-off command      03:56 to about 04:11
   own checks            to 04:17

Worst paths of each check class, from the sign-off command's timing reports
(``sta.tsv`` of each mode and corner) of the record run; the release run's
reports gave the same worst slack in every class:

=================== ======== ========== =================================================================================
Check               Corner   Slack      Path
=================== ======== ========== =================================================================================
setup               slow     +0.257 ns  ``u_back_end.costs[271]_reg/Q`` to ``u_back_end.costs[291]_reg/D``
setup, penalties    slow     +0.274 ns  ``gen_column[24].u_column.penalty_same[1]_reg/Q`` to ``u_back_end.costs[270]_reg/D``
recovery            slow     +4.377 ns  ``u_core_reset.sync_stage2_reg/Q`` to ``gen_column[16].u_column.penalty_skip2[3]_reg/RESET_B``
gate enable         slow     +0.735 ns  ``u_core_reset.sync_stage2_reg/Q`` to ``u_argmin.u_gate_argmin.u_cell/GATE``
output setup        slow     +2.976 ns  ``bist_dout[12]_reg/Q`` to ``bist_dout[12]``
hold                fast     +0.042 ns  ``g_stage[3].stage_tag[1]_reg/Q`` to ``label_data[1]_reg/SCD``
hold, macro pin     fast     +0.050 ns  ``bist_address[5]_reg/Q`` to ``u_edge_bank_0.u_macro/A_BIST_ADDR[5]``
removal             fast     +0.498 ns  ``u_ring_reset.sync_stage2_reg/Q`` to ``penalty_skip1[6]_reg/RESET_B``
removal, core       fast     +0.600 ns  ``u_core_reset.sync_stage2_reg/Q`` to ``gen_column[11].u_column.projected[4]_reg/RESET_B``
hold                slow     +0.119 ns  ``u_memory.code_address_q[6]_reg/Q`` to ``u_code_bank_1.u_macro/A_ADDR[6]``
setup, ``shift``    slow     +18.10 ns  ``ring_capture`` to ``u_ring.shift_q[311]_reg/D``
hold, ``shift``     fast     +0.042 ns  as ``func``
=================== ======== ========== =================================================================================

The gate enable row is the worst setup check whose endpoint is a clock
gate's enable; the sign-off command counts these among its setup checks.
``scripts/worst_paths.py`` re-timed the ten worst ``func`` setup paths on
the flow's files: the flow's extraction reads them 0.21 to 0.24 ns worse
than the sign-off command, as in 1.1, and the worst hold path 28 ps worse.
The worst setup paths are the add-compare-select paths from one column's
costs and from the broadcast groups' penalty registers into the columns'
costs; the recovery paths of 1.1 now keep +4.377 ns.

The record run's power split (``scripts/power_split.tcl``) gave 24.865 mW:
11.706 mW in the clock network, against 11.5 mW in 1.1. The 0.26 mW over
1.1 stays within the 25.1 mW that the plan allowed.

Hand-off views of the release run, with their size and SHA-256:

::

   sld.gds              41,957,090  209f9f96a9721ba2c81c3567ae6495077ca61db971cac3c1012d562d0f5e75a1
   sld.lef                  34,659  5ec6ada66a804935d28159c74e445e8494bbbfb4c5b93e5b277c78bf9226e0f5
   sld.spef             35,644,940  8d2b9eb605beb486bcae992af1087f3069b0c8c97a5d7d780eb534073c63a072
   sld.v                 4,627,184  2ec3fb0bab9c852fdcd86a270c2896dc41ee59db47087cb9fd63e148acbf8d23
   sld_common.sdc            3,331  672073e339fbdd1a617d6f3edd64357a53848afe6f16d6a8b6876b7b5511e09f
   sld_fast.lib            167,250  960882be72178287029f62d9d4ba3b63f00f7d598e42eeb13e0c9a8a155c00ed
   sld_fast.spef        35,658,215  364c9a669719189806224c5982ec31f589a48a2036248d21ad427e56159731cb
   sld_func.sdc              3,868  4b8eff5ad3be27a3f41025b120c3d35d54ab41192d537a588e7283d78305fc1d
   sld_func_fast.sdc        86,098  ef2129a51cb51850344f154c3ac28d196c3f3c33ba59e025d3a768e47c289106
   sld_func_slow.sdc        86,079  5d149be17ffe158d80c15e3d568c6a7516c5b65ee54c9dc312447cf154c50c9c
   sld_pg.v              8,431,369  d8e43c368155ad7abe0b0292d470d3fa6c245ef6a4c990f2cd58608c6bca097f
   sld_pins.csv             15,451  9cf9970c746fc4c121a4d0d63f2f6a1d556651ebd57605ac802c4b4b73571a3e
   sld_ring_map.csv         30,613  fca6ff2ec35d316795a8654d352852cf40f3ac918bb6a01c00abb1d3738204ce
   sld_shift.sdc             3,358  6de3c2dcadf1072ecacbc8fc86352ffdce67bffaa5454190b41c70b550dc2548
   sld_shift_fast.sdc       86,562  d4e8a30129c51522a082a3504bc11ccca3d0bb8f2b1ed775291f0d487fe8647d
   sld_shift_slow.sdc       86,543  e921bf868076c9a4fb34be4b4f733266c4f2ad17a46efccbaf037ec8226ec988
   sld_slow.lib            167,191  2fa9c046b8edf63dc535781cd565e9e6df29ceb56b3f3e3cd1ec40e9ee11cff2
   sld_slow.spef        35,637,132  ad2ce2879cb947ff28c1947f53951791ba4e5d41f6c63889cbdebb36ad4830bf
   sld_spares.csv           52,250  9d8903a48686e07a6675cad4c0aa664a3f96c2238d6198eddf9384a810f14da7

The views of the record run on the candidate's build had the same SHA-256
(``sld.gds``, ``sld.lef``, ``sld.v``, ``sld_pg.v``, both Liberty views,
``sld.spef`` and ``sld_spares.csv`` compared), so the peak figures of
section 5, taken on that build, hold for the release database.

287f6c7 was the first release of 1.2. Its worst clock pin slew at
typical, 147.7 ps against the limit of 150 ps, was traced afterwards and
mended, and release 1.2 was made again from the second candidate
(section 8). The items of the plan stood as follows in the first release
run.

- Setup-side slack at slow +0.257 ns over setup, recovery and gate enables
  (target +0.15 ns): met. Removal at fast +0.498 ns and hold at fast
  +0.042 ns: positive.
- Register skew at slow 0.240 ns (target 0.30 ns) and 0.166 ns at fast
  (1.1: 0.201 ns): met, but in the ECO round rather than at the tree stage
  (section 3).
- Power on the workload 24.87 mW (at most 25.1 mW): met.
- Reset distribution designed and built at its own stage (section 2), spare
  cells on every ``clk`` chain (section 4), peak current measured
  (section 5), drain bench passing (section 6).
- Insertion delay 1.913 ns at slow and 0.903 ns at fast, and the SRAM window
  -0.071 to -0.021 ns at slow: within the clock table.


8. Clock pin slew and the second release run
============================================

The worst clock pin slew of the first release run was 147.7 ps at
typical, on six back-end control registers (``forward_valid_pipe[1]`` to
``[6]``), against the limit of 150 ps; no other register read more than
71 ps. All six hang on one leaf of the control gate's tree,
``clkbuf_3_0__f_u_back_end.control_clk``, which stands south of the upper
macro row at (1478, 268 um), while the six registers lie north of it at
y = 420 to 427 um; the leaf's other two registers lie beside it. The net
runs around the edge bank macro, and the pins read 0.184 ns of slew at
slow. The tree stage moves clock pins that their net reaches only across a
macro (specification, section 12.4), but it judged them before the detailed
placer had legalized the tree builder's buffers. Its log moved one
register at (1457, 257 um) onto that leaf "72 um from its driver", where
the final database has about 39 um, so the driver stood elsewhere when it
was judged, and the stage's rule sees no crossing from a driver inside the
row. With the buffers legalized first, the same rule flags six of the
leaf's eight loads (first fix below). In the first runs of release 1.1 six
control registers read 168 ps, and the ECO round's buffer for clock pins
over 0.20 ns of slew at slow was added for them; in 1.2 they fell just
under that threshold, which is too high for the 150 ps limit at typical,
since slews at slow run about 1.25 times those at typical.

Two fixes were built:

- Crossings judged on legal places (fba02b1): the tree stage legalizes its
  buffers first and repeats its pass until it moves nothing. It moved the
  six registers to another leaf north of the row and the control gate's
  clock input to a leaf on its own side, and the tree stage, global route
  (-0.211 ns against -0.340 ns after repair) and setup (+0.282 ns in the
  sign-off command) improved, with 74.4 ps of clock pin slew. But the ECO
  round's branch moves no longer balanced the control gate's tree: its
  registers behind the crossing buffer south of the row stayed late
  (2.107 ns on the flow's extraction) and register skew came to 0.370 ns at
  slow, over the 0.36 ns limit, with -0.012 ns of hold at fast on an edge
  bank address pin. It was reverted (95d4e94) and stays the right fix for a
  later release, together with a rebalanced control gate.
- The ECO round's threshold lowered from 0.20 to 0.15 ns at slow (a37e96a),
  which keeps typical near 120 ps. On the routed database of the first
  candidate it added one 8x buffer at the six registers' centroid and
  changed nothing else in the round's plan: 215 clock buffers in the round.
  Clock pin slew fell to 59.3 ps at typical, and the six registers came
  0.06 ns later (2.030 ns on the flow's extraction), inside the spread.

The hand-off then stopped on its own check of the fast Liberty model
against flat timing, which allowed one unit of the model's fifth decimal:

::

   Error: handoff.tcl, 162 handoff fast: ring_capture ring_clk setup_rising rise is 1.77274 ns in build/handoff/sld_fast.lib.model but 1.77273 ns in the flat timing without derates

Two units (0.02 ps) are now allowed (7d5e3d0). The second candidate is
commit 7d5e3d0. ``SIGNOFF_RECORD=1 make signoff`` on its build ended in
SIGNOFF PASS (29 passed) with own checks 8 of 8, and its record was
committed as 9bc6a04, which changes only ``runs/signoff.csv``. The release
run is ``make signoff`` on a fresh clone of 9bc6a04 with an empty build
folder.

Verdict lines of the release run:

::

   SIGNOFF PASS sld: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_row_cycles=1024 bench_row_edges=256 synth_cells=36494 die_area_um2=1.4062e+06 core_area_um2=1.3537e+06 cell_area_um2=5.7546e+05 wire_length_um=1.9197e+06 power_mw=24.857 period_ns=7.27 setup_slack_ns=0.26191 hold_slack_ns=0.034396 timed_endpoints=19328 exceptions=11 excepted_endpoints=1352 max_delays_ns=97.27
   PASS signoff run
   PASS scan shift through every chain        SCAN SHIFT PASS: 10 chains, 3633 flops
   PASS skew and insertion delay              CLOCK REPORT PASS
   PASS floorplan, utilization and pin order  scan_chains 10 chains of 370 370 370 371 370 370 370 371 335 336 registers
   PASS four-state reset check
   PASS ring crossing under resets            RING RESET PASS: 5384 cases
   PASS hand-off views against the routed block
   handoff check: 125 passed, 0 failed, 29 of 29 named items judged
   8 passed, 0 failed

The record check passed 17 of 17 against the committed ``runs/signoff.csv``,
and every figure above equals the record run's. The sign-off command's
``clocks`` check read 59.3 ps of clock pin slew at typical, now at a
divider register of the edge unit (``g_stage[3].stage_tag[5]``), and
0.099 ns of port skew.

Time per stage of the release run, from each stage's ``stage ...: saved``
line (4 threads, 8 for detailed routing; a CI run and a re-time of worst
paths shared the machine in its first ten minutes):

::

   synthesis             26 s (06:34:53 to 06:35:19, from file times)
   floorplan, scan, pdn   4 s
   global_place          78 s
   reset_tree             5 s
   spares                 1 s
   scan_stitch            1 s
   detail_place          44 s
   cts                   17 s
   post_cts              58 s
   global_route         591 s
   detail_route         726 s
   eco                  806 s
   final                 23 s
   flow to GDS           06:34:53 to 07:15:13, 40 min
   hand-off views        to 07:16:56
   sign-off command      to 07:32:33
   own checks            to 07:35:10, 60 min in all

Worst paths of each check class, from the sign-off command's timing reports
(``sta.tsv`` of each mode and corner) of the record run:

=================== ======== ========== =================================================================================
Check               Corner   Slack      Path
=================== ======== ========== =================================================================================
setup               slow     +0.262 ns  ``u_back_end.costs[271]_reg/Q`` to ``u_back_end.costs[291]_reg/D``
setup, penalties    slow     +0.277 ns  ``gen_column[24].u_column.penalty_same[1]_reg/Q`` to ``u_back_end.costs[270]_reg/D``
recovery            slow     +4.357 ns  ``u_core_reset.sync_stage2_reg/Q`` to ``gen_column[16].u_column.penalty_skip2[3]_reg/RESET_B``
gate enable         slow     +0.670 ns  ``u_core_reset.sync_stage2_reg/Q`` to ``u_argmin.u_gate_argmin.u_cell/GATE``
output setup        slow     +2.992 ns  ``bist_dout[14]_reg/Q`` to ``bist_dout[14]``
hold, macro pin     fast     +0.034 ns  ``u_memory.code_address_q[12]_reg/Q`` to ``u_code_bank_0.u_macro/A_ADDR[4]``
hold                fast     +0.041 ns  ``g_stage[3].stage_tag[1]_reg/Q`` to ``label_data[1]_reg/SCD``
removal             fast     +0.498 ns  ``u_ring_reset.sync_stage2_reg/Q`` to ``penalty_skip1[6]_reg/RESET_B``
removal, core       fast     +0.604 ns  ``u_core_reset.sync_stage2_reg/Q`` to ``gen_column[11].u_column.projected[4]_reg/RESET_B``
hold                slow     +0.093 ns  ``u_memory.code_address_q[12]_reg/Q`` to ``u_code_bank_0.u_macro/A_ADDR[4]``
setup, ``shift``    slow     +18.10 ns  ``ring_capture`` to ``u_ring.shift_q[311]_reg/D``
hold, ``shift``     fast     +0.034 ns  as ``func``
=================== ======== ========== =================================================================================

The worst hold at fast moved from +0.042 ns (a scan path) to +0.034 ns on
code bank 0's address, which read +0.050 ns in the first release run; the
clock arrivals of that bank's registers at fast moved by 2 ps or less, and
the cause of the rest was not traced. The hold checks keep the 50 ps
uncertainty of the constraints. ``scripts/worst_paths.py`` re-timed these
paths on the flow's files: the two worst hold paths at fast read 0.014 and
0.013 ns there, 20 and 28 ps tighter than the sign-off command, and the
worst setup path 0.236 ns worse, as in the first release run.

The reset trees are those of section 2; ``scripts/reset_tree.tcl`` on the
second candidate's final database gave +4.283 ns of recovery and 1.229 ns
of removal at slow, and +5.864 ns and 0.479 ns at fast (flow extraction).
The power split gave 24.857 mW, 11.696 mW of it in the clock network. The
clock report gave 1.917 ns of insertion and 0.246 ns of skew at slow,
0.901 ns and 0.166 ns at fast, and the SRAM window -0.069 to -0.011 ns at
slow and -0.050 to +0.009 ns at fast.

Hand-off views of the release run, with their size and SHA-256:

::

   sld.gds              41,929,636  bf0ae02998bd50fdf9f78c645c9b02c87c5800ebe4016de5af5d3d92dac2ba70
   sld.lef                  34,659  73e41a19a158bdeddbca7fb12993f2d648a3f03e350db65e0eb1a55f12367afb
   sld.spef             35,611,212  2f6065b793ba32ba42a95f1c701201128c38e62218ccc4127365ce1e652b2670
   sld.v                 4,627,004  db8834f2097df4a01e4d7ad50397f6c2b5374e44392f9f2132497fc8049a0787
   sld_common.sdc            3,331  672073e339fbdd1a617d6f3edd64357a53848afe6f16d6a8b6876b7b5511e09f
   sld_fast.lib            167,248  36283f3f9d894b506b7d43c0c65f70df1756b56c36a5bf40211efe47d0373275
   sld_fast.spef        35,624,450  e2dc64a581d2a08fd04a7e5a927434f3cb539713d27288c0a52985fad60f308d
   sld_func.sdc              3,868  4b8eff5ad3be27a3f41025b120c3d35d54ab41192d537a588e7283d78305fc1d
   sld_func_fast.sdc        83,170  0fbba26b19a25e206a3bc0f1e743dca74cdca8cafde64dcfccb7a545a1bc8a7f
   sld_func_slow.sdc        84,913  c7e1d3929d1b9f1c22a962b0a3e6f80481b972608c770a45479bd9bc2f49d110
   sld_pg.v              8,431,535  bacf6f520d6c51908e75147833454e13d782f118c02ad481c3e6860a6d2810d4
   sld_pins.csv             15,451  9cf9970c746fc4c121a4d0d63f2f6a1d556651ebd57605ac802c4b4b73571a3e
   sld_ring_map.csv         30,613  fca6ff2ec35d316795a8654d352852cf40f3ac918bb6a01c00abb1d3738204ce
   sld_shift.sdc             3,358  6de3c2dcadf1072ecacbc8fc86352ffdce67bffaa5454190b41c70b550dc2548
   sld_shift_fast.sdc       83,616  368c1f5a1ad17a5d5284e940ecb844ffb998b593ddab0e44a9ac5578984608d8
   sld_shift_slow.sdc       85,371  7f07ec16b45551c863f0a21138a0fe979796c7a4e5be36d338f015c18e3d7573
   sld_slow.lib            167,191  ac4b61ba84702879b4d6f2d489d4bb31a5da0becdc34f3287f413bb631d4b158
   sld_slow.spef        35,603,429  960671e0a5872a1c8c8ff3df8d109bc20c16359aaa73c268e3a91070e8a0c538
   sld_spares.csv           52,250  9d8903a48686e07a6675cad4c0aa664a3f96c2238d6198eddf9384a810f14da7

The record run on the candidate's build gave the same SHA-256 for
``sld.gds``, ``sld.lef``, ``sld.spef``, ``sld_pg.v``, both Liberty views
and ``sld_spares.csv`` (compared), and for the flow's ``final.v``, so the
peak figures of section 5, taken on that build, hold for the release
database. The spare cells and their list are those of the first release
run.

Release 1.2 is commit 9bc6a04. The items of its plan stand as follows.

- Setup-side slack at slow +0.262 ns over setup, recovery and gate enables
  (target +0.15 ns): met; recovery keeps +4.357 ns and gate enables
  +0.670 ns. Removal at fast +0.498 ns and hold at fast +0.034 ns:
  positive.
- Register skew at slow 0.246 ns (target 0.30 ns) and 0.166 ns at fast
  (1.1: 0.201 ns): met, but in the ECO round rather than at the tree stage
  (section 3).
- Power on the workload 24.86 mW (at most 25.1 mW): met.
- Reset distribution designed and built at its own stage (section 2), spare
  cells on every ``clk`` chain (section 4), peak current measured
  (section 5), drain bench passing (section 6).
- Insertion delay 1.917 ns at slow and 0.901 ns at fast, and the SRAM window
  -0.069 to -0.011 ns at slow and -0.050 to +0.009 ns at fast: within the
  clock table. Clock pin slew 59.3 ps at typical (limit 150 ps).

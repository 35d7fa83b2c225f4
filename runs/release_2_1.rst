.. ----------------------------------------------------------------------------
.. release_2_1.rst  Row order, ring update decision and spare gates
.. ----------------------------------------------------------------------------

=====================================================================
Run record: release 2.1, row order, ring update decision, spare gates
=====================================================================

.. image:: release_2_1.png

The picture is the final layout of the candidate, in the outline, pin order
and floorplan of release 2.0.

1. Starting point
=================

Release 2.0 (3cd14b6) was signed off at both clocks, with one own check
open: the hand-off check found 50 scan data pins behind the spare
flip-flops unconstrained in the functional constraints. Two faults of its
RTL were then shown by cases worked through the RTL (design review, B1 and
B2). All three change the layout, so release 2.1 is one new layout from the
same scripts, signed off again with ``signoff/sld.toml`` and
``signoff/sld_150.toml``.

2. Row order after a truncated waiting row
==========================================

``older_bank_q`` in ``rtl/sld_memory.sv`` named the bank of the older
waiting row, but was loaded only when the code unit finished a row while
the other bank held no waiting row. With ``label_ready`` low from edge 99 of
row A, rows A, B and C of six stripes each, and 60 blank cycles before C,
the back end never took A, B finished while A waited, and C's row start
truncated A. ``older_bank_q`` still named A's bank, now C's, so C's labels
left before B's. The register now takes the other bank at every row start
(0d7acd1), since banks are claimed in turn.

The order bench (``tests/sld_order_tb.sv``), written from the
specification, drives that case with its exact edges, a B without stripes
back to back, B with 1 to 40 stripes after 4 to 900 blank cycles, an update
pending at B's frame start, and six guard cases in which the choice cannot
go stale (B aborted by the code unit among them). Its random part sends 300
rows per seed, 40% of them in three-row groups stalled from inside A into C,
and checks every label against the model. On 2.0's RTL every fault case
failed at both clocks::

   ERROR at 66023.505 ns, clk edge 9082, seed 1: order: row 2 (line 12, C, 6 stripes) sent a label while row 1 (line 11, B, 6 stripes) still waited for its end-of-row label
   ERROR at 66234.335 ns, clk edge 9110, seed 1: case exact: rows left as A truncated, C, B, expected A truncated, B, C

and the random part found 5 to 9 order violations per seed. On this RTL all
17 cases and the random part pass at 7.27 and 6.666 ns over seeds 1 to 16.
A run takes 2 to 2.5 s. The bench's own limits: it allows a truncation from
a code unit finish bound looser than specification 4's, its random part
never reaches the overflow count (the drain bench does), and after a failure
it matches labels to rows by content.

3. Core reset in the ring's update decision
===========================================

The ring's synchronizer of ``rst_n`` asserted its output asynchronously, and
``rtl/sld_ring.sv`` used that output in ``accept`` and ``toggle``. The 327
update stages, the request and the lost-update flag each sampled the falling
``accept`` alone through a buffer tree, so a core reset that fell close to a
``ring_clk`` edge with ``ring_update`` at 1 could load part of an update.
A simulation without delays cannot show this, so the test is a check of the
synthesized netlist, ``scripts/ring_decision_check.sh``: the ``ring_clk``
registers that ``rst_n`` clears must reach exactly one register through
logic, and that register must reach every update stage, the request and the
flag. On 2.0's netlist::

   rst_n clears 2 registers on ring_clk: u_core_reset_ring.sync_stage1_reg, u_core_reset_ring.sync_stage2_reg
   they reach 331 registers through logic: u_ring.core_seen_q_reg, u_ring.reload_q_reg, penalty_same[0]_reg, penalty_same[1]_reg and 327 more
   RING DECISION FAIL: the asynchronously cleared core reset reaches 331 registers, expected exactly one; the core reset reaches 327 update stages, 1 request toggle, 1 lost-update flag without a register between

The second stage of the synchronizer is no longer cleared by ``rst_n``
(91a8b1c). It follows the first stage at each edge, so the ring's view of a
core reset changes only at its edges::

   rst_n clears 1 register on ring_clk: u_core_reset_ring.sync_stage1_reg
   they reach 1 register through logic: u_core_reset_ring.sync_stage2_reg
   RING DECISION PASS: the core reset reaches 1 register through logic, u_core_reset_ring.sync_stage2_reg on ring_clk reaches 327 of 327 update stages, 1 of 1 request toggle, 1 of 1 lost-update flag

The check also failed on the netlists of two edited copies of the RTL in
which the update stages and the request took their decision from different
registers::

   RING DECISION FAIL: u_core_reset_ring.sync_stage2_reg misses 1 request toggle

Two other designs were dropped. A register after the old synchronizer
output was not built: it adds an edge at the release, where the locked
bench's update at the third ``ring_clk`` edge after a core reset is expected
to be taken. A clock gate whose enable held the reset term, with the request
and update stages behind it, was simulated: the ring reset sweeps passed,
and the locked bench failed its 12 runs only because the gated update stages
took no reset edge in simulation. It was dropped because its latch samples
an asynchronous enable with no time to resolve, so a metastable latch can
send a short pulse to the 328 gated registers, which is the partial load
again.

The chosen design changes one rule. The edge that registers a fall of
``rst_n`` decides its update as if the core were running. With a core reset
shorter than a ``ring_clk`` period that edge could follow the core's release,
when the core's request synchronizer may already have sampled the old
request, so ``rst_n``'s minimum rises from 29.1 ns to 60 ns (specification,
sections 3.3 and 8.5). The locked ring reset sweep models the earlier rule
and applies 29.1 ns resets. In its eight ``rst_n`` runs the update 1 to
14 ns after a fall (offsets -2 and -1) is taken whole, where the model
ignores it, and the model's lost-update flag then differs in every later
case::

   sld/core_phase0_seed201: rst_n alone, offset -2, lead 0.89 ns, line start at clk edge 2, 169 errors: ring_so wrong at lost_update
   sld/core_phase0_seed201: rst_n alone, offset -1, lead 1.18 ns, line start at clk edge 3, 154 errors: ring_so wrong at lost_update
   RING RESET FAIL: 1768 of 16200 cases failed in 8 of 96 runs (sld at 7.27 ns: 5384, sld_period at 7.27 ns: 5384, sld_150 at 6.666 ns: 5432)

The locked sweep stays in, listed in ``signoff/pending`` (design review,
B3). Its copy in ``tests/`` models the present rule with a 60 ns core reset
and now runs at 7.27 ns too (sweep ``sld_period``).

4. Spare gate enable
====================

Each spare clock gate takes GATE from the Q of its group's first spare
flip-flop again, as in release 1.2 (4683405, runs record of the spare clock
gate enables, section 7).

5. Candidate build
==================

The candidate (99b8ae3 without its sign-off record) was built by ``make
gds`` from synthesis, in 65 min with 4 threads and 8 for routing. Synthesis
gave 37,640 cells, 30,148 without buffers and ties, against 37,723 and
30,157 for 2.0. Two stages of the reset tree needed changes for the new
netlist: synthesis now maps the ``test_mode`` bypass of the core reset as a
NOR and an inverter with a placement buffer between, which the tree's trace
back to its synchronizer did not cross, and the ring's synchronizer's second
stage has its reset pin on a tie cell, which needs no tree::

   Error: reset_tree.tcl, 229 reset tree: no synchronizer drives _24467_

The stages and their figures are below.

================= ======== ===================================================================
Stage             Time     Result
================= ======== ===================================================================
floorplan         3 s      53.9% utilization in the frozen outline
global placement  125 s    slow setup -1.191 ns with ideal clocks at 6.666 ns
detail placement  65 s     setup 0.000 ns at both corners after repair, 61% utilization
clock tree        142 s    clk registers 1.750 to 1.940 ns at slow on placement parasitics,
                           91 balance buffers
global route      403 s    no overflow (Metal2 59%, Metal3 61%), setup and hold 0.000 ns
detailed route    1243 s   0 violations, 0 antenna violations
ECO round         1323 s   0 clock buffers, 556 cells added or resized, 1,048 nets rerouted
closing round     473 s    4 cells, 10 nets routed again
final             77 s     65.4% utilization, 588,287 um2 of cells
================= ======== ===================================================================

6. Candidate sign-off and own checks
====================================

Both configurations ran with ``--record`` on the candidate, side by side with
6 jobs each, and ended in SIGNOFF PASS::

   SIGNOFF PASS sld: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=24.126 period_ns=7.27 setup_slack_ns=0.7928 hold_slack_ns=0.05152 timed_endpoints=19847
   SIGNOFF PASS sld_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=26.19 period_ns=6.666 setup_slack_ns=0.1888 hold_slack_ns=0.05152 timed_endpoints=19847

The table compares the two releases' candidates.

===================================== =============== ===============
Figure                                2.0 (3cd14b6)   2.1 (99b8ae3)
===================================== =============== ===============
setup at slow, 137.5 MHz              +0.886 ns       +0.793 ns
setup at slow, 150 MHz                +0.282 ns       +0.189 ns
hold at fast                          +0.051 ns       +0.052 ns
workload power, 137.5 MHz             25.83 mW        24.13 mW
workload power, 150 MHz               28.05 mW        26.19 mW
static drop, worst rail, 150 MHz      0.08%           0.14%
register skew, slow and fast          0.212, 0.126 ns 0.205, 0.096 ns
insertion at slow                     1.840 ns        1.864 ns
clock pin slew at typical             73.4 ps         93.2 ps
ECO clock buffers                     0               0
cells, synthesized                    37,723          37,640
utilization, routed                   65.3%           65.4%
hand-off check                        123 of 125      125 of 125
===================================== =============== ===============

The worst setup path at both clocks is now a code unit path from the edge
bank's read register (``edge_bank_0_data[5]_reg`` to
``u_code_unit.queue_q[15]_reg``). By path class at 6.666 ns
(``scripts/endpoint_classes.py``) the code unit has +0.189 ns, SRAM read
data +0.223 ns and the add-compare-select +0.294 ns. The clock network
draws 10.74 mW of the 24.13 mW at 137.5 MHz (``scripts/power_split.tcl``),
and the power split by unit is in the integration notes, section 7.

The own checks on the candidate::

   CLOCK REPORT PASS
   SCAN SHIFT PASS: 10 chains, 3737 flops
   PASS scan_chains            10 chains of 383 383 383 384 383 383 383 384 335 336 registers, one domain each
   PASS no output is unknown in the 40 cycles after reset
   RING DECISION PASS: the core reset reaches 1 register through logic, ...
   handoff check: 125 passed, 0 failed, 29 of 29 named items judged
   RING RESET PASS: 10816 cases (sld_period at 7.27 ns: 5384, sld_150 at 6.666 ns: 5432)

The metal-only change tools ran on the candidate's database: the spare check
passed with the gates enabled by their first flip-flop, and both of its
seen-to-fail cases failed as they must::

   eco spares: 575 spare cells present, 0 connected as the change map, the others tied and on their chains, gates enabled by their first flip-flop
   spare check test, used: fails as it must (check_eco_spares: spare_edge_unit_0_inv_0/A is on spare_edge_unit_0_low2, not _21905_)
   spare check test, unused: fails as it must (check_eco_spares: spare_edge_unit_0_nand2_0/A is not on a sg13g2_tielo net)

CI (``.ci/run`` with an empty HOME) on a clean clone of 99b8ae3 gave
``11 passed, 0 failed`` and one open item, the locked ring reset sweep, in
10 min 37 s beside other runs. The ring decision check was missing from CI
in that commit and was added in 76e06c8. CI on a clean clone of 536c854,
with the documents of 2.1, gave ``12 passed, 0 failed`` and the same open
item in 10 min 38 s.

7. Release run
==============

The release run was ``make signoff`` on a fresh clone of 99b8ae3 beside the
workplace, with an empty build folder, in 116 min 42 s. Its stages ran
slower than the candidate's (detailed route 1,370 s, ECO round 1,359 s),
because the peak runs and CI shared the machine. It ended with::

   SIGNOFF PASS sld: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sld_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   RING RESET PASS: 10816 cases (sld_period at 7.27 ns: 5384, sld_150 at 6.666 ns: 5432)
   RING RESET FAIL: 1768 of 5384 cases failed in 8 of 32 runs (sld at 7.27 ns: 5384), see build/ring_reset_locked/failures.txt
   OPEN locked ring reset sweep (signoff/pending: ring_reset_locked)
   handoff check: 125 passed, 0 failed, 29 of 29 named items judged
   1 open, listed in signoff/pending
   10 passed, 0 failed

Both configurations passed their record check, so the release run's figures
equal the candidate's (section 6). Every view of the release run is bit for
bit the candidate's: the synthesized netlist, each stage's database from
global placement on, the final database, GDS, DEF and netlist, and all 31
files of the hand-off folder. The sizes and SHA-256 of the views are below.

::

   flow/final.gds            42,307,862  13350df95a465d64a71ec1d12232fab8d1e6ad14750fac4b832f6740eb85f66d
   flow/final.def            39,078,237  973f41efd2e5475e381ac8cfb3b39ba71200f27c66f2d7d27d0bbf8fb300a8e6
   flow/final.v               6,153,667  346fc895fbfc9b7bece3c982db61f795eb3c1019f3e07b5edf168e854e157ed1
   handoff/sld.gds           42,307,862  13350df95a465d64a71ec1d12232fab8d1e6ad14750fac4b832f6740eb85f66d
   handoff/sld.lef               34,659  5ec6ada66a804935d28159c74e445e8494bbbfb4c5b93e5b277c78bf9226e0f5
   handoff/sld.v              4,637,098  fa59bad790d7d2d3f34a7c78981c1a1b835bd8d140e15dd6295ab8a3f372dc4b
   handoff/sld_pg.v           8,335,249  5f16aee7063353d116dcf18e30dd29c64cb31083b9d002db8d57ff1b7ec0b33e
   handoff/sld_slow.lib         167,143  9719f8acb8ff3a77d752e1c4d71ce120045463f7dcbdd6695f4f30e655ab1dda
   handoff/sld_fast.lib         167,255  6fe3afe3c34c982ba67c3c66682b32a958336ce7fc1641d4f2e25b64ce8c2be2
   handoff/sld.spef          36,092,144  ee43f51653ef434c3819bb1c1003f975d8865f298768c4b81a24e20c4583869a
   handoff/sld_slow.spef     36,083,659  d936bfc8490185f3d1f7ee04ea371f6408cf3c98cdf36c886ad29117a027a9aa
   handoff/sld_fast.spef     36,105,127  7a884c329874b4ace01490db5a1fa95a68b68b1f9f5897230eb9e13395d1a65f
   handoff/sld_func.sdc           4,059  6fa3c1fee4be9b32e4d90a2e9da1238837a8431509e50a708ed81cb8fbfbc172
   handoff/sld_shift.sdc          3,358  6de3c2dcadf1072ecacbc8fc86352ffdce67bffaa5454190b41c70b550dc2548
   handoff/sld_common.sdc         3,331  672073e339fbdd1a617d6f3edd64357a53848afe6f16d6a8b6876b7b5511e09f
   handoff/sld_pins.csv          15,451  9cf9970c746fc4c121a4d0d63f2f6a1d556651ebd57605ac802c4b4b73571a3e
   handoff/sld_ring_map.csv      30,613  fca6ff2ec35d316795a8654d352852cf40f3ac918bb6a01c00abb1d3738204ce
   handoff/sld_spares.csv        52,237  af1392a40419e7f06f5bd9574ae1aef40c167408429f09991e447c5218d08607

8. Not run or not checked
=========================

- No simulation with delays shows the ring's update decision at a falling
  ``rst_n``. The mend rests on the netlist check of section 3 and on the
  sweeps without delays.
- The locked ring reset sweep fails as listed (section 3).
- The order bench's allowances for truncation are looser than specification
  4's bound, and its random part does not reach the overflow count.
- The ring reset as the core sees it is still used as data in the core at
  its assertion. Specification 8.5 already leaves the settings copied at
  that edge undefined, and the reload after the ring reset corrects the
  next frame. It was read and not changed.
- The metal-only change tools were run on the candidate for the spare check
  and its seen-to-fail cases alone, not for an example route.
- The ``ring_clk`` skew at slow rose from 0.053 ns to 0.167 ns, with
  ``u_ring.shift_q[163]_reg`` early. It is inside every limit and was not
  looked into.

.. ----------------------------------------------------------------------------
.. grade_150_baseline.rst  Release 1.3's base layout timed at 150 MHz
.. ----------------------------------------------------------------------------

==============================================
Run record: release 1.3's base at 6.666 ns
==============================================

1. Run
======

The base database of release 1.3 (the final database of 1.2, design
7d5e3d0, built for 7.27 ns) was timed with clk at 6.666 ns, before any change
for the 150 MHz grade. The run was the sign-off command's timing group alone,
with its own extraction, on the grade's configuration::

   signoff run signoff/sld_150.toml --only timing --out build/sec3 -j 4

Its tree still holds the ECO round's 215 clock buffers. Everything but the
setup check of the functional mode at slow passed, including recovery,
removal, clock-gate checks, hold at both corners, clocks and electrical
limits::

   FAIL  slack  35 of 36 items passed
     fail setup/func/slow_1p08V_125C: -0.34209 ns (at least 0),
     u_back_end.costs[271]_reg/Q to u_back_end.costs[291]_reg/D;
     154 of 7772 endpoints miss, by 17.76 ns in all
   figures: period_ns=6.666 setup_slack_ns=-0.34209 hold_slack_ns=0.034396

2. Failing endpoints by class
=============================

The table below was written by ``scripts/endpoint_classes.py`` from the run's
per-endpoint slack (worst path of each endpoint, functional mode, setup at
slow and hold at fast). Each endpoint is counted once, in the first class
that matches its check, endpoint and startpoint in the order of the table.
The argmin is listed apart from the traceback, because its first stage is
a class of its own. "Other" holds the memory port control, the test port and
the label and pointer write staging.

====================== ============ ================= =========== ================
class                  setup misses worst setup, slow hold misses worst hold, fast
====================== ============ ================= =========== ================
clock-gate enables     0            +0.066            0           +0.290          
reset                  0            +3.753            0           +0.171          
stall enable           0            +2.028            0           +0.217          
ports                  0            +1.022            0           +0.111          
SRAM read data         0            +0.398            0           +1.638          
SRAM address and write 0            +2.036            0           +0.034          
edge unit              9            -0.170            0           +0.080          
code unit              0            +0.159            0           +0.113          
add-compare-select     130          -0.342            0           +0.068          
penalty broadcast      0            +3.313            0           +0.082          
argmin                 15           -0.224            0           +0.086          
traceback              0            +0.138            0           +0.091          
other                  0            +0.018            0           +0.041          
====================== ============ ================= =========== ================

The worst endpoint of each class below +0.25 ns was this.

========================== ===== ========= =================================================================
Class                      Check Slack     Endpoint
========================== ===== ========= =================================================================
add-compare-select         setup -0.342 ns ``u_back_end.costs[291]_reg/D`` from ``costs[271]`` (skip-one predecessor)
argmin                     setup -0.224 ns ``u_back_end.u_argmin.first_q[120]_reg/D``
edge unit                  setup -0.170 ns ``u_edge_unit.u_fit_divider.g_stage[5].stage_remainder[14]_reg/D``
clock-gate enables         setup +0.066 ns ``u_back_end.u_argmin.u_gate_argmin.u_cell/GATE`` from the core reset
other                      setup +0.018 ns ``ptr_addr[4]_reg/D`` from ``u_memory.bank_state_q``
traceback                  setup +0.138 ns ``u_back_end.u_traceback.column[1]_reg/D``
code unit                  setup +0.159 ns ``u_code_unit.width_q[11]_reg/D``
SRAM address and write     hold  +0.034 ns ``u_memory.u_code_bank_0.u_macro/A_ADDR[4]``
other                      hold  +0.041 ns ``label_data[1]_reg/SCD``
========================== ===== ========= =================================================================

3. What follows from it
=======================

Three classes fail. The add-compare-select holds 130 of the 154 failing
endpoints, reached both from the neighbouring columns' costs and from the
columns' own penalty copies, so the recursion itself is too long by about
0.35 ns at sign-off and by about 0.55 ns on the flow's pessimistic
extraction. The argmin's first stage (15 endpoints) takes four column costs
from across a group of four columns through two levels of compare and
select. The fit divider's stages (9 endpoints) are each a 23-bit trial
subtraction.

The SRAM read data keep +0.398 ns at slow from the macro outputs to their
registers, so the read path does not fail on this layout. The clock-gate
enables behind the core reset keep +0.066 ns and the pointer address
+0.018 ns, which is too little margin to carry into a new layout without
repair at the 150 MHz clock.

.. ----------------------------------------------------------------------------
.. flow_correlation.rst  Flow timing against the sign-off command
.. ----------------------------------------------------------------------------

==============================================
Run record: flow timing against sign-off
==============================================

1. Runs
=======

The flow's own timing read the worst setup paths 0.21 to 0.24 ns worse than
the sign-off command and the worst hold paths 20 to 28 ps tighter, in 1.1,
1.2 and 1.3 alike. At 6.666 ns that error decides which paths the ECO round
repairs. Both timings were compared on one routed database, the final
database of release 1.3's base (``build/flow/final.odb``, SHA-256
``845827051e10...``), with clk at 6.666 ns.

The sign-off side is the run of the grade's configuration that gave the
path-class table of release 2.0::

   signoff run signoff/sld_150.toml --only timing --out build/sec3 -j 4

Its setup WNS at slow is -0.342 ns and its hold WNS at fast +0.034 ns. The
flow side is the session of ``flow/finish.tcl``: the kit views of
``read_kit``, the constraints through ``read_timing`` and the flow's own
``final_slow.spef`` and ``final_fast.spef``. ``scripts/timing_correlation.tcl``
takes the 20 worst setup endpoints at slow and the 20 worst hold endpoints at
fast from the sign-off run's per-endpoint slack, times the same endpoint and
check in the flow's session, and fails when a difference exceeds 50 ps at
slow or 10 ps at fast::

   CORRELATION_SIGNOFF=build/sec3 openroad -no_init -exit scripts/timing_correlation.tcl

It also fails when the sign-off run timed another database or another clk
period, when a loaded driver has no parasitics, or when an endpoint cannot
be found or timed. On the flow as it stood it failed::

   setup slow: flow - sign-off mean -0.2155 ns, largest 0.2359 ns, limit 0.050 ns: FAIL
   hold fast: flow - sign-off mean -0.0183 ns, largest 0.0287 ns, limit 0.010 ns: FAIL
   CORRELATION FAIL

2. Cause
========

The parasitics were not the cause. The flow extracts with the same rules
file as sign-off, and the technology LEF holds the via resistances that
sign-off sets (20 ohm for Via1 to Via4). Sign-off scales capacitance
through the SPEF's unit (1.12 at slow, 0.88 at fast) and the flow scales
the values by the same factors. Read net by net, the two SPEFs of each
corner hold the same 37,392 nets with the same resistance and the same
total capacitance (348.121 pF at slow), and both sessions annotate every
loaded net. Timing the flow's session with sign-off's SPEF, with one corner
loaded, or with ``scan_en`` held at 0 as sign-off holds it, left the
difference as it was.

The cell Liberty was the cause. Sign-off reads the platform's copy of the
standard cells (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, kit release
0.1.3), while ``read_kit`` read the kit's own files (``$PDK_ROOT``, release
0.1.4). Their delay and check tables agree within about 0.1%, apart from a
few setup arcs of the reset flip-flops. Release 0.1.4, however, gives every
input pin a capacitance range about 7% either side of the same nominal
value, which the timer applies as the late and the early load. For example,
pin A of ``sg13g2_buf_16`` at slow:

======== ============= ====================
Release  Rise (pF)     Rise range (pF)
======== ============= ====================
0.1.3    0.01624       0.01624 to 0.01624
0.1.4    0.01624       0.01495 to 0.01728
======== ============= ====================

Every late path therefore drove more load and every early path less. On
the worst setup path the late clock and data arrived later, the early
capture clock earlier, and the data arrival at ``u_back_end.costs[291]_reg/D``
came to 8.456 ns against sign-off's 8.231 ns::

   0.0200    0.0558    0.0273    0.0273 ^ clk (in)              (flow, 0.1.4)
   0.0190    0.0544    0.0259    0.0259 ^ clk (in)              (sign-off, 0.1.3)

With the platform's Liberty the flow's session matched sign-off on every
endpoint of the table. On the 500 worst setup endpoints at slow and hold
endpoints at fast the largest difference then lay on the output ports, 15
to 22 ps, and on the 100 port endpoints of each check up to 25 ps. The
constraints place the port delays against the register nearest the mean
clock arrival at the time they are read. The flow read them before its
SPEF, so the clock arrivals had no wires and another register was chosen
than in sign-off, which reads its SPEF first.

3. Fixes
========

Two changes were made, and no further attempt was needed.

1. ``read_kit`` reads the cell Liberty from the platform's folder, the one
   that sign-off reads. This changes the timing of every stage of the flow,
   placement and the tree included, so that each repair works on
   sign-off's view. The SRAM views were already those of sign-off. Its
   corrected copy of the 256x48 view equals the kit's file.
2. A routed stage reads its SPEF, then the constraints, then the SPEF once
   more (``read_routed_timing`` in ``flow/lib.tcl``), as sign-off does.
   ``flow/eco.tcl``, ``flow/finish.tcl`` and the correlation script use
   it. The second reading is needed because a load that the constraints set
   reaches an annotated net only when the SPEF is read again. The ECO round
   sets its routing layers and layer RC ahead of the incremental route, as
   ``read_timing`` did before.

4. Before and after
===================

The 20 worst setup endpoints at slow compare as follows. Each has the
add-compare-select path of section 2 of the grade's baseline record, from a
neighbouring column's cost or from column 24's penalty copies.

==== =============================== ======== ======== ======= ======== =======
rank endpoint                        sign-off flow     diff    flow     diff
\                                    ns       before   ps      after    ps
==== =============================== ======== ======== ======= ======== =======
1    ``u_back_end.costs[291]_reg/D`` -0.342   -0.578   -235.9  -0.342   0.0
2    ``u_back_end.costs[270]_reg/D`` -0.327   -0.544   -216.8  -0.327   -0.1
3    ``u_back_end.costs[273]_reg/D`` -0.323   -0.540   -217.1  -0.323   -0.1
4    ``u_back_end.costs[272]_reg/D`` -0.307   -0.522   -215.4  -0.307   -0.1
5    ``u_back_end.costs[281]_reg/D`` -0.304   -0.511   -206.8  -0.304   0.0
6    ``u_back_end.costs[271]_reg/D`` -0.301   -0.517   -215.4  -0.302   -0.1
7    ``u_back_end.costs[274]_reg/D`` -0.300   -0.522   -221.4  -0.300   -0.1
8    ``u_back_end.costs[276]_reg/D`` -0.295   -0.516   -221.3  -0.295   -0.1
9    ``u_back_end.costs[287]_reg/D`` -0.292   -0.499   -207.3  -0.292   0.0
10   ``u_back_end.costs[282]_reg/D`` -0.284   -0.491   -207.3  -0.284   0.0
11   ``u_back_end.costs[277]_reg/D`` -0.282   -0.503   -221.3  -0.282   -0.1
12   ``u_back_end.costs[250]_reg/D`` -0.281   -0.496   -214.6  -0.281   0.0
13   ``u_back_end.costs[280]_reg/D`` -0.274   -0.481   -206.5  -0.274   0.0
14   ``u_back_end.costs[275]_reg/D`` -0.271   -0.492   -221.1  -0.271   -0.1
15   ``u_back_end.costs[241]_reg/D`` -0.263   -0.481   -217.7  -0.263   0.0
16   ``u_back_end.costs[246]_reg/D`` -0.263   -0.480   -216.7  -0.263   0.0
17   ``u_back_end.costs[288]_reg/D`` -0.257   -0.463   -206.0  -0.257   0.0
18   ``u_back_end.costs[283]_reg/D`` -0.255   -0.462   -206.8  -0.255   0.0
19   ``u_back_end.costs[240]_reg/D`` -0.250   -0.467   -217.7  -0.250   0.0
20   ``u_back_end.costs[247]_reg/D`` -0.249   -0.466   -216.7  -0.249   0.0
==== =============================== ======== ======== ======= ======== =======

The 20 worst hold endpoints at fast compare as follows.

==== =========================================================== ======== ======== ======= ======== =======
rank endpoint                                                    sign-off flow     diff    flow     diff
\                                                                ns       before   ps      after    ps
==== =========================================================== ======== ======== ======= ======== =======
1    ``u_memory.u_code_bank_0.u_macro/A_ADDR[4]``                +0.034   +0.014   -20.2   +0.034   0.0
2    ``label_data[1]_reg/SCD``                                   +0.041   +0.013   -28.5   +0.041   0.0
3    ``u_memory.u_code_bank_0.u_macro/A_ADDR[1]``                +0.042   +0.022   -20.2   +0.042   0.0
4    ``u_memory.u_pointer_west.u_macro/A_BIST_DIN[21]``          +0.048   +0.036   -11.6   +0.048   0.0
5    ``label_data[3]_reg/SCD``                                   +0.055   +0.027   -28.0   +0.055   0.0
6    ``u_memory.u_edge_bank_0.u_macro/A_BIST_ADDR[5]``           +0.056   +0.044   -12.4   +0.056   0.0
7    ``u_memory.u_edge_bank_0.u_macro/A_DIN[14]``                +0.057   +0.053   -4.3    +0.057   0.0
8    ``u_back_end.copy_q_reg/SCD``                               +0.058   +0.033   -25.1   +0.058   0.0
9    ``u_back_end.gen_column[17].u_column.projected[5]_reg/SCD`` +0.059   +0.035   -23.7   +0.059   0.0
10   ``u_memory.u_pointer_west.u_macro/A_BIST_DIN[18]``          +0.059   +0.048   -11.8   +0.059   0.0
11   ``code_bank_1_data[8]_reg/SCD``                             +0.060   +0.034   -25.6   +0.060   0.0
12   ``u_back_end.gen_column[28].u_column.projected[4]_reg/SCD`` +0.061   +0.033   -28.7   +0.061   0.0
13   ``u_memory.u_edge_bank_0.u_macro/A_BIST_DIN[3]``            +0.063   +0.050   -13.3   +0.063   0.0
14   ``u_memory.u_pointer_west.u_macro/A_BIST_DIN[5]``           +0.063   +0.051   -12.4   +0.063   0.0
15   ``u_memory.u_pointer_west.u_macro/A_BIST_DIN[7]``           +0.065   +0.053   -11.9   +0.065   0.0
16   ``u_memory.u_edge_bank_0.u_macro/A_ADDR[0]``                +0.068   +0.043   -24.7   +0.068   0.0
17   ``u_back_end.costs[172]_reg/SCD``                           +0.068   +0.049   -19.5   +0.068   0.0
18   ``u_memory.u_pointer_west.u_macro/A_BIST_DIN[6]``           +0.069   +0.057   -12.3   +0.069   0.0
19   ``u_memory.u_pointer_west.u_macro/A_BIST_DIN[20]``          +0.070   +0.059   -11.7   +0.070   0.0
20   ``u_memory.u_code_bank_0.u_macro/A_ADDR[2]``                +0.071   +0.050   -20.4   +0.071   0.0
==== =========================================================== ======== ======== ======= ======== =======

After both fixes the script passed::

   setup slow: flow - sign-off mean -0.0000 ns, largest 0.0001 ns, limit 0.050 ns: PASS
   hold fast: flow - sign-off mean -0.0000 ns, largest 0.0000 ns, limit 0.010 ns: PASS
   CORRELATION PASS

The port endpoints (100 for each check and corner) now lie within 0.5 ps of
sign-off, against -24.5 to +22.1 ps with the constraints read first.

5. Residual and margins
=======================

The residual is 0.1 ps, so no guard band is set from it. The margins of the
flow stay as they are: ``eco_setup_margin`` (0.10 ns, the grade's setup goal)
in the routing section and ``hold_margin`` (0.05 ns) in the placement section
of ``flow/settings.tcl``. Note that the old error had acted as an unstated
margin of about 0.21 ns on setup and 20 to 28 ps on hold. The ECO round now
repairs to these margins on sign-off's view, and no further.

6. Not run, and open
====================

- No stage of the flow was rebuilt with the fixes, and no sign-off run was
  made on a database built with them. The figures above come from the
  sessions on 1.3's base database alone.
- The ECO round was run with the new reading order on 1.3's detailed route
  at 6.666 ns, at 4 threads and into stages of its own. It read the
  parasitics and the constraints without error, and then stopped in
  ``repair_timing -setup`` with GRT-0703 (no segment of the routing connects
  to the pin position), after about 20 moves of sizing and pin swaps. The
  round with the constraints read first stopped there in the same way, so
  the error follows the Liberty, which changes the moves, and not the
  reading order. The round of the flow before both fixes got past repair on
  the same database. With ``-skip_pin_swap`` added to the setup repair, the
  round repaired setup and hold without the error (slow setup WNS
  -0.432 ns after repair). The likely cause is that a pin swap moves a
  routed net to another input of its cell while the incremental route is
  open, so that the router finds no segment at the new pin. The repair options of the ECO round were not
  changed here.
- The flow times ``scan_en`` against clk, since it leaves the input free for
  hold repair of the shift paths, and sign-off holds it at 0 in ``func``. At
  6.666 ns the flow's own worst setup at slow is therefore -0.510 ns, at
  the scan enable of ``u_memory.u_pointer_read_gate``. Sign-off times these
  paths only in ``shift``, at 40 ns. The script prints the flow's own worst
  path beside the table for this reason.
- Synthesis still maps with the kit's 0.1.4 Liberty, and the hand-off check
  reads the kit's 0.1.4 cells in its model and constraint sessions. Neither
  was changed here.

.. ----------------------------------------------------------------------------
.. macro_diodes.rst  Antenna diodes at the macro pins, release 2.2
.. ----------------------------------------------------------------------------

=========================================================
Run record: antenna diodes at the macro pins, release 2.2
=========================================================

.. image:: release_2_2.png

The picture is the final layout of the release run of 2.2 (da17055), in
the outline, pin order and floorplan of release 2.1.

1. Fault
========

The sign-off antenna check and the flow's ``check_antennas`` read an SRAM
input from the macro's abstract. Read in the GDS with the wire and gates
inside the macros, the nets into the macros come out higher.
``scripts/macro_antennas.sh`` runs a copy of the kit's antenna deck, made at
run time, that counts a driver or diode only from the metal that joins it,
and traces each marker inside a macro to the macro input that its gate's net
reaches. Release 2.1's GDS was rebuilt from f00d717 with an empty build
folder (SHA-256 13350df9..., that of release 2.1) and the script ended,
after 414 s of the deck on 4 threads::

   FAILS  ratio  243.2 from Ant.b_Metal3, 10 markers, at (892.4, 314.3) inside u_memory.u_code_bank_1.u_macro, gate on input A_BIST_ADDR[0] (net net10347)
   stands ratio  206.1 from Ant.b_Metal4, 8 markers, at (880.6, 318.7) inside u_memory.u_code_bank_1.u_macro, gate on input A_BIST_ADDR[3] (net net8009)
   stands ratio  201.0 from Ant.b_Metal3, 10 markers, at (977.9, 124.5) inside u_memory.u_pointer_east.u_macro, gate on input A_BIST_DIN[19] (net net7955)
   stands ratio  200.5 from Ant.b_Metal4, 8 markers, at (1061.7, 89.1) inside u_memory.u_pointer_east.u_macro, gate on input A_BIST_ADDR[4] (net net10349)
   stands ratio  200.4 from Ant.b_Metal4, 8 markers, at (749.2, 269.4) cell in clkbuf_balance_129257, nearest input A (net clknet_cross_89242)
   MACRO ANTENNAS FAIL: 5 gates over the kit's limit of 200, 4 of them up to 220, 1 over

This is the script's failing case on a bad input. The kit's own deck, run
unchanged on the same GDS, reports no marker. Four of the five gates lie
behind test port inputs (``A_BIST_*``).

2. Change
=========

The flow gives every signal input of a macro (924 pins) and every cell
input that a macro output drives (192 read data register inputs) an
``sg13g2_antennanp`` whose centre lies within 25 um of the pin
(specification, section 12.2). The diodes go in after the clock tree,
before the first global route. The trials below, each from the same
post-tree database, led to the placement rule of da17055.

- Diodes placed at their pins and left to ``detailed_placement``: the rows
  just outside the macro halos hold the tie cells of the byte masks and
  ``A_DLY`` and the memory port registers, so the legalizer moved diodes up
  to 105 um, and 38 pins had none within 50 um at the end of global route.
  The stage stopped.
- Diodes fixed on the nearest sites, with ``detailed_placement`` moving the
  cells that held them aside (mean 0.3 um, largest 40.7 um): every diode
  lay within 20 um of its pin after global route, but the ECO round resized
  17 read data registers and legalization moved them 25 to 36 um from their
  diodes, and the stage stopped. Each repair round now places a diode for
  every new load of a macro output and for every load moved out of reach,
  after its ``detailed_placement``.
- The same with those late diodes, commit c4e1832: the flow, both sign-off
  runs and the stricter deck passed (section 3), but the clock report
  failed, because the diodes' legalization had moved 130 clock buffers by
  up to 23 um (section 3).
- Commit 6539943: diodes never take the site of a clock buffer or gate, and
  the placements after new diodes hold those cells locked. A register's
  site is taken only where no other site lies within 25 um. On the
  post-tree database no clock cell moves and 200 registers move, 112 of
  them by more than 10 um (325 and 176 before). Its release run stopped at
  the end of global route, where antenna repair's legalization had moved
  ``pointer_east_data[11]_reg`` more than 25 um from its diode.
- Commit da17055: global route places late diodes after antenna repair as
  well, and the flow's check allows 40 um, since antenna repair after
  detailed routing can still move a load.

3. Trial of c4e1832
===================

The trial build of c4e1832's flow in the working tree compares with release
2.1's rebuild as below. Its sign-off runs used 3 jobs each.

===================================== =============== ===============
Figure                                2.1 (f00d717)   trial (c4e1832)
===================================== =============== ===============
diodes at macro pins and loads        0               1,131
diodes from antenna repair            126             135
cells, fill excluded                  37,163          38,289
cell area, fill excluded              588,287 um2     594,162 um2
utilization, routed                   65.4%           65.8%
global route, setup WNS at slow       -1.631 ns       -1.989 ns
detailed route violations             0               0
setup at slow, 137.5 MHz              +0.793 ns       +0.744 ns
setup at slow, 150 MHz                +0.189 ns       +0.140 ns
hold at fast                          +0.052 ns       +0.054 ns
workload power, 137.5 MHz             24.13 mW        24.18 mW
workload power, 150 MHz               26.19 mW        26.25 mW
clk register skew at slow             0.205 ns        0.308 ns
latest SRAM clock from register mean  +0.103 ns       +0.223 ns
stricter antenna deck                 5 gates, 1 over none
===================================== =============== ===============

Both sign-off runs passed (``SIGNOFF PASS sld: 30 passed``, ``SIGNOFF PASS
sld_150: 30 passed``). The worst setup path at both clocks is now an SRAM
read, ``u_pointer_east.u_macro/A_DOUT[20]`` to ``pointer_east_data[20]_reg``,
whose net carries a diode at the register. ``scripts/macro_antennas.sh`` on
the trial's GDS, after 422 s of the deck::

   MACRO ANTENNAS PASS: 0 gates over the kit's limit of 200, 0 of them up to 220, 0 over

The clock report failed::

   CLOCK REPORT FAIL: clk slow register skew 0.308 ns over 0.250 ns; clk slow SRAM clock 0.223 ns behind the register mean, window 0.150 ns

Its latest registers were the code unit's (``current_count_q`` at 1.958 ns
at slow, 2.1's latest was 1.864 ns) and edge bank 1's clock pin arrived at
1.970 ns. The clock tree stage's result was the same as 2.1's, and at
global route 130 of the 1,210 clock buffers and gates stood up to 23 um
from their places in 2.1, moved aside for the diodes.

4. Release run
==============

The release run was ``make signoff`` with ``SIGNOFF_RECORD=1`` on a fresh
clone of da17055 with an empty build folder, in 73 min 2 s (detailed route
983 s, ECO round 1,013 s, closing round 273 s, all beside a copy of the
flow's last stages on the same machine). The copy gave a final GDS and DEF
with the same SHA-256 as the release run's (2a9e69bc... and 23fc0998...).
The run ended::

   SIGNOFF PASS sld: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sld_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   MACRO ANTENNAS PASS: 0 gates over the kit's limit of 200, 0 of them up to 220, 0 over
   SCAN SHIFT PASS: 10 chains, 3737 flops
   CLOCK REPORT FAIL: clk slow register skew 0.250 ns over 0.250 ns
   RING RESET PASS: 10816 cases (sld_period at 7.27 ns: 5384, sld_150 at 6.666 ns: 5432)
   RING RESET PASS: 5384 cases (sld at 7.27 ns: 5384)
   handoff check: 125 passed, 0 failed, 29 of 29 named items judged
   11 passed, 1 failed

Both sign-off runs wrote their figures to ``runs/signoff.csv`` (record not
compared, as ``--record`` does). The floorplan check, the four-state reset
check and the ring decision check passed as well. The table compares the
release with release 2.1.

===================================== =============== ===============
Figure                                2.1 (99b8ae3)   2.2 (da17055)
===================================== =============== ===============
setup at slow, 137.5 MHz              +0.793 ns       +0.779 ns
setup at slow, 150 MHz                +0.189 ns       +0.175 ns
hold at fast                          +0.052 ns       +0.059 ns
workload power, 137.5 MHz             24.13 mW        24.15 mW
workload power, 150 MHz               26.19 mW        26.21 mW
register skew at slow, clk            0.205 ns        0.2504 ns
register skew at fast, clk            0.096 ns        0.116 ns
insertion at slow                     1.864 ns        1.915 ns
SRAM clock from the register mean     -0.008, +0.103  -0.019, +0.112
clock pin slew at typical             93.2 ps         101.7 ps
diodes at macro pins and loads        0               1,121
diodes from antenna repair            126             140
cells, fill excluded                  37,163          38,279
utilization, routed                   65.4%           65.8%
stricter antenna deck                 5 gates, 1 over none
hand-off check                        125 of 125      125 of 125
===================================== =============== ===============

The worst setup path at both clocks is an SRAM read,
``u_pointer_east.u_macro/A_DOUT[20]`` to ``pointer_east_data[20]_reg``,
whose net carries a diode at the register. By path class at 6.666 ns
(``scripts/endpoint_classes.py``) SRAM read data has +0.175 ns (2.1:
+0.223 ns), the code unit +0.220 ns and the add-compare-select +0.253 ns.

The clock report missed its skew limit by 0.4 ps. Its latest registers are
the two spare flip-flops of group ``code_unit_1`` at 1.915 ns, against
1.760 ns in 2.1, and without them the 3,064 other registers span 0.203 ns
(1.665 to 1.868 ns). Their spare gate's clock net ``clknet_cross_19235``
runs from ``clkbuf_cross_19236`` north of the upper macro row down into
the channel and east to a second spare gate. Its extracted capacitance at
slow is 0.273 pF against 0.142 pF in 2.1, and the slew at the gate's clock
pin is 0.276 ns against 0.143 ns. The ECO round buffers register clock pins over 0.15 ns of slew, not the clock
inputs of clock gates, so it left the net as routed. The miss stands in
``signoff/pending`` under ``clock_report``, and ``make signoff`` reports it
as open from the commit that lists it. The route of that net was not
looked at, so why its capacitance doubled is not known.

The sizes and SHA-256 of the release run's views are below. The pin table
and ring map equal release 2.1's.

::

   flow/final.gds            42,694,294  2a9e69bcd80125869ee7aca93734eb58366b8ad1b0686b77d0ac4ade4451158c
   flow/final.def            39,429,103  23fc0998bc9d585879d0d61530697bc5128208a5b00a2174a8d2583a9b692a84
   flow/final.v               6,211,327  698f5ba61d04638f42cebbcc85e2fa351f3452152a73f17fbead0d04d3032764
   handoff/sld.gds           42,694,294  2a9e69bcd80125869ee7aca93734eb58366b8ad1b0686b77d0ac4ade4451158c
   handoff/sld.lef               34,659  395d68f17af5dfdc330f3078a5079eb5a9fb54124c9694c3b6ba73351cfc720d
   handoff/sld.v              4,696,640  32cad4356f04f5da0f885e1ccc29fc8fe485e4e0b22ab3c3cd6f22616d89886e
   handoff/sld_pg.v           8,425,045  6ee8a260021691452174ca8a6243c08706a991e4c5541cd27258fd08ca2fbb82
   handoff/sld_slow.lib         167,150  236124e8a999fb7ae6dbb27c5827bc39a426b739cee493a6644844abf1cf5f7e
   handoff/sld_fast.lib         167,263  931bfcb6c611f524c9ef3f5ee6d6807f0f1f436a11e9b3e41fb9eeb943551b01
   handoff/sld.spef          36,400,067  800f1055b6e13c831520431a2de555f18ecf5ec17dfb9b81375701eddba378de
   handoff/sld_slow.spef     36,391,247  b3cdb3507de9a3bacf13aa8048106ec6a2c797d22a9336a560ce6652185a0b8e
   handoff/sld_fast.spef     36,413,706  0369ed165c7c24581564917cb4da0e075d0130dd7114f4342baa1cdc19177cf2
   handoff/sld_func.sdc           4,059  6fa3c1fee4be9b32e4d90a2e9da1238837a8431509e50a708ed81cb8fbfbc172
   handoff/sld_shift.sdc          3,358  6de3c2dcadf1072ecacbc8fc86352ffdce67bffaa5454190b41c70b550dc2548
   handoff/sld_common.sdc         3,331  672073e339fbdd1a617d6f3edd64357a53848afe6f16d6a8b6876b7b5511e09f
   handoff/sld_pins.csv          15,451  9cf9970c746fc4c121a4d0d63f2f6a1d556651ebd57605ac802c4b4b73571a3e
   handoff/sld_ring_map.csv      30,613  fca6ff2ec35d316795a8654d352852cf40f3ac918bb6a01c00abb1d3738204ce
   handoff/sld_spares.csv        52,237  752590af9d396080e03fb68fb083d64ee08ada77ad6a38b17ff70397ed927188

``make peak_power`` on the copy's final database (the same views as the
release run's) took 1,316 s. The figures are estimates, since the activity
comes from a simulation without cell delays, and are within 0.1 mW of
release 2.1's::

   forward_fast     sld_peak-7.27ns-forward-fast_1p32V_m40C    78.45 mW   59.43 mA per rail at 1.32 V, drop 0.0910% (1.201 mV)
   forward_fast_150 sld_peak-6.666ns-forward-fast_1p32V_m40C   85.42 mW   64.71 mA per rail at 1.32 V, drop 0.0992% (1.310 mV)
   steady_typ_150   sld_peak-6.666ns-steady-typ_1p20V_25C      31.14 mW   25.95 mA per rail at 1.20 V, drop 0.1043% (1.252 mV)


5. CI
=====

``.ci/run`` with an empty HOME on a clean clone of 40ad3a3, which holds the
documents of 2.2 and the flow of da17055, alone on the machine, took 5 min
39 s and ended with ``13 passed, 0 failed``.

6. Not run or not checked
=========================

- The clock report's miss (section 4) was not mended. A mend changes the
  flow before the ECO round, and a new release run did not fit in the time
  left. The route of ``clknet_cross_19235`` was not looked at.
- The release run wrote ``runs/signoff.csv`` with ``--record``, so its
  record check compared nothing. No second run has compared a build with
  the recorded figures.
- The stricter deck is a reading of the kit's antenna rules that the kit's
  own deck does not make. A ratio from 200 to 220 in it is let stand, and
  none occurs in 2.2.
- A diode's distance to its pin is the flow's criterion. Whether the router
  joins it below the metal that carries the long wire is judged only by the
  stricter deck on the final GDS.
- The integration notes give release 2.2's sign-off timing and clock
  arrivals. Their other measured tables (reset recovery, power split, peak
  drop points, hand-off Liberty changes) are release 2.1's.

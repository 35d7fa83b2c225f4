.. ----------------------------------------------------------------------------
.. integration.rst  Integration datasheet of the sld block
.. ----------------------------------------------------------------------------

=================
sld integration
=================

1. Design
=========

sld decodes the coded-stripe pattern of one camera row at a time. It takes two
10-bit pixels per ``clk`` cycle from the camera receiver without a handshake,
finds up to 256 edges in each row of 2,048 pixels, and sends one 40-bit label
per observed stripe to the triangulation block over a valid and ready
handshake. Thresholds, penalties and projected windows are written through a
register ring on ``ring_clk``, which is asynchronous to ``clk``. The block is
a flat IHP SG13G2 layout with six single-port SRAM macros. The depth ASIC
carries two instances, one per camera, whose rings are chained (section 6).

Release 2.3 serves two grades of ``clk`` with one layout: the specification's
137.5 MHz (7.27 ns) and 150 MHz (6.666 ns), which a camera mode of
300 Mpixel/s needs. The layout is built with ``clk`` at 6.666 ns in every
stage of the flow and is signed off twice with the same limits, at
137.5 MHz by ``signoff/sld.toml`` and at 150 MHz by ``signoff/sld_150.toml``
(specification, section 15). Function, ports, throughput in cycles, port
budgets in ns and every hand-off view except the constraints are the same in
both grades. The clock period, the power and the peak current differ, and
the sections below give both.

Behaviour at the ports is defined by the specification and by the interface
document. Release 2.3 (commit 0ad631f) is release 2.2's RTL, constraints
and layout up to detailed routing, with an antenna diode beside every SRAM
input and every load of an SRAM output (specification, section 12.2). Its
ECO round moved the clock input of one late spare clock gate to an earlier
net of the tree, which brought the ``clk`` register skew at slow within
the specification (section 3.2). The candidate database is the final
database of 2.3's release run, ``make signoff`` on a fresh clone of
0ad631f. Every measured figure below comes from that run or from the runs
on its database that are listed below, and each table names the run that
gave its figures.

====================== ===============================================================
Run                    Command on the candidate database
====================== ===============================================================
sign-off at 137.5 MHz  ``signoff run signoff/sld.toml``
sign-off at 150 MHz    ``signoff run signoff/sld_150.toml``
clock report           ``make clock_report`` (``scripts/clock_report.sh``)
scan shift             ``make scan_shift`` (``scripts/scan_shift.sh``)
floorplan check        ``make check_floorplan`` (``scripts/check_floorplan.tcl``)
hand-off build         ``make handoff``
peak run               ``make peak_power``, at 7.27 ns and at 6.666 ns
====================== ===============================================================

Release 2.3 replaces release 2.2 (da17055) in the chip's floorplan with
the same outline, pins, pin order, pin layers, supply pins, ring map, scan
chains and spare places. Its placement is 2.2's up to the ECO round, whose
cells, like those of the closing round and of antenna repair, were placed
again, and its routing is new on every metal and via layer. Its
abstract's empty strip along the east edge is narrower (section 8). Release
2.2 missed the ``clk`` register skew limit at slow by 0.4 ps and is
replaced for that reason. Release 2.2 replaced release 2.1 (99b8ae3) with
the same outline, pins and floorplan and every mask layer new.

Release 2.1 replaces release 2.0 (3cd14b6) in the chip's floorplan. Its
outline, pins, pin order, pin layers, supply pins and ring map are those of
releases 1.0 to 2.0, and every mask layer is new. Its overflow labels are
those of 1.3 (section 10). It differs from 2.0 at the ports in the order of
rows that wait behind a truncated row (specification, section 11.2), and in
the minimum length of ``rst_n`` and the ring's update rule during a core
reset (section 4). Releases 1.0 (7986f0c), 1.1 (bd113ca), 1.2 (9bc6a04) and
1.3 (d0055cf) were built for 137.5 MHz alone. Their figures, and those of
2.0, stand in their runs records.

1.1 Outline and pins
--------------------

The die is a rectangle with the long side north (specification, section
12.1). Signal pins lie on the north and west edges only. The supply pins are
the TopMetal1 straps of the block's grid (section 2). The outline and pin
figures of the candidate database are listed below. They equal release
1.0's, and the hand-off build's pin order file equals release 1.0's line by
line.

================================ ============================== =======================
Quantity                         Value                          Source
================================ ============================== =======================
die                              1,500.00 x 937.44 um           floorplan check
core                             1,479.84 x 914.76 um           sign-off at 137.5 MHz
north edge pins                  65, on Metal4                  floorplan check
west edge pins                   147, on Metal3                 floorplan check
north pin shape                  0.20 um wide, 1.00 um deep     hand-off build
west pin shape                   1.00 um deep, 0.20 um wide     hand-off build
================================ ============================== =======================

The pins are placed in groups, each spread evenly over a span of its edge
(``flow/sld.pins``). North spans are fractions of the edge from the west end,
and west spans from the north end. Buses run from bit 0.

.. list-table::
   :header-rows: 1
   :widths: 8 9 16 67

   * - Edge
     - Layer
     - Span
     - Pins, in order
   * - north
     - Metal4
     - 0.030 to 0.300
     - ``pix_data[0]`` to ``pix_data[19]``, ``pix_line_start``,
       ``pix_frame_start``, ``pix_valid``
   * - north
     - Metal4
     - 0.600 to 0.960
     - ``label_data[0]`` to ``label_data[39]``, ``label_valid``,
       ``label_ready``
   * - west
     - Metal3
     - 0.060 to 0.260
     - ``ring_clk``, ``ring_rst_n``, ``ring_si``, ``ring_shift``,
       ``ring_capture``, ``ring_update``, ``ring_so``, ``test_mode``,
       ``scan_en``, ``scan_in[0]`` to ``scan_in[9]``, ``scan_out[0]`` to
       ``scan_out[9]``
   * - west
     - Metal3
     - 0.300 to 0.330
     - ``clk``, ``rst_n``
   * - west
     - Metal3
     - 0.710 to 0.985
     - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``,
       ``bist_din``, ``bist_sel``, ``bist_dout``

1.2 Pin order file
------------------

``make handoff`` writes the pin order file ``build/handoff/sld_pins.csv`` with
``flow/pin_order.tcl``. The script reads the final routed database and lists
the signal pins in the order of ``flow/sld.pins``, north pins first. The
TopMetal1 supply straps follow, VDD and then VSS, each from the west. The
script stops without writing a table when a pin is missing from either side,
lies on another edge or layer than ``flow/sld.pins`` gives, has more than one
shape, or stands out of order along its edge. The columns are listed below.

=============== ==============================================================
Column          Content
=============== ==============================================================
``order``       position in the file, from 1
``pin``         port name, or ``VDD`` and ``VSS`` once per strap
``use``         ``input`` or ``output``, and ``power`` or ``ground`` for straps
``side``        ``north`` or ``west``, and ``top`` for the straps
``layer``       Metal4, Metal3 or TopMetal1
``width_um``    size of the shape along x
``height_um``   size of the shape along y
``x_um``        centre of the shape, from the south-west corner of the die
``y_um``        centre of the shape, from the south-west corner of the die
=============== ==============================================================

1.3 Layers
----------

Signals are routed on Metal2 to Metal5 inside the block, and Metal1 holds the
cells and the supply followpins. The specification allows signals on Metal1 to
Metal5 (specification, section 12.3). The signal pins are on Metal3 at the
west edge and on Metal4 at the north edge. TopMetal1 carries the supply straps
alone. The block uses no TopMetal2, which is free for the chip's signals and
supply grid over the block. The abstract blocks Metal1 to TopMetal1 (section
8), so the chip crosses the block on TopMetal2 only.

2. Supplies
===========

The block has one supply pair, VDD and VSS. Its pins are the vertical
TopMetal1 straps of the grid, which run the height of the core and alternate
VSS and VDD from the west (``flow/pdn.tcl``). The chip connects them from its
horizontal TopMetal2 straps, with a TopVia2 array wherever a TopMetal2 strap
crosses a TopMetal1 strap of the same net. The straps are 4 um wide to take
those arrays. Each strap must be crossed by the chip's grid, because the
block's drop was computed with each strap fed.

The static drop limit of 3% per rail counts from the chip's supply pads to the
cells and is shared between the two levels (specification, section 12.3). The
block's share runs from its TopMetal1 pins to the cells, and the chip's share
from the pads to those pins. The block's figure is computed with ideal
supplies over the whole length of every TopMetal1 strap, so the drop along a
strap between two TopMetal2 crossings is taken from what the block's share
leaves. The grid and the shares are listed below, with the straps as the
hand-off build's pin order file gives them.

=============================== ================================ ====================
Quantity                        Value                            Source
=============================== ================================ ====================
TopMetal1 strap width           4.00 um                          ``flow/settings.tcl``
strap pitch, each net           75.60 um                         ``flow/settings.tcl``
VSS straps                      20, first centre at x = 28.98 um hand-off build
VDD straps                      19, first centre at x = 66.78 um hand-off build
strap length, VDD               915.2 um                         hand-off build
TopMetal1 strap resistance      5.25 mohm/um                     kit, 0.021 ohm/sq
static drop limit               3% per rail                      specification, 12.3
block share, pins to cells      1% (12 mV) per rail              specification, 12.3
chip share, pads to pins        2% (24 mV) per rail              specification, 12.3
=============================== ================================ ====================

The drop and the currents at each clock are listed below. The drop is that
of the sign-off run at the same clock, on the workload at typical. The
currents are estimates, because the power is computed from the activity of
a simulation without cell delays (section 7).

=============================================== =================== =================== ==============================
Quantity                                        137.5 MHz           150 MHz             Source
=============================================== =================== =================== ==============================
block drop, VDD                                 0.0703% (0.844 mV)  0.0768% (0.921 mV)  sign-off run at that clock
block drop, VSS                                 0.0778% (0.933 mV)  0.0848% (1.017 mV)  sign-off run at that clock
block share left, worst rail                    11.1 mV             11.0 mV             12 mV less the VSS drop
current per rail, workload at typ               20.1 mA (estimate)  21.8 mA (estimate)  power over 1.20 V, section 7
current per rail, forward pass at fast          59.4 mA (estimate)  64.7 mA (estimate)  power over 1.32 V, section 7.1
current per rail, two instances, forward pass   118.8 mA (estimate) 129.4 mA (estimate) twice the row above
mean current per VDD strap, workload            1.06 mA (estimate)  1.15 mA (estimate)  workload current over 19
drop along a VDD strap fed at its two ends only 0.64 mV (estimate)  0.69 mV (estimate)  I R L / 8
=============================================== =================== =================== ==============================

The chip's grid and pads are sized on the peak current of section 7.1 at
150 MHz, not on the workload's. The last row shows that a chip grid which
crosses each strap at least near both of its ends keeps the drop along the
straps well within what the block's share leaves. The estimate spreads the
mean current of a strap evenly along it, and a strap over the clock roots or
the SRAM band can carry more.

3. Clocks and port timing
=========================

3.1 Clocks and corners
----------------------

The two clocks are asynchronous to each other. Inside the block every path
between them ends in a synchronizer or in a register held by the ring
handshake (specification, sections 8.5 and 8.6). Their periods in each
sign-off mode and grade are listed below. Setup uncertainty is 0.22 ns, hold
uncertainty 50 ps, and on-chip variation 5% early and late on cells and
nets, in both grades.

============ ============== ================ ============== ============ =====================================
Clock        Port           ``func``,        ``func``,      ``shift``    Domain
                            137.5 MHz        150 MHz
============ ============== ================ ============== ============ =====================================
``clk``      ``clk``        7.27 ns          6.666 ns       40 ns        datapath, memories, labels, test port
``ring_clk`` ``ring_clk``   50 ns            50 ns          40 ns        control ring
============ ============== ================ ============== ============ =====================================

The ``func`` mode file reads the ``clk`` period from the environment
variable ``SLD_CLK_PERIOD`` and uses 7.27 ns when it is not set. The
constraint files and the sign-off configuration of each grade are listed
below (section 8). The ``shift`` mode files serve both grades.

=============================== =========================================== ===========================================
Use                             137.5 MHz                                   150 MHz
=============================== =========================================== ===========================================
sign-off configuration          ``signoff/sld.toml``                        ``signoff/sld_150.toml``
``func`` mode file              ``sld_func.sdc``, ``SLD_CLK_PERIOD`` unset  ``sld_func.sdc``, ``SLD_CLK_PERIOD=6.666``
stand-alone ``func``, slow      ``sld_func_slow.sdc``                       ``sld_func_150_slow.sdc``
stand-alone ``func``, fast      ``sld_func_fast.sdc``                       ``sld_func_150_fast.sdc``
``shift`` mode                  ``sld_shift.sdc``, ``sld_shift_slow.sdc``,  the same files
                                ``sld_shift_fast.sdc``
=============================== =========================================== ===========================================

The stand-alone files of the two grades count their port delays from the
same reference registers. Compared line by line in the hand-off build, they
differ only in the ``clk`` period and in the three bounds that the mode file
sets to one ``clk`` period: the paths from ``clk`` to ``ring_clk``, from
``ring_clk`` to ``clk``, and from ``rst_n``.

The corners of sign-off and of the hand-off views are listed below
(``flow/settings.tcl``).

=========== ===================== ===================== ==============================
Corner      Cells                 SRAM macros           Use
=========== ===================== ===================== ==============================
slow        1.08 V, 125 C         1.08 V, 125 C         setup and hold, Liberty view
typical     1.20 V, 25 C          1.20 V, 25 C          power, clock pin slew
fast        1.32 V, -40 C         1.32 V, -55 C         hold, Liberty view
=========== ===================== ===================== ==============================

3.2 Insertion delay
-------------------

Two figures describe the clock trees, and they are measured differently.
The sign-off figure (``clock_arrival``) is one value per clock and corner. It
is the mean clock arrival at the block's registers with the driving cell and
derates of the constraints, and it is the reference from which the port
budgets count (section 3.3). The project's clock report
(``scripts/clock_report.sh``) gives the spread at slow and fast. Its earliest
and latest arrivals are taken over the registers and the SRAM clock pins, and
the latest is the insertion delay that the specification holds to 2.00 ns
(specification, section 12.4). Each of its arrivals is the mean of the early
and late derated arrivals at one pin. Both figures count from the clock port
with the ``sg13g2_buf_4`` driver of the constraints. The last column is the
sign-off's worst distance of a port register from the mean. Both grades
have the same trees, and the sign-off at 150 MHz read the same arrivals and
port register distances. The figures of release 2.3's sign-off at
137.5 MHz and of its clock report are listed below in ns.

============ ======== ========= ======== ======== ======== ======== ================ =========
Clock        Corner   Sign-off  Earliest Latest   Register Register SRAM clock from  Port
                      mean                        mean     skew     register mean    registers
                                                                                     from mean
============ ======== ========= ======== ======== ======== ======== ================ =========
``clk``      slow     1.755     1.664    1.881    1.755    0.216    -0.022 to +0.117 0.073
``clk``      typical  1.131                                                          0.048
``clk``      fast     0.783     0.737    0.843    0.783    0.106    -0.014 to +0.046 0.042
``ring_clk`` slow     0.854     0.714    0.881    0.854    0.167                     0.140
``ring_clk`` typical  0.539                                                          0.089
``ring_clk`` fast     0.362     0.302    0.376    0.362    0.074                     0.061
============ ======== ========= ======== ======== ======== ======== ================ =========

The clock report met the specification's targets (specification, section
12.4). Its highest clock pin slew at typical was 98.7 ps, at the clock pin
of the east pointer macro, and the sign-off's slew check over the
registers read 61.1 ps. The tree stage balanced the registers within
0.190 ns at slow on placement parasitics, as in 2.1 and 2.2. The ECO round
added no clock buffer. On the routed parasitics it moved three late tree
buffers, the late clock gate of spare group ``code_unit_1`` and the east
pointer macro's clock pin to earlier nets of the tree.

Release 2.0 had a sign-off mean of 1.723 ns at slow and 0.767 ns at fast
for ``clk``. The 2.1 tree arrives 0.019 ns and 0.006 ns later, that of 2.2
another 0.012 ns and 0.009 ns later, and that of 2.3 another 0.002 ns and
0.001 ns later, and the port budgets, which count from the mean, move by as
much. The Liberty views of each release carry its
own arrivals.

The ``shift`` mode gives the same arrivals. The clock report covers only slow
and fast. The Liberty views carry the clock trees as minimum and maximum
clock-tree-path arcs, without the port driver (section 8).

3.3 Port budgets
----------------

A port budget is the part of the period that the block leaves to the chip
outside the pin. It counts from the rising clock edge as it reaches the
block's registers at their mean arrival, the sign-off mean of section 3.2. An
input's maximum budget is the latest time after that edge at which the chip
may present new data at the pin, and its minimum of 0 means that the data
must not change before that edge. An output's maximum budget is the time
before the next edge that the block leaves for the chip's path from the pin
to its capture register, and its minimum of 0 means that the output does not
change before the edge. A chip register that exchanges data with an instance
therefore has the whole budget when its clock edge arrives together with the
instance's mean arrival. A difference between the two arrivals moves the
setup budget and the hold margin by the same amount. The budgets
hold with a ``sg13g2_buf_4`` driving each input and 20 fF on each output
(interface, section 1).

The budgets of the ``func`` mode (``constraints/sld_func.sdc``) are the same
in ns in both grades, so at 150 MHz the chip keeps the same time outside the
pin in a shorter period. They are listed below in ns, as maximum and
minimum.

================================================================================================ ============ ========== ==========
Ports                                                                                            Clock        Input      Output
================================================================================================ ============ ========== ==========
``pix_data``, ``pix_line_start``, ``pix_frame_start``, ``pix_valid``                             ``clk``      3.3, 0
``label_ready``                                                                                  ``clk``      2.9, 0
``label_data``, ``label_valid``                                                                  ``clk``                 2.9, 0
``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_din``, ``bist_sel`` ``clk``      3.3, 0
``bist_dout``                                                                                    ``clk``                 2.9, 0
``scan_in[7:0]``, ``scan_out[7:0]``                                                              ``clk``      3.3, 0     2.9, 0
``ring_si``, ``ring_shift``, ``ring_capture``, ``ring_update``                                   ``ring_clk`` 25, 0
``ring_so``                                                                                      ``ring_clk``            25, 0
``scan_in[9:8]``, ``scan_out[9:8]``                                                              ``ring_clk`` 25, 0      25, 0
================================================================================================ ============ ========== ==========

In ``func`` the scan ports keep the budgets of their chain's clock, because
the first and last register of each chain is a functional register. In
``shift`` all ports have 16 ns in and out against a 40 ns period
(``constraints/sld_shift.sdc``). ``test_mode`` and ``scan_en`` are static in
each mode. ``rst_n`` and ``ring_rst_n`` have no budget. Inside the block each
is bounded to one period of its clock (6.666 ns for ``rst_n`` at 150 MHz),
and the Liberty views carry setup arcs from each reset against both clocks.
The chip times both as asynchronous resets (section 4).

3.4 Sign-off timing
-------------------

Both sign-off runs of release 2.3 time the same database with the sign-off
command's own extraction at the slow, typical and fast corners. Their
figures in the ``func`` mode are listed below. Both ended in SIGNOFF PASS with 29 checks
passed, the goals of each configuration among them.

==================================== ======================= =======================
Figure                               137.5 MHz               150 MHz
==================================== ======================= =======================
setup slack at slow                  +0.756 ns               +0.152 ns
hold slack at fast                   +0.057 ns               +0.057 ns
hold slack at slow                   +0.184 ns               +0.184 ns
output setup slack at slow           +2.903 ns               +2.299 ns
port skew of ``clk`` at slow         0.073 ns                0.073 ns
clock pin slew at typical, registers 61.1 ps                 61.1 ps
timing exceptions                    11, on 1,348 endpoints  11, on 1,348 endpoints
==================================== ======================= =======================

The worst setup path is the same in both runs, from edge bank 0's read
data register ``edge_bank_0_data[0]_reg`` to the code unit's queue
register ``u_code_unit.queue_q[33]_reg``. Hold does not
depend on the period, so both runs read the same hold slack. The worst hold
path at fast ends at a BIST data input of the west pointer macro, whose check
comes from the kit's fast SRAM view at -55 C, so +0.057 ns is an estimate
for the fast corner's -40 C (section 9).

4. Resets
=========

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its domain (specification, section 3.3). A reset of one
domain leaves the other running. Both clocks must run during a reset, and
``ring_clk`` for six of its periods after each release (specification,
section 3.1). ``test_mode`` at 1 holds both synchronized resets released.
What each reset clears and how long it must be held are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 37 37

   * - Reset
     - Minimum low
     - Clears
     - After the release
   * - ``rst_n``
     - 60 ns in both grades, more than one ``ring_clk`` period
     - Every ``clk`` register: pixel input, edge and code units, bank states,
       back end, label output, settings copies (to the reset values of the
       specification, section 8.3), sticky flags, acknowledge, test port.
     - The block ignores its ``clk`` inputs at the first two rising edges of
       ``clk`` after ``rst_n`` rises, and ``label_valid`` is 0 until then.
       The core decodes with the reset values until it reloads the ring's
       settings at the first frame start. A ``ring_update`` while ``rst_n`` is
       low or at the first two ``ring_clk`` edges after it rises is ignored
       and sets the lost-update flag, except at the ``ring_clk`` edge that
       registers the fall of ``rst_n`` (specification, section 8.5), where
       it is decided as if the core were running.
   * - ``ring_rst_n``
     - 200 ns, four ``ring_clk`` periods
     - Every ``ring_clk`` register: shift and update stages (to the reset
       values), request, lost-update flag, and the core's acknowledge.
     - Ring controls are ignored for the first two rising edges of
       ``ring_clk``. The core takes no copy during the ring reset and keeps its
       settings. It loads the ring's reset values at the first frame start
       after the release, or after a copy that the ring reset aborted has
       passed the back end.

The release of either reset ends in a reload request, so the core reloads
all settings at the first frame start after any reset. An update made before
the core has taken that reload can be refused. After a reset, software
therefore waits one frame before the first update, or reads the lost-update
flag after it (section 6).

Inside the block each synchronizer drives its domain through a buffer tree
of four levels, built after global placement (specification, section 12.5).
The worst recovery slack at slow and removal slack at fast of each tree in
the two sign-off runs are listed below.

=========== ================== ================== ================== ==================
Reset       Recovery, slow,    Removal, fast,     Recovery, slow,    Removal, fast,
            137.5 MHz          137.5 MHz          150 MHz            150 MHz
=========== ================== ================== ================== ==================
core        +4.362 ns          +0.617 ns          +3.758 ns          +0.617 ns
ring        +48.02 ns          +0.502 ns          +48.02 ns          +0.502 ns
=========== ================== ================== ================== ==================

5. Modes and test
=================

5.1 Modes
---------

The two sign-off modes are set by two static pins, as listed below
(specification, section 3.2). ``scan_en`` is also the test enable of all
clock gates.

=========== ============== ============ ================================================
Mode        ``test_mode``  ``scan_en``  Use
=========== ============== ============ ================================================
``func``    0              0            operation, and the test port (section 5.3)
``shift``   1              1            scan shift, both clocks at 25 MHz (40 ns)
=========== ============== ============ ================================================

5.2 Scan chains
---------------

Every flip-flop is on one of ten chains stitched by placement. Chains 0 to 7
hold ``clk`` registers and chains 8 and 9 hold ``ring_clk`` registers, so no
chain crosses a domain and no lockup latch is needed. Chain c runs from
``scan_in[c]`` to ``scan_out[c]`` and moves one position per rising edge of
its clock (interface, section 6). The chain lengths of the candidate
database are listed below, as the scan shift run traced them through the
final netlist. That run shifted every chain without a mismatch or an unknown
value and ended in SCAN SHIFT PASS, and the floorplan check found one clock
domain on each chain. The ``clk`` chains hold the 50 spare flip-flops of
section 8.1 as well. They are 13 or 14 flip-flops longer than in releases
1.2 and 1.3 (370 or 371).

======= ============== ==========
Chain   Clock          Flip-flops
======= ============== ==========
0       ``clk``        383
1       ``clk``        383
2       ``clk``        383
3       ``clk``        384
4       ``clk``        383
5       ``clk``        383
6       ``clk``        383
7       ``clk``        384
8       ``ring_clk``   335
9       ``ring_clk``   336
total                  3,737
======= ============== ==========

The specification allows at most 600 flip-flops per chain.

5.3 Test port
-------------

The west test port reaches the BIST pins of all six macros and works in the
``func`` mode at the ``clk`` budgets of section 3.3 (specification, section
11.3). Its inputs are registered once on ``clk``. An access is presented on
``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr`` and ``bist_din`` for
one rising edge, and ``bist_en`` must be 1 at that edge and at the two edges
before it, or the access is dropped (interface, section 5). For a read sampled
at edge t, ``bist_dout`` holds the word from edge t + 3 until the next test
read returns, which is a latency of three ``clk`` cycles. ``bist_sel`` is
sampled with the read and selects the macro by the indices of the
specification, section 11.1. Rows that overlap a test access are decoded from
whatever the banks hold but still give one end-of-row label each. Rows whose
line start comes at least four cycles after ``bist_en`` falls are decoded
normally.

6. Control ring
===============

6.1 Programming
---------------

The ring follows the capture, shift and update sequence of a boundary-scan
data register (specification, section 8). Its length is L = 330 positions for
the 32 columns of the matcher. The controls are sampled at rising edges of
``ring_clk``, and each is held for the edges of its step. The access sequence
of one instance is given by the interface, section 4.1, and is summarized
below.

======= =========================== ====================================================================================
Step    Control                     Action
======= =========================== ====================================================================================
capture ``ring_capture`` = 1        the shift stages load the update stages and the status flags
shift   ``ring_shift`` = 1, L edges the ring moves one position toward ``ring_so`` and ``ring_si`` enters position L - 1
update  ``ring_update`` = 1         the update stages load the shift stages
======= =========================== ====================================================================================

A write is a capture, L shifts and an update. The value for position p is
sent on ``ring_si`` at shift edge p, counted from 0, so L - 1 - p further
shift edges follow it before the update. A read is a capture followed by L
shifts. After the capture ``ring_so`` shows position 0, and after the k-th
shift edge it shows position k. An update at the edge of the last shift
would take the shift stages as they were before that edge, so the update
follows the last shift.

An accepted update raises a request to the core. The core copies the settings
at a frame start of its camera and then returns the acknowledge (specification,
sections 8.4 and 8.5). A frame start sampled at least five ``clk`` periods
after the ``ring_clk`` edge of the update takes the copy. Until the
acknowledge returns, further updates are refused and set the lost-update flag.
Software therefore waits one frame between updates, or reads the flag back
and repeats the update (interface, section 4.2). An update with the clear
status bit at 1 clears the three status flags when it is accepted and copied
(specification, section 8.4).

6.2 Ring map file
-----------------

``make handoff`` writes the ring map ``build/handoff/sld_ring_map.csv`` with
``scripts/ring_map.py`` from the field table ``flow/sld.ring``. The same table
generates the testbench's ring include, and the target stops when that
include is out of date. The file has one row per ring position. Positions
count from ``ring_so``, and within a field the least significant bit is at the
lowest position (specification, section 8.2). The columns are listed below.

========================== ======================================================
Column                     Content
========================== ======================================================
``position_from_ring_so``  ring position p, 0 to L - 1
``field``                  field name, ``window_j`` for the window of column j
``bit``                    bit of the field at this position
``width``                  width of the field
``reset``                  reset value of the field
``reset_bit``              reset value of this bit
``kind``                   ``status`` (capture only) or ``setting``
``unit``                   unit that uses the field
``takes_effect``           when a new value reaches that unit
========================== ======================================================

6.3 Two instances
-----------------

The rings of the two instances are connected in series (specification,
section 8.1). The connections are listed below.

=============================================================== ======================================
Signal                                                          Connection
=============================================================== ======================================
``ring_si`` of the first instance                               driven by the chip
``ring_so`` of the first instance                               ``ring_si`` of the second instance
``ring_so`` of the second instance                              returns to the chip
``ring_clk``, ``ring_shift``, ``ring_capture``, ``ring_update`` shared by both instances
``ring_rst_n``                                                  normally shared
=============================================================== ======================================

With shared controls both rings capture, shift and update at the same
``ring_clk`` edge, and the chain is 2L = 660 positions long. Chain positions
count from the chain output, at ``ring_so`` of the second instance. Chain
positions 0 to 329 are the second instance's ring positions as in the ring
map, and chain positions 330 to 659 are the first instance's ring positions
plus 330. The positions of the status flags and of the clear status bit in the
chain are listed below.

==================== ================= ================
Field                Second instance   First instance
==================== ================= ================
dropped edges        0                 330
truncated rows       1                 331
lost update          2                 332
clear status         3                 333
settings             4 to 329          334 to 659
==================== ================= ================

A write of both instances is one capture, 660 shifts and one update. The
value for chain position q is sent at shift edge q, counted from 0, so the
second instance's fields are sent first. After a capture, a read returns the
second instance's position 0 first, and the first instance's status flags
come out at chain positions 330 to 332.

Each instance has a separate request and acknowledge with its core, and
copies at a frame start of its camera. An update can therefore be taken by
one instance and refused by the other. After each update, software must
capture and read both lost-update flags (chain positions 2 and 332). A refused
update is repeated by writing the whole chain again after one frame of each
camera, which gives the other instance the same values again.

The link from ``ring_so`` of the first instance to ``ring_si`` of the second
is a register-to-register path on ``ring_clk`` between two blocks, because
``ring_so`` is the shift stage of position 0 and ``ring_si`` enters the shift
stage of position L - 1. Each block leaves 25 ns outside its ring pins
(section 3.3), and the two budgets together take the whole 50 ns period. The
chip must therefore time this link for setup and hold itself, with the
delivered Liberty views and the ``ring_clk`` arrival at each instance.

7. Power
========

Power is measured on the sustained workload of the testbench in the ``func``
mode, with the workload simulated at the ``clk`` period of each grade. Every
figure is an estimate, because it is computed at the typical corner
(1.20 V, 25 C) alone and the activity comes from a simulation without cell
delays, which leaves out glitch power. The figures of the two sign-off runs
are listed below, split once by kind and once by group, with the goal of
each configuration (specification, section 15.1).

=========================== ================ ================ ==========
Quantity                    137.5 MHz        150 MHz          Split
=========================== ================ ================ ==========
total                       24.13 mW         26.20 mW
goal                        at most 26.1 mW  at most 28.5 mW
internal                    18.54 mW         20.12 mW         by kind
switching                   5.58 mW          6.07 mW          by kind
leakage                     0.009 mW         0.009 mW         by kind
clock network               10.75 mW         11.69 mW         by group
sequential                  10.46 mW         11.35 mW         by group
combinational               1.43 mW          1.55 mW          by group
SRAM macros                 1.49 mW          1.61 mW          by group
workload length             252.8 us         233.2 us
workload energy             6,101 nJ         6,110 nJ
=========================== ================ ================ ==========

The workload takes about the same energy at both clocks, so its power grows
with the clock. Release 2.0 drew 1.70 mW more at 137.5 MHz, all of it in
the clock network (runs record of release 2.0).

The power at 137.5 MHz is split by unit below, by ``scripts/power_split.tcl``
on the sign-off run at 137.5 MHz. Clock cells count to the unit of the
registers below them, and other cells to the unit of most of the registers
that they feed.

===================================== ========= ==================
Unit                                  Total     Of it, clock cells
===================================== ========= ==================
edge unit                             8.02 mW   2.53 mW
code unit                             2.31 mW   0.78 mW
memory and banks, macros included     4.35 mW   1.21 mW
column array                          2.39 mW   1.43 mW
broadcast, argmin and traceback       0.30 mW   0.11 mW
back-end control and label output     1.70 mW   0.80 mW
ring and settings                     0.77 mW   0.37 mW
test port                             1.24 mW   0.49 mW
reset synchronizers                   0.04 mW   0.01 mW
clock root and trunk                  3.02 mW   3.02 mW
total                                 24.13 mW  10.75 mW
===================================== ========= ==================

The split's clock cells add up to the sign-off's clock network group.

Since release 1.1 the back end's registers are clocked only in the cycles in
which they can change (specification, section 10.4). The workload's rows
hold few stripes, so the column gates pass 7.3% of the ``clk`` edges (power
split at 137.5 MHz). Rows of 128 stripes back to back draw 28.6 mW on
average at 137.5 MHz, and 63.7 mW during a forward pass (section 7.1).

The current per rail that follows from the total is given in section 2.

7.1 Peak current
----------------

Since release 1.1 the matcher, traceback and back-end registers are clocked
only while they work on a row (specification, section 10.4), so the current
of the block follows the matcher within each row. The busiest input that the
specification allows is a row of 256 edges that form 128 stripes, in every
row time, with frames back to back and ``label_ready`` held at 1. Each such
row is decoded in a forward pass of 128 steps, one per cycle, which lasts
0.93 us at 137.5 MHz and 0.85 us at 150 MHz and comes once per row time of
7.44 us and 6.83 us. Decoupling cannot bridge a pulse of that length, so the
chip's grid and pads must carry the current of a forward pass as a steady
current.

The peak workload testbench (``tests/sld_peak_tb.sv``) streams such rows
from the De Bruijn series, as the workload's rows of 128 stripes are built,
and checks every label against the model. It sets the same-stripe penalty P0
to 0, so that no row saturates and every column computes a new cost at every
step. Its run gives two windows. The first holds the 128 steps of the
forward pass of one row in the steady stream, and the second eight whole
rows. The forward pass is placed from the ports. With ``label_ready`` at 1,
the cost registers take the first step of a row of n stripes 2n + 4 edges
before the edge that loads the row's end-of-row label into the label
register, and the last step n + 5 edges before it. The window runs from
half a period before the first step to half a period after the last, so it
holds exactly n edges. The rule was confirmed on the RTL of release 1.2
against the edges at which the column registers load. On the RTL of 2.0 to
2.3 the bench checks the label burst against it, and the column registers
were not compared again.

The power and drop of each window were taken at the typical and the fast
corner at both clocks on the candidate database of release 2.3 (the peak
run, configuration ``signoff/sld_peak.toml``, with the design file
``design_peak_150.json`` and ``clk_period`` 6.666 at 150 MHz). The bench of
each clock runs at that clock. The fast corner gives the highest power that
the kit's views allow. The SRAM macros have views at 1.08, 1.20 and 1.32 V
only, and the cell libraries at 1.35, 1.50 and 1.65 V lie outside the
block's supply. The slow corner was not run. On the database of release 1.1
the forward pass drew less at slow than at typical, and leakage stayed below
0.05 mW at every corner, so the power follows the supply.

The power of one instance in each window, and the current per rail that
follows from it, are listed below. The current is the power over the
corner's supply. All figures are estimates (see below).

========================================= ========= ======== ======== ======== ======== ====================
Window                                    Clock     Power,   Current, Power,   Current, Length
                                                    typ      typ      fast     fast
========================================= ========= ======== ======== ======== ======== ====================
sign-off workload, whole run              137.5 MHz 24.13 mW 20.1 mA  not run  not run  252.8 us
sign-off workload, whole run              150 MHz   26.20 mW 21.8 mA  not run  not run  233.2 us
steady 128-stripe rows                    137.5 MHz 28.61 mW 23.8 mA  35.06 mW 26.6 mA  8 rows, 59.6 us
steady 128-stripe rows                    150 MHz   31.12 mW 25.9 mA  38.13 mW 28.9 mA  8 rows, 54.6 us
forward pass of a 128-stripe row          137.5 MHz 63.68 mW 53.1 mA  78.42 mW 59.4 mA  128 steps, 0.93 us
forward pass of a 128-stripe row          150 MHz   69.33 mW 57.8 mA  85.39 mW 64.7 mA  128 steps, 0.85 us
========================================= ========= ======== ======== ======== ======== ====================

The chip's grid and pads are sized on the forward pass at the fast corner,
with both instances in a forward pass at once, because nothing keeps the
rows of the two cameras apart. For the two instances that is 170.8 mW and
129.4 mA per rail at 150 MHz, and 156.8 mW and 118.8 mA per rail at
137.5 MHz. The sign-off workload clocks the matcher in 7.3% of its cycles,
and even steady rows of 128 stripes average to less than half of the
forward pass, so neither is a measure of this current. Outside the forward
pass a steady row draws about 24 mW at typical at 137.5 MHz, from the energy
of the row (213 nJ) less that of its forward pass (59 nJ), and about 26 mW
at 150 MHz.

The macros drew 16.8 mW of the forward pass at typical at 137.5 MHz and
18.3 mW at 150 MHz, because both pointer macros are written and a code bank
is read at every step, while the front end writes the next row. The kit's
macro views give one energy for each access (48.4 pJ for a write of a
pointer macro at typical).

The static drop inside the block at the power of the forward pass is listed
below. It is computed with ideal supplies over the whole length of every
TopMetal1 pin (section 2), against the block's share of 12 mV per rail
(specification, section 12.3).

=========================================== ================== ================== ================== ==================
Quantity                                    137.5 MHz, typ     137.5 MHz, fast    150 MHz, typ       150 MHz, fast
=========================================== ================== ================== ================== ==================
block drop, VDD                             0.0747% (0.896 mV) 0.0769% (1.015 mV) 0.0814% (0.977 mV) 0.0839% (1.107 mV)
block drop, VSS                             0.0793% (0.952 mV) 0.0774% (1.022 mV) 0.0865% (1.038 mV) 0.0845% (1.115 mV)
mean current per VDD strap (estimate)       2.79 mA            3.13 mA            3.04 mA            3.40 mA
drop along a strap fed at both ends (est.)  1.68 mV            1.88 mV            1.83 mV            2.04 mV
=========================================== ================== ================== ================== ==================

The strap figures follow section 2, the current per rail over 19 straps and
I R L / 8. In the forward pass the worst point of VDD is a buffer by the
west edge (``place7821``, ``sg13g2_buf_2``, at 28, 257 um; at 150 MHz and
fast the test port register ``u_test_port.memory_enable_q[1]_reg`` beside
it, at 20, 257 um), and that of VSS a buffer of the ``clk`` tree
(``clkbuf_cross_19236`` at 1051, 419 um). The worst drop stays below 1.2 mV
in every window, well within the 12 mV share, so a chip grid that crosses each
strap near both of its ends keeps the block within its share at the peak as
well.

Every figure is an estimate. The activity comes from a simulation without
cell delays, which leaves out glitch power, and the power of the SRAM
macros rests on the kit's abstract macro views. The fast SRAM view is
characterized at -55 C while the fast cells are at -40 C (section 9).

8. Hand-off views
=================

``make handoff`` builds the views under ``build/handoff/`` from the final
routed database, and ``make signoff`` builds them together with the GDS. The
Liberty views are written in one session per corner, with only that corner's
libraries and parasitics loaded. The views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 17 12 37 34

   * - View
     - Built by
     - Contents
     - Left out
   * - ``sld.lef``
     - ``make handoff``
     - Abstract of the outline, the signal pins and the TopMetal1 supply
       straps. Every layer that the block uses, Metal1 to TopMetal1, is
       blocked over the block except empty strips of 10.71 um along the south
       edge and 0.815 um along the east edge. The east strip ends at the
       signal wires that the router runs east of edge bank 1, outside the
       core, and it changes with each layout: 4.655 um in release 2.0,
       3.695 um in 2.1 and 1.775 um in 2.2. Chip wiring placed in an earlier
       release's strip must be checked against the new abstract.
     - TopMetal2, which is free for the chip. The cells.
   * - ``sld_slow.lib``, ``sld_fast.lib``
     - ``make handoff``
     - Timing model of one corner each, on that corner's routed parasitics.
       Clock-tree-path arcs of both clocks, setup and hold arcs of the
       inputs, clock-to-output arcs of the outputs. The input setup and hold
       values carry the block's own derates of
       ``constraints/sld_common.sdc``, which ``flow/handoff.tcl`` adds to
       the timing model, because the chip's derates never reach them. The
       views hold no clock period and serve both grades.
     - The port drivers, so that the chip's timer adds its own. The typical
       corner.
   * - ``sld.v``
     - ``make handoff``
     - Netlist without supplies, for simulation and timing.
     - The fill cells.
   * - ``sld_pg.v``
     - ``make handoff``
     - Netlist with VDD and VSS and all cells including fill, for LVS.
     -
   * - ``sld_slow.spef``, ``sld_fast.spef``, ``sld.spef``
     - ``make handoff``
     - Parasitics of the flow's extraction with the kit's nominal rules,
       with the capacitances scaled by 1.12 at slow and 0.88 at fast.
       ``sld.spef`` is the nominal one.
     - Sign-off extracts again and does not use these files.
   * - ``sld.gds``
     - ``make gds``, copied by ``make handoff``
     - Layout of the routed block with the kit's cell and SRAM layouts.
     - Metal fill and density (section 9).
   * - ``sld_func.sdc``, ``sld_shift.sdc``, ``sld_common.sdc``
     - ``make handoff``
     - The block's constraints as signed off. ``sld_func.sdc`` takes the
       ``clk`` period from ``SLD_CLK_PERIOD`` (section 3.1). The mode files
       read ``constraints/sld_common.sdc`` and the sign-off command's port
       reference, so they are read from a folder whose ``constraints/``
       holds the three files.
     - Chip constraints.
   * - ``sld_func_slow.sdc``, ``sld_func_fast.sdc``, ``sld_shift_slow.sdc``,
       ``sld_shift_fast.sdc``
     - ``make handoff``
     - Stand-alone constraints of one mode and corner each, written by
       ``flow/handoff_sdc.tcl`` with ``write_sdc`` from the routed database
       and that corner's parasitics. They read no other file. The port delays
       count from the reference registers chosen at that corner, so each file
       serves only its corner, with ``sld.v`` and that corner's SPEF.
     - The reasons for the exceptions, which stand in the mode files. Chip
       constraints.
   * - ``sld_func_150_slow.sdc``, ``sld_func_150_fast.sdc``
     - ``make handoff``
     - The same for the ``func`` mode at 150 MHz, written with
       ``SLD_CLK_PERIOD`` at 6.666 (section 3.1).
     - As above.
   * - ``sld_pins.csv``
     - ``make handoff``
     - Pin order with the position and size of each pin and strap
       (section 1.2).
     -
   * - ``sld_ring_map.csv``
     - ``make handoff``
     - Ring map, one row per position (section 6.2).
     -
   * - ``sld_spares.csv``
     - ``make handoff``
     - Spare cells and their tie cells with their places (section 8.1).
     -

The project reads the views back with ``scripts/handoff_check.sh``, which
``make signoff`` runs after the sign-off command and ``make handoff_check``
runs alone. It fails when a view is missing or empty. It reads the abstract
and checks the outline, each signal pin's edge, layer, span and order against
``flow/sld.pins``, that no pin lies outside that file besides VDD and VSS,
that the supplies are on TopMetal1 alone, and that no pin or obstruction is on
TopMetal2. For each corner it places the Liberty view in a wrapper and times
it against the flat routed block with the same corner's parasitics, both
under the delivered ``sld_func.sdc``. It then compares input setup and hold
and clock-to-output times of each port, allowing 0.10 ns between the two.
The resets are bounded by path delays and are not compared. Each of the four
stand-alone constraint files is then read back in a session of its own with
``sld.v``, the kit's libraries and the SPEF of its corner. The check fails on
any warning while a file is read, on a register without a clock, and on a port
without a delay or an endpoint left unconstrained. The two files of 150 MHz
are not read back (section 9).

In the hand-off build of the candidate database, ``flow/handoff.tcl`` moved
428 setup and hold values in each Liberty view, by at most +0.271 ns at slow
and +0.106 ns at fast. The check also holds the pin table to release 1.0's,
line by line, so that 2.3 drops into the chip's floorplan in place of 1.0 to
2.2. On the candidate's build it passed all 125 items.

The GDS is written without timestamps and each SPEF with a fixed
``*DATE`` line, so two builds of one commit give views with the same
SHA-256. The size and SHA-256 of each view of release 2.3 are given in the
runs record of release 2.3.

8.1 Spare cells
---------------

The block carries 25 groups of spare cells for a fix in the metal layers
alone (specification, section 12.6). Each group holds four NAND2, four
NOR2, two AOI21, two OAI21, four inverters, three buffers, one 2:1
multiplexer, two scan flip-flops with reset and one clock gate with test
enable, 23 cells in all, beside five tie-low cells and one tie-high cell.
The inputs of the spare logic are tied low, and the spare logic and its tie
cells carry dont_touch. The spare flip-flops are on the ``clk`` scan chains
and shift with them. They are clocked through their group's gate. The
gate's SCE is on ``scan_en`` and its GATE is the Q of the group's first spare
flip-flop, whose D is tied low, so the gate passes at most one edge after
power-up and then stays closed in ``func``. A timer therefore sees the spare
flip-flops clocked in both modes and times the chain pins that follow them.
No spare is used in 2.3. The groups lie among the registers of their region,
and the spare list gives their places. They are listed by region below, as
the spare list of the hand-off build counts them.

============== ====== =========== =========
Region         Groups Spare cells Tie cells
============== ====== =========== =========
edge unit      6      138         36
code unit      2      46          12
column array   8      184         48
back end       5      115         30
channel        4      92          24
total          25     575         150
============== ====== =========== =========

A fix connects the inputs of the spares that it uses in place of their tie
connections. A fix that uses a spare flip-flop also connects its RESET_B to
the synchronized reset of its domain and its group's GATE to its own enable,
and the flip-flop stays on its chain.

``make handoff`` writes the spare list ``build/handoff/sld_spares.csv`` with
``flow/spare_list.tcl`` from the final routed database. It has one row per
spare cell and tie cell, 725 rows, by region and group. The script first
runs the flow's spare check and writes no table when a spare is missing, has
another cell, or has an input off its tie cell, chain or gate. The columns
are listed below.

=============== ==============================================================
Column          Content
=============== ==============================================================
``name``        instance name, ``spare_REGION_N_KIND_I`` (``spare_channel_3_mux2_0``)
``master``      kit cell, ``sg13g2_tielo`` and ``sg13g2_tiehi`` for the tie cells
``x_um``        lower left corner of the placed cell, from the south-west corner of the die
``y_um``        lower left corner of the placed cell, from the south-west corner of the die
``orientation`` placement orientation, ``R0`` or ``MX``
``region``      ``edge_unit``, ``code_unit``, ``column_array``, ``back_end`` or ``channel``
``group``       group within its region, from 0
=============== ==============================================================

9. Not checked at block level
=============================

The items below were not checked at block level, or were checked only in part.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - What was left out
   * - Density and metal fill
     - The DRC deck was run without density rules, and the GDS holds no metal
       fill. Fill and density over the block are left to the chip.
   * - Inside of the SRAM macros
     - The three macro types are black boxes in DRC and LVS. Their layout is
       the kit's.
   * - Antennas into the SRAM macros
     - The sign-off antenna check reads the macros as abstracts. The nets
       into and out of the macros are checked on the GDS, with the wire and
       gates inside the macros, by a stricter copy of the kit's antenna deck
       (``scripts/macro_antennas.sh``), which counts a driver or diode only
       from the metal that joins it.
   * - Temperature of the fast SRAM view
     - The kit's fast SRAM views are characterized at -55 C, while the fast
       cells are at -40 C (``sg13g2_stdcell_fast_1p32V_m40C.lib`` against
       ``*_fast_1p32V_m55C.lib``), and the kit has no SRAM view at -40 C. Fast
       hold at sign-off and ``sld_fast.lib`` mix the two.
   * - Static drop
     - Computed with ideal supplies over the whole length of every TopMetal1
       pin. The chip's grid and the drop along the straps are the chip's
       (section 2).
   * - Scan
     - The scan shift simulation of the final netlist runs without cell or
       wire delays. Shift timing rests on the sign-off ``shift`` mode. No
       capture mode (``test_mode`` 1, ``scan_en`` 0) is timed, and
       equivalence was proved with ``scan_en`` and ``test_mode`` at 0 only.
   * - Tie near saturation
     - Since release 2.0 the mismatch cost is added to each candidate before
       the compare, as unsaturated sums, which keeps the ties of the
       specification (specification, section 9.3). A pointer near
       saturation cannot be seen at the ports, because such a cell leads
       only to saturated rows, which follow no pointers (design review, R8).
       Labels are checked near saturation, and the pointer itself is not.
   * - Power
     - An estimate from zero-delay activity, at the typical corner for the
       workload and at the typical and fast corners for the peak, at both
       clocks (section 7). The slow corner was not run.
   * - Constraints of 150 MHz
     - The hand-off check reads back the four stand-alone constraint files
       of 137.5 MHz alone. The two files of 150 MHz were compared with those
       of 137.5 MHz line by line (section 3.1) and not read back in a
       session of their own.
   * - Ring link between the instances
     - Timed at the chip (section 6.3).
   * - Liberty views inside the chip
     - The views are compared with flat timing of the block alone (section 8).
       Their timing inside the chip is the chip's.

10. Release 1.3
===============

Release 1.3 (d0055cf) changed 1.2's layout in Metal1 to Metal3 alone, so
that an overflow label, sent for a truncated row from the overflow count
with row number 2,047, carries confidence 15 (specification, sections 10.1,
10.3 and 14). Releases 2.0 to 2.3 hold that change in their RTL and in
their own layouts, with no spare cell used for it, so their overflow labels
are those of 1.3. A listed truncated row numbered 2,047 keeps confidence 0,
and a decoded label carries at most 12. Releases 1.0 to 1.2 send the overflow label with
confidence 0, so a triangulation block that serves them as well can treat
confidence 15 as a mark on top of their meaning. The masks, spare use and
figures of release 1.3 are in the runs record of release 1.3.

.. ----------------------------------------------------------------------------
.. placement_c32.rst  First placement of the full-size design
.. ----------------------------------------------------------------------------

=======================================
Run record: placement at 32 columns
=======================================

1. Run
======

The RTL of commit 43d20a4 (32 columns) went through synthesis, floorplan, scan
replacement, power grid, global placement, scan stitching, timing-driven
repair and detailed placement with the flow of that commit, on 4 threads. The
report stage then timed the placed design at both corners with ideal clocks and
ran one global route for the congestion map.

.. image:: placement_c32.png

2. Report lines
===============

::

   synth: 36384 cells, 28878 without buffers, 3582 flops
   floorplan: cells 405885 um2, macros 296931 um2, die 1500.00 x 937.44 um, core 1479.84 x 914.76 um, utilization 51.9%
   scan_replace: 3582 scan flops, 0 plain flops left
   after repair_timing: slow setup WNS   -0.300 ns  TNS    -18.383 ns  hold WNS   -0.657 ns
   detailed placement: slow setup WNS   -0.345 ns  TNS    -28.721 ns  hold WNS   -0.672 ns
   detailed placement: fast setup WNS    0.000 ns  TNS      0.000 ns  hold WNS   -0.277 ns
   placed: die 1500.00 x 937.44 um, cells 499711 um2, macros 296931 um2, utilization 58.8%

Ten chains were stitched by placement: eight on ``clk`` of 363 or 364
flip-flops and two on ``ring_clk`` of 335 and 336.

3. Timing
=========

The worst setup paths run from a column's penalty copy through the four-way
add-compare-select into the neighbouring columns' cost registers
(``u_back_end.costs[127]_reg``, slack -0.345 ns). They lie within 5% of the
period (-0.36 ns), which the trial netlist had to reach before the clock tree.
Hold figures are with ideal clocks and before hold repair, so they say nothing
yet about the fast corner after the tree. The C = 40 run of the same flow on
commit e56674f ended at -0.730 ns, so the smaller array also eased the ACS
paths, which span fewer columns.

4. Congestion
=============

The global route of the placed design reported these layer totals.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2         1141171         51820            4.54%             1 /  6 / 1266
   Metal3         3316509        100220            3.02%             4 /  1 / 465
   Metal4         1275039         43354            3.40%             1 /  4 / 2857
   Metal5          277846         67552           24.31%             3 /  1 / 42
   Total          6010565        262946            4.37%             9 / 12 / 4630

Average use is low, so the 4,630 overflows are local. Of the 2,159 congested
tiles in the report, 2,155 lie between y = 250 um and y = 400 um, which is the
top of the channel and the upper macro row with its gaps, where Metal1 to
Metal4 are blocked. This is the risk that the plan named for the SRAM strips. The map below
counts the congested tiles of the report in cells of 100 um by 104 um, north
at the top.

::

   y (um)  tiles with overflow in each 100 um column, west to east
    833       0    0    0    0    0    0    0    0    0    0    0    0    0    0    0
    729       0    0    0    0    0    0    0    0    0    0    0    0    0    0    0
    624       0    0    0    0    0    0    0    0    0    0    0    0    0    0    0
    520       0    0    0    0    0    0    0    0    0    0    0    0    0    0    0
    416       0    0    0    0    0    0    0    0    0    0    0    0    0    0    0
    312     154   68   92  102  115   56  133   96  108   92   84  156   61   55   92
    208      62   25   41   46   57   38   58   48   46   52   54   62   26   27   50
    104       0    0    0    0    3    0    0    0    0    0    0    0    0    0    0
      0       0    0    0    0    0    0    0    0    0    0    0    0    0    0    0
   total 2159

The upper macro row spans y = 283 um to 402 um and the channel lies below it.
A rerun of ``make report`` from a clean clone of commit da01e76 gave the same
slack, area and overflow figures to the last digit. The
channel height and the gaps in the upper row are the first things to change
before detailed routing is started.

5. Not checked
==============

No clock tree, routing, extraction or sign-off timing was run on this
placement. The hold slack at the fast corner, the congestion after the tree
and the IR drop are still open.

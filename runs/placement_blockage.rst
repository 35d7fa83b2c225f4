.. ----------------------------------------------------------------------------
.. placement_blockage.rst  Placement with the south band held to 40%
.. ----------------------------------------------------------------------------

==================================================
Run record: south band blockage and full repair
==================================================

1. Cause
========

In the first placement at 32 columns (runs record of that placement) the
placer spread cells evenly over the core, which put about a third of the logic
south of the upper macro row. 470 nets then crossed a row that carries
vertical routing only in its three gaps, and global route overflowed 4,630
times between y = 208 and 416 um. The setup misses of -0.345 ns came from a
repair limited to five passes.

2. Fix
======

Global placement now runs with a partial blockage of 40% over the whole band
south of the upper macro row, which is removed again after global placement
because the detailed placer takes partial blockages as hard. The narrow
strips beside the macros and the gaps of the upper row are hard-blocked with
their rows cut, since the grid cannot feed them and the gaps are kept for
routing. Timing repair at detailed placement runs to completion.

3. Results
==========

The run used the flow of the commit that adds this record, on 4 threads.

::

   detailed placement: slow setup WNS   -0.062 ns  TNS     -0.472 ns  hold WNS   -0.623 ns
   detailed placement: fast setup WNS    0.000 ns  TNS      0.000 ns  hold WNS   -0.257 ns
   placed: die 1500.00 x 937.44 um, cells 492167 um2, macros 296931 um2, utilization 58.3%
   Metal2         1141171         50211            4.40%             0 /  3 / 180
   Metal3         3316509         99376            3.00%             3 /  1 / 139
   Metal4         1275039         31965            2.51%             0 /  3 / 530
   Metal5          277846         54501           19.62%             2 /  0 /  9
   post cts: slow setup WNS   -0.026 ns  TNS     -0.039 ns  hold WNS    0.000 ns
   post cts: fast setup WNS    0.000 ns  TNS      0.000 ns  hold WNS    0.000 ns

The table compares the two placements.

=============================== ============== ==============
Figure                          First          This run
=============================== ============== ==============
setup WNS, slow, placed         -0.345 ns      -0.062 ns
setup TNS, slow, placed         -28.7 ns       -0.47 ns
global route overflow           4,630          858
nets across the upper row       470            265
utilization, placed             58.8%          58.3%
=============================== ============== ==============

.. image:: placement_blockage.png

After the clock tree, whose macro clock pins hang on leaf nets of the register
tree 83 to 162 um away, setup misses by 0.026 ns and hold is clean at both
corners with placement parasitics. A clean clone of the same flow reproduced
the global placement and scan stitching of CI (slow setup -0.319 ns at global
placement) and ended in "5 passed, 0 failed".

4. Not checked
==============

The remaining 858 overflows lie mostly on Metal4 over the macro pin rows and
were not judged at a detailed route. Clock latency is about 2.2 ns, and the
skew at the port registers against the sign-off limit was not measured. The
post-tree figures rest on placement parasitics, not extraction.

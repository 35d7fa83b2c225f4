.. ----------------------------------------------------------------------------
.. global_route_c32.rst  First global routes of the clock-tree database
.. ----------------------------------------------------------------------------

======================================================
Run record: first global routes at 32 columns
======================================================

1. Cause
========

The first global route of the post-tree database (flow of dd811c9, 4
threads) stopped with 1,060 overflows after 26 of 100 congestion iterations.
The overflow lay over the upper macro row, mostly in the vertical direction.

::

   Metal2         1141171         51900            4.55%             0 /  4 / 203
   Metal3         3316509        104535            3.15%             4 /  1 / 155
   Metal4         1275039         35898            2.82%             0 /  4 / 688
   Metal5          277846         62652           22.55%             2 /  0 / 14
   [ERROR GRT-0116] Global routing finished with congestion.

Two causes were read from the congestion report and the database.

* The test port pins were spread over the west edge from 487 um down to
  28 um, so about half of them entered beside or above the west edge bank,
  which is flush with the core edge and blocks Metal2 to Metal4. The test port
  registers sit in the channel, so about 120 BIST nets crossed the macro.
* Every remaining overflow at the gaps had a vertical capacity of 2 at the
  gap entrance. The region adjustment that the flow set over the three gaps
  raised the reported resources of Metal2 to Metal4 about twelvefold, which
  shows that the layer adjustments were dropped everywhere else, and it left
  two vertical tracks at each gap entrance.

2. Fix
======

The test port pins now lie on the west edge beside the channel, from 272 um
down to 14 um. With that alone the overflow fell to 294. The region
adjustment was then removed. A global route of the same database with the
layer adjustments alone (0.65, 0.50, 0.15 and 0.15 on Metal2 to Metal5) had
no overflow, against 196 with the region adjustment at 0.10 and 3,246 at 0.90.

=============================== ============ ============ ============
Figure                          First        Pins moved   No region
=============================== ============ ============ ============
overflow, total                 1,060        294          0
overflow, Metal4                688          133          0
Metal2 resource                 1,141,171    1,141,171    93,323
Metal2 usage                    4.55%        4.60%        58.45%
=============================== ============ ============ ============

3. Not checked
==============

The comparison of the three adjustments used a first global route of 30
congestion iterations without the repair that the stage runs afterwards.

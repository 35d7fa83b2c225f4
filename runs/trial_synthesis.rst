.. ----------------------------------------------------------------------------
.. trial_synthesis.rst  First synthesis and the column count
.. ----------------------------------------------------------------------------

==========================================
Run record: trial synthesis, column count
==========================================

1. Purpose
==========

The first synthesis of the whole RTL sets the matcher's column count C, which
the plan allows from 32 to 48 and which the back end needs as a multiple of 8.
The count chosen is the one nearest the planned 31,000 cells.

2. Runs
=======

Both runs used the flow's synthesis script (``flow/synth.tcl``) on commit
e56674f, the slow library and the delay-oriented ABC script, with C set by a
top-level parameter override in the synthesis read alone. The table gives the
cell counts that Yosys printed.

====== ============ ================= ======== ============ ===================
C      Cells        Without buffers   Flops    Clock gates  Cell area (um2)
====== ============ ================= ======== ============ ===================
40     43,285       34,386            3,998    95           569,894
32     36,384       28,878            3,582    78           491,243
====== ============ ================= ======== ============ ===================

The report lines of the C = 32 run were:

::

   synth: 36384 cells, 28878 without buffers, 3582 flops
   Chip area for module '\sld': 491243.356800
     of which used for sequential elements: 175477.881600 (35.72%)

3. Decision
===========

Without buffers, C = 40 lies 3,386 cells over the plan and C = 32 lies 2,122
under it. With buffers both lie over it, and C = 32 by less. C = 48 would
lie further still. The column count is set to 32 in the RTL and in the model.
A matcher column costs about 690 cells with its buffers, so each group of
eight columns moves the count by about 5,500 cells.

4. Not checked
==============

Timing was not read in these runs. Cell counts after scan replacement and
placement repair are in the placement records.

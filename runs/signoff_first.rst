.. ----------------------------------------------------------------------------
.. signoff_first.rst  First whole sign-off run on a routed database
.. ----------------------------------------------------------------------------

==================================================
Run record: first routed database and sign-off run
==================================================

1. Run
======

The flow of dd811c9, with the test pins beside the channel and without the
gap region adjustment (runs record of the first global routes), was taken
from synthesis to GDS on 4 threads (8 for detailed routing), and
``signoff run signoff/sld.toml`` was run whole on the result. Global route
had no overflow, detailed routing ended with 0 violations and 0 antenna
faults, and the flow's own extraction gave a slow setup slack of -0.462 ns.

::

   global route final: slow setup WNS   -0.460 ns  TNS    -23.795 ns  hold WNS    0.000 ns
   [INFO DRT-0199]   Number of violations = 0.
   final: slow setup WNS   -0.462 ns  TNS     -2.640 ns  hold WNS    0.000 ns
   final: cells 556774 um2, macros 296931 um2, utilization 63.1%
   gds: build/flow/final.gds written, 310 cells, 67 via cells, 0 errors

.. image:: route_first.png

2. Sign-off result
==================

The verdict was SIGNOFF FAIL only because fourteen checks with a pending row
now passed (lock, design, size, bench, coverage, mutants, structure,
crossings, equiv, rtl, gatesim, placement, macros, grid, antenna, power, ir,
lvs, corners, parasitics, sdc, constrained, exceptions and goals all passed).
The checks that failed on their own were these.

=============== =================================================================
Check           Result
=============== =================================================================
slack           setup -0.979 ns at slow, 22 of 7,691 endpoints, one net of
                about 1 mm from ``_35096_`` to ``trace_last_pipe[1]``
electrical      15 slew and 4 capacitance misses, the same net and the data
                pins of the east edge bank
clocks          clock pin slew 239 ps at typical on 14 pins (limit 150 ps)
routing, drc    29,179 Metal2, 4,065 Metal3 and 1,628 Metal4 minimum-area
                faults, and one Metal2 spacing fault
record          no row in the run table yet
=============== =================================================================

Figures of the run: power 43.73 mW on the workload, static drop 0.12%,
port skew 0.125 ns (limit 0.5), clock latency 2.03 ns, wire length 1.81 m.

3. Diagnosis and fixes
======================

The minimum-area faults came from the final stage, which extracted
parasitics in the session that wrote the database, and extraction drops the
router's patches. Extraction now runs in a session of its own that writes only
the SPEF.

The long net and the east edge bank's data pins had not been repaired because
no stage repaired timing on the routed wires. An ECO stage now repairs design
rules, setup and hold on the routed database with the extracted parasitics,
moves only new and resized cells, and routes again only their nets. Its first
version reached -0.123 ns at sign-off's slow corner (from -0.979 ns), with a
clean route and clean antennas, but left the slew and capacitance misses,
because the nets that it changed were timed with a wire load model (EST-0027).
Placement estimates are now set before the SPEF is read.

The clock slew misses lie on a mid-level net of the ``clk`` tree that
crosses the east edge bank through a gap, which the tree builder's placement
estimate does not see (section 5).

4. Not checked
==============

The flow's own figures rest on one extraction at the nominal rules, read into
both corners. The ECO's figures are from a run with ``--only
slack,electrical,clocks,routing,antenna``.

5. Clock slew experiment
========================

Buffering every clock wire longer than 150 um after the macro clock pins were
hung (``repair_clock_nets -max_wire_length 150``) removed the long wire but
unbalanced the tree: at slow, ``clk`` skew rose from 0.344 to 1.342 ns and
insertion from 2.31 to 4.15 ns, with placement estimates. It was not kept, and
the clock slew misses stay open.

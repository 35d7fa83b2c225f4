.. ----------------------------------------------------------------------------
.. interface.rst  Behaviour at the ports and registers of sld
.. ----------------------------------------------------------------------------

======================
sld interface
======================

1. Port timing
==============

Every input is sampled at the rising edge of its own clock, and every output
changes only after a rising edge of its own clock. The budgets outside the
block, counted from the mean clock arrival at the block's registers, are given
below.

================================= ============ ====== ====== =========
Ports                             Clock        Input  Output Mode
================================= ============ ====== ====== =========
``pix_*``                         ``clk``      3.3 ns        ``func``
``label_data``, ``label_valid``   ``clk``             2.9 ns ``func``
``label_ready``                   ``clk``      2.9 ns        ``func``
``ring_si``, ``ring_shift``,      ``ring_clk`` 25 ns         ``func``
``ring_capture``, ``ring_update``
``ring_so``                       ``ring_clk``        25 ns  ``func``
``bist_*``                        ``clk``      3.3 ns 2.9 ns ``func``
``scan_in``, ``scan_out``         both         16 ns  16 ns  ``shift``
================================= ============ ====== ====== =========

``rst_n`` and ``ring_rst_n`` are asynchronous. ``test_mode`` and ``scan_en``
are static in each mode. Every input is driven by the equivalent of a
``sg13g2_buf_4`` and every output drives 20 fF.

2. Pixel input
==============

The pixel input follows section 5 of the specification. It has no handshake,
and the block takes every beat. A beat sampled while the core reset or its
synchronizer holds the core in reset is ignored, so the first beat that counts
is sampled at the third rising edge of ``clk`` after ``rst_n`` rises. A line
start in an ignored beat starts no row, and the block waits for the next line
start.

3. Label output
===============

A label is transferred at every rising edge of ``clk`` at which
``label_valid`` is 1. The consumer takes every such beat. The cycle-by-cycle
behaviour after ``label_ready`` falls is shown below, with ``label_ready``
first sampled 0 at edge k.

============== ================= ===============================================
Edge           ``label_ready``   ``label_valid`` after the edge
============== ================= ===============================================
k - 1          1                 may be 1
k              0                 may be 1 (a beat decided before the stall is seen)
k + 1          0                 0
k + n          1                 0
k + n + 1      1                 may be 1
============== ================= ===============================================

At most two beats follow the fall of ``label_ready``. ``label_valid`` is 0
throughout a core reset and at the first two edges after it. Labels follow
section 10 of the specification in content and order.

4. Control ring
===============

4.1 Access sequence
-------------------

A write of the settings is a capture, L shifts and an update, with the
controls held for one rising edge of ``ring_clk`` each.

1. ``ring_capture`` = 1 for one edge loads the shift stages with the update
   stages and the status flags.
2. ``ring_shift`` = 1 for L edges moves the ring toward ``ring_so``. At each
   shift ``ring_so`` shows the next position, and ``ring_si`` enters position
   L - 1. The value for position p is sent at shift edge p, counted from 0, so
   the first field in the ring map is sent first.
3. ``ring_update`` = 1 for one edge copies the shift stages into the update
   stages.

A read is a capture followed by L shifts, with ``ring_so`` giving position 0
after the capture and position k after k shift edges. The ring map and
the reset values are in section 8 of the specification. In a chain of two
instances the ring of the second one is shifted first out of ``ring_so``, and a
write shifts 2L positions.

4.2 Settings and status
-----------------------

An accepted update raises a request. The core copies the settings at a frame
start and returns the acknowledge after its last stage has copied (section 8.4
of the specification). Until then further updates are ignored and set the
lost-update flag, so software waits one frame between updates, or reads the
flag back and repeats the update.

5. Test port
============

The test port follows section 11.3 of the specification. A test access is
presented on ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr`` and
``bist_din`` for one rising edge of ``clk``. ``bist_en`` must be 1 at that edge
and at the two edges before it, or the access is dropped. Read
data for a read sampled at edge t is on ``bist_dout`` after edge t + 3, with
``bist_sel`` sampled at edge t, and stays there until the next test read
returns. Bits above the width of the selected macro read 0, and a macro
narrower than 48 bits takes the low bits of ``bist_din``. A read whose
``bist_sel`` names a macro that ``bist_men`` does not select returns an
undefined word.

6. Scan
=======

In ``shift`` mode ``scan_in[c]`` enters chain c and ``scan_out[c]`` leaves it,
one position per rising edge of the chain's clock. Chains 0 to 7 shift on
``clk`` and chains 8 and 9 on ``ring_clk``. Outside ``shift`` mode
``scan_out`` holds the last flip-flop of each chain, and scan data has no
function.

7. Requests that meet on one resource
=====================================

The outcome of every case in which two requests can meet on one address,
register or macro is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Edge write and code-unit read of one edge bank in one cycle
     - The edge write is made and the read waits for a free cycle. The
       code unit reads only words already written, so the order of edges is
       kept.
   * - Stripe record written over edge word k
     - Stripe k closes at edge 2k + 1 or later, and edges are read in order,
       so word k has always been read before it is overwritten.
   * - Line start of row r + 1 while row r - 1 still holds bank (r + 1) mod 2
     - The edge unit takes the bank. Row r - 1 is truncated: labels that had
       left stay valid, the rest are discarded, and one truncated-row label
       follows (section 10.3 of the specification).
   * - ``ring_update`` and a frame start close together
     - A frame start sampled at least five ``clk`` periods after the
       ``ring_clk`` edge that accepts the update takes the copy. An earlier one
       may or may not. Either way one frame uses one set of settings.
   * - ``ring_update`` while a request is outstanding
     - Ignored, the update stages keep their values, and the lost-update flag
       is set.
   * - ``ring_capture`` and ``ring_shift`` at one edge
     - Capture is made and the shift is not.
   * - ``ring_update`` with ``ring_shift`` or ``ring_capture`` at one edge
     - The update stages take the shift stages as they were before the edge,
       and a capture loads the shift stages with the update stages as they
       were before it.
   * - Ring reset while a copy travels through the core
     - The copy is aborted and returns no acknowledge. Stages that had copied
       keep the new values, and the others keep their old values after the
       ring reset too. Once the aborted copy's mark has passed the back end,
       the reload after the ring reset gives every stage the reset values
       (section 8.5 of the specification).
   * - Ring reset while the core holds an acknowledge of 1
     - The core clears its acknowledge, so the request that the ring raises
       after the release is pending in the core, and the reload is taken.
   * - Core reset while a request is outstanding
     - The core forgets the request. The ring raises a new one after the
       release, and the first frame start after the reset reloads every stage.
   * - ``ring_update`` while ``rst_n`` is low, or at the first or second
       ``ring_clk`` edge after it rises
     - Ignored, the update stages keep their values, and the lost-update flag
       is set. This holds whatever acknowledge the ring still sees from before
       the reset. The exception is the ``ring_clk`` edge that registers the
       fall of ``rst_n``, at which the update is decided as if the core were
       running (section 8.5 of the specification). Either way the update is
       loaded whole or not at all.
   * - Functional access while ``bist_en`` is 1 or has just fallen
     - Blocked while any of the three ``bist_en`` registers is 1. Rows that
       lose writes or reads this way are decoded from whatever the banks hold
       and still give one end-of-row label each.
   * - Test write and test read in one access
     - The word is written and the read returns the new word.
   * - Test access with several ``bist_men`` bits set
     - Every selected macro takes the access. ``bist_sel`` picks the one whose
       read data returns.

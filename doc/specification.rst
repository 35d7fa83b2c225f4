.. ----------------------------------------------------------------------------
.. specification.rst  Specification of the sld line decoder block
.. ----------------------------------------------------------------------------

=====================================
sld coded-stripe line decoder
=====================================

1. Description
==============

sld decodes the coded-stripe pattern of one camera row at a time. A row of
2,048 pixels arrives at two pixels per clock cycle and cannot be stalled. The
block finds up to 256 intensity edges in the row, pairs them into stripes,
classifies each stripe width as one of three symbols, and gives each stripe a
De Bruijn window made of its own symbol and those of its next three neighbours.
A dynamic-programming matcher aligns the observed windows with the projected
windows of C = 32 columns, one per projected stripe. Each observed stripe then
leaves the block as one 40-bit label that names its projected stripe and its
image position.

The block is hardened flat in IHP SG13G2 at 137.5 MHz (7.27 ns) with about
28,900 logic cells (36,800 cells routed, section 12.1) and six single-port
SRAM macros. Since release 2.0 the same layout also serves a 150 MHz grade
(section 15), and its RTL holds 30,155 logic cells. The depth ASIC carries
two instances, one per camera, whose control rings are chained.

Two clocks are used. ``clk`` runs the datapath, the memories and the label
output. ``ring_clk`` runs the control ring, a daisy-chained register ring that
holds the thresholds, the penalties and the projected windows. The two clocks
are asynchronous.

2. Ports
========

The port list below is fixed. Directions are seen from the block. Pins on the
north edge follow the order of the table from the west end, bit 0 of each bus
first. Pins on the west edge carry clocks, resets, the ring and the test port.

=================== ===== ===== ===== ====================================================
Port                Dir   Width Edge  Function
=================== ===== ===== ===== ====================================================
``pix_data``        in    20    north two pixels, lane 0 (the earlier pixel) in bits 9:0
``pix_line_start``  in    1     north first beat of a row
``pix_frame_start`` in    1     north first beat of a frame, together with line start
``pix_valid``       in    1     north beat valid
``label_data``      out   40    north label, fields in section 10
``label_valid``     out   1     north one label is transferred in this cycle
``label_ready``     in    1     north consumer can take labels
``clk``             in    1     west  core clock, 137.5 MHz
``rst_n``           in    1     west  core reset, active low, asynchronous assertion
``ring_clk``        in    1     west  ring clock, 20 MHz
``ring_rst_n``      in    1     west  ring reset, active low, asynchronous assertion
``ring_si``         in    1     west  ring serial input
``ring_shift``      in    1     west  shift the ring one position
``ring_capture``    in    1     west  load the shift stages
``ring_update``     in    1     west  copy the shift stages into the update stages
``ring_so``         out   1     west  ring serial output
``test_mode``       in    1     west  holds both synchronized resets released
``scan_en``         in    1     west  scan shift enable
``scan_in``         in    10    west  scan chain inputs
``scan_out``        out   10    west  scan chain outputs
``bist_en``         in    1     west  hands the macros to the test port
``bist_men``        in    6     west  macro select of a test access
``bist_wen``        in    1     west  test write
``bist_ren``        in    1     west  test read
``bist_addr``       in    8     west  test address
``bist_din``        in    48    west  test write data
``bist_sel``        in    3     west  macro whose read data returns
``bist_dout``       out   48    west  test read data
=================== ===== ===== ===== ====================================================

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The clocks and their periods in each sign-off mode are listed below.

=============== =================== ================ ===================================
Clock           ``func`` period     ``shift`` period Domain
=============== =================== ================ ===================================
``clk``         7.27 ns             40 ns            datapath, memories, labels, settings
``ring_clk``    50 ns               40 ns            ring shift and update stages
=============== =================== ================ ===================================

``ring_clk`` may stop between ring accesses, and the core goes on decoding.
It must run during a reset and for six periods after its release (section
8.5). After a restart a capture shows the present status flags from the third
``ring_clk`` edge on, because they reach the ring through two-stage
synchronizers (section 8.6).

Setup uncertainty is 0.22 ns and hold uncertainty 50 ps. Timing is signed off
at the slow corner (1.08 V, 125 C) for setup and at the slow and fast corners
for hold, with 5% on-chip variation.

The flow times the block on the sign-off command's views, so that it repairs
the paths that sign-off finds. It reads the platform's copy of the cell
Liberty (kit release 0.1.3) and the kit's SRAM views, extracts with the kit's
rules with capacitance scaled by 1.12 at slow and 0.88 at fast, and reads the
constraints after the parasitics. On release 1.3's routed database at
6.666 ns, its slack on the 20 worst setup endpoints at slow and the 20 worst
hold endpoints at fast lay within 0.1 ps of the sign-off command's (run
record "flow timing against sign-off").

3.2 Modes
---------

In ``func`` both ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1,
every flip-flop is on one of ten scan chains and both clocks run at 25 MHz.
Chains 0 to 7 hold ``clk`` registers and chains 8 and 9 hold ``ring_clk``
registers, so no chain crosses a domain. Each chain holds at most 600
flip-flops. ``scan_en`` is also the test enable of every clock gate.

3.3 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own domain. ``test_mode`` holds both synchronized resets
released. The effect of each reset alone is given below.

=============== ==================================================================
Reset           Clears
=============== ==================================================================
``rst_n``       every ``clk`` register: pixel input, edge and code units, bank
                states, back end, label output, settings copies (to the reset
                values of section 8.3), sticky flags, acknowledge, test port
``ring_rst_n``  every ``ring_clk`` register: shift and update stages (to the reset
                values), request, lost-update flag, and the core's acknowledge
=============== ==================================================================

A reset of one domain leaves the other domain running. The release of either
reset ends in a pending settings request (section 8.5), so the core reloads
every setting at the first frame start after any reset. Between a core reset
and that reload the core uses the reset values. While the ring is in reset the
core takes no copy and keeps its current settings. It reloads the ring's reset
values at the first frame start after the ring reset ends, or after the end of
a copy that the ring reset aborted (section 8.5).

Each reset must be held low with both clocks running: ``rst_n`` for at least
60 ns, more than one ``ring_clk`` period, so that the ring registers every core
reset at one of its edges (section 8.5), and ``ring_rst_n`` for at least 200 ns,
four periods of its own clock. The
inputs of a domain are ignored while its synchronized reset is asserted, which
includes the first two rising edges of its clock after the reset pin rises. No
port accepts a transfer while the logic behind it is in reset, and
``label_valid`` is 0 throughout a core reset.

4. Row schedule
===============

Rows pass through two stages. The front end (edge unit and code unit) runs on
every valid beat and never waits. The back end (matcher, argmin, traceback and
label output) is stopped by the label handshake. Each row uses one bank made of
one edge list macro and one code window macro. Row r uses bank r mod 2, where r
counts line starts since reset.

================== ============================================= ==================================
Phase              Front end, row r                              Back end, row r-1
================== ============================================= ==================================
edge unit          writes edge records to edge bank r mod 2
code unit          reads the edges back as they arrive, writes
                   windows to code bank r mod 2 and stripe
                   records over the edge list
matcher                                                          forward pass over code bank
                                                                 (r-1) mod 2, pointers to the
                                                                 pointer memory
traceback                                                        reads pointers, stripe records and
                                                                 windows in descending order
================== ============================================= ==================================

The back end starts a row when the code unit has finished it and the back end
has finished the previous row. It needs at most 2n + 48 cycles with the
registered ready high for a row of n stripes, where 48 bounds the pipeline
latency and the argmin. The RTL takes 2n + 10 from the take of the row to its
end-of-row label in the unit simulation of the back end. A row must leave the back end before the line start
that follows the next one, when the edge unit takes its bank again. A row that
has not finished by then is truncated (section 10.3).

Edge writes hold the edge bank's port, so the code unit's reads and stripe
writes wait for free cycles. The code unit finishes a row of K kept edges and S
stripes at most 24 + K + S cycles after the row ends, counted from its 1,024th
beat or from the line start that ends it short. Of these cycles, 13 bring the
row's last edge from the pixel pins to the edge bank's port, and by then the
previous row has left the code unit, finished or aborted (section 11.2). The
code unit then takes one bank cycle for each edge read and each stripe write.
Its last stripe finishes 12 cycles after its read (read latency, pairing,
classification, window flush and window write), and its own stripe write falls
within those 12. With all 256 edges in the last 256 beats of a row the bound is
408 cycles, and the 128 stripes then need 304 enabled cycles of the 617 before
the line start after next. The back-pressure that loses no row is stated in
section 10.3.

5. Pixel input
==============

A beat is a rising edge of ``clk`` at which ``pix_valid`` is 1. Beat b of a row
carries pixel x = 2b in bits 9:0 and pixel x = 2b + 1 in bits 19:10, as 10-bit
unsigned values. ``pix_line_start`` marks the first beat of a row and
``pix_frame_start`` marks the first beat of a frame. A frame start without a
line start on the same beat is ignored. A row ends after its 1,024th beat. Beats
after that and before the next line start are ignored, and so are beats before
the first line start after reset. A line start that arrives before the 1,024th
beat ends the current row short, and that row is decoded from the pixels that
arrived. Line starts must be at least 1,024 cycles apart for every row to be
decoded in full.

The row number is 0 for the row that carries a frame start, and counts up by
one at each later line start, modulo 2,048. Before the first frame start after
a core reset, rows are numbered from 0 at the first line start.

6. Edge unit
============

6.1 Derivative filter
---------------------

Let p[x] be the pixels of a row and N the number of pixels that arrived (2,048
for a full row). The derivative is defined for 2 <= x <= N - 3 as

   d[x] = -p[x-2] - 2 p[x-1] + 2 p[x+1] + p[x+2]

which lies in -3,069 to 3,069. Each lane computes d for its own pixel.

6.2 Peak detection
------------------

Candidate positions are 3 <= x <= N - 4. Position x holds a rising edge when

   d[x] >= T and d[x] > d[x-1] and d[x] >= d[x+1]

and a falling edge when the same holds for e[x] = -d[x]. T is the 12-bit edge
threshold. Edges are taken in ascending x. An edge at x + 1 is suppressed when
an edge was taken at x, so no two edges are adjacent and each beat yields at
most one edge. Suppressed edges are not counted anywhere. The first 256 edges
of a row are kept. Later edges are dropped and set the dropped-edges flag, and
a dropped edge still suppresses the position after it. Beat b decides
positions 2b - 3 and 2b - 2, so one fit pipeline serves both lanes.

6.3 Subpixel fit
----------------

For an edge at x let a, b and c be s[x-1], s[x] and s[x+1], where s = d for a
rising edge and s = -d for a falling one. With

   num = c - a
   den = 2 (2b - a - c)

den is positive and num / den lies in (-1/2, 1/2]. The fit quotient, rounded to
6 fraction bits with ties up, is q = floor(64 num / den + 1/2). It is computed
without signs as

   u = floor((128 num + 65 den) / (2 den))

with 0 <= u <= 64, and the edge position in 11.6 unsigned fixed point is

   P = 64 x + u - 32

The dividend needs 22 bits and the divisor 16. The quotient is formed by a
pipelined restoring divider with one stage per quotient bit, which accepts one
edge per cycle.

6.4 Edge record
---------------

Each kept edge is written to word k of the edge list, k being its index in the
row. The record is laid out as follows.

======== =================================================
Bits     Field
======== =================================================
16:0     position P, 11.6 unsigned
17       polarity, 1 for a rising edge
31:18    0
======== =================================================

7. Code unit
============

7.1 Pairing
-----------

The code unit reads the edge list in order. It keeps the latest rising edge
that is not yet paired. A falling edge closes a stripe with that rising edge
and clears it. A falling edge with no open rising edge is discarded, and a
rising edge replaces an open one. A row therefore holds at most 128 stripes,
numbered k = 0, 1, ... in order. For stripe k with rising position R and
falling position F, the width is w = F - R and the centre is
(R + F) >> 1, both in 11.6.

7.2 Classification
------------------

The width is compared in quarter pixels, wq = w >> 4, against the two 10-bit
width thresholds W1 and W2 (8.2 fixed point, quarter pixels).

========================= ======
Condition                 Symbol
========================= ======
wq < W1                   0
W1 <= wq < W2             1
wq >= W2                  2
========================= ======

The first row that holds gives the symbol, so with W1 > W2 a width below W1 is
symbol 0.

The distance to the nearer threshold is dist = min(abs(wq - W1), abs(wq - W2)).
With the 10-bit confidence margin M, the 2-bit confidence is 3 when
dist >= 3M, 2 when dist >= 2M, 1 when dist >= M and 0 otherwise.

7.3 Windows and stripe records
------------------------------

The window of stripe k holds the symbols and confidences of stripes k, k + 1,
k + 2 and k + 3. A neighbour beyond the last stripe of the row counts as symbol
0 with confidence 0. Window k is written to word k of the code bank.

============ ==================================
Bits         Field
============ ==================================
1:0, 3:2     symbol and confidence of stripe k
5:4, 7:6     symbol and confidence of stripe k+1
9:8, 11:10   symbol and confidence of stripe k+2
13:12, 15:14 symbol and confidence of stripe k+3
============ ==================================

The centre of stripe k is written to word k of the edge list of the same bank,
in bits 16:0 with the other bits 0. Stripe k closes at edge 2k + 1 or later, so
word k has already been read when it is overwritten.

8. Control ring
===============

8.1 Operation
-------------

The ring follows the capture, shift and update sequence of a boundary-scan data
register (Capture-DR, Shift-DR and Update-DR of IEEE 1149.1, as the reference
article on the MC68349 serial module and boundary scan describes them in its
section on the boundary-scan architecture). Every position has a shift stage, and every setting position has an
update stage as well. All stages are clocked by ``ring_clk`` and sample the
control pins at its rising edge.

============================ =========================================================
Control at a rising edge     Action
============================ =========================================================
``ring_capture`` = 1         each shift stage loads its update stage, or its status flag
``ring_shift`` = 1           the ring moves one position toward ``ring_so``; position
                             L - 1 loads ``ring_si``
``ring_update`` = 1          every update stage loads its shift stage, unless a request
                             is outstanding (section 8.5)
============================ =========================================================

Capture takes priority over shift at the same edge. An update at the same edge
as a shift or capture copies the shift stages as they were before that edge,
and a capture at that edge loads the shift stages with the update stages as
they were before it.
``ring_so`` is the shift stage of position 0, so after a capture the first bit
out is position 0. The shift stages reset to the values of their update stages, and the status
positions to 0. The ring length is L = 74 + 8C, 330 positions for C = 32
columns. The ring of the second instance is chained from ``ring_so`` of the
first.

8.2 Ring map
------------

Fields are listed from ``ring_so``. Within a field the least significant bit is
at the lowest position.

=========== ===== ============================ ===========================================
Positions   Width Field                        Use
=========== ===== ============================ ===========================================
0           1     dropped edges                status, capture only
1           1     truncated rows               status, capture only
2           1     lost update                  status, capture only
3           1     clear status                 1 clears the three flags with this update
4-15        12    edge threshold T             edge unit
16-25       10    width threshold W1           code unit, quarter pixels
26-35       10    width threshold W2           code unit, quarter pixels
36-45       10    confidence margin M          code unit, quarter pixels
46-53       8     penalty P0, same stripe      back end
54-61       8     penalty P1, one skipped      back end
62-69       8     penalty P2, two skipped      back end
70-73       4     unresolved threshold U       back end
74 + 8j ... 8     projected window of column j back end, j = 0 to C - 1, layout of
74 + 8j + 7                                    section 9.1
=========== ===== ============================ ===========================================

8.3 Reset values
----------------

The update stages and the core's copies reset to the same values.

======================= =============
Field                   Reset value
======================= =============
clear status            0
edge threshold T        256
width threshold W1      24 (6 pixels)
width threshold W2      48 (12 pixels)
confidence margin M     4 (1 pixel)
penalty P0              16
penalty P1              8
penalty P2              16
unresolved threshold U  0
projected windows       0
======================= =============

8.4 Settings copies
-------------------

Each stage of the core keeps its own copy of the settings that it uses, and
copies it from the update stages when it starts the first row of a frame whose
copy mark is set.

============== ===================== ===================================================
Stage          Settings              Copied
============== ===================== ===================================================
edge unit      T, clear status       at the ``clk`` edge after the frame start beat,
                                     when a request is pending
code unit      W1, W2, M             when it starts a row that carries the copy mark
back end       P0, P1, P2, U,        when it starts a row that carries the copy mark,
               projected windows     or sends the label of a truncated row that carries it
============== ===================== ===================================================

The edge unit decides once per frame. At a frame start beat it takes a copy
when a request is pending and no earlier copy is still travelling, and the
frame's first row then carries the copy mark through the code unit and the
back end. Rows without the mark copy nothing, so all settings change together
at a frame boundary, and the last row of a frame is decoded with that frame's
settings. When the back end has copied, the acknowledge returns to the ring.
A copy mark on a row that is truncated is honoured when the back end sends
that row's truncated-row label, which comes before any later row. A row that
enters the overflow count has no label of its own, so its copy mark is
honoured with the next overflow label that leaves (section 10.3).

When the clear status bit is 1 in the copied settings, the edge unit clears the
dropped-edges and truncated-rows flags one cycle after the copy (a flag set in
that cycle stays set), and the ring clears the
lost-update flag when it accepts that update.

8.5 Request and acknowledge
---------------------------

The crossing uses one request toggle, owned by the ring, and one acknowledge
toggle, owned by the core. Each is synchronized into the other domain by two
stages. A request is outstanding in the ring while the request and the
synchronized acknowledge differ, and pending in the core while the
synchronized request and the acknowledge differ.

The ring toggles the request for three events: an accepted ``ring_update``, the
release of the ring reset, and the release of the core reset as seen through a
two-stage synchronizer of ``rst_n`` on ``ring_clk``. The first stage of that
synchronizer is cleared asynchronously by ``rst_n``, and the second stage
follows it at each ``ring_clk`` edge. The second stage is the one register
from which the update stages, the request and the lost-update flag learn of a
core reset, so each update is either loaded whole with one toggle of the
request, or ignored whole with the lost-update flag set. Reset releases are held
until no request is outstanding and are then served by one toggle, together
with an update accepted at the same edge. A ring reset also counts as a release
of the core reset, since the ring cannot tell whether the core was reset while
the ring was. An update
that arrives while a request is outstanding is ignored and sets the
lost-update flag, because the update stages must hold still until the core has
copied them. The core toggles the acknowledge each time the back end has
completed a copy that no ring reset aborted. A copy is
in flight from the edge unit's copy until the back end's, and only one copy is
in flight at a time.
Only the ring toggles the request and only the core toggles the acknowledge,
so two events can never cancel each other.

The release of ``rst_n`` reaches the ring through that synchronizer, so its
timing against ``ring_clk`` decides the edge at which the ring sees it. A rise
of ``rst_n`` at its pin more than 0.5 ns before a rising edge of ``ring_clk``
at its pin is taken at that edge, and one more than 0.5 ns after it at the
next edge. A rise within 0.5 ns of the edge may be taken at either, and the
second stage resolves a metastable first stage, so the ring toggles the
request one ``ring_clk`` period earlier or later but never twice. In the
routed block of release 1.0 the undecided window lies between 0.01 and
0.08 ns after the ``ring_clk`` edge at slow and between 0.07 and 0.10 ns at
fast, from the recovery and removal times of the synchronizer's registers
and the pin-to-register delays, without derates. The window of 0.5 ns
leaves room for derates and a new layout. The testbench simulates without
delays, where a release is taken at the first rising edge of ``ring_clk``
after it.

A core reset clears the core's acknowledge, and the ring sees that through its
acknowledge synchronizer only some ``ring_clk`` edges later. The ring therefore
toggles no request while its synchronizer of ``rst_n`` shows the reset, and a
``ring_update`` at those edges is ignored and sets the lost-update flag. The
synchronizer shows the reset from the first ``ring_clk`` edge after ``rst_n``
falls until the second edge after it rises. A fall of ``rst_n`` more than
0.5 ns before a ``ring_clk`` edge is registered at that edge, one within 0.5 ns
of it at that edge or the next. An update at the edge that registers the fall
is decided as if the core were running. Because ``rst_n`` is held for more
than one ``ring_clk`` period (section 3.3), that edge falls inside the core
reset, while the core's request synchronizer is held, so the core sees either
outcome only after its release. By the third edge after ``rst_n`` rises the
acknowledge synchronizer has caught the cleared acknowledge, so the reload
toggle and an update at that edge, accepted when no request is outstanding,
see the core as it is. An update accepted against the acknowledge from before
a core reset would leave the request and the acknowledge out of step, so that
the core decoded a frame with mixed settings and then took no further copy.

After a reset release the request toggles within six ``ring_clk`` periods,
unless a request is still outstanding. A frame start sampled by ``clk`` at
least five ``clk`` periods after the
``ring_clk`` edge that toggled the request takes the copy. An earlier frame
start may or may not take it, and either way the whole frame uses one set of
settings.

A ring reset clears the request, the ring's acknowledge synchronizer and the
core's acknowledge, so both toggles start again from 0. The synchronizer of the
ring reset in the core asserts asynchronously, so the core sees the assertion
at once. The core takes no copy while its synchronized ring reset is asserted,
and a stage whose copy edge follows the assertion does not copy. The core's
acknowledge is 0 from the first ``clk`` edge after the assertion, well before
the ring samples it again after the release.

A copy in flight when the ring reset is asserted is aborted. The stages that
had copied keep the new values, and the stages that had not yet copied keep
their old values, also when the frame's copy mark reaches them after the ring
reset has ended. The aborted copy returns no acknowledge, because an
acknowledge would cancel the reload. It stays in flight until its mark has
passed the back end, and the reload waits for it. The frame in which a ring
reset falls may therefore be decoded with mixed settings, and the reload
corrects the next frame.

No ``clk`` cycle of a transfer is left open by the ring reset. The exception is
a ring reset asserted within the setup and hold window of a ``clk`` edge at
which a copy is taken or a stage copies. The settings copied at that edge are
not defined, and no other edge is affected. Whether the copy was taken is
decided by the edge unit's copy mark register alone, and the core counts the
copy as in flight from that register on. Either outcome therefore leaves the
copy mark, the copy in flight and the acknowledge consistent. The reload after
the ring reset is taken in both cases, so the core never stops taking copies.

8.6 Status flags
----------------

The dropped-edges and truncated-rows flags are sticky in the ``clk`` domain and
reach the capture stage through two-stage synchronizers on ``ring_clk``. The
lost-update flag is sticky in the ``ring_clk`` domain. All three are cleared by
an update with the clear status bit set, as described in section 8.4.

9. Matcher
==========

9.1 Projected windows
---------------------

The matcher has C columns, one per projected stripe, with C = 32. The plan
set C = 40 and allowed 32 to 48 after the first synthesis. At C = 40 the first
synthesis gave 34,386 cells without buffers (43,285 with them), and at C = 32
it gave 28,878 (36,384), so C = 32 comes nearest the planned 31,000 cells
(runs record of the trial synthesis). Column j holds
its projected window as four 2-bit symbols, symbol t in bits 2t + 1 to 2t. A
projected symbol of 3 matches no observed symbol.

9.2 Mismatch cost
-----------------

For observed window i with symbols o[t] and confidences c[t], the mismatch cost
of column j is

   m[i][j] = sum over t = 0..3 of c[t] where o[t] differs from symbol t of column j

which lies in 0 to 12.

9.3 Recursion
-------------

Costs are 10-bit unsigned and saturate at 1,023. For the first stripe of a row,
C[0][j] = m[0][j]. For each later stripe i, column j takes the minimum of four
predecessors from step i - 1:

============= =========== ================== ==========
Predecessor   Column      Candidate          Pointer
============= =========== ================== ==========
diagonal      j - 1       C[j-1]             1
two skipped   j - 3       C[j-3] + P2        3
one skipped   j - 2       C[j-2] + P1        2
same stripe   j           C[j] + P0          0
============= =========== ================== ==========

A column below 0 reads 1,023. The candidates are compared as unsaturated sums.
Ties take the first row of the table that is tied, which is the diagonal and
then the lowest column index. Then

   C[i][j] = min(1023, winner + m[i][j])

and the pointer of column j at step i is the number of columns stepped back.
Adding m after the comparison gives the same result and ties as adding it to
every candidate first, because m is common to all four and the sums are not
saturated before the compare. Since release 2.0 the column adds it first:
each column forms C[j-1] + m and C[j-k] + (Pk + m), with Pk + m summed from
the column's own penalty and mismatch registers while the neighbours' costs
travel, so that no adder follows the select on the one-cycle recursion
(section 15). The pointer word of
step i holds 2C bits, the pointer of column j in bits 2j + 1 to 2j. The two
256x48 pointer macros form one 96-bit word, with columns 0 to C/2 - 1 in the
west macro and C/2 to C - 1 in the east macro. The pointer word of step i is
written to word i of both pointer macros. Unused bits are written as 0.
The pointer word of step 0 is written like the others but holds no defined
value, because the traceback never reads the pointers of the first step. A
test port read of it returns a value that depends on earlier rows.

The same-stripe move lets two observed stripes share one projected stripe, so a
row with more stripes than columns is still decoded. It is the predecessor that
the plan left out. The four moves fill the 2-bit pointer exactly.

9.4 Argmin and traceback
------------------------

After the last step, n - 1, the argmin picks the lowest final cost F and the
lowest column j* that holds it. When F = 1023 the row is saturated, the
traceback follows no pointers, and every label of the row has stripe index 0
and unresolved set. Otherwise the traceback starts at col[n-1] = j* and steps

   col[i-1] = max(0, col[i] - pointer[i][col[i]])

for i = n - 1 down to 1. A path's cost never falls along the path, so the path
of an unsaturated F never reaches a column below 0. The clamp only guards
against that.

9.5 Pipeline
------------

The forward pass reads one window per cycle. The window and its confidences are
broadcast through a central register and one register per group of eight
columns. Each column registers its mismatch cost one step ahead of the
add-compare-select, which is the only single-cycle recursion. A pipelined
argmin of three stages follows the last step. Its first stage takes the
final costs from across the column array and reduces pairs, and the second
and third reduce four and up to eight entries, so up to 64 columns are
covered in the same three cycles. The traceback reads one pointer word per cycle at
descending addresses, and its only recursion is the C-to-1 selection of a
2-bit pointer and the subtraction.

10. Label output
================

10.1 Label format
-----------------

Each observed stripe gives one label. Labels of a row leave in descending
stripe order, so the end-of-row label is the label of stripe 0.

======= ============== ===================================================================
Bits    Field          Value
======= ============== ===================================================================
5:0     stripe index   col[i], or 0 in a saturated row
22:6    column         centre of stripe i, 11.6 unsigned
33:23   row            row number (section 5)
37:34   confidence     sum of the four confidences of window i, 0 to 12, or 15 on an
                       overflow label (section 10.3)
38      unresolved     1 when the row is saturated or the confidence is below U
39      end of row     1 on the label of stripe 0
======= ============== ===================================================================

A row without stripes gives one label with stripe index 0, column 0, its row
number, confidence 0, unresolved 1 and end of row 1. Every input row that
begins with a line start gives exactly one end-of-row label, and rows leave in
order. The only exception is a stall long enough to fill the overflow count
of truncated rows (section 10.3).

10.2 Handshake
--------------

A label is transferred in every cycle in which ``label_valid`` is 1. A 0 on
``label_ready`` asks the block to stop. ``label_ready`` is registered at its
pin, and that register enables every matcher, traceback and output register in
the next cycle through clock gates. ``label_valid`` is 0 in any cycle that
follows an edge at which the registered ready was 0. When ``label_ready`` is 0
at edge k, ``label_valid`` is therefore 0 from edge k + 1 until ready returns,
so the block sends at most two beats after ``label_ready`` falls, within the
four that the consumer accepts. No label is lost or repeated.

A back-end read is issued only when the registered ready is 1, and each
back-end read data register is clocked only at edges at which the registered
ready is 1, like the stage that it feeds. A free-running read register would
lose one word at every stall, because the next word is already on the macro
output. Section 10.4 gives the gates.

10.3 Back-pressure and truncation
---------------------------------

A row is decoded in full when the back end receives 2n + 48 enabled cycles
between the later of the code unit finishing the row and the back end
finishing the previous row, and the line start after next. With 256 edges at
the end of every row this holds when ``label_ready`` is 1 in at least half of
the cycles between the code unit finishing a row and the deadline. The testbench's bounded random back-pressure
keeps ready high in at least 3 of 4 cycles on average, with low runs of at most
16 cycles, and asserts that no row is truncated.

A row that still holds its bank at the line start after next is truncated. The
deadline and the list of truncated rows are kept outside the stall gate. The
list holds up to four rows. Labels of a truncated row that had already left
stay valid, labels still inside the back end are discarded, and the row then
sends one label with stripe index 0, column 0, its row number, confidence 0,
unresolved 1 and end of row 1. A truncated row beyond the four that the list
holds is counted instead, and each counted row sends an overflow label with
row number 2,047 and confidence 15, its other fields as above. Confidence 15
never occurs on another label, because a window's confidence is at most 12.
Releases 1.0 to 1.2 send the overflow label with confidence 0, and 1.3 and
2.0 send 15 (section 14).
Truncated rows send their labels before any later row, once ready returns. Each truncation sets the
truncated-rows flag. A long stall therefore never merges rows, and every input
row still gives exactly one end-of-row label, up to the limit below.

A row is truncated at the edge at which the row start of the row after next
reaches the banks, one edge before ``trunc_valid`` rises. A row that the back
end takes at that edge gives only its truncated-row label. This holds for a row without stripes too, whose
pending empty-row label is discarded even though the back end is idle.

The overflow count saturates at 2,047. A row truncated while the count
holds 2,047 rows gives no end-of-row label, whether or not the list has
room, because every truncation goes to the count while it holds rows
(section 13.2). A stall without line starts while the labels drain
therefore reports at most 2,051 truncated rows, four with their row numbers
and 2,047 as overflow labels. When line starts keep arriving during the drain,
each counted label that leaves makes room for one more counted row, so more
than 2,051 rows can be reported in all. A listed row numbered 2,047
carries confidence 0, so it can be told from an overflow label. The truncated-rows flag is
1 from the first truncation of the stall, so it is always set when rows went
unlabelled, and the row numbers of the next decoded rows show how many rows
were lost. A copy mark that enters the overflow is kept, at saturation too,
and the back end copies when it sends the next overflow label. A stall past
the limit therefore never loses a settings update.

10.4 Clock gates
----------------

Every clock gate of the block is the kit's latch-based gate behind the
``sld_clock_gate`` wrapper. Its enable is taken while ``clk`` is low and acts
at the next rising edge, so an enable computed in cycle k decides whether the
gated registers load at the edge that ends cycle k. The back end's registers
hold their value in most cycles of the sustained workload, because a row needs
at most 2n + 48 enabled cycles of its 1,024, so each group is clocked only in
the cycles in which it can change. Edges below are counted in enabled edges
from the edge r that loads a forward request (``request_forward_q``) or a
traceback request (``trace_read_q``).

The gates and their enables are listed in the table below, with the register
counts of the synthesized block at C = 32. Outside reset and test port
accesses ``ready_q`` is a factor of every back-end enable, so a stall stops
every matcher, traceback and output register in the cycle after
``label_ready`` falls, as section 10.2 requires.

==================================== ========= ============================================== ==================================
Gate                                 Registers Enable                                         Open at
==================================== ========= ============================================== ==================================
back-end control and requests (3)    70        ``ready_q``                                    every enabled edge
pointer word                         62        ``ready_q`` and a step's pointers pending      r + 7 of each forward step
matcher: central and group           836       ``ready_q`` and the matcher busy               r + 1 of the first forward step
registers (5), columns (32), argmin                                                           to r + 9 of the last
traceback                            47        ``ready_q`` and the traceback busy             r + 2 of the first traceback read
                                                                                              to r + 3 of the last
label output                         40        ``ready_q`` and a pop or a pending label       each edge that loads a label, and
                                                                                              an abort edge with a pending label
back-end settings, column windows    28, 256   ``ready_q`` and a copy not aborted             the edge after a copy decision
(33)
edge bank read data (2)              64        the front end or nobody owns the bank, or      every edge, or r + 2 of each
                                               ``ready_q`` and a traceback read               traceback read
code bank read data (2)              32        ``ready_q`` and a back-end read                r + 2 of each read
pointer read data                    96        ``ready_q`` and a traceback read               r + 2 of each traceback read
==================================== ========= ============================================== ==================================

The matcher is busy while a forward request, a forward step token
(``forward_valid_pipe``), the last step's pointer token
(``forward_last_pipe[7]``) or the first traceback request is present. A forward
step is read at r + 1, reaches the read data register at r + 2, the central
broadcast register at r + 3, the group registers at r + 4, the mismatch
register at r + 5 and the cost and pointer registers at r + 6. The argmin takes
the last step's costs at r + 7, r + 8 and r + 9, and the traceback takes the
argmin's result at the edge after. Every value that a later stage uses is
therefore loaded inside the window, and the first step of a row restarts the
cost recursion, so no label depends on the registers' contents between rows.
Only the pointer word of step 0, which no label uses, is selected from costs
held since the previous row (section 9.3). The
traceback is busy while its start token (``trace_first_pipe``) or a label token
(``trace_valid_pipe[2]``) is present, which covers the edge that loads the start
column and every edge that loads a label. The pointer word register loads only
when ``forward_valid_pipe[6]`` is 1, and the label register only on a pop of
the truncated-row list or a pending label, so their gates change no value.

A back-end read data register takes the macro's word at the enabled edge two
enabled edges after the request, when ``forward_valid_pipe[1]`` (code bank) or
``trace_valid_pipe[1]`` (code bank, edge bank and pointer macros) is 1. The
macro is enabled only at edges at which ``ready_q`` is 1, so its output holds
the word through a stall until the register takes it. An enable made of the
read alone, without ``ready_q``, would take the next word over the one that a
stalled stage still needs. The code bank's read data serves only the back end
and the test port, so it is not clocked while the front end owns the bank.

While the synchronized core reset is asserted, which lasts two rising edges of
``clk`` past the rise of ``rst_n`` (section 3.3), every back-end gate is open,
so that its registers see clock edges during a reset asserted from power-up. The memory's read data
gates follow their enables in reset (the edge banks' open, the others
closed), and their registers are cleared asynchronously. ``scan_en`` opens every gate for the shift, and in a
capture cycle (``test_mode`` 1, ``scan_en`` 0) each gate follows its functional
enable. During a test port access (``test_block``) every read data gate is
open, so that the test port sees each macro's word at the fixed latency of
section 11.3.

11. Memories and test port
==========================

11.1 Macros
-----------

The block holds six single-port macros of the kit. Each has its ``A_BIST_CLK``
tied to ``A_CLK``, ``A_DLY`` tied to 1 and both bit masks tied to all ones,
because the block always writes whole words.

===== ================ ================================= ==========================
Index Instance         Macro                             Use
===== ================ ================================= ==========================
0     edge bank 0      RM_IHPSG13_1P_256x32_c2_bm_bist   edge list and stripe records
1     edge bank 1      RM_IHPSG13_1P_256x32_c2_bm_bist   edge list and stripe records
2     code bank 0      RM_IHPSG13_1P_256x16_c2_bm_bist   code windows
3     code bank 1      RM_IHPSG13_1P_256x16_c2_bm_bist   code windows
4     pointer west     RM_IHPSG13_1P_256x48_c2_bm_bist   pointers of columns 0 to C/2-1
5     pointer east     RM_IHPSG13_1P_256x48_c2_bm_bist   pointers of columns C/2 to C-1
===== ================ ================================= ==========================

11.2 Bank ownership
-------------------

A bank is owned by the front end from the line start of its row until the code
unit has finished the row, and then by the back end until the back end has
read its last word. Within the front end the edge write goes first, then the
stripe record write, then the code unit's read, one access per cycle. Edge
writes, row starts and row ends leave the edge unit in order, 13 edges after
the pixel pins, and bank ownership and truncation are decided on that row
start. The code unit tracks at most two rows, so a row start that finds a third
aborts the oldest row in the code unit, which is reported as truncated. A
truncation decided at the edge at which the back end takes the row counts as
truncating the row that the back end holds, and a row whose last word is
captured at the edge of its deadline is not truncated. When both banks hold
finished rows, the back end takes the one in the bank that did not take the
latest row start, which is the older row. A pointer write and read in one
cycle act as a write. The read
data register of an edge bank is free-running while the front end owns the
bank or no row holds it. The read data register of a code bank is clocked
only for the back end and the test port. While the back end owns a bank, its
read data registers take a word only at the enabled edge two enabled edges
after a back-end read (section 10.4). The pointer macros belong to the back
end alone.

11.3 Test port
--------------

The test port's inputs are registered once on ``clk``. ``bist_en`` passes
through three registers, E1, E2 and E3. E2 drives ``A_BIST_EN`` of every macro.
Functional accesses are blocked while any of E1, E2 or E3 is 1, and test
accesses reach a macro only while all three are 1 and its bit of ``bist_men``
is set. So no access of either kind falls in the cycle before or after a change
of ``A_BIST_EN``, which the macro forbids. ``bist_dout`` returns the read data of
the macro that ``bist_sel`` names (indices of section 11.1, zero-extended, 0 for
indices 6 and 7), registered. ``bist_sel`` is sampled with the read. A read
whose ``bist_sel`` names a macro that ``bist_men`` does not select returns an
undefined word. For a read sampled on the
test pins at edge t, the macro reads at edge t + 1, the bank's read data
register takes the word at edge t + 2, and ``bist_dout`` holds it from edge
t + 3 until the next test read returns. ``bist_dout`` is 0 after reset. The
read data registers keep capturing during a test access, so back-end reads
that overlap one are not kept in step. Rows that overlap a test access are decoded from
whatever the banks hold, but each still gives exactly one end-of-row label.
Rows whose line start comes at least four cycles after ``bist_en`` falls are
decoded normally.

12. Floorplan and clocking
==========================

12.1 Size
---------

The die is a 1.6:1 rectangle with the long side north, sized for 52%
utilization of the core by standard cells and macros at the first synthesis.
The outline is fixed at RTL freeze. The sizes of the placement run at 32
columns (runs record of the placement at 32 columns) are derived below.

================================== ==================== ========================
Quantity                           Value                Source
================================== ==================== ========================
standard cells after scan swap     405,885 um2          synthesis, scan flops
six macros                         296,931 um2          macro LEFs
core at 52%                        1.352 mm2            (cells + macros) / 0.52
core                               1,479.84 x 914.76 um 1.6:1 at the core area
die                                1,500.00 x 937.44 um core plus row margins
upper macro row                    1,307.5 um of macros edge 2 x 416.6, code 2 x 236.8
gaps in the upper row              3 x 57.6 um          what the core width leaves
channel between the rows           150 um               design review R7
================================== ==================== ========================

Repair and buffering then raise the utilization to 58.8% at detailed
placement.

Release 2.0 keeps the frozen outline. Its add-compare-select forms the four
candidates with the mismatch cost already added (section 9.3), which costs
about 44 logic cells in each column, and its argmin's first stage reduces
pairs. Synthesis then gives 30,157 cells besides buffers and ties (28,903 for
the same sources before the change) and 431,873 um2 of standard cells after
the scan swap, so the utilization at the floorplan rises from 51.8% to
53.8%. The floorplan check holds it between 51% and 55%, which keeps the
routed block within the 70% at which it is checked.

An early estimate of about 31,000 standard cells counted logic alone. The
corrected estimate is 28,900 logic cells at synthesis and about 36,800 cells
in the routed block (runs record of release 1.0). Synthesis gives 28,930
cells besides buffers and ties, and 7,520 buffers. ABC's buffering step
inserts them, with its default limit of fanout 10 and a slew target of
100 ps on a wire-load model, mostly as one buffer that splits the loads of
an ordinary net (5,581 of the 6,209 buffered nets carry one). None of them
reaches placement, because the floorplan step removes every buffer before
the placer, and placement and repair buffer the design again for its own
wires and the Liberty fanout limit of 8. The table below gives the count by
stage.

================== ======== ======== ===================================================
Stage              Cells    Buffers  Added by
================== ======== ======== ===================================================
synthesis          36,452   7,520    ABC buffering, ten buffers on the scan outputs
floorplan          29,397   0        buffers removed, 465 tie cells for reset pins of scan flops
global placement   32,603   3,206    repair of fanout, slew and capacitance
detailed placement 33,642   4,255    port buffers, repair, scan enable tree
routed             36,741   6,391    clock trees 1,215, hold cells 677, antenna diodes 173
================== ======== ======== ===================================================

12.2 Placement
--------------

The macros form a band along the south edge as two rows that face a shared
channel of about 150 um. The pointer macros lie on the south edge, mirrored so
that their pins face north, with the west macro to the west. The edge and code
banks lie above the channel with their pins facing south, in the order edge
bank 0, code bank 0, code bank 1, edge bank 1 from the west, with gaps of about
50 um for north-south routing. The channel holds the memory port and read data
registers and their hold buffers. The code unit and the traceback lie beside
the pointer row.

Every cell that drives a macro input is placed at that input, with the
buffers between, when its output reaches nothing but macro pins or its own
hold multiplexer, and the register that a macro output alone loads is placed
at that output. The long wires of the memory ports then run between standard
cells, whose input slew limit is four times the macro's. Left to the placer,
the edge bank write data registers lay north of the upper row, up to 1.2 mm
from their pins, and their wires through a gap broke the macro input slew
limit at slow (runs record of the memory ports at their pins).

Every signal input of a macro, 924 pins in all, and every cell input that a
macro output drives has an antenna diode (``sg13g2_antennanp``) of its own,
placed with its centre within 25 um of the pin. The router's antenna check reads
an SRAM input from the macro's abstract, without the wire and gates inside
the macro, so it can pass a net into a macro that breaks the kit's
cumulative ratio of 200 in the GDS. The loads of macro outputs get diodes
too, so that their nets do not depend on the metal at which the output's
driver joins the macro's wire. The diodes are placed after the clock tree,
before the first global route, on the sites nearest each pin (outside the
macro's halo for a macro input) and fixed there, and detailed placement
moves the cells that held those sites. They never take the site of a clock
buffer or clock gate, which stay in place during that placement, and take
a register's site only where no other site lies within reach, so that the
balanced clock trees keep their shape. Each repair round, and antenna
repair at global route, gives a diode to every new load of a macro output
and to every load that legalization moved more than 25 um from its diode.
Antenna repair after detailed routing can still move a load, so the flow
stops only where a pin has no diode within 40 um. The GDS is checked for
these nets by ``scripts/macro_antennas.sh``, which runs a
stricter copy of the kit's antenna deck with the macros' contents (runs
record of the antenna diodes at the macro pins).

The region north of the band is free of macros. The edge unit lies in the
north-west under the pixel pins, the column array runs west to east across the
middle in column order with the broadcast root at its centre, and the label
registers and the ready register lie under the label pins in the north-east.
The ring's fixed fields lie along the west edge. The test port pins lie on
the west edge beside the channel, below the upper macro row, because the test
port registers sit in the channel next to the BIST pins that they drive. With
the pins further north, the first global route at 32 columns sent about 120
test nets over the edge bank at the west end of the upper row, where Metal2 to
Metal4 are blocked (runs record of the first global route).

12.3 Supply grid
----------------

The grid uses Metal1 followpins, horizontal Metal5 straps and vertical TopMetal1
straps, which are also the block's supply pins. Metal5 straps cross every
macro's Metal4 supply pins. Signals use Metal1 to Metal5, and TopMetal2 is left
to the chip. The static IR drop limit is 3% of the supply per rail, counted
from the chip's supply pads to the cells, so it is shared between the two
levels. The block's share is 1% (12 mV) per rail, from its TopMetal1 pins to
the cells, and the chip's share is 2% (24 mV) per rail, from the pads to the
block's TopMetal1 pins. The block's measured drop is computed with ideal
supplies over the whole length of every TopMetal1 pin, so the lateral drop
along a TopMetal1 strap between the chip's TopMetal2 crossings comes out of
the block's remaining share. The chip must deliver the peak current per rail given below, the forward
pass of a 128-stripe row at the fast corner, for both instances at once.
The workload's figures are given at the typical corner and the peak figures
at the typical and fast corners (integration notes, section 7.1). The power
and current are estimates, because the activity comes from a simulation
without cell delays.

=============================== ============ =====================================
Quantity                        Value        Source
=============================== ============ =====================================
block share of the static drop  1% (12 mV)   per rail, VDD and VSS
chip share of the static drop   2% (24 mV)   per rail, pads to the TopMetal1 pins
power on the workload           24.1 mW      2.1 candidate, 137.5 MHz, typ, 1.20 V
power on the workload, 150 MHz  26.2 mW      2.1 candidate, 150 MHz, typ, 1.20 V
current per rail                21.8 mA      150 MHz, power over 1.20 V
measured block drop             0.142%       2.1 candidate, 150 MHz, worst rail
power, steady 128-stripe rows   31.1 mW      peak run, 150 MHz, eight rows, typ
power, forward pass             69.3 mW      peak run, 150 MHz, 128 steps, typ
power, forward pass at fast     85.4 mW      peak run, 150 MHz, 128 steps, fast, 1.32 V
peak current per rail           64.7 mA      forward pass at fast, over 1.32 V
peak current, two instances     129.4 mA     per rail, both in a forward pass
block drop at the peak          0.151%       peak run, 150 MHz, fast, worst rail
=============================== ============ =====================================

12.4 Clock trees
----------------

The ``clk`` tree drives the registers, the clock gates and the macro clock
pins, which hang on leaves of the register tree. A leaf of the tree that
feeds the clock gates comes about 0.9 ns ahead of the registers, so a macro
clocked from one would break its window below. Every fanout is at most 8, the
kit's limit. The ``ring_clk`` tree drives the ring alone. Trunk buffers stand
at most 200 um apart, and a 16x buffer beside the ``clk`` pin drives the
trunk to the tree's roots in the middle of the die.

A register, clock gate or macro clock pin that its tree net reaches only
across a macro moves to the nearest leaf of the same clock on its side, or
else behind a buffer of its own there, because the router's detour would
otherwise put a slow edge on it. The upper macro row is crossed only
straight through one of its three gaps, which means that one end of every
tree net across the row must stand over a gap. A tree buffer whose loads
all lie across the row moves to the mouth of the gap on their side, and
the other loads across the row, buffer inputs included, get a buffer at
that mouth. A detour around a macro is then routed as placement parasitics
read it. A gap chosen for a crossing counts each tree net already sent
through it as 100 um of extra path, because the ten clock nets that a
first 2.0 build sent through the east gap came 0.10 to 0.15 ns later
routed than placement parasitics read them, where the six through the west
gap matched. In release 1.3 the tree's nets across the row came 0.2 to 0.3
ns slower routed than placement parasitics had read them, and the back-end
control gate's registers south of the row were the latest of the tree. The
crossings are judged after the placer has legalized the tree's buffers,
and again after every change, because a buffer that the tree builder puts
inside a macro is moved to the nearest free row, which can lie on the far
side. In the first release of 1.2 a leaf buffer of the control gate's tree
was legalized south of the row while six of its eight registers lay north,
and their clock pins read 148 ps of slew at typical.

The tree builder moves each clock gate to the centroid of the registers
that it clocks, where it roots the gated branch. A gate whose registers lie
on both sides of the upper macro row therefore lands inside the row, is
pushed into the channel by the placer, and its branch crosses the row twice.
The pointer requests, which drive the south macro row, have a gate of their
own for that reason, beside the gate of the code and edge bank requests,
although both are enabled by ``ready_q``.

Leaf buffers are 8x, because a leaf drives at most 8 pins within 60 um, and
16x buffers remain above the leaves, where smaller ones slowed the routed
tree. The builder's dummy loads are left out, since they only balance its
own estimate. The trunk repeaters stay 16x, sized for the slew of the
200 um spans and not used as delay.

The tree builder balances the clock gates' branches against the free tree
on its own delay model only. On the placement of release 1.3 its registers
spread over 0.33 ns at slow, and over 0.54 ns once routed. The tree stage
therefore balances every branch on the timer's arrivals at slow with
placement parasitics, in which clock nets take the resistance and
capacitance of Metal4. With the platform's clock wire values the routed
arrivals of a first 2.0 tree differed from the placement estimate by 0.06
ns (standard deviation), and long nets were read up to 0.33 ns slow. With
Metal4's values the difference was 0.04 ns. A branch is the highest tree
buffer or clock gate whose registers all lie on one side of the target and
whose mean lies outside the balance window of 0.12 ns around it, or the
registers that hang straight on a net that also drives tree cells. An
early branch gets a 2x buffer at its input, about 0.13 ns at slow. In the
first four passes, whose target is the register mean, a late branch moves
its input to an earlier net of its own tree that an 8x or 16x buffer
drives within 400 um, not across a macro. Where its tree has no such net,
its clock gate moves instead, and the gate's other branches are delayed to
it in the passes that follow. This is how the back-end control gate is
balanced, whose registers in the south-east corner are reached from the
nearest gap over 400 um of channel. Moves of large branches are inexact
and shift the nets that they join, so the later passes move only branches
of at most 16 registers, towards a target half the window under the 98th
percentile of the arrivals. The stage must leave a register skew of at
most 0.20 ns at slow on placement parasitics.

No branch is given useful skew. The broadcast groups, whose penalty
registers launch into every column, are balanced to the same target as the
columns.

The ECO round then corrects the branches on the routed database, with
extracted parasitics, on the late arrivals at slow. Its targets are the
tree's own register mean M and the balance window, so that a tree that
stays within the window once routed gets no buffer from it. The rules are
these.

- A late branch is the highest tree buffer whose registers all lie more
  than half the window behind M and whose latest register lies more than
  the window behind it. It moves its input to the net of its own tree (the
  free tree, or the tree below the same clock gate) within 250 um of its
  present driver, on the same side of the upper macro row, that has room
  under the fanout limit and whose 8x or 16x driver brings its latest
  register nearest half the window behind M without taking it ahead of M.
  Where the highest such buffer finds no net, the late buffers below it
  are judged in its place.
- A clock gate, functional or spare, is judged by the same rule on the
  registers below it up to the next gate, and a late gate moves its clock
  input in the same way. Its new driver lies within 250 um of the gate's
  clock pin, and the expected change counts from the arrival at that pin,
  because a gate is late where the route of its clock input is long. A
  gate below which a buffer has already moved stays. A tree buffer that a
  move leaves with no load is removed. Gates are judged because the router
  can take a gate's clock net through a farther gap of the macro row, which
  put a spare gate's two flip-flops 0.18 ns behind M (runs record of
  release 2.3).
- A functional clock gate whose registers' mean lies more than half the
  window and half a stage ahead of M gets a chain of 4x buffers at its
  clock input, one for each 0.13 ns of the rest, so that its whole tree
  moves and the paths within it keep their skew. The spare gates are left
  as placed.
- A leaf net whose registers all arrive more than the window ahead of M
  gets a buffer in front of them, where that keeps them ahead of the latest
  register and none of them launches a path with less than 0.45 ns of setup
  slack at slow. The buffer is 8x where the leaf is spread over more than
  100 um, else 4x. The latest arrival taken for this rule is capped at
  2.00 ns at slow.

The moves are made after timing repair, like the macro moves below, and the
gates and leaves are judged on the arrivals that the moves are expected to
give. The round adds at most 20 clock buffers, those for slew included. It
prints how many it added and stops with an error where its plan needs more,
because that shows a tree that was not balanced at its stage. The rules of
release 1.3 were absolute (gates towards 1.95 ns, leaves within 0.20 ns of
the latest register). They added 215 buffers to 1.3's tree, and would give
a tree balanced at 1.70 ns two buffers on each of about 77 gates.

Register clock pins whose slew at slow exceeds 0.15 ns, where the router
took a tree net around a macro, get a buffer of their own at their
centroid, so that the clock pin slew stays under 120 ps at typical. Slews
at slow run about 1.25 times those at typical. In the first release run of
1.2, six back-end control registers read 0.184 ns at slow and 148 ps at
typical, because the placer had put their leaf buffer south of the upper
macro row while they lay north of it. The tree stage now judges such
crossings on legal places, and this buffer stays for what routing alone
does to a clock net. A macro clock pin more than 0.08 ns behind the
register mean at slow moves in the same round to the register-tree leaf
within 400 um, on its side of the macro, whose driver arrives nearest the
mean. The tree step hangs each macro on a leaf near its pin, and one code
bank came 0.16 ns behind the mean that way.

The routed trees are held to the targets in the table below, with
extracted parasitics, and the tree stage to its own skew target on
placement parasitics. Arrivals are the mean of the early and late derated
arrivals at the clock pins, counted from the clock port with its driver.

=========================================== ==================== ==========================
Target                                      Value                Reason
=========================================== ==================== ==========================
insertion delay, any register or macro      at most 2.00 ns      30% of the 150 MHz period
register skew at the tree stage, slow       at most 0.20 ns      room for the routed spread
register skew routed, slow                  at most 0.25 ns      3.75% of the 150 MHz
                                                                 period
register skew routed, fast                  at most 0.20 ns      hold margin at fast
clock pin slew at typical, every register   at most 120 ps       30 ps under the sign-off
and macro                                                        limit of 150 ps
macro clock pins against the register mean  -0.30 to +0.15 ns    a late macro clock cuts
                                                                 the read path
ECO round clock buffers                     at most 20           a balanced tree needs none
=========================================== ==================== ==========================

12.5 Reset distribution
-----------------------

Each reset has one two-stage synchronizer in its own domain, at the west
edge beside the reset pins (section 3.3). Its output is the OR of the second
stage and ``test_mode``, and that gate drives the tree. The two synchronizers
that carry a reset into the other domain drive fewer than eight loads each
and have no tree. The loads of the two trees are listed below.

=========== ============ ============================== ========================
Reset       Clock        Loads north of the upper row   Loads in and beside the
                                                        channel
=========== ============ ============================== ========================
core        ``clk``      2,342                          570
ring        ``ring_clk`` 667                            0
=========== ============ ============================== ========================

The trees are built in a flow stage of their own after global placement,
ahead of the spare cells, the scan chains and detailed placement, so that
the placer legalizes their buffers and the clock tree and timing repair see
them. The stage first removes the buffers that timing-driven placement left
on the reset nets. In release 1.1 these were chains of up to ten 1x and 2x
buffers, which held the worst recovery slack of the block (+0.030 ns at slow).

The loads of each region are split across the wider side of their bounding
box, in parts of whole clusters, until every cluster holds at most eight
loads, the kit's fanout limit. Each cluster gets a buffer at its centroid,
and the buffers of one level are clustered the same way for the next. A
buffer whose centroid falls inside a macro or its halo moves to the nearest
side outside it. The regions are split at the middle of the upper macro
row, so that only the trunk crosses the row, once for each region top, and
it does so through a gap. The levels are listed below.

========= ========= ========================================== =========
Level     Cell      Core tree                                  Ring tree
========= ========= ========================================== =========
leaf      buf_4     293 north, 72 south                        84
level 1   buf_8     37 north, 9 south                          11
level 2   buf_16    5 north, 2 south                           2
trunk     buf_16    1, beside the synchronizer                 1
========= ========= ========================================== =========

Every reset pin is therefore four buffers from its synchronizer. Later
repair steps may resize a tree buffer, and the ECO round may trim one on
extracted parasitics, but no step rebuilds the tree. The stage checks that
every load reaches the synchronizer again through the new buffers.

Every core register must leave reset at the same edge, because the memory
and the back end exchange one-cycle pulses. The tree is therefore held to
the recovery and removal targets below at both corners, with extracted
parasitics, and the sign-off timing includes both checks.

===================================== =================== ==================================
Target                                Value               Reason
===================================== =================== ==================================
recovery slack at slow                at least +1.00 ns   one release edge for every register
removal slack at fast                 at least +0.10 ns   hold-like check, 50 ps uncertainty
fanout of each tree net               at most 8           the kit's limit
===================================== =================== ==================================

``test_mode`` is a constant in both sign-off modes. In ``shift`` it is 1, so
the OR at the root holds the tree released and ``rst_n`` reaches neither the
synchronizer's clear nor the tree, and the shift mode has no reset path to
time. In ``func`` it is 0 and the tree carries the synchronizer's output.

12.6 Spare cells
----------------

The block carries 25 groups of spare cells, so that a later fix can be made
in the metal layers alone. Every group holds the same 23 cells and its own
tie cells, placed together, and the groups are spread over the standard-cell
regions. The cells of one group are listed below.

================== ===================== ===== ==========================================
Kind               Cell                  Count Inputs
================== ===================== ===== ==========================================
``nand2``          ``sg13g2_nand2_1``    4     tied low
``nor2``           ``sg13g2_nor2_1``     4     tied low
``aoi21``          ``sg13g2_a21oi_1``    2     tied low
``oai21``          ``sg13g2_o21ai_1``    2     tied low
``inv``            ``sg13g2_inv_1``      3     tied low
``inv4``           ``sg13g2_inv_4``      1     tied low
``buf``            ``sg13g2_buf_1``      2     tied low
``buf4``           ``sg13g2_buf_4``      1     tied low
``mux2``           ``sg13g2_mux2_1``     1     tied low
``flop``           ``sg13g2_sdfrbpq_1``  2     D low, RESET_B high, CLK from the group's
                                               gate, SCD and SCE on the scan chain
``gate``           ``sg13g2_slgcp_1``    1     CLK on ``clk``, GATE on the first
                                               flip-flop's Q, SCE on ``scan_en``
``tie_low``        ``sg13g2_tielo``      5     drives 8 inputs each
``tie_high``       ``sg13g2_tiehi``      1     drives the two RESET_B pins
================== ===================== ===== ==========================================

A cell is named ``spare_REGION_N_KIND_I`` after its region, its group N and
its kind, counted from 0 (``spare_back_end_2_nand2_0``). The regions are
found from the placed registers, whose names keep their RTL hierarchy. The
groups by region are listed below, with the register names that define each
region and the number of its registers at global placement of release 1.1.

============== ================================================== ========= ====== ===========
Region         Defined by                                         Registers Groups Spare cells
============== ================================================== ========= ====== ===========
edge unit      ``u_edge_unit``                                    720       6      138
code unit      ``u_code_unit``                                    239       2      46
column array   ``u_back_end.gen_column``, ``u_back_end.costs``    1,186     8      184
back end       every other ``u_back_end``                         356       5      115
channel        ``u_memory``, ``u_test_port`` and the top level,   463       4      92
               between the two macro rows
total                                                             2,964     25     575
============== ================================================== ========= ====== ===========

The remaining 619 registers (the ring, the settings copies, the label and
port registers outside the channel) carry names of the top level and lie
among the regions above, so their nearest groups serve them.

Four fixes followed the RTL freeze: L3 (385be64, ``sld_ring``), S1 and S2
(4e89163, ``sld_back_end``) and the read data gates that G1 describes
(c73358a, ``sld_memory``, text in b3fab48). Each changed module was first
synthesized alone before and after its commit with the settings of
``flow/synth.tcl`` (library, dont-use list, ABC script and register names),
with its hierarchy kept, and its cells were counted without buffers and tie
cells. That difference does not measure the fix, because ABC maps the
multiplexers of the ring's 327 update registers in another form once the
polarity of their enable changes. The changed logic was therefore synthesized alone with the
same settings, as a module whose inputs are the signals that existed before
the change and whose outputs are the changed signals. This patch is what a
metal-only fix needs from the spares. Both counts are listed below.

========= ========= ================ ========================= ====== =====================================
Fix       Commit    Module           Whole module, before and  Patch  Cells of the patch
                                     after
========= ========= ================ ========================= ====== =====================================
L3        385be64   ``sld_ring``     3,283 and 2,663 (-620)    8      4 inverters, 4 NAND2
S1, S2    4e89163   ``sld_back_end`` 24,336 and 24,339 (+3)    34     13 inverters, 17 NAND2, 1 NAND3,
                                                                      2 NOR2, 1 NOR3 (S1 is a reconnection)
G1        c73358a   ``sld_memory``   1,139 and 1,151 (+12)     12     2 clock gates, 4 NAND2, 2 NAND3,
                                                                      2 OAI21, 1 A21O, 1 inverter
total                                                          54
========= ========= ================ ========================= ====== =====================================

The four fixes needed 54 cells, of which about three quarters are inverters
and NAND gates, two are clock gates and none is a flip-flop. The spares are
sized at about 2% of the block. The 575 spare cells are 2.0% of the 28,963
logic cells of release 1.1, and with their 150 tie cells the block gains 725
cells, 2.0% of its 36,966 placed cells. That is ten times what the fixes
after freeze needed. A fix of L3's size fits one group, G1 takes two for its
two clock gates, and a fix of S2's size takes two or more groups of its
region, so every region has at least two. The groups follow the registers of each region, except that two
are moved from the column array to the back end, because the 1,186 column
registers are 32 copies of one module and two of the four fixes fell in the
back end.

The stage ``flow/spares.tcl`` creates the groups after global placement. The
registers of a region are cut into bands of equal count from north to south,
as many as the region's shape asks for, and each band into slices of equal
count from west to east. A group is placed in rows of about 40 um around the
median register of its slice, and the detailed placer legalizes it.

Every input of the spare logic and the D input of each spare flip-flop are
tied low, and RESET_B high, by the group's tie cells, which drive at most 8
pins each because of the kit's fanout limit of 8. A fix that uses a spare
flip-flop connects its RESET_B to the synchronized reset of its domain.

Every spare flip-flop is on a scan chain (section 3.2). The two flip-flops of
a group are clocked through the group's clock gate, whose CLK is on the
``clk`` tree like every gate of the block and whose SCE is ``scan_en``.
``flow/scan_stitch.tcl`` traces their clock through the gate to ``clk`` and
stitches them into the chain of their place, so they shift in ``shift`` and
the eight ``clk`` chains hold 383 or 384 registers.

The gate's functional enable (GATE) is the Q of the group's first spare
flip-flop, whose D is tied low. The gate therefore passes at most one edge
after power-up, which clears that flip-flop, and then stays closed in
``func``, while SCE opens it in ``shift``. GATE is not tied low, because the
timer takes the output of the kit's clock gate as constant 0 whenever GATE is
constant, even with SCE at 1, and the chain pins after the spare flip-flops
then have no launching clock. GATE is not on ``scan_en`` either, because
``func`` holds ``scan_en`` at 0, which again leaves those chain pins
unconstrained in the functional hand-off constraints (run record of the spare
clock gate enables). With GATE
on the flip-flop, the spare flip-flops are clocked in every mode and their
chain pins are timed. A fix that uses a group's flip-flops connects GATE to
its own enable.

The spare logic cells and the tie cells carry dont_touch, so that no repair
step resizes, buffers or removes them. The flip-flops and the gates do not,
because the tree builder reconnects their clock pins and stops on a
dont_touch cell (ODB-0370). After detailed placement, after the tree, after
global route, after the ECO round and in the final step, the flow stops
unless every spare of the tables above is present with its cell, every tied
input is still on a tie cell of its polarity, and the flip-flops and gates
are still on their gate, chain, ``clk`` and ``scan_en`` nets. The spares need
no entry in the sign-off configuration. ``make handoff`` lists them with
their places (integration notes, section 8.1).

13. Unit boundaries
===================

13.1 Modules
------------

Each module is in a file of its own name under ``rtl/``.

======================== ==========================================================
Module                   Function
======================== ==========================================================
``sld``                  top, port registers of the test port and resets
``sld_edge_unit``        pixel input registers, filters, peaks, fit, edge writes
``sld_fit_divider``      pipelined restoring divider of the fit
``sld_code_unit``        pairing, classification, windows, stripe records
``sld_memory``           bank control, truncation, bank ports, read data registers
``sld_test_port``        test port registers, ``bist_en`` stages, read data return
``sld_sram_256x32``      wrapper of an edge bank macro
``sld_sram_256x16``      wrapper of a code bank macro
``sld_sram_256x48``      wrapper of a pointer macro
``sld_back_end``         ready register, row control, truncated-row list, settings
``sld_broadcast``        central and group registers of the observed window
``sld_matcher_column``   mismatch cost, add-compare-select and pointer of a column
``sld_argmin``           pipelined argmin of the final costs
``sld_traceback``        pointer selection and label assembly
``sld_ring``             ring shift and update stages, request, status capture
``sld_settings_sync``    core side of the request and acknowledge
``sld_sync``             two-stage synchronizer
``sld_reset_sync``       reset synchronizer with ``test_mode`` bypass
``sld_clock_gate``       clock gate with test enable
======================== ==========================================================

13.2 Back-end boundary
----------------------

The back end meets the rest of the block at the signals below, all on ``clk``.
A pulse is 1 for exactly one cycle per event, so a signal that leaves gated
logic is qualified by the registered ready.

====================== ===== ========== ===================================================
Signal                 Dir   Width      Meaning
====================== ===== ========== ===================================================
``ready_q``            out   1          registered ``label_ready``, enables back-end accesses
``row_valid``          in    1          the oldest finished row waits for the back end
``row_bank``           in    1          its bank
``row_number``         in    11         its row number
``row_stripes``        in    8          its stripe count, 0 to 128
``row_copy``           in    1          its copy mark
``row_take``           out   1          pulse, the back end takes the row and owns its bank
``row_done``           out   1          pulse, the back end has captured its last word of the bank
``trunc_valid``        in    1          pulse, the oldest unfinished row is truncated
``trunc_row``          in    11         its row number
``trunc_copy``         in    1          its copy mark
``trunc_current``      in    1          the truncated row is the one that the back end holds
``back_bank``          out   1          bank of the row in the back end
``code_read``          out   1          read of code bank word ``code_addr``
``code_addr``          out   8
``code_rdata``         in    16         read data, two enabled edges after the request
``edge_read``          out   1          read of edge bank word ``edge_addr``
``edge_addr``          out   8
``edge_rdata``         in    17         stripe centre, two enabled edges after the request
``code_read_valid``    out   1          a code bank read was requested two enabled edges ago
``edge_read_valid``    out   1          an edge bank and pointer read was requested two enabled edges ago
``ptr_write``          out   1          write of pointer word ``ptr_addr``
``ptr_read``           out   1          read of pointer word ``ptr_addr``
``ptr_addr``           out   8
``ptr_wdata``          out   2C
``ptr_rdata``          in    2C         two enabled edges after the request
``penalty_same``       in    8          update stages, held while a request is pending
``penalty_skip1``      in    8
``penalty_skip2``      in    8
``unresolved_limit``   in    4
``windows``            in    8C         column j in bits 8j + 7 to 8j
``copy_abort``         in    1          ring reset, or a copy aborted by it, no copy while 1
``copy_done``          out   1          pulse, the back end has taken the row's copy
====================== ===== ========== ===================================================

The back end takes a row when it is idle, its truncated-row list is empty,
``row_valid`` is 1 and ``trunc_valid`` is 0, so ``trunc_valid`` comes straight
from a register. ``row_done`` is asserted at the edge that loads the row's
end-of-row label into the label register, and never for a row that was
truncated while the back end held it. The copy mark of such a row is ignored,
because the back end copied at the take. The back end copies its settings and
asserts ``copy_done`` at the enabled edge after it takes a copy-marked row or
sends a copy-marked truncated-row label. While ``copy_abort`` is 1 at either
edge it asserts ``copy_done`` without copying. A truncation enters the four-entry list
only while the list has room and no overflow is counted. Otherwise the
saturating 11-bit overflow count takes it, with its copy mark. An entry leaves
the list, and a row the overflow count, at the enabled edge that loads its
label into the label register. A truncation at that edge finds the list and
the count as they were before the edge. The columns
compute only while the matcher is busy (section 10.4), and only the pointer
words of real steps are written. The column count is a multiple of 8 from 32
to 48.

The memory issues a back-end request only at an edge where ``ready_q`` is 1
and the bank is owned by the back end. A bank that the back end owns is driven
straight from the back end's request registers through the owner multiplexer,
with the macro enable masked by ``ready_q``, so that the read latency is the
same as for the pointer macros. The read data registers of back-end
reads are gated by ``ready_q`` and by ``code_read_valid`` or
``edge_read_valid``, so data arrives two enabled edges after its request
however long the stall.

14. Releases
============

The RTL under ``rtl/``, the model and the testbenches hold the overflow
confidence of release 1.3 since release 2.0. Release 1.3 was a change of
1.2's layout in the lower metal layers alone, made from 1.2's sources with a
patch applied to a copy, and is rebuilt from its own commit. Release 2.0 is
a full-layer revision with the change in its RTL, signed off at 137.5 MHz
and at the 150 MHz grade (section 15). Release 2.1 is a new layout of the
same scripts that keeps rows in order after a truncated waiting row (section
11.2), decides each ring update from one register of the core reset, with a
longer minimum ``rst_n`` (sections 3.3 and 8.5), and enables each spare clock
gate from a spare flip-flop (section 12.6). The releases differ at the ports
as listed below.

======= ========= ================================================ ==========================================
Release Commit    Labels                                           Layout
======= ========= ================================================ ==========================================
1.0     7986f0c   overflow label with confidence 0                 first layout
1.1     bd113ca   as 1.0                                           new layout, back-end clock gates
1.2     9bc6a04   as 1.0                                           new layout, reset tree, spare cells
1.3     d0055cf   overflow label with confidence 15                cells and upper masks of 1.2 (9bc6a04),
                                                                   Metal1 to Metal3, Via1 and Via2 cut again
2.0     3cd14b6   as 1.3                                           new layout, 150 MHz grade
2.1     99b8ae3   as 1.3, rows in order after a truncated waiting  new layout, one register for the ring's
                  row; ``rst_n`` at least 60 ns                    update decision, spare gate enables
======= ========= ================================================ ==========================================

14.1 Change of release 1.3
--------------------------

In releases 1.0 to 1.2 an overflow label and the label of a listed row
numbered 2,047 are the same 40 bits, so the triangulation block cannot tell a
truncated row 2,047 from rows lost to the overflow count. In release 1.3 the
label register loads confidence 15 when it pops the overflow count, that is
on ``pop_request`` with ``list_count`` equal to 0. Every other label, field,
order and timing is that of 1.2.

The changed logic was synthesized alone with the settings of
``flow/synth.tcl`` (``eco/confidence_patch.sv`` by ``eco/size_patch.tcl`` of
commit d0055cf),
as a module whose inputs are the 1.2 load value of bits 37:34,
``pop_request`` and ``list_count``, and whose outputs are the new load value.
It maps to 12 cells: 9 NAND2, 2 NOR2 and one 4x inverter.

On the layout the change takes the 9 spare cells of back-end group 4 listed
below. The group lies beside the list and the pop logic, 190 to 290 um south
of the four label registers. The load value of bits 35 to 37 comes from an
o21ai of 1.2 beside each register, whose output is 1 when its A inputs, the
register's inverted value and the load, are both 0. These two inputs are
masked by the pop of the count, so the 1.2 gate itself loads the 1, and no
new gate lies on the path from the list and the traceback to the register.
Bit 34's load enters its o21ai on a net that reaches Metal4, so its 1.2 load
value is ORed with the pop instead and driven back by the group's 4x
inverter. Every other tie net of the group that reaches Metal4 (those of the
aoi21 and oai21 cells) is left as it is. The table is also the change map of
commit d0055cf (``eco/spare_map.tcl`` there), from which the change is made.

========================== ================================== ======================================== ==============================
Spare cell                 Function                           Inputs                                   Output
========================== ================================== ======================================== ==============================
``nand2_0``                pop of the count, inverted         ``pop_request``, ``list_count`` equal    ``eco_overflow_pop_n``
                                                              to 0
``inv_0``                  pop of the count                   ``eco_overflow_pop_n``                   ``eco_overflow_pop``
``nand2_3``, ``inv_2``     load masked by the pop             the buffered load of bits 24 to 37,      ``eco_load_masked``, to A2 of
                                                              ``eco_overflow_pop_n``                   the o21ai of bits 35 to 37
``nor2_1``, ``nor2_2``,    inverted value of bits 35, 36 and  ``label_data[K]``, ``eco_overflow_pop``  ``eco_value_n_K``, to A1 of
``nor2_0``                 37, masked by the pop                                                       the o21ai of bit K
``nor2_3``, ``inv4_0``     load value of bit 34               1.2 load value, ``eco_overflow_pop``     ``eco_confidence_34``, to the
                                                                                                       register's D
========================== ================================== ======================================== ==============================

The cells are named ``spare_back_end_4_KIND_I`` (section 12.6). No cell is
added, removed, moved or resized. The three inverters of 1.2 that drove A1
of the o21ai of bits 35 to 37 now drive nothing, and the unused inputs of
the used spares stay on their tie cells.

14.2 Metal-only changes
-----------------------

A later change of a released layout in the metal layers alone connects
spare cells (section 12.6) on the release's final database. The scripts of
``eco/`` read the database and a change map that they are given, and every
other part of the change (an RTL patch applied to a copy of the sources, its
synthesis and benches, and a sign-off configuration with a ``[frozen]``
table against the release) is set up with it, as for release 1.3 at commit
d0055cf. The Makefile passes the settings below to every step.

=============== ========================= ===================================================
Setting         Default                   Meaning
=============== ========================= ===================================================
``ECO_DB``      ``build/flow/final.odb``  final database of the release
``ECO_MAP``     empty                     change map file, ``example`` for the example map,
                                          empty for no change
``ECO_DIR``     ``build/eco``             folder of the change's files, below the checkout
``ECO_THREADS`` the flow's                threads of each session
=============== ========================= ===================================================

A change map is a Tcl file that sets two lists. ``eco_spare_map`` holds, for
each spare that the change uses, its name, its function and its pins with
their nets, naming every input that does not stay on its tie-low cell.
``eco_moved_pins`` holds, for each pin of a base cell that moves, the
instance, the pin and the new net. New nets are named ``eco_*``, and every
other net must be in the database.

The example map stands in for a change before one exists, so that the
checks and the route can be tried on a new database. It takes the first
group, in the order of the tables of section 12.6, whose ``inv_0`` and
``buf_0`` are on tie nets with no wire above Metal3. The group's ``inv_0``
reads the nearest net within 50 um that a logic cell drives, that reaches at
most four pins and that has no wire above Metal3, and drives ``buf_0`` on
the new net ``eco_example``.

The steps are listed below.

========================= ================================= ===================================================
Target                    Scripts                           Work, and what stops it
========================= ================================= ===================================================
``eco_spare_check``       ``eco/spare_list.tcl``,           checks every spare and writes the spare list with
                          ``eco/check_spares.tcl``          each cell's use to ``ECO_DIR/sld_spares.csv``.
                                                            Stops on a missing spare, a lost dont_touch, a used
                                                            pin off the map's net, or an unused spare off the
                                                            rules of section 12.6
``eco_spare_check_fails`` ``eco/spare_check_fails.tcl``     connects the map (the example map if none is
                                                            given) in memory, where the check must pass, then
                                                            puts a used spare's input back on its tie cell or
                                                            takes an unused spare's input off its tie cell.
                                                            Stops unless the check fails on both
``eco_route``             ``eco/eco.tcl``,                  connects the map, then routes every net whose pins
                          ``eco/route.tcl``,                changed on Metal2 and Metal3, with Metal1 for pin
                          ``eco/wires.tcl``,                access, while every other net is held as fixed
                          ``eco/compare_def.py``            wiring. Stops on an unrouted net, an antenna, a
                                                            route violation other than a spacing pair with a
                                                            held net at a shared pin, or a DEF difference from
                                                            the base outside the changed nets or on Via3 and
                                                            above
``eco_layers``            ``flow/gds.py``,                  streams the base and the change and lists the GDS
                          ``scripts/gds_layer_diff.py``     layers that differ, for the mask list
``eco_final``             ``flow/extract.tcl``,             parasitics, the spare check against the map that
                          ``eco/finish.tcl``                ``eco_route`` connected, timing through the changed
                                                            nets, and the final database, DEF and netlists
========================= ================================= ===================================================

The spare check holds every unused gate to GATE on the Q of its group's
first flip-flop, or, on release 2.0's database, to ``scan_en``, and every
unused gate of the database must follow the same one.
``eco_route`` writes the base's DEF with the same writer as the change's, so
that the two differ only where the change does, and keeps the map that it
connected in ``ECO_DIR/change_map.tcl``.

15. The 150 MHz grade
=====================

Release 2.0 qualifies the block for a camera mode of 300 Mpixel/s, with
``clk`` at 150 MHz (6.666 ns). One layout serves both grades. It is built
with ``clk`` at 6.666 ns in every stage of the flow and is signed off twice:
at 137.5 MHz by the specification's configuration, and at 150 MHz by the
grade's own configuration with the same limits. Function, ports, pin order,
ring map and the throughput in cycles are those of 137.5 MHz.

15.1 Clocks and constraints
---------------------------

The functional mode's SDC takes the ``clk`` period from the variable
``SLD_CLK_PERIOD`` and uses 7.27 ns where it is not set. The table below
gives what differs between the grades. Uncertainty, derates, corners, the
scan shift mode and every port budget in nanoseconds are the same in both.

=============================== ======================== ========================
Item                            137.5 MHz                150 MHz
=============================== ======================== ========================
``clk`` period                  7.27 ns                  6.666 ns
sign-off configuration          ``signoff/sld.toml``     ``signoff/sld_150.toml``
design file of the benches      ``design.json``          ``design_150.json``
setup slack goal at slow        0 (the limits)           at least +0.10 ns
power on the workload, typical  at most 26.1 mW          at most 28.5 mW
``ring_clk``, scan shift        20 MHz, 25 MHz           20 MHz, 25 MHz
=============================== ======================== ========================

The power bounds allow 5% over release 1.3's 24.86 mW at 137.5 MHz, and the
same bound scaled with the clock at 150 MHz. Each bound stands in its own
configuration, because a goal in one configuration binds nothing in the
other. Every bench of the grade runs at 6.666 ns through its design file,
and the ring reset sweep runs at both periods (section 8.5).

15.2 Timing budgets at 6.666 ns
-------------------------------

The budgets below are at the slow corner, after 0.22 ns of setup
uncertainty and the 5% late derate. They set the structure of the RTL and
of the memory ports. No path has a timing exception beyond those of the
137.5 MHz constraints.

=================================== ==================================================================
Path                                Budget at slow
=================================== ==================================================================
SRAM read data to its register      clock to output 5.26 to 5.50 ns (256x48), 5.52 to 5.78 ns with
                                    the derate, so about 0.37 ns remain for the wire and the clock
                                    skew after a scan flop's setup of about 0.30 ns
add-compare-select                  one cycle, since the recursion advances one stripe per cycle
argmin first stage                  one compare and select after the wires from across the array
clock-gate enables behind the reset about 0.6 ns less than at 7.27 ns
=================================== ==================================================================

Read data therefore go straight into registers placed at the macro pins,
with no logic between. The macro clocks may arrive up to 0.30 ns ahead of
the register mean and at most 0.15 ns behind it (section 12.4). An early
macro clock lengthens the read path by its lead and shortens the address,
data and enable paths into the macro, which keep about 2 ns of setup slack,
so the window leans early.

The paths that failed on release 1.3's layout timed at 6.666 ns set the RTL
changes of 2.0. Each change names its class below, and the RTL is
otherwise that of 1.3.

================== ================= ========================================================
Class              1.3 at 6.666 ns   Change in 2.0
================== ================= ========================================================
add-compare-select 130 misses,       mismatch added before the compare (section 9.3)
                   -0.342 ns
argmin             15 misses,        first stage reduces pairs (section 9.5)
                   -0.224 ns
fit divider        9 misses,         none in the RTL; repaired by the flow at 6.666 ns
                   -0.170 ns
================== ================= ========================================================

15.3 Repair margins
-------------------

The flow times the block as the sign-off command does (section 3.1), so its
repair margins are the whole guard band of the grade's +0.10 ns setup goal
against routing and the ECO round's reroute. The table below gives them.

======================================== ============ ============
Step                                     Setup margin Hold margin
======================================== ============ ============
placement, tree stage, global route      0.20 ns      0.08 ns
ECO round                                0.25 ns      0.08 ns
closing round                            0.15 ns      0.05 ns
======================================== ============ ============

The closing round follows the ECO round on the routed database and repairs
only the endpoints that the round's clock moves and reroute leave under its
margin. Setup repair in the routed rounds sizes cells and does not buffer,
because a net that the router took around a macro carries a long wire in its
parasitics and was once given a chain of small buffers. A single-load wire
over 200 um on a data path under the margin gets one 8x buffer halfway
instead. Only the touched nets are routed again.

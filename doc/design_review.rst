.. ----------------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their cover
.. ----------------------------------------------------------------------------

===================
sld design review
===================

1. Scope
========

The plan was reviewed before design work against the requirements and the
kit's macro and cell data, by working concrete cases through it. A second
reading of the plan followed and added cases C1 to C4, and the first layout,
the ring crossing check and the tests of accesses right after each reset
added L1 to L3. Cases R1 to L3 held for the plan. A second reading of the
as-built specification added S1 and S2, which held for the RTL, and the
closure of the signed-off block added K1 to K6, which held for the flow, the
hand-off and the documents. A reading of the power recovery plan of release
1.1 against the requirements, the as-built specification and the release
record added P1 to P4, and a reading of the changed specification of its
clock gates added the G cases. A reading of the plan of release 1.2 (reset
distribution, skew margin, spare cells, the chip's peak current and the
drain of truncated rows under line starts) against the requirements, the
as-built specification, the release 1.1 record and the flow added H1 to H5,
and the bench written for the drain added D1. The trace of the worst clock
pin slew of the first release run of 1.2 added K7. A reading of the plan of
release 1.3 (a metal-only change that gives overflow labels confidence 15)
against the requirements, the as-built specification, the RTL, the flow, the
benches and the sign-off command's notes added E1 to E4. A reading of the
plan of release 2.0 (the 1.3 change folded into the sources, one database
signed off at 137.5 MHz and at 150 MHz, the clock tree balanced at its own
stage and the flow's timing brought to agree with sign-off) against the
requirements, the as-built specification and flow, the locked files and the
sign-off command's notes added F1 to F5. Two faults of release 2.0's RTL,
shown by cases worked through the RTL after that release, added B1 and B2,
and the locked ring reset sweep's model of the earlier rule added B3. The
specification carries each fix. The
testbench runs are named
by their plusargs (``test=NAME``).

2. Findings
===========

The table lists each failing case with its severity, the fix and the test or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The traceback reads words 100, 99, 98 and ready falls for one edge after
       the read of 98 is issued. A free-running read register loads 98 over
       99, so 98 is used twice and 99 never.
     - high
     - Back-end reads are issued only with the registered ready high, and
       their read data registers are gated with the stage that they feed.
       Edge and code bank read registers follow the bank's owner.
     - ``test=backpressure`` (random stalls in the forward pass, argmin and
       traceback, labels checked bit for bit)
   * - R2
     - A stall of 1,400 cycles truncates two rows, and the second row's
       end-of-row label has no register to wait in, so rows merge.
     - high
     - The deadline and a list of truncated rows sit outside the stall gate.
       Each truncated row sends one unresolved end-of-row label. The bound on
       back-pressure is stated (specification, section 10.3).
     - ``test=backpressure`` asserts no truncation within the bound;
       ``test=overload`` checks one end-of-row label per input row and the
       flag
   * - R3
     - A frame starts while the last row of the previous frame waits for the
       back end. Copying every setting at frame start decodes that row with
       the new windows.
     - medium
     - Each stage copies when it starts a row that carries the frame's copy
       mark, and the acknowledge follows the back end's copy.
     - ``test=ring`` (update pending across a frame boundary that changes the
       projected windows, rows on both sides checked)
   * - R4
     - After two updates the toggles are equal, so a core reset alone sees no
       request and decodes with reset values while the ring reads back the
       programmed ones.
     - medium
     - The release of either reset ends in a pending request, raised by the
       ring alone, and no copy is taken during a ring reset.
     - ``test=resets`` (each reset alone after an even and an odd number of
       updates, a ring reset in each cycle around a copy)
   * - R5
     - A flag set 0.2 ns before a ``ring_clk`` capture edge is sampled directly
       and can go metastable.
     - medium
     - Flags are sticky on ``clk`` and pass two-stage synchronizers before the
       capture stage. The clear bit acts through the request.
     - sign-off crossings check; ``test=overload`` raises each flag and reads
       it back through the ring
   * - R6
     - A row of 44 stripes on 40 columns saturates, the argmin picks column 0
       and the traceback wraps to column 63.
     - medium
     - A saturated row follows no pointers and labels every stripe unresolved
       with index 0. The column is clamped at 0.
     - ``test=overload`` and ``test=saturation``
   * - R7
     - The 90 um channel between the macro rows would hold the code unit, the
       traceback and the hold buffers at 96% with halos.
     - medium
     - The channel is about 150 um high and holds only the memory port
       registers and hold buffers.
     - first placement and global route, with the congestion map in its run
       record
   * - R8
     - With C[j-1] = 1020, C[j-2] + P1 = 1016 and m = 10, saturating before
       the comparison ties at 1023 and picks the diagonal.
     - low
     - Candidates are compared as unsaturated sums, and only the winner plus
       m saturates.
     - ``test=saturation`` drives final costs of 1000 to 1030. The pointer
       difference itself cannot be seen at the ports, because a cell that
       saturates leads only to saturated final costs, whose rows follow no
       pointers (specification, section 9.4).
   * - R9
     - With one register on ``bist_en`` the front end can write in the cycle
       before ``A_BIST_EN`` changes.
     - low
     - Three ``bist_en`` registers, see C4.
     - ``test=bist`` (entering and leaving test with traffic running)
   * - C1
     - With predecessors j-1, j-2 and j-3 every step advances a column, so at
       step 41 every column of a 40-column matcher is saturated. A 256-edge
       row of 128 stripes is never decoded, and one false stripe among 40
       loses the whole row.
     - high
     - The same-stripe predecessor (column j, penalty P0) is added to the
       diagonal, one-skipped and two-skipped moves, so four predecessors fill
       the 2-bit pointer. The traceback steps back 0 to 3 columns. Tie order
       is diagonal, then lowest column.
     - ``test=overload`` and ``test=workload`` (rows with more stripes than
       columns, checked against the model)
   * - C2
     - A request synchronized during a frame's first row is copied only by
       the back end, then acknowledged, so the edge and width thresholds stay
       old and the frame is decoded with mixed settings.
     - medium
     - The edge unit alone samples the request, at the frame start beat, and
       marks that row. The code unit and the back end copy only on the mark.
     - ``test=ring`` (updates landing in the first row of a frame)
   * - C3
     - The first row of a frame is truncated while the back end is stopped,
       so the back end never sees the frame's mark, keeps old windows and
       never acknowledges.
     - medium
     - A truncated row keeps its copy mark in the truncated-row list, and the
       back end copies and acknowledges when it sends that row's label.
     - ``test=overload`` (a stall across a frame start with an update
       pending)
   * - C4
     - With E1 blocking functional enables and E2 driving ``A_BIST_EN``, an
       edge write on leaving test falls in the cycle in which ``A_BIST_EN`` is
       still 1, and the next one in the cycle after it falls.
     - medium
     - Functional accesses are blocked while E1, E2 or E3 is 1, and test
       accesses pass only while all three are 1.
     - ``test=bist``
   * - D1
     - Two edges in one beat need a merge FIFO whose depth no input bounds,
       and its overflow would make the edge list depend on cycle timing.
     - low
     - An edge at the pixel after an edge is suppressed, so each beat yields
       at most one edge and no FIFO is needed.
     - ``test=random`` (model check of every edge list)
   * - L1
     - A ring reset clears the request and the ring's acknowledge
       synchronizer while the core's acknowledge is 1. The ring raises its
       reload request before the synchronizer passes that 1 again, so request
       and acknowledge end equal and the core keeps the old settings. A copy
       in flight at the ring reset lets its later stages take the reset
       values in the middle of a frame.
     - high
     - The core clears its acknowledge while it sees the ring reset, and a
       copy in flight at a ring reset is aborted for its later stages and not
       acknowledged. One register records each copy decision (specification,
       section 8.5).
     - ring crossing check under resets (``scripts/ring_reset.sh``: each reset
       alone and both together in every core cycle of a transfer, four clock
       phases, random start states, 5,384 cases)
   * - L2
     - Test port pins spread over the west edge from 487 um down to 28 um
       put about 120 BIST nets across the west edge bank, which is flush with
       the core edge, and global route overflowed over the upper macro row.
     - medium
     - The test port pins lie on the west edge beside the channel, next to
       the test port registers.
     - global route record at 32 columns (no overflow)
   * - L3
     - Right after a ring reset's reload the request and the acknowledge are
       both 1. A core reset of minimum length clears the core's
       acknowledge, and a ``ring_update`` at the first ``ring_clk`` edge
       after the release still meets the acknowledge of 1 in the ring's
       synchronizer. The ring accepts it and toggles the request to 0, the
       frame that starts five ``clk`` edges after the release is decoded
       with the old edge threshold and the new values elsewhere, and the
       core takes no copy after it while the ring reads back the update.
     - high
     - While the ring sees the core reset through its own synchronizer of
       ``rst_n``, it toggles no request and ignores ``ring_update``, which
       then sets the lost-update flag (specification, section 8.5).
     - ``test=first_cycle`` (accesses in the first cycles after each reset),
       and the ring crossing check under resets, whose model refuses such
       updates
   * - S1
     - Row r has no stripes and the truncated-row list is empty. The
       registered ready first returns to 1 at the edge at which the row
       start of row r + 2 reaches the banks. The back end, idle, takes row r
       at that edge, and the memory truncates the row that the back end now
       holds. The abort was masked while the back end was idle, so the
       pending empty-row label left, and the list then sent the row's
       truncated-row label as well. Row r gave two end-of-row labels.
     - high
     - The abort also reaches an idle back end and discards its pending
       empty-row label (specification, section 10.3). The overload run
       failed on the RTL before the fix (two labels for rows 9 and 18) and
       passes after it.
     - ``test=overload`` takes eight empty rows two and one edges before,
       at, and one edge after the deadline edge. The row taken one edge
       early must show its label 14 edges after the deadline line start, so
       the sweep cannot miss the deadline edge.
   * - S2
     - ``label_ready`` stays low while line starts keep coming. The list
       takes four rows and the 11-bit overflow count the next 2,047, and the
       following truncation wrapped it to 0. 2,048 rows then gave no label,
       and a copy mark held in the overflow was never returned, so the core
       took no further copy and every later settings update was lost until
       a reset.
     - high
     - The count saturates at 2,047, and a copy mark that enters the
       overflow is kept and honoured with the next overflow label
       (specification, section 10.3). At most 2,051 truncated rows are
       reported while the labels drain, and rows past that give no label
       while the truncated-rows flag is set. The overload run failed on the
       RTL before the fix (lost-update flag read as 1 after the second
       stall) and passes after it.
     - ``test=overload`` stalls over 2,056 short rows with the frame's copy
       mark inside the count, and over 2,052 rows with the copy mark on the
       first row past the limit. Each stall is followed by an update that
       must decode and a second update that must be accepted.

   * - K1
     - The specification estimated about 31,000 standard cells, while
       synthesis at 32 columns gives 29,096 logic cells and 7,563 buffers,
       and the routed block holds 36,676 cells (run D of the sign-off
       record). The limits set a cell ceiling of twice the estimate.
     - low
     - The specification states the corrected estimate with the origin of
       the synthesis buffers (ABC's buffering at fanout 10) and shows that
       the floorplan step removes all of them before placement (section
       12.1).
     - ``scripts/cell_census.tcl`` on each stage of the release run, and
       the size check of the sign-off command
   * - K2
     - The flow derived the die from each netlist's cell area, although the
       outline is fixed at RTL freeze, so a new synthesis could change the
       outline without a check failing.
     - medium
     - ``die_size`` holds the frozen outline of 1,500.00 x 937.44 um, and the
       floorplan check fails on any other die.
     - ``scripts/check_floorplan.tcl``, seen to fail with the outline set to
       1,500.00 x 940.80 um, and the die area goal of the limits
   * - K3
     - No run record showed a timing path, so the causes of the worst
       setup and hold paths were not on record.
     - low
     - ``scripts/worst_paths.py`` takes the worst endpoints from the sign-off
       command's reports and splits each path into cell delay, wire delay
       and clock skew.
     - runs record of release 1.0, section on worst paths
   * - K4
     - The tree step judged early registers on placement parasitics, which
       read the spread of the clock arrivals about 0.1 ns narrower than the
       routed block, and the clk register skew ended 21 ps inside its
       0.36 ns target. A macro clock pin could also be hung on a leaf of the
       tree that feeds the clock gates, 0.9 ns ahead of the registers.
     - medium
     - The ECO round sets the balance of the early leaves on extracted
       parasitics and moves a late macro clock pin to a leaf near the
       register mean. Sinks across the upper macro row move to a leaf on
       their side, macro clock pins hang only on leaves of the register
       tree, and a buffer beside the clk pin drives the trunk to the middle
       of the die (specification, section 12.4).
     - ``scripts/clock_report.sh`` and ``scripts/clock_tree.py`` on the
       release run
   * - K5
     - The specification gave the block the whole 3% static drop, although
       the chip's drop adds to the block's at the cells.
     - medium
     - The block's share is 1% and the chip's 2% per rail, with the
       workload current per rail (specification, section 12.3).
     - static IR drop of the sign-off command against the block's share,
       listed in the README
   * - K6
     - The hand-off Liberty left the constraints' 5% derates out of its
       input setup and hold values, so it read up to 0.27 ns optimistic at
       slow against flat timing of the routed block.
     - high
     - The hand-off adds each input check's derate difference, timed flat
       in the same one-corner session, and checks every model value
       against the flat timing first.
     - ``scripts/handoff_check.sh`` in ``make signoff`` (85 passed and 22
       failed on the views of 7084053 before the fix)
   * - P1
     - During the forward pass the code macro reads word k + 1 while the
       read register holds word k, and ``ready_q`` falls, so the broadcast
       register does not take word k. A read register enabled only by a read
       issued at the edge before takes word k + 1 over word k, and word k
       never reaches the columns. The workload keeps ``label_ready`` at 1,
       so the power run would not show it.
     - high
     - A back-end read data register takes its word only at an edge at
       which ``ready_q`` is 1, two enabled edges after the read
       (specification, sections 10.2 and 10.4).
     - the locked bench's ``test=backpressure`` and ``test=random`` runs on
       every gating change, and the stall sweep bench
       (``tests/sld_stall_tb.sv``). With the code bank's read enable made
       without ``ready_q``, the stall sweep failed all three of its runs and
       the locked bench 2 of its 12.
   * - P2
     - Global-route parasitics misjudged a 4x leaf buffer over 300 um by
       0.19 ns and read clock net capacitance 26% high, so a tree change
       that trades wire power for buffer power can read as a saving while
       the latest register sits 76 ps under the insertion limit.
     - medium
     - The tree stage only screens an idea. It is accepted on the routed
       database by the sign-off command's power figure and the clock report.
     - power recovery record, one routed run for each accepted idea
   * - P3
     - The trunk runs about 900 um from the port buffer to the register
       tree's root, and trunk buffers must stand at most 200 um apart, so
       taking the trunk repeaters for delay buffers and removing them breaks
       the rule and the trunk's slew.
     - medium
     - The trunk repeaters stay at 16x, sized for slew. Only leaf buffers
       are sized down to their loads (specification, section 12.4).
     - clock tree before and after in the power recovery record
   * - P4
     - Three attempts that end above the 30 mW goal put the goal on the
       pending list, so the run ends in SIGNOFF OPEN while the release asks
       for SIGNOFF PASS, and the release is either blocked or the goal is
       deleted to pass.
     - low
     - The release may end in SIGNOFF OPEN with the power goal as its only
       open row, and the README and the integration notes then say that
       1.1 is not signed off on that goal.
     - record of release 1.1
   * - G1
     - Section 11.2 still said that a bank's read data register is
       free-running while the front end owns the bank and gated by the
       registered ready alone while the back end owns it. A code bank's
       register is no longer clocked for the front end, and a back-end read
       register takes a word only two enabled edges after a read.
     - low
     - Section 11.2 states the new enables and refers to section 10.4.
     - text only, checked against the netlist's gate counts and against
       traces of a one-stripe and a three-stripe row
   * - G2
     - After a row ends the matcher gate closes, so the next row's step 0
       selects its pointers from costs held since the previous row, and
       pointer word 0 differs from that of the ungated design. A test port
       read of a pointer macro shows it (31 to 55 words in 1,500 rows of a
       side-by-side simulation of the two designs). No label uses the
       pointers of step 0.
     - low
     - Section 9.3 states that the pointer word of step 0 holds no defined
       value. The side-by-side simulation found no label difference in
       about 91,500 rows and 3.25 million labels with random stalls,
       truncations, resets and test port sessions.
     - the locked bench and the stall sweep bench, which compare every label
       with the model
   * - H1
     - The peak workload's power taken like the workload power, averaged over
       the whole run, hides the peak. A stream of 128-stripe rows averages to
       about 26 mW, while each forward pass draws an estimated 35 to 38 mW
       for microseconds, which decoupling cannot bridge. The chip's grid and
       pads would be sized too small, and the drop would be taken at the
       averaged power.
     - high
     - The peak configuration sets a power window over the forward pass of a
       128-stripe row and a second one over whole steady rows. The static
       drop is taken at the forward-pass power, and the chip is sized on it
       for both instances at once. The peak run is a bench of its own beside
       the locked one, with its own design file, because the locked bench
       already holds twelve runs.
     - power and drop of the peak configuration on the release database
   * - H2
     - Spare scan flip-flops with a tied clock, kept off the chains, stop the
       chain stitcher, which traces every scan flip-flop's clock, and skipping
       them fails the floorplan check's and the scan shift check's count of
       flip-flops on chains.
     - high
     - Each group's spare flip-flops are clocked through a spare clock gate
       whose test enable is ``scan_en``, and they are stitched into their
       region's chain. The gate's functional enable is on ``scan_en`` too,
       so the gate opens in ``shift`` alone, as if that enable were tied low
       (specification, section 12.6). A tie cell is not used, because the
       timer takes a clock gate with a constant enable as constant in
       ``shift`` too, and the chain pins after the spares then have no
       launching clock. Release 1.2 took the enable from a spare flip-flop
       whose D is tied low, which can pass one edge after power-up. With the
       enable on ``scan_en`` the same happens in ``func``, where ``scan_en``
       is held at 0: the hand-off check of release 2.0 finds the 50 scan data
       pins behind the spare flip-flops unconstrained, while the sign-off
       command's constrained check passes. Release 2.1 returns to 1.2's
       connection.
     - scan shift check over all flip-flops in the release run, the early
       sign-off runs with the enable on a tie cell (constrained check fails)
       and on ``scan_en`` (passes) in the run record of the spare clock gate
       enables, and the hand-off check of the 2.0 release run (fails) and of
       2.1's candidate (passes)
   * - H3
     - A failing drain test kept as a listed miss would fail the bench check
       and stop the mutant count, while the release asks for SIGNOFF PASS
       with mutant figures no lower than 1.1's.
     - medium
     - A failing drain test is fixed in the RTL, specification first, with
       the test unchanged. Only if that fix cannot land may the release end
       in SIGNOFF OPEN with that bench and the mutants as its only open rows.
     - the drain bench in the release run (it passed on its first runs, so
       no fix was needed)
   * - H4
     - Copies of the synchronizer's second stage by region would be fed by
       one first stage, which may feed only the next stage. The copies would
       sample a possibly metastable first stage over up to a millimetre of
       wire, and two regions could leave reset one edge apart.
     - high
     - One complete two-stage synchronizer per domain stays. The reset is
       distributed by a buffer tree built by region after global placement
       (specification, section 12.5), so no register copy and no extra
       release edge was needed.
     - crossing check, reset sweeps and the first-cycle run of the release
       run, and the tree's recovery and removal slack
   * - H5
     - Spare cells listed under the inserted-cell entry remove no spare from
       the equivalence check, and an entry that keeps one value in every mode
       can fail the constrained check.
     - medium
     - The spares have no entry in the sign-off configuration. The spare
       logic cells carry dont_touch, the spare flip-flops stay free for the
       tree builder, and each repair step is followed by a check that every
       spare is still present and tied.
     - spare cell list of the release run against the specification's count
   * - D1
     - No test had held ``label_ready`` low past the four-entry list into the
       saturated overflow count and then drained the truncated rows in bursts
       while line starts kept arriving. Section 10.3 did not say what a row
       truncated with the count saturated and the list not full gives.
     - medium
     - Section 10.3 states that such a row gives no end-of-row label, as
       section 13.2 implies, and that more than 2,051 rows can be reported
       when line starts continue during the drain.
     - drain bench (``tests/sld_drain_tb.sv``), three seeds, each label
       against the model
   * - K7
     - The tree stage judges clock pins that their net reaches only across a
       macro before the placer legalizes the tree builder's buffers, and the
       ECO round buffered register clock pins only above 0.20 ns of slew at
       slow, about 160 ps at typical. In the first release run of 1.2 a leaf
       buffer of the back-end control gate was legalized south of the upper
       macro row while six of its eight registers lay north of it, and their
       clock pins read 147.7 ps at typical against the 150 ps limit.
     - medium
     - The ECO round buffers every register clock pin over 0.15 ns of slew at
       slow (specification, section 12.4). Judging the crossings on legal
       places at the tree stage cured the slew too, but left 0.370 ns of
       register skew after the ECO round and was reverted; it needs the
       control gate's tree rebalanced with it.
     - clock pin slew of the sign-off command's ``clocks`` check in the
       release run, 59.3 ps at typical
   * - E1
     - The flow's synthesis script always writes ``build/flow/synth.v``, the
       base's synthesized netlist, on whose content the floorplan is stamped.
       Synthesizing the patched copy through it would either rebuild the
       whole base from the patched netlist on the next ``make signoff``, or
       let the base write 1.2's netlist back, so that the ECO's equivalence
       compares against 1.2 and fails on the confidence bits.
     - high
     - The patched copy is synthesized in its own folder
       (``build/eco/src``, where the script's relative output path lands)
       and its netlist, databases and views are kept under ``build/eco``,
       which no base stage reads.
     - the release's record run followed by the clean-clone run, each
       comparing the base's GDS SHA-256 with 1.2's
       (``eco/release_1_2.sha256``)
   * - E2
     - ``check_spares`` in ``flow/lib.tcl`` fails every spare whose input
       is off its tie cell. The final step and the spare list writer run it,
       so the ECO's database would stop both and the used spares could not be
       listed. Changing ``flow/lib.tcl`` reruns every base stage.
     - medium
     - The ECO has its own spare check and list writer
       (``eco/check_spares.tcl``, ``eco/spare_list.tcl``), which read the
       flow's group tables and the ECO's table of used spares. Used cells are
       held to their table's nets, with their other inputs on the ties, and
       every other spare to the rules of 1.2.
     - the ECO's final step and spare list, and ``make
       eco_spare_check_fails``, in which the check fails on a used spare left
       on its tie cell and on an unused spare taken off its tie cell. Since
       release 2.0 the target runs on the database and change map that it is
       given, and before a change exists on an example map chosen from the
       database (specification, section 14.2)
   * - E3
     - No bench lists a truncated row numbered 2,047. The locked overload test
       starts its stall at a frame start, so its listed rows are 0 to 3, and
       the drain bench built listed and counted labels with one function of
       the row number. A patch that marks every label of row 2,047 would
       pass every patched bench and then be proved equal to its netlist.
     - high
     - The patched drain bench gains a case of 2,047 line starts after a
       frame start and a stall that truncates more than four rows from row
       2,047 on, so that the listed row 2,047 carries confidence 0 and the
       counted rows 15. The counted label comes from a model function of its
       own.
     - the directed case in the change's drain bench, and the two faults of
       ``signoff/sld_eco.toml`` (1.2's RTL and a patch that marks row 2,047),
       which must fail the patched benches
   * - E4
     - The plan put the new text of sections 10.1 and 10.3 both into the
       specification and into the patch applied to a copy of the tree. The
       copy already holds those hunks, so ``patch`` would report them as
       applied, write rejects and stop ``make`` before the ECO stage.
     - medium
     - The specification is changed in ``doc/specification.rst`` only. The
       patch holds the RTL, the model and the tests, and the copy holds no
       documents.
     - CI, which applies the patch to a clean copy and runs the patched
       benches
   * - F1
     - Once the 1.3 change is folded into the sources, CI would still run
       ``make eco_src``, which applies the change's patch to a copy that
       already holds it. ``patch`` finds every hunk applied, skips it and
       exits with status 1, and the change's drain bench and sign-off run
       fail with it, so the commit of the fold could not pass CI.
     - high
     - The fold commit takes the patched copy, its drain bench and its
       sign-off run out of CI. Release 1.3 is rebuilt from its own commit.
     - CI on the fold commit
   * - F2
     - The sign-off command runs every bench run at the first clock of the
       design file, with ``+period_ns`` appended last, and no configuration
       key changes that. The 150 MHz configuration would run its benches and
       its workload at 7.27 ns, and its power check, which needs a run within
       1% of the SDC's period, would fail at 9.1% off. Moving
       ``design.json`` to 6.666 ns would break the 137.5 MHz configuration in
       the same way.
     - high
     - The 150 MHz grade has a design file and a peak design file of its
       own, with clk at 6.666 ns as period and target. The peak
       configuration takes its design file and the clk period of its
       functional SDC as variables.
     - bench, power and peak runs of ``sld_150`` at 6.666 ns
   * - F3
     - The ECO round's clock rules are absolute. A functional gate whose
       registers average less than 1.95 ns of insertion gets one 4x buffer
       per 0.13 ns, and a leaf more than 0.20 ns ahead of the latest register
       gets one. A tree balanced at 1.70 ns by the tree stage would still
       receive two buffers on each of about 77 gates, some 154 in all
       against a cap of 20. The tree stage was also allowed 0.30 ns of skew,
       more than the round's 0.20 ns window.
     - high
     - The round takes its targets from the tree stage's own register mean
       and leaf window, so a balanced tree gets no buffer from it
       (specification, section 12.4, and ``flow/eco.tcl`` are changed
       first). The tree stage must leave at most 0.20 ns of register skew at
       slow.
     - ECO round's buffer count and the clock report of the 2.0 release run
   * - F4
     - The locked ring reset sweep sets clk to 7.27 ns in a constant and reads
       no period, and its reset phases are placed by that period. At 150 MHz
       a ring period holds 7.5 clk cycles instead of 6.9, so no sweep would
       cover every clk cycle of a transfer at the grade's clock, and the
       locked bench cannot be changed.
     - medium
     - The locked sweep stays as it is and runs at 7.27 ns. A copy in
       ``tests/`` takes the clk period from ``+period_ns`` and runs at
       6.666 ns, and since release 2.1 at 7.27 ns as well, with the core
       reset at its minimum of 60 ns.
       ``scripts/ring_reset.sh`` runs both sweeps and counts both in its
       verdict, and ``make signoff`` and CI call it.
     - both sweeps in the 2.0 release run
   * - F5
     - The plan bounded power at 26.1 mW at 137.5 MHz and 30 mW at 150 MHz
       but kept the 137.5 MHz configuration's goal at 30 mW. On one database
       the workload power scales with the clock, so a build drawing 29.5 mW
       at 150 MHz, about 27.0 mW at 137.5 MHz, would pass both
       configurations and still break the 26.1 mW bound. The headroom left
       for fixes that add registers read 2.9 mW where about 1.4 mW remains.
     - medium
     - ``signoff/sld.toml`` sets its power goal to 26.1 mW and
       ``signoff/sld_150.toml`` to 28.5 mW, the same bound scaled with the
       clock. A goal binds only the configuration that holds it.
     - power goals of both configurations
   * - B1
     - ``label_ready`` falls early in row A and stays low. Row B finishes the
       code unit while A still waits, and row C's row start truncates A. The
       register that names the older waiting bank still names A's bank, so
       when C finishes in that bank the back end takes C before B. Labels
       leave as A's truncated-row label, C, then B, and a copy mark on B is
       taken after C has been decoded with the old settings.
     - high
     - The older bank is the one that did not take the latest row start,
       since banks are claimed in turn (specification, section 11.2). The
       register follows every row start and cannot go stale after a
       truncation or an abort.
     - order bench (``tests/sld_order_tb.sv``), which fails on 2.0's RTL
   * - B2
     - Software ends a ring write with ``ring_update`` at a ``ring_clk`` edge,
       and ``rst_n`` falls within a fraction of a nanosecond of that edge. The
       ring's synchronizer of ``rst_n`` asserts its output asynchronously, and
       each of the 327 update stages, the request and the lost-update flag
       samples the falling accept alone through a buffer tree, so part of the
       update can be loaded, the flag can record it as accepted, and the
       request may or may not toggle. A simulation without delays cannot
       show it.
     - high
     - The second stage of that synchronizer is no longer cleared by
       ``rst_n`` and follows the first at each edge, so one register decides
       every update. The edge that registers a fall decides its update as if
       the core ran, and ``rst_n`` is held for at least 60 ns so that this
       edge lies inside the core reset (specification, sections 3.3 and 8.5).
     - ``scripts/ring_decision_check.sh`` on the synthesized netlist (fails
       on 2.0's RTL), and the ring reset sweeps of the present rule
   * - B3
     - The locked ring reset sweep of release 2.0 modelled the earlier rule,
       under which an update at the edge after which ``rst_n`` fell is
       ignored. No register that decides at that edge can know of the fall,
       so its model and the block differed on updates 1 to 14 ns after a
       fall, and its lost-update flag then differed in every later case of
       the run.
     - medium
     - The locked sweep models the present rule: the second stage of its
       model follows the first at each ``ring_clk`` edge without a clear by
       ``rst_n``, and it applies 60 ns core resets. Its copy sweeps the same
       rule at both clocks.
     - ``scripts/ring_reset.sh``: the sweeps ``sld``, ``sld_period`` and
       ``sld_150``, in the ``make signoff`` run of 03daafb

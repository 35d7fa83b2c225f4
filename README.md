# sld

sld is the coded-stripe line decoder of a handheld scanner's depth ASIC. It
takes one camera row of 2,048 pixels at two pixels per cycle, finds up to 256
edges, pairs them into stripes, classifies each stripe width as a De Bruijn
symbol and aligns the observed windows with 32 projected stripes by dynamic
programming. Each stripe leaves as a 40-bit label. The block is hardened flat
in IHP SG13G2 at 137.5 MHz with six single-port SRAM macros, and is controlled
through a chained register ring on its own 20 MHz clock. The chip carries two
instances, one per camera (integration notes, `doc/integration.rst`).

![Routed design of release 1.3; the white boxes mark the spare group and the label registers of the change](runs/release_1_3.png)

Release 1.3 is commit d0055cf, a change of release 1.2 in the metal layers
alone. An overflow label, the truncated-row label sent from the overflow
count with row number 2,047, now carries confidence 15, so that the
triangulation block can tell it from a listed row numbered 2,047, which
keeps confidence 0 (specification, sections 10.1, 10.3 and 14). Every other
label, field, order and timing is that of 1.2. `rtl/`, `model/`, `tb/`,
`tests/`, `constraints/` and every base stage stay those of 1.2, and `make
signoff` still builds 1.2's database (its GDS keeps 1.2's SHA-256). The
change is `eco/overflow_confidence.patch`, applied by `make eco_src` to a copy
of the sources in `build/eco/src`, and a script on 1.2's final database that
connects 9 spare cells of back-end group 4 (`eco/spare_map.tcl`) and routes
the 22 nets whose pins changed on Metal1 to Metal3 with every other wire
held. No cell is added, removed, moved or resized. Metal1, Via1, Metal2,
Via2 and Metal3 are cut again, and Via3 to TopMetal2 are unchanged. It is
signed off by its own configuration, `signoff/sld_eco.toml`, with the
specification's limits, a frozen table against 1.2's database, equivalence
and RTL proofs against the patched sources, and two faults that the patched
benches must catch (1.2's RTL and a patch that marks row 2,047). Its release run, a `make
signoff` on a fresh clone of d0055cf with an empty build folder, rebuilt
1.2's database bit for bit and ended in SIGNOFF PASS for both configurations
(`sld` 30 checks, `sld_eco` 32, the record and the goals among them) with
every own check passing (16 passed, 0 failed), and its hand-off views were
bit for bit those of the candidate's build. It is recorded in
`runs/release_1_3.rst`.

Release 1.2 is commit 9bc6a04 (its design inputs are those of 7d5e3d0,
and 9bc6a04 adds only the sign-off record). Its cells and upper masks are
those of 1.3. It keeps the function, outline, pins, pin order, pin layers, supply pins and
ring map of 1.0 and 1.1, and adds a designed reset distribution
(specification, section 12.5), 575 spare cells for metal-only changes
(section 12.6), a clock tree balanced by whole branches in the ECO round
(section 12.4), the chip's peak current (integration notes, section 7.1)
and a test of truncated rows drained while line starts keep arriving
(`tests/sld_drain_tb.sv`). Its release run, a `make signoff` on a fresh clone of 9bc6a04 with an
empty build folder, ended in SIGNOFF PASS (30 checks, the record and the
goals among them) with every own check passing (8 passed, 0 failed), and
its hand-off views were bit for bit those of the candidate's build. It is
recorded in the runs record of release 1.2, section 8. 287f6c7 (design
c8f09d6) was released as 1.2 first and passed the same way, but six
back-end control registers read 147.7 ps of clock pin slew at typical
against the 150 ps limit. The cause was traced to a leaf buffer that the
placer moved south of the upper macro row after the tree stage had judged
its crossings, and to an ECO threshold too high for the limit; the second
candidate buffers those pins in the ECO round (59.3 ps) and changes
nothing else in the design.

Release 1.1 is commit bd113ca. It lowers the power on the sustained
workload from 43.6 mW to 24.6 mW at the typical corner, with the function,
outline, pins, pin order and ring map of release 1.0. The back end's
registers are clocked only when they can change (specification, section
10.4), and the clock tree and ECO round were rebuilt around the new gates.
Its release run, a `make signoff` on a fresh clone of bd113ca with an
empty build folder, ended in SIGNOFF PASS (29 checks, the record and the
30 mW power goal among them) with every own check passing (8 passed, 0
failed). It is recorded in `runs/power_recovery.rst` and gave every 1.1
figure below. Only SIGNOFF PASS counts as signed off.

Release 1.0 is commit 7986f0c, whose design inputs are those of c99b18f.
c99b18f was first named as release 1.0, but its `runs/signoff.csv` still
held the figures of an earlier run, because the release run had been made
with `--record` and its record was committed only afterwards (eb27208). A
clean clone of c99b18f therefore fails the record check on power and wire
length. A fresh clone of 7986f0c, given the release run's build folder,
ended in SIGNOFF PASS with the record check passing and every own check
passing (`runs/power_recovery.rst`, section 1). A release is now made in
three steps: a sign-off run with `--record` on the candidate's build (`SIGNOFF_RECORD=1 make signoff`), a
commit of `runs/signoff.csv`, then `make signoff` without `--record` on a
fresh clone of that commit with an empty build folder.

The RTL was frozen at commit d4bb291 (die 1,500.00 x 937.44 um). Four
changes followed. 385be64 makes the ring refuse an update while it still
sees the core reset (design review, L3), and 4e89163 gives an empty row
taken at its truncation edge one label and saturates the overflow count of
truncated rows (design review, S1 and S2), each for a failing test.
c73358a clocks the matcher, traceback, label output, pointer word and
back-end read data registers only when they can change, for the power
split of release 1.0 (design review, P1 to P4, G1 and G2), and 0b6a399
puts the pointer requests on a clock gate of their own, for the clock tree
(specification, section 12.4).

## Targets and results

The 1.3 column comes from the sign-off run of the change and the project's
own checks on its database (runs record of release 1.3, sections 6 and 7),
which the release run of d0055cf repeated (section 9). Its rows are the
change's configuration, `signoff/sld_eco.toml`, and the base's configuration
passed again on 1.2's database in the same runs. The 1.2 column comes from
the release run of 9bc6a04 (runs record of release 1.2, section 8). The peak current row comes from `make peak_power` on the
candidate's build, whose hand-off views are bit for bit the release run's,
and the reset tree's buffer counts from `scripts/reset_tree.tcl` on that
build. The 1.1 column comes from the release
run of bd113ca and the 1.0 column from release 1.0's release run (c99b18f,
whose design 7986f0c carries).

| Target | Specification | 1.3 | 1.2 | 1.1 | 1.0 | Source |
|---|---|---|---|---|---|---|
| Throughput | one row per 1,024 cycles at 256 edges | same as 1.2 | 1,024 cycles per row, fewest edges 256 | same | same | signoff bench |
| Labels against the model | bit for bit | patched bench 16 of 16; stall and drain benches 3 seeds each, the drain bench with a listed row 2,047; faults 2 of 2 caught | 16 of 16 bench items pass, 12 runs; stall sweep and drain benches 3 seeds each | 16 of 16, stall sweep | 16 of 16 | signoff bench, mutants |
| Coverage | 90% lines and branches | 100% lines (801), 99.6% branches | 100% lines, 99.6% branches | same | same | signoff coverage |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 caught | 29 of 30 and 20 of 20 caught | same | same | signoff mutants |
| Setup-side slack at slow, 7.27 ns (setup, recovery, gate enables) | slack >= 0; +0.15 ns for 1.2 | +0.251 ns (setup); recovery +4.357 ns; gate enables +0.670 ns | +0.262 ns (setup); recovery +4.357 ns; gate enables +0.670 ns | +0.030 ns | +0.179 ns | signoff slack |
| Hold and removal at fast | slack >= 0 | hold +0.034 ns (+0.093 ns at slow); removal +0.498 ns | hold +0.034 ns (+0.093 ns at slow); removal +0.498 ns | +0.037 ns | +0.070 ns | signoff slack |
| Port skew | 2% of the period or 300 ps (500 ps with macros) | 0.099 ns | 0.099 ns | 0.082 ns | 0.074 ns | signoff clocks |
| Clock pin slew at typical | at most 150 ps | 59.3 ps | 59.3 ps (147.7 ps in the first release run) | 65 ps | 74 ps | signoff clocks |
| Slew, load and fanout | Liberty's and the SDC's limits | met | met | met | met | signoff electrical |
| Clock insertion and skew | 2.00 ns and 0.36 ns at each corner; skew 0.30 ns at slow for 1.2 | 1.918 ns and 0.246 ns at slow, 0.901 ns and 0.166 ns at fast | 1.917 ns and 0.246 ns at slow, 0.901 ns and 0.166 ns at fast | 1.927 and 0.330 ns at slow, 0.912 and 0.201 ns at fast | 1.924 and 0.232 ns, 0.918 and 0.166 ns | `scripts/clock_report.sh` |
| SRAM clock against the register mean | -0.30 to +0.15 ns | -0.069 to -0.011 ns at slow | -0.069 to -0.011 ns at slow | -0.135 to -0.012 ns | -0.039 to +0.027 ns | `scripts/clock_report.sh` |
| Cells | about 28,900 logic cells (specification, section 12.1) | 1.2's cells, none added, removed, moved or resized; 9 spare cells used, 566 left | 28,963 logic, 36,494 synthesized; 575 spare cells and 150 ties | 28,963, 36,494, 36,966 placed | 28,930, 36,452, 36,741 | signoff size |
| Outline | 1,500.00 x 937.44 um, frozen | 1,500.00 x 937.44 um | 1,500.00 x 937.44 um | same | same | signoff goals, `scripts/check_floorplan.tcl` |
| Utilization | 52% at the start | 64.4% routed | 51.8% at floorplan, 64.4% routed | 51.8%, 63.2% | 51.8%, 63.7% | `scripts/check_floorplan.tcl` |
| Pin order and sides | release 1.0's pin table | LEF and pin table bit for bit 1.2's | 65 north, 147 west, every pin equal to 1.0's | same | committed pin file | `scripts/check_floorplan.tcl`, hand-off check |
| Scan | 10 chains, one clock each, shift at 25 MHz | same as 1.2, every bit of 3,633 flip-flops shifted | 6 x 370 and 2 x 371 on `clk` (spare flip-flops included), 335 and 336 on `ring_clk`, every bit of 3,633 flip-flops shifted | 8 x 364, 335, 336 | same as 1.1 | `scripts/scan_shift.sh` |
| Reset tree | recovery and removal positive (specification, section 12.5) | 1.2's tree | 4 buffer levels to every pin; recovery +4.357 ns at slow, removal +0.604 ns (core) and +0.498 ns (ring) at fast | levels 0 to 10 of 1x and 2x buffers | built by repair | signoff slack, `scripts/reset_tree.tcl` |
| Reset, four-state | no unknown output after reset | same | none in 40 cycles (Icarus, RTL) | same | same | `scripts/reset_xcheck.sh` |
| Ring crossing under resets | outcome of the specification, section 8.5 | same | 5,384 of 5,384 cases | same | same | `scripts/ring_reset.sh` |
| Hand-off views | agree with flat timing within 0.10 ns | 125 items pass | 125 items pass | 125 | 124 | `scripts/handoff_check.sh` |
| Global route | no overflow | 22 nets rerouted on Metal1 to Metal3 | 0 | 0 | 0 | flow |
| DRC, LVS, antennas | clean | clean, clean, clean | clean, clean, clean | same | same | signoff drc, lvs, antenna |
| Static IR drop | block's share 1% per rail (specification, section 12.3) | 0.085% (1.03 mV) on the workload | 0.085% (1.03 mV) on the workload; 0.117% (1.54 mV) in the forward pass at fast | 0.08% (1.01 mV) | 0.08% (0.91 mV) | signoff ir |
| Power on the workload | at most 30.0 mW (goal); 25.1 mW for 1.2 | 24.86 mW at typ, within 1% of 1.2 (goal) | 24.86 mW at typ, 20.7 mA per rail (estimate) | 24.6 mW, 20.5 mA | 43.6 mW, 36.3 mA | signoff power, goals |
| Peak current (specification, section 12.3) | chip grid and pads sized on it | not measured again | forward pass of a 128-stripe row 77.6 mW and 58.8 mA per rail at fast (63.0 mW, 52.5 mA at typ); steady rows 35.9 mW and 27.2 mA at fast; two instances 117.6 mA per rail (estimates) | not measured | not measured | `make peak_power` |

Release 1.2 keeps +0.262 ns of setup slack at slow, on the add-compare-select
paths between column costs, against +0.030 ns in 1.1, whose worst paths
were recovery paths of the core reset. The recovery paths now keep
+4.357 ns.

Closed in 1.2: the setup-side margin (+0.262 ns against the +0.15 ns
target), register skew at slow (0.246 ns against the 0.30 ns target, and
0.166 ns at fast against 1.1's 0.201 ns), the clock pin slew of the first
release run (59.3 ps), a reset distribution designed
and built at its own stage, spare cells on every standard-cell region and
on the scan chains with their hand-off list, the chip's peak current, and
the stall of 1.0's open items, now run by the drain bench with three seeds.

Closed in 1.3: the overflow label is told from a listed row 2,047 at the
ports, made with placed spares in Metal1 to Metal3 alone, with setup-side
slack +0.251 ns at slow (target +0.15 ns), hold and removal at fast as in
1.2, and power within 1% of 1.2's. The cause of 1.2's hold moving from
+0.050 to +0.034 ns between its candidates was traced to the ECO round's
reroute after one added clock buffer (runs record of release 1.3, section 8).

## Open and unchecked

Nothing is on the pending list (`signoff/pending`), and the limits are the
specification's, copied unchanged. What follows was not checked, or is open,
with its reason.

- Metal and active density are not checked by the DRC deck as run, and fill
  is left to the chip.
- The macros are black boxes in DRC and LVS, since the kit gives them as
  abstracts.
- The static drop is computed with ideal supplies over the block's
  TopMetal1 pins, so it holds only the block's share. The chip's grid must
  keep its own 2% (specification, section 12.3).
- The SRAM fast view is characterized at -55 C while the cells are at -40 C.
- Scan shift is simulated on the final netlist without timing. Its timing
  is the sign-off command's `shift` mode.
- The hand-off check compares the Liberty views with flat timing of the
  block alone, not with the block inside a chip.
- The flow's own timing, on its extraction scaled by 1.12, reads the worst
  setup paths about 0.22 ns more pessimistic than the sign-off command.
- The pointer difference of design review R8 is not observable at the ports.
- The gated branches still leave the tree stage 1.61 to 2.02 ns apart at
  slow on the routed block (late arrivals on the flow's extraction). Skew
  is brought to 0.246 ns in the ECO round, by whole-branch moves and 4x
  buffers at 59 clock gates' inputs (215 clock buffers, against 401 in
  1.1), not at the tree stage as the plan for 1.2 asked. Three attempts at
  the tree stage or with branch moves towards the mean widened the routed
  spread (runs record of release 1.2, section 3). Release 1.3 keeps this
  tree as it is.
- The tree stage judges clock nets across a macro before the placer
  legalizes the tree's buffers, so a leaf buffer can end up on the other
  side of the upper macro row from its registers. In 1.2 this left six
  control registers at 147.7 ps of clock pin slew in the first release
  run; the ECO round now buffers every register clock pin over 0.15 ns at
  slow (59.3 ps at typical). The fix at the tree stage, judging on legal
  places, gave 74 ps but 0.370 ns of skew after the ECO round, because the
  control gate's registers south of the row stayed late, and was reverted
  (runs record of release 1.2, section 8). It needs the control gate's
  tree rebalanced with it.
- The worst hold at fast is +0.034 ns, on code bank 0's address from its
  address register, and +0.041 ns on a scan path from a divider stage into
  the label data register, which the flow's own timing reads about 28 ps
  tighter, in 1.2 and 1.3 alike. Both include the 50 ps hold uncertainty.
  The first release run of 1.2 had +0.050 ns on the first path. Its ECO
  round routed 1,256 nets otherwise after one added clock buffer, and three
  nets of the path took 14.8 of the 15.9 ps (runs record of release 1.3,
  section 8). The margin is not designed in.
- The broadcast group gates are moved one tree level up by the ECO round,
  so paths launched from them carry useful skew. Their worst hold path at
  fast keeps +0.058 ns in the sign-off command (a scan path into
  `copy_q`).
- The spare cells' gate enable is driven by a spare flip-flop whose D is
  tied low, not by a tie cell (design review H2). A metal-only change that
  uses a spare flip-flop must reconnect the gate's enable.
- The peak current is computed from a simulation without cell delays, so
  glitch power is left out, and the fast corner's views give the highest
  power that the kit allows (integration notes, section 7.1).
- The mutant that drops the reset of a broadcast group's penalty register
  survives, in 1.0 and 1.1. The register is loaded from the settings at
  every edge of the matcher's window before its first use, so no output
  can show it.
- The pointer word of step 0 holds no defined value, and a test port read
  of it depends on earlier rows (specification, section 9.3).
- The free-running registers of the front end, 8.2 mW in the edge unit,
  are the next part of the power and were left as in 1.0.
- Release 1.3's routing session holds the other nets as special wiring, and
  its router reports two spacing pairs between a rerouted net and a held net
  at pins that both reach. The sign-off routing check and the DRC deck read
  the regular wiring and passed, and only they judge those pairs.
- The sign-off command runs the patched stall and drain benches only in its
  coverage and mutant checks, not at its release bar. The drain bench's case
  of a listed row 2,047 is held by a fault of `signoff/sld_eco.toml` with
  `eco/drain_bench.sh`, and by CI.
- The peak current was not measured again for 1.3. The change adds nine
  gates on the label path, which toggle only on pops of the count.
- The RTL under `rtl/` is 1.2's. The sources of 1.3 exist only as the patch
  applied to a copy, so a later RTL change must start from the patched copy
  or fold the patch in first.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.2, one module per file |
| `eco/` | release 1.3: the patch, the spare map, the ECO, routing, final and spare list scripts, its design file and faults |
| `model/`, `tb/` | reference model and self-checking testbench, the generated ring map include |
| `tests/` | stall sweep testbench beside the locked testbench |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Tcl flow by stage, pin order, ring map source, synthesis script, hand-off |
| `scripts/` | the project's own checks, analysis scripts and the CI script |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog
and KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`.

## Commands

| Command | Action |
|---|---|
| `make ci` | test command: bench, coverage, mutants, flow through placement and scan stitching, `signoff run --early`, floorplan and scan check, scan shift, ring map include, four-state reset and ring reset checks, and release 1.3's patched sources with their bench, coverage, mutants and drain bench |
| `make gds` | synthesis to GDS, each stage saved under `build/flow/` |
| `make signoff` | `make gds handoff`, the whole `signoff run`, then the project's own checks; then the same for release 1.3's change |
| `make eco_src`, `make eco_synth` | the patched copy of the sources in `build/eco/src`, and its synthesis with the flow's script |
| `make eco_gds eco_handoff` | release 1.3's change on 1.2's final database, its GDS and hand-off views under `build/eco/` |
| `signoff run signoff/sld_eco.toml` | sign-off of the change, with the frozen table, the patched sources and their faults |
| `make eco_spare_check_fails`, `bash eco/drain_bench.sh` | the change's spare check on two broken databases, the patched drain bench |
| `klayout -b -r scripts/gds_layer_diff.py -rd old=A.gds -rd new=B.gds -rd top=sld` | the GDS layers on which two layouts differ |
| `make handoff` | LEF, Liberty at slow and fast, netlists, constraints, SPEF, GDS, pin order and ring map under `build/handoff/` |
| `make check_floorplan` | the placed design against the frozen outline, floorplan and scan targets |
| `make scan_shift`, `make clock_report`, `make ring_reset`, `make xcheck`, `make handoff_check` | the project's own checks one at a time |
| `signoff run signoff/sld.toml --only lock,design,bench` | function checks alone |
| `python3 scripts/worst_paths.py`, `python3 scripts/clock_tree.py` | worst paths from the sign-off reports, stages of the clk tree |
| `POWER_DIR=build/signoff/sld POWER_SPLIT_OUT=DIR openroad -no_init -exit scripts/power_split.tcl` | the sign-off power split by unit, cell class, clk tree level and clock gate group |
| `python3 scripts/power_compare.py BEFORE AFTER` | two power splits side by side |
| `make peak_power` | power, current per rail and static drop of the peak workload (`signoff/sld_peak.toml`) over a forward pass and over steady rows, at typical and fast, under `build/peak/` |
| `openroad -no_init -exit scripts/reset_tree.tcl` | reset trees by buffer size and level, worst recovery and removal at `RESET_CORNER` |

The GDS and SPEF views carry no write time, so two builds of one commit
give the same checksums. Stages rerun when the content of their inputs
changes. `build/` may be a link
to a cache folder. The flow uses 4 threads, and 8 for detailed routing.

The project's own checks cover only what `signoff` does not measure: the scan
shift through every chain of the final netlist, clock insertion delay and
skew at both corners, utilization, the frozen outline and pin order, a
four-state reset simulation, the ring crossing under resets, and the
hand-off views read back against flat timing of the routed block.

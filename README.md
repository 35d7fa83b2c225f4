# sld

sld is the coded-stripe line decoder of a handheld scanner's depth ASIC. It
takes one camera row of 2,048 pixels at two pixels per cycle, finds up to 256
edges, pairs them into stripes, classifies each stripe width as a De Bruijn
symbol and aligns the observed windows with 32 projected stripes by dynamic
programming. Each stripe leaves as a 40-bit label. The block is hardened flat
in IHP SG13G2 at 137.5 MHz with six single-port SRAM macros, and is controlled
through a chained register ring on its own 20 MHz clock. The chip carries two
instances, one per camera (integration notes, `doc/integration.rst`).

![Routed design](runs/release_1_0.png)

Release 1.0 is commit c99b18f. `make signoff` on a fresh clone of it, with
an empty build folder, rebuilt every stage from synthesis to GDS and the
hand-off views, and the whole `signoff run` ended in SIGNOFF PASS in both
modes at every corner, with every own check of the project passing. That run
is the release run of `runs/release_1_0.rst`, and it gave every figure below
unless the table names another run. Only SIGNOFF PASS counts as signed off.

The RTL was frozen at commit d4bb291 (die 1,500.00 x 937.44 um). Two changes
followed, each for a failing test: 385be64, the ring refuses an update while
it still sees the core reset (design review, L3), and 4e89163, an empty row
taken at its truncation edge gives one label and the overflow count of
truncated rows saturates (design review, S1 and S2).

## Targets and results

Each figure comes from the release run of c99b18f unless the last column
names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one row per 1,024 cycles at 256 edges | 1,024 cycles per row, fewest edges 256 | signoff bench |
| Labels against the model | bit for bit | 16 of 16 bench items pass, 12 runs | signoff bench |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | signoff coverage |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 caught | signoff mutants |
| Setup at slow, 7.27 ns | slack >= 0 | +0.179 ns | signoff slack |
| Hold at fast | slack >= 0 | +0.070 ns (+0.169 ns at slow) | signoff slack |
| Port skew | 2% of the period or 300 ps (500 ps with macros) | 0.074 ns | signoff clocks |
| Clock pin slew at typical | at most 150 ps | 74 ps | signoff clocks |
| Slew, load and fanout | Liberty's and the SDC's limits | met, worst macro input 0.563 ns for 0.595 at slow | signoff electrical |
| Clock insertion and skew | 2.00 ns and 0.36 ns at each corner | 1.924 ns and 0.232 ns at slow, 0.918 ns and 0.166 ns at fast | `scripts/clock_report.sh` |
| SRAM clock against the register mean | -0.30 to +0.15 ns | -0.039 to +0.027 ns at slow | `scripts/clock_report.sh` |
| Cells | about 28,900 logic cells (specification, section 12.1) | 28,930 without buffers and ties, 36,452 with; 36,741 routed | signoff size, `scripts/cell_census.tcl` |
| Outline | 1,500.00 x 937.44 um, frozen | 1,500.00 x 937.44 um (1,406,160 um2, goal at most 1,406,200) | signoff goals, `scripts/check_floorplan.tcl` |
| Utilization | 52% at the start | 51.8% at floorplan, 63.7% routed | `scripts/check_floorplan.tcl` |
| Pin order and sides | committed pin file | 65 north, 147 west, in order | `scripts/check_floorplan.tcl`, hand-off check |
| Scan | 10 chains, one clock each, shift at 25 MHz | 8 x 364 on `clk`, 335 and 336 on `ring_clk`, every bit shifted | `scripts/scan_shift.sh` |
| Reset, four-state | no unknown output after reset | none in 40 cycles (Icarus, RTL) | `scripts/reset_xcheck.sh` |
| Ring crossing under resets | outcome of the specification, section 8.5 | 5,384 of 5,384 cases | `scripts/ring_reset.sh` |
| Hand-off views | agree with flat timing within 0.10 ns | 124 items pass, largest difference 0.07 ns | `scripts/handoff_check.sh` |
| Global route | no overflow | 0 | flow |
| DRC, LVS, antennas | clean | clean, clean, clean | signoff drc, lvs, antenna |
| Static IR drop | block's share 1% per rail (specification, section 12.3) | 0.08% (0.91 mV), supplies ideal at the TopMetal1 pins | signoff ir |
| Power on the workload | | 43.6 mW at typ, 36.3 mA per rail (estimate) | signoff power |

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
- The specification does not state the sampling window of `rst_n` against
  `ring_clk`, and the bench keeps releases clear of ring edges.
- A stall in which line starts keep coming while the truncated rows drain
  is not tested against the limit of 2,051 labels (specification, section
  10.3).
- The latest clk register sits behind a channel leaf fed across the upper
  macro row (0.40 ns for that stage), which the tree step leaves alone. It
  is the next cause to remove if insertion must fall below 1.92 ns.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench, the generated ring map include |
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
| `make ci` | test command: bench, coverage, mutants, flow through placement and scan stitching, `signoff run --early`, floorplan and scan check, scan shift, ring map include, four-state reset and ring reset checks |
| `make gds` | synthesis to GDS, each stage saved under `build/flow/` |
| `make signoff` | `make gds handoff`, the whole `signoff run`, then the project's own checks |
| `make handoff` | LEF, Liberty at slow and fast, netlists, constraints, SPEF, GDS, pin order and ring map under `build/handoff/` |
| `make check_floorplan` | the placed design against the frozen outline, floorplan and scan targets |
| `make scan_shift`, `make clock_report`, `make ring_reset`, `make xcheck`, `make handoff_check` | the project's own checks one at a time |
| `signoff run signoff/sld.toml --only lock,design,bench` | function checks alone |
| `python3 scripts/worst_paths.py`, `python3 scripts/clock_tree.py` | worst paths from the sign-off reports, stages of the clk tree |

Stages rerun when the content of their inputs changes. `build/` may be a link
to a cache folder. The flow uses 4 threads, and 8 for detailed routing.

The project's own checks cover only what `signoff` does not measure: the scan
shift through every chain of the final netlist, clock insertion delay and
skew at both corners, utilization, the frozen outline and pin order, a
four-state reset simulation, the ring crossing under resets, and the
hand-off views read back against flat timing of the routed block.

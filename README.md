# sld

sld is the coded-stripe line decoder of a handheld scanner's depth ASIC. It
takes one camera row of 2,048 pixels at two pixels per cycle, finds up to 256
edges, pairs them into stripes, classifies each stripe width as a De Bruijn
symbol and aligns the observed windows with 32 projected stripes by dynamic
programming. Each stripe leaves as a 40-bit label. The block is hardened flat
in IHP SG13G2 at 137.5 MHz with six single-port SRAM macros, and is controlled
through a chained register ring on its own 20 MHz clock.

![Routed design](runs/route_ports.png)

The design is **signed off**. `make signoff` on a fresh clone of commit
7084053, with an empty build folder, rebuilt every stage from synthesis to
GDS and the hand-off views, and the whole `signoff run` ended in SIGNOFF PASS
in both modes at every corner. The project's own checks passed in the same
run. In that clone the lock check is not applicable, because the clone has no
locked folder beside it; in this working copy it passes.

The RTL was frozen at commit d4bb291 (die 1,500.00 x 937.44 um). One change
followed, at 385be64, for a failing test: the ring refuses an update while it
still sees the core reset (design review, L3).

## Targets and results

Each figure names the run record under `runs/` and the commit that gave it.
FINAL stands for `make signoff` on the clean clone of 7084053, recorded as
run D in `runs/signoff_ports.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | one row per 1,024 cycles at 256 edges | 1,024 cycles per row, fewest edges 256 | signoff bench, FINAL |
| Labels against the model | bit for bit | 16 of 16 bench items pass, 12 runs | signoff bench, FINAL |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | signoff coverage, FINAL |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 caught | signoff mutants, FINAL |
| Setup at slow, 7.27 ns | slack >= 0 | +0.200 ns (hold at slow +0.180 ns) | signoff slack, FINAL |
| Hold at fast | slack >= 0 | +0.063 ns | signoff slack, FINAL |
| Port skew | 2% of the period or 300 ps (500 ps with macros) | 0.144 ns | signoff clocks, FINAL |
| Clock pin slew at typical | at most 150 ps | 101 ps | signoff clocks, FINAL |
| Slew, load and fanout | Liberty's and the SDC's limits | met, worst macro input 0.553 ns for 0.595 at slow | signoff electrical, FINAL |
| Clock insertion and skew | 2.00 ns and 0.36 ns at each corner | 1.866 ns and 0.339 ns at slow, 0.830 ns and 0.169 ns at fast | `scripts/clock_report.sh`, FINAL |
| SRAM clock against the register mean | -0.30 to +0.15 ns | +0.003 to +0.088 ns at slow | `scripts/clock_report.sh`, FINAL |
| Cells | about 31,000 | 29,096 without buffers, 36,661 with | signoff size, FINAL |
| Outline | 1.6:1, long side north | 1,500.00 x 937.44 um | placement_c32, 43d20a4 |
| Utilization | 52% at the start | 51.8% at floorplan, 63.2% routed | `scripts/check_floorplan.tcl`, FINAL |
| Pin order and sides | committed pin file | 65 north, 147 west, in order | `scripts/check_floorplan.tcl`, FINAL |
| Scan | 10 chains, one clock each, shift at 25 MHz | 8 x 364 on `clk`, 335 and 336 on `ring_clk`, every bit shifted | `scripts/scan_shift.sh`, FINAL |
| Reset, four-state | no unknown output after reset | none in 40 cycles (Icarus, RTL) | `scripts/reset_xcheck.sh`, FINAL |
| Ring crossing under resets | outcome of the specification, section 8.5 | 5,384 of 5,384 cases | `scripts/ring_reset.sh`, FINAL |
| Global route | no overflow | 0 | FINAL |
| DRC, LVS, antennas | clean | clean, clean, clean | signoff drc, lvs, antenna, FINAL |
| Static IR drop | 3% per rail | 0.09%, supplies ideal at the TopMetal1 pins | signoff ir, FINAL |
| Power on the workload | | 41.3 mW | signoff power, FINAL |

The specification's limits set a cell count of 62,000, while the plan sizes the
block at about 31,000 standard cells. The design is sized to the plan, and
the size check passes under either figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Tcl flow by stage, pin order, synthesis script |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog
and KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`. Only `SIGNOFF PASS`
counts as signed off.

## Commands

| Command | Action |
|---|---|
| `make ci` | test command: bench, coverage, mutants, flow through placement and scan stitching, `signoff run --early`, floorplan and scan check, scan shift, four-state reset and ring reset checks |
| `make gds` | synthesis to GDS, each stage saved under `build/flow/` |
| `make signoff` | `make gds handoff`, the whole `signoff run`, then the project's own checks |
| `make handoff` | LEF, Liberty at slow and fast, netlists, SDC, SPEF and GDS under `build/handoff/` |
| `make check_floorplan` | the placed design against the floorplan and scan targets |
| `make scan_shift`, `make clock_report`, `make ring_reset`, `make xcheck` | the project's own checks one at a time |
| `signoff run signoff/sld.toml --only lock,design,bench` | function checks alone |

Stages rerun when the content of their inputs changes. `build/` may be a link
to a cache folder. The flow uses 4 threads, and 8 for detailed routing.

The project's own checks cover only what `signoff` does not measure: the scan
shift through every chain of the final netlist, clock insertion delay and
skew at both corners, utilization, outline and pin order, a four-state reset
simulation and the ring crossing under resets.

# sld

sld is the coded-stripe line decoder of a handheld scanner's depth ASIC. It
takes one camera row of 2,048 pixels at two pixels per cycle, finds up to 256
edges, pairs them into stripes, classifies each stripe width as a De Bruijn
symbol and aligns the observed windows with 32 projected stripes by dynamic
programming. Each stripe leaves as a 40-bit label. The block is hardened flat
in IHP SG13G2 at 137.5 MHz with six single-port SRAM macros, and is controlled
through a chained register ring on its own 20 MHz clock.

![Placed design](runs/placement_blockage.png)

The design is **not signed off**. It has been taken through detailed
placement and the clock tree. Routing, GDS and a whole sign-off run are still
to come, and every target that needs them is open below.

## Targets and results

Each figure names the run record under `runs/` and the commit that gave it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | one row per 1,024 cycles at 256 edges | 1,024 cycles per row, fewest edges 256 | bench `test=workload`, f75b9b4 |
| Labels against the model | bit for bit | 12 of 12 runs pass | bench, f75b9b4 |
| Stop after `label_ready` falls | within 4 cycles | 2 cycles, checked at every edge | bench, f75b9b4 |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | signoff coverage, f75b9b4 |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 caught | signoff mutants, f75b9b4 |
| Setup at slow, 7.27 ns | slack >= 0 after routing | -0.062 ns placed, -0.026 ns after the tree (placement parasitics) | placement_blockage, 00b3a4b |
| Hold at slow and fast | slack >= 0 after routing | 0.000 ns after the tree, placement parasitics | placement_blockage, 00b3a4b |
| Cells | about 31,000 | 28,878 without buffers, 36,384 with | trial_synthesis, e56674f |
| Outline | 1.6:1, long side north | 1,500.00 x 937.44 um | placement_c32, 43d20a4 |
| Utilization | 52% at the start | 51.9% at floorplan, 58.3% placed | placement_blockage, 00b3a4b |
| Scan | 10 chains of at most 600, one clock each | 8 x 363-364 on `clk`, 2 x 335-336 on `ring_clk` | placement_c32, 43d20a4 |
| Reset, four-state | no unknown output after reset | none in 40 cycles (Icarus, RTL) | `make xcheck`, f75b9b4 |
| Global route | no overflow | 858 overflows, mostly Metal4 over the macro pins | placement_blockage, 00b3a4b |
| Static IR drop | 3% per rail | not run | open |
| DRC and LVS | clean | not run | open |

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
| `make ci` | test command: bench, mutants, flow through placement and scan stitching, `signoff run --early`, floorplan and scan check |
| `make detail_place` | synthesis through detailed placement, each stage saved under `build/flow/` |
| `make cts`, `make post_cts` | clock tree, then the constraints read again and timing repaired |
| `make report` | placed timing at both corners, congestion and layout picture |
| `make check_floorplan` | the placed design against the floorplan and scan targets |
| `signoff run signoff/sld.toml --only lock,design,bench` | function checks alone |

Stages rerun when the content of their inputs changes. `build/` may be a link
to a cache folder.

# sld

sld is the coded-stripe line decoder of a handheld scanner's depth ASIC. It
takes one camera row of 2,048 pixels at two pixels per cycle, finds up to 256
edges, pairs them into stripes, classifies each stripe width as a De Bruijn
symbol and aligns the observed windows with 32 projected stripes by dynamic
programming. Each stripe leaves as a 40-bit label. The block is hardened flat
in IHP SG13G2 with six single-port SRAM macros and is controlled through a
chained register ring on its own 20 MHz clock. The chip carries two
instances, one per camera (integration notes, `doc/integration.rst`).

![Routed layout of release 2.0](runs/release_2_0.png)

Release 2.0 is one layout signed off at two clocks: 137.5 MHz, the
specification's clock, and a 150 MHz grade for a faster camera mode. It holds
release 1.3's overflow label confidence in its RTL, restructures the
add-compare-select and the argmin for the faster clock, balances the clock
tree at its own stage, and times the flow as the sign-off command does
(specification, sections 9.3, 12.4 and 15; runs record of release 2.0).

## Targets and results

Release 2.0 is commit 3cd14b6. Its release run, `make signoff` on a fresh
clone with an empty build folder, took 64 min and ended in SIGNOFF PASS for
`signoff/sld.toml` and `signoff/sld_150.toml`, with 8 of the project's 9 own
checks passing (the hand-off check is open, below). Its views are bit for bit
those of the candidate's build, whose sign-off runs with `--record` gave the
figures below (runs record of release 2.0, sections 7 and 9).

| Target | Specification | 137.5 MHz (7.27 ns) | 150 MHz (6.666 ns) | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | `signoff run` |
| Throughput | one row per 1,024 cycles at 256 edges | 1,024 cycles, 256 edges | same | bench |
| Labels against the model | bit for bit | locked bench 16 of 16 items | same, at 6.666 ns | bench |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines, 99.6% branches; 29 of 30 and 20 of 20 | same | coverage, mutants |
| Setup at slow | slack >= 0 (150 MHz: +0.10 ns) | +0.886 ns | +0.282 ns | slack, goals |
| Hold at fast | slack >= 0 | +0.051 ns | +0.051 ns | slack |
| Recovery, clock-gate enables at slow | slack >= 0 | +3.53 ns, +1.78 ns | +2.92 ns, +1.18 ns | slack |
| Port budgets | pixel 3.3 ns, label and ready 2.9 ns, ring 25 ns | met, port skew 0.112 ns | met, port skew 0.112 ns | sdc, clocks |
| Register skew, slow and fast | 0.25 ns and 0.20 ns | 0.212 ns, 0.126 ns | same | `scripts/clock_report.sh` |
| Insertion delay | at most 2.00 ns | 1.840 ns at slow | same | `scripts/clock_report.sh` |
| SRAM clock against the register mean | -0.30 to +0.15 ns | -0.004 to +0.058 ns | same | `scripts/clock_report.sh` |
| Clock pin slew at typical | at most 120 ps | 73.4 ps (sign-off: 50.1 ps) | same | `scripts/clock_report.sh`, clocks |
| ECO clock buffers | at most 20 | 0 | same | flow, ECO round |
| Power on the workload, typical | 26.1 mW; 28.5 mW at 150 MHz | 25.83 mW | 28.05 mW | power, goals |
| Static IR drop | block share 1% per rail | 0.07% | 0.08% | ir |
| Peak current, forward pass at fast (estimate) | chip grid and pads sized on it | 80.4 mW, 60.9 mA per rail | 87.5 mW, 66.3 mA per rail, 0.078% drop | `make peak_power` |
| Cells | ceiling 62,000; estimate 28,900 logic | 30,155 logic, 37,723 synthesized | same | size |
| Outline, pins | 1,500.00 x 937.44 um; pin table of 1.2 | frozen outline; LEF pins and `sld_pins.csv` equal to 1.2's | same | `scripts/check_floorplan.tcl` |
| Utilization | 51% to 55% at the floorplan, 70% placed | 53.8%, 65.3% routed | same | `scripts/check_floorplan.tcl` |
| Scan | 10 chains, one clock each | 8 on `clk` (383 and 384), 2 on `ring_clk`, 3,737 flip-flops shifted | same | `scripts/scan_shift.sh` |
| Ring crossing under resets | specification, section 8.5 | 5,384 cases at 7.27 ns | 5,432 cases at 6.666 ns | `scripts/ring_reset.sh` |
| DRC, LVS, antennas | clean | clean | clean | drc, lvs, antenna |
| Hand-off views against flat timing | all items | 123 passed, 2 failed (open below) | - | `scripts/handoff_check.sh` |

The 150 MHz column shares the database, the tree and the cells with the
137.5 MHz column, so rows without a clock of their own repeat it.

## Releases

| Release | Commit | What it is |
|---|---|---|
| 1.0 | 7986f0c | first layout at 137.5 MHz |
| 1.1 | bd113ca | power from 43.6 to 24.6 mW by back-end clock gates |
| 1.2 | 9bc6a04 | reset distribution, spare cells, peak current |
| 1.3 | d0055cf | overflow labels with confidence 15, a change of 1.2 in Metal1 to Metal3 |
| 2.0 | 3cd14b6 | full-layer revision: 1.3's change in the RTL, 150 MHz grade |

Releases 1.0 to 1.3 were signed off against the testbench before the 1.3
change was folded into the sources, so `signoff lock` on their commits now
reports `tb/sld_tb.sv`, `tb/sld_model_tb.sv` and `tests/sld_drain_tb.sv`.
Each is rebuilt from its own commit and described in its run record.

## Closed and open

Closed in 2.0: the 1.3 change in the RTL; the 150 MHz grade, with the
add-compare-select, argmin and fit divider paths that failed on 1.3's layout
(154 endpoints, -0.342 ns) now at +0.32, +0.75 and +0.49 ns; a tree balanced
at its stage (0.192 ns of register skew on placement parasitics) that the
ECO round leaves without a clock buffer; flow timing within 0.1 ps of the
sign-off command on the worst paths (runs record of flow correlation); the
ring reset sweep at both clocks; the peak workload at both clocks; a test
that catches the add-compare-select mutant that the new adders let survive.

Open, with the pending list (`signoff/pending`) holding the first item:

- The hand-off check fails two items. In the functional constraints the 50
  scan data pins behind the spare flip-flops are unconstrained, because the
  spare clock gates take their enable from `scan_en`, which func holds at 0,
  so those flip-flops get no clock there. The sign-off command's
  constrained check passes. Release 1.2 drove the enable from a spare
  flip-flop and passed this check; that connection returns in the next
  layout.
- Hold at fast is +0.051 ns, the flow's margin, and the hold repair is
  sized to that margin rather than designed in.
- The pointer difference of design review R8 is not observable at the ports.
- The mutant that drops the reset of a broadcast group's penalty register
  survives, because the register is loaded before its first use.
- Metal and active density are not checked, and fill is left to the chip.
- The macros are black boxes in DRC and LVS, since the kit gives them as
  abstracts. The SRAM fast view is characterized at -55 C.
- The static drop holds only the block's share, with ideal supplies at its
  TopMetal1 pins. The peak current is a zero-delay estimate.
- Scan shift is simulated on the final netlist without timing, which the
  sign-off command's `shift` mode covers.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and the locked self-checking testbench |
| `tests/` | benches beside the locked one: stall, drain, recursion, peak workload, ring reset sweep at any clock |
| `constraints/` | SDC of the `func` and `shift` modes; `SLD_CLK_PERIOD` sets the clk period |
| `flow/` | Tcl flow by stage, pin order, ring map source, synthesis script, hand-off |
| `eco/` | tools for a metal-only change on a released database |
| `scripts/` | the project's own checks, analysis scripts and the CI script |
| `signoff/` | sign-off configurations of both grades and the peak workload, the specification's limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog
and KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`.

## Commands

| Command | Action |
|---|---|
| `make ci` | test command: lock, bench, coverage and mutants at 7.27 ns, bench at 6.666 ns, flow through scan stitching, `signoff run --early`, floorplan and scan check, scan shift, ring map include, four-state reset, ring reset sweeps, peak benches |
| `make gds` | synthesis to GDS, each stage saved under `build/flow/` |
| `make signoff` | `make gds handoff`, `signoff run` of both grades, then the project's own checks |
| `make handoff` | LEF, Liberty at slow and fast, netlists, constraints of both grades, SPEF, GDS, pin order, ring map and spare list under `build/handoff/` |
| `make peak_power` | power and drop of the peak workload at both clocks, typical and fast |
| `make eco_spare_check`, `make eco_spare_check_fails` | spare check of a final database, and the check seen to fail |
| `make check_floorplan`, `make scan_shift`, `make clock_report`, `make ring_reset`, `make xcheck`, `make handoff_check` | the project's own checks one at a time |
| `python3 scripts/endpoint_classes.py OUT` | failing and worst endpoints of a sign-off run by path class |
| `CORRELATION_SIGNOFF=OUT openroad -no_init -exit scripts/timing_correlation.tcl` | the flow's timing against a sign-off run on the worst paths |
| `POWER_DIR=OUT POWER_SPLIT_OUT=DIR openroad -no_init -exit scripts/power_split.tcl` | the sign-off power split by unit, cell class and clock tree level |

Stages rerun when the content of their inputs changes, and `build/` may be
a link to a cache folder. The flow uses 4 threads, and 8 for routing.

The project's own checks cover only what `signoff` does not measure: the scan
shift through every chain of the final netlist, clock insertion delay and
skew at both corners, utilization, the frozen outline and pin order, a
four-state reset simulation, the ring crossing under resets, and the
hand-off views read back against flat timing of the routed block.

# sld

sld is the coded-stripe line decoder of a handheld scanner's depth ASIC. It
takes one camera row of 2,048 pixels at two pixels per cycle, finds up to 256
edges, pairs them into stripes, classifies each stripe width as a De Bruijn
symbol and aligns the observed windows with 32 projected stripes by dynamic
programming. Each stripe leaves as a 40-bit label. The block is hardened flat
in IHP SG13G2 with six single-port SRAM macros and is controlled through a
chained register ring on its own 20 MHz clock. The chip carries two
instances, one per camera (integration notes, `doc/integration.rst`).

![Routed layout of release 2.3](runs/release_2_3.png)

Release 2.3 is one layout that passes the sign-off command at two clocks,
137.5 MHz, the specification's clock, and a 150 MHz grade for a faster
camera mode, and every one of the project's own checks. It is release
2.2's RTL, constraints and layout up to detailed routing, finished by an
ECO round that also moves a late clock gate, functional or spare, to an
earlier net of its tree (runs record of release 2.3). Release 2.2 put an
antenna diode beside every SRAM input and every load of an SRAM output
(specification, section 12.2; runs record of the antenna diodes at the
macro pins). Release 2.1 keeps rows in order after a
truncated waiting row, decides each ring update from one register of the
core reset, and enables the spare clock gates from a spare flip-flop
(specification, sections 11.2, 8.5 and 12.6; runs record of release 2.1).

## Targets and results

Release 2.3 is commit 0ad631f. Its release run, `make signoff` with
`SIGNOFF_RECORD=1` on a fresh clone with an empty build folder, took 72 min
and ended in SIGNOFF PASS for `signoff/sld.toml` and `signoff/sld_150.toml`,
whose figures below it wrote to `runs/signoff.csv`, and in `12 passed,
0 failed` for the project's own checks. Two more sign-off runs on the
release run's build, without `--record`, compared both grades with that
record, 17 of 17 items each, and passed. `signoff/pending` holds no row.

| Target | Specification | 137.5 MHz (7.27 ns) | 150 MHz (6.666 ns) | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks, record written | PASS, 29 checks, record written | `signoff run` |
| Throughput | one row per 1,024 cycles at 256 edges | 1,024 cycles, 256 edges | same | bench |
| Labels against the model | bit for bit | locked bench 16 of 16 items | same, at 6.666 ns | bench |
| Row order behind truncated rows | specification 10.1 and 10.3 | order bench, 17 cases and 300 random rows a seed | same | `tests/sld_order_tb.sv` |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines, 100% branches; 29 of 30 and 20 of 20 | same | coverage, mutants |
| Setup at slow | slack >= 0 (150 MHz: +0.10 ns) | +0.756 ns | +0.152 ns | slack, goals |
| Hold at fast | slack >= 0 | +0.057 ns | +0.057 ns | slack |
| Recovery, clock-gate enables at slow | slack >= 0 | +4.36 ns, +2.15 ns | +3.76 ns, +1.54 ns | slack |
| Port budgets | pixel 3.3 ns, label and ready 2.9 ns, ring 25 ns | met, port skew 0.073 ns | met, port skew 0.073 ns | sdc, clocks |
| Register skew, slow and fast | 0.25 ns and 0.20 ns | 0.216 ns, 0.106 ns | same | `scripts/clock_report.sh` |
| Insertion delay | at most 2.00 ns | 1.881 ns at slow | same | `scripts/clock_report.sh` |
| SRAM clock against the register mean | -0.30 to +0.15 ns | -0.022 to +0.117 ns | same | `scripts/clock_report.sh` |
| Clock pin slew at typical | at most 120 ps | 98.7 ps (sign-off: 61.1 ps) | same | `scripts/clock_report.sh`, clocks |
| ECO clock buffers | at most 20 | 0 | same | flow, ECO round |
| Power on the workload, typical | 26.1 mW; 28.5 mW at 150 MHz | 24.13 mW | 26.20 mW | power, goals |
| Static IR drop | block share 1% per rail | 0.078% | 0.085% | ir |
| Peak current, forward pass at fast (estimate) | chip grid and pads sized on it | 78.4 mW, 59.4 mA per rail | 85.4 mW, 64.7 mA per rail, 0.084% drop | `make peak_power` |
| Cells | ceiling 62,000; estimate 28,900 logic | 30,146 logic, 37,640 synthesized | same | size |
| Outline, pins | 1,500.00 x 937.44 um; pin table of 1.2 | frozen outline; `sld_pins.csv` equal to 1.2's | same | `scripts/check_floorplan.tcl` |
| Utilization | 51% to 55% at the floorplan, 70% placed | 53.9%, 65.8% routed | same | `scripts/check_floorplan.tcl` |
| Scan | 10 chains, one clock each | 8 on `clk` (383 and 384), 2 on `ring_clk`, 3,737 flip-flops shifted | same | `scripts/scan_shift.sh` |
| Ring crossing under resets | specification, section 8.5 | 5,384 cases at 7.27 ns in the locked sweep and 5,384 in its copy | 5,432 cases at 6.666 ns | `scripts/ring_reset.sh` |
| Core reset into the ring's update decision | one register | `u_core_reset_ring.sync_stage2_reg` alone | same | `scripts/ring_decision_check.sh` |
| DRC, LVS, antennas | clean | clean | clean | drc, lvs, antenna |
| Antennas with the SRAMs' contents | kit's ratio of 200 | no SRAM net over 200; two gates of a column register at 200.7, let stand up to 220 | same | `scripts/macro_antennas.sh` |
| Hand-off views against flat timing | all items | 125 of 125 | - | `scripts/handoff_check.sh` |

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
| 2.1 | 99b8ae3 | new layout: row order after a truncated waiting row, one register for the ring's update decision, spare gates enabled by a spare flip-flop |
| 2.2 | da17055 | new layout from 2.1's clock tree: an antenna diode beside every SRAM input and every load of an SRAM output |
| 2.3 | 0ad631f | 2.2's layout to detailed routing, ECO round that moves late clock gates: `clk` register skew 0.216 ns at slow |

Releases 1.0 to 1.3 were signed off against the testbench before the 1.3
change was folded into the sources, so `signoff lock` on their commits now
reports `tb/sld_tb.sv`, `tb/sld_model_tb.sv` and `tests/sld_drain_tb.sv`.
Each is rebuilt from its own commit and described in its run record.

## Closed and open

Closed in 2.3: the `clk` register skew at slow was 0.2504 ns in 2.2
against the specification's 0.25 ns, set by the two spare flip-flops of
spare group `code_unit_1`, whose gate's clock net the router had taken
through the next gap of the macro row (1,417 um of wire for 822 um in 2.1).
The ECO round now moves the clock input of a late clock gate, functional
or spare, to an earlier net of its tree, as it did for tree buffers. The
own clock report, which fails on 2.2's database, reads 0.216 ns on 2.3's,
and the stricter antenna check of the SRAM nets still finds none over 200.

Closed in 2.2: the gate behind code bank 1's test address input
`A_BIST_ADDR[0]` read an antenna ratio of 243 from Metal3 in release 2.1's
GDS with the SRAMs' contents, against the kit's limit of 200, and four
other gates read 200 to 206. The stricter antenna check
(`scripts/macro_antennas.sh`, which fails on 2.1's GDS) finds no gate over
200 in 2.2.

Closed in 2.1: rows that waited behind a truncated row now leave in order
(order bench, which fails on 2.0's RTL); the ring takes the core reset into
its update decision through one register, so an update is loaded whole or
not at all (`scripts/ring_decision_check.sh`, which fails on 2.0's
netlist); the hand-off check, with the spare gates enabled by their first
spare flip-flop again; eight port behaviours that the documents left open
or stated wrongly.

Open, with no row in the pending list (`signoff/pending`):

- Why the router took the spare gate's clock net of 2.2 through the next
  gap was not traced. The flow does not compare a routed clock net's length
  with the spread of its pins; the ECO round acts on the arrivals that a
  detour gives, and only within 250 um of a late gate.
- The stricter antenna deck reads 200.7 at two inputs of a column penalty
  register in 2.3 (none in 2.2), outside the SRAM nets. The check lets a
  ratio up to 220 stand, and the kit's own deck in the sign-off command
  passes them.
- At 150 MHz the setup slack is +0.152 ns against the grade's goal of
  +0.10 ns, 0.023 ns less than in 2.2: the code unit's path from edge bank
  0's read data register to its queue was routed again in the ECO round,
  0.08 ns slower. The margin over the goal is 0.052 ns.
- Hold at fast is +0.057 ns, near the flow's margin, and the hold repair is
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
- The core reset as the ring's update decision sees it is checked in the
  netlist's structure only. A simulation with delays of a reset falling at
  a `ring_clk` edge was not run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and the locked self-checking testbench |
| `tests/` | benches beside the locked one: stall, drain, recursion, row order, peak workload, ring reset sweep at any clock |
| `constraints/` | SDC of the `func` and `shift` modes; `SLD_CLK_PERIOD` sets the clk period |
| `flow/` | Tcl flow by stage, pin order, ring map source, synthesis script, hand-off |
| `eco/` | tools for a metal-only change on a released database, outside the build and CI; release 1.3 (d0055cf) was made with them on 1.2's database |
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
| `make ci` | test command: lock, bench, coverage and mutants at 7.27 ns, bench at 6.666 ns, flow through scan stitching, `signoff run --early`, floorplan and scan check, scan shift, ring map include, core reset into the ring through one register, four-state reset, ring reset sweeps (the locked one reported as open while its row stands), peak benches |
| `make gds` | synthesis to GDS, each stage saved under `build/flow/` |
| `make signoff` | `make gds handoff`, `signoff run` of both grades, then the project's own checks |
| `make handoff` | LEF, Liberty at slow and fast, netlists, constraints of both grades, SPEF, GDS, pin order, ring map and spare list under `build/handoff/` |
| `make peak_power` | power and drop of the peak workload at both clocks, typical and fast |
| `make eco_spare_check`, `make eco_spare_check_fails` | spare check of a final database, and the check seen to fail |
| `make check_floorplan`, `make scan_shift`, `make clock_report`, `make ring_reset`, `make ring_decision`, `make xcheck`, `make handoff_check`, `make macro_antennas` | the project's own checks one at a time |
| `python3 scripts/endpoint_classes.py OUT` | failing and worst endpoints of a sign-off run by path class |
| `CORRELATION_SIGNOFF=OUT openroad -no_init -exit scripts/timing_correlation.tcl` | the flow's timing against a sign-off run on the worst paths |
| `POWER_DIR=OUT POWER_SPLIT_OUT=DIR openroad -no_init -exit scripts/power_split.tcl` | the sign-off power split by unit, cell class and clock tree level |

Stages rerun when the content of their inputs changes, and `build/` may be
a link to a cache folder. The flow uses 4 threads, and 8 for routing.

The project's own checks cover only what `signoff` does not measure: the scan
shift through every chain of the final netlist, clock insertion delay and
skew at both corners, utilization, the frozen outline and pin order, a
four-state reset simulation, the ring crossing under resets, the core reset's
single path into the ring's update decision in the synthesized netlist, the
hand-off views read back against flat timing of the routed block, and the
antenna ratios of the GDS with the wire and gates inside the SRAM macros,
which the sign-off antenna check reads as abstracts. That last check runs a
stricter copy of the kit's antenna deck, made at run time from the kit's
file.

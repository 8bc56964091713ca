# Laager-FCE

Laager-FCE is the ECC-aware fail-compare engine of an HBM3 memory tester. One
instance compares the read bursts of four pseudo-channels against their expected
words, classifies every mismatch by what the DRAM's on-die ECC would have done
with it, counts fails per stack ID and bank, logs each failing burst and raises a
stop request to the pattern sequencer after a programmable number of stop
requests. It is one flat block on ASAP7, with RVT and LVT cells only. Release 2.0
is the 1.0 GHz speed grade, for HBM3E at 8.0 Gb/s per pin, on the outline and pins
of release 1.2. Release 2.1 is release 2.0 laid out again with spare cells, so
that a fix found after tape-out can be made in the metal and via masks alone.
Releases 1.0 to 1.2 ran at 900 MHz.

<img src="doc/images/layout_2_1.png" width="480" alt="Routed layout of release 2.1: four lane slices, the memory columns of lanes 0 and 1 and of lanes 2 and 3 back to back on their shared slice boundaries">

## Targets and results

Release 2.1 was built by `make signoff` from a clean clone of commit f5275c5,
which rebuilt the layout from its sources, ran the whole sign-off of
`signoff/fce.toml` and the project's own checks. The sign-off ended **SIGNOFF
PASS** (28 checks pass), and all 15 project checks passed, `signoff: 16 passed, 0 failed` (run record
[Release 2.1, spare cells](runs/16_release_2_1.rst), figures in
[runs/signoff.csv](runs/signoff.csv)). The design is signed off at 1.0 GHz.
Nothing is open, so [signoff/](signoff/) holds no pending list. Figures below are
that run's unless the source says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup, func, SS with 5% OCV | slack >= 0 at 1.0 ns | +99.6 ps (TT +239.1, FF +270.7) | sign-off slack |
| Hold, func and shift, SS and FF, 8 ps uncertainty | slack >= 0 | +17.6 ps SS, +13.4 TT, +6.1 FF | sign-off slack |
| Shift mode at 100 MHz | slack >= 0 | +4,594 ps setup at SS, hold as in the table below | sign-off slack |
| SLVT instances | 0 | 0 in the final netlist, DEF and GDS | `make slvt`, `make handoff` |
| Core clock insertion delay, registers, spare flip-flops and macro pins | <= 350 ps | 249.1 ps SS, 185.2 TT, 149.4 FF (latest sink) | `make clock-report` |
| Core clock skew, registers, spare flip-flops and macro pins | <= 80 ps | 39.4 ps SS, 32.2 TT, 27.5 FF | `make clock-report` |
| Compared data | >= 1,024.0 Gb/s | 1,024.0 Gb/s | bench `test=workload` |
| Stop latency, input port register to `fail_stop` | <= 6 cycles | 5 cycles on the RTL and 5 on the final netlist at 1.0 ns | bench `test=workload`, `make gate-sim` |
| Outline | 2:1 at 52%, fixed at RTL freeze | 210.384 x 105.030 um die (22,096.6 um2), DIEAREA and PINS equal to release 1.2's | sign-off goals, `make frame-check` |
| Scan | 16 chains within 10% | 742 to 743 flip-flops, spares included, shift simulation passes on the final netlist | `check_floorplan`, `make scan-sim` |
| Routing layers | M1 to M7 signals, M8 and M9 power | met | sign-off routing |
| Router violations, DRC, LVS | 0 | 0 at sign-off (the router leaves 8 markers between abutting memory obstructions), 0 beyond stock, clean | sign-off routing, drc, lvs |
| Static IR drop, TT | <= 3% per rail | 2.26% VDD (15.8 mV), 2.36% VSS (16.5 mV) | sign-off ir |
| Mutants, coverage | 85%, 70%, 90% | 29 of 30 and 18 of 20; 99.6% of lines, 99.1% of branches | sign-off mutants, coverage |
| Equivalence of the final netlist with the RTL | proved | equivalent | `make equiv-final`, sign-off equiv and rtl |

The project's own targets:

| Figure | Target 2.1 | 1.2 (commit 0b88bcb) | 2.0 (commit 6a53e60) | 2.1 (commit f5275c5) | Source |
|---|---|---|---|---|---|
| Setup at SS, func | >= +80 ps | +88.9 ps at 900 MHz | +101.5 ps | +99.6 ps | sign-off goals |
| Spare groups | every standard cell within 20 um of a group's centre | none | none | 73 groups, every cell within 17.75 um | `make spare-check` |
| Spare area | 1% to 2% of the cell area | | | 118.1 um2, 1.29% (949 cells) | `make spare-check` |
| Standard-cell area, spares included | <= 9,250 um2 | 9,019 um2 | 9,039 um2 | 9,185 um2 | sign-off goals |
| Power on the workload, TT | <= 56.0 mW | 49.25 mW at 900 MHz | 54.13 mW | 54.40 mW | sign-off goals |
| Placed instances, without taps, macros and spares | <= 53,500 | 52,812 | 53,050 | 53,314 | `make hold-check` |
| Hold cells added | <= 2,000 | 293 | 316 (1,889 resized) | 588 (1,928 resized) | `make hold-check` |
| DIEAREA and PINS against release 1.2 | equal | | equal | equal | `make frame-check` |

Timing of every mode at both sign-off corners, worst slack in ps:

| Mode | Setup SS | Setup FF | Hold SS | Hold FF |
|---|---|---|---|---|
| func | +99.6 | +270.7 | +17.6 | +6.1 |
| shift | +4,594 | +4,662 | +17.6 | +6.1 |

A drop map of the sign-off run, red at 3% of the supply, is in
[doc/images/ir_map_2_1.png](doc/images/ir_map_2_1.png), and the spare cells
over the layout in [doc/images/spares_2_1.png](doc/images/spares_2_1.png). Short
excerpts of the sign-off report and the attempts behind them are in the run
record [Release 2.1, spare cells](runs/16_release_2_1.rst), and the recorded
figures in [runs/signoff.csv](runs/signoff.csv).

Macro power and IR figures rest on the macros' typical-only views and the
specification's macro powers, and are estimates. Paths that touch the macros are
timed on their typical-only views with a 10% derate.

## Release 2.1

Release 2.1 is the layout of commit f5275c5. `make signoff` from a clean clone of
that commit ended SIGNOFF PASS with every project check passing, and commit
4404779 adds only the figures that run recorded, so its build inputs are those of
f5275c5. `signoff run signoff/fce.toml --release` then ran in the same clone at
4404779 on that build and ended **SIGNOFF PASS** with 29 checks passing, the
recorded figures compared too; every figure is the same in both runs. Laager-FCE
2.1 is commit 4404779. Nothing is open, and the release lists no open item.

Release 2.1 is release 2.0's RTL, constraints, outline, pins and limits, laid
out again with spare cells. What changed against release 2.0:

- 73 groups of 13 spare cells (one scan flip-flop, NAND2 and NOR2 of two drives,
  two inverters, an XOR2, an AOI22, an OAI22, a BUFx4 and their own two tie cells)
  are placed right after global placement, from the placed registers: one group
  at the middle of each lane's received and expected bands and counter and log
  units, of the stop unit and the register block, two at the register port, and
  the rest by a cover of the rows within 18 um (`flow/spares.tcl`, the plan's
  section Spare cells). They are placed fixed and held from every later stage.
- A spare flip-flop takes the clock of the registers around it (the lane's gate
  in a lane's pipeline bands, `reg_clk` at the register port, `clk` elsewhere),
  is balanced by the tree and sits on the chain of its strip, never at a chain's
  end.
- `make spare-check` checks the mix, ties, clocks, chains, places, reach and area
  share of the spares, in CI on the placed layout and in `make signoff` on the
  final one. The hand-off gains a spare list (`fce_top_spares.csv`).
- A metal-only change stage (`flow/metal_eco.tcl`) reconnects spare pins from a
  change file on the routed database and reroutes only the touched nets. Its
  trial (`make metal-trial`, not released, outside `make signoff` and CI) masks
  lane 2's `fail_link` with a new bit of `STOP_MASK` on one group: 17 nets
  rerouted in 38 s, no cell moved, sign-off's frozen and equiv checks pass.
- The four-state reset run takes `clk` at 1.0 ns from a copy of the locked bench.
- The second bench checks that `CLEAR` and a core reset clear a saturated
  `LOG_DROPPED`, and that a `STOP_STATUS` write without bit 0 changes nothing.
  Both pass on the locked RTL.
- The review of the scheme added cases SP-1 to SP-10 to the design review.

Figures that moved against release 2.0:

| Figure | 2.0 | 2.1 |
|---|---|---|
| Spare cells | none | 949 in 73 groups, 118.1 um2 |
| Registers, spare flip-flops included | 11,814 | 11,887 |
| Placed instances, without taps, macros and spares | 53,050 | 53,314 |
| Hold cells added (resized) | 316 (1,889) | 588 (1,928) |
| Standard-cell area | 9,038.8 um2 | 9,184.5 um2 |
| Power on the workload, TT | 54.13 mW | 54.40 mW |
| Setup, func, SS / TT / FF | +101.5 / +219.3 / +265.3 ps | +99.6 / +239.1 / +270.7 ps |
| Hold, both modes, SS / TT / FF | +16.1 / +13.0 / +5.8 ps | +17.6 / +13.4 / +6.1 ps |
| Clock insertion, latest sink SS / TT / FF | 250.4 / 186.3 / 151.2 ps | 249.1 / 185.2 / 149.4 ps |
| Clock skew with the memory pins, SS / TT / FF | 43.7 / 33.1 / 28.1 ps | 39.4 / 32.2 / 27.5 ps |
| Port skew (sign-off) | 18.9 ps | 19.5 ps |
| Static drop VDD / VSS | 2.26% / 2.36% | 2.26% / 2.36% |
| Chains | 738 to 739 | 742 to 743 |
| Worst setup path at SS | `s3_valid` to a log's fill count (lane 2) | `STOP_COUNT` to `fail_stop` |

## Release 2.0

Laager-FCE 2.0 is commit cc2357f. It stays buildable with `make signoff` in a
clean clone of that commit, which ended SIGNOFF PASS in its release run. It is
release 1.2's function at a 1.0 ns core clock, a drop-in for the same slot of the
chip, with the stop limit of release 1.2 in the RTL. Its figures stand in the
tables above and its record is [Release 2.0 at 1.0 GHz](runs/15_release_2_0.rst).

## Earlier releases

Each stays buildable from its commit, with `make signoff` in a clean clone:

| Release | Commit | Core clock | What it did | Sign-off |
|---|---|---|---|---|
| 1.0 | 0fc85cf | 900 MHz | first signed-off layout | SIGNOFF PASS, 29 checks (release run) |
| 1.1 | 0a998f8 | 900 MHz | hold cells taken back at their causes, stand-alone SDCs | SIGNOFF PASS, 29 checks (release run) |
| 1.2 | 771f9d2 | 900 MHz | `STOP_LIMIT` and `STOP_COUNT` as a functional ECO on the routed 1.1 database | SIGNOFF PASS, 30 checks (release run of `signoff/fce_eco.toml`) |
| 2.0 | cc2357f | 1.0 GHz | the speed grade, stop limit in the RTL, outline and pins of 1.2 | SIGNOFF PASS, 29 checks (release run) |

Their run records are in [runs/](runs/), and the figures of 1.2 and 2.0 stand in
the tables above.

## Known weaknesses

- The mutant run of sign-off leaves one survivor of 30: lane 3's clock gate held
  open, which changes power only and is not visible at the ports. The bench built
  with `FCE_LANE_HOLD` catches it (`make lane-hold-sim`, in CI), but sign-off's
  mutant run builds a flattened netlist that no check inside the design can reach.
  The control mutants 93 and 103 survive too. Mutant 8 (a lane ready at reset) is
  caught only by the second bench, which sign-off does not count at a release, so
  the main bench alone catches 28 of 30; the threshold is met either way.
- The main bench is locked and accepts either outcome where a burst meets a core
  reset's edges or a register write can act at several core edges that the host
  cannot see (a `STOP_LIMIT` or `STOP_MASK` write in traffic, a clear). The
  second bench checks the reset edges exactly, the clearing of a saturated
  `LOG_DROPPED` by `CLEAR` and by a core reset, and `STOP_STATUS` writes without
  bit 0.
- The four-state reset bench is locked with `clk` at 1.111 ns. `make xprop-sim`
  runs a copy in which that one line takes the core period of `design.json`.
- The register-port reset race of review case SR-3 rests on a rule in the RTL:
  RTL simulation switches both synchronizers together, and there is no formal
  proof.
- Spare flip-flops in a lane's pipeline bands are on the lane's gated clock (the
  plan's rule), which is closed while the lane is disabled. A change that needs a
  bit written while its lane is disabled must move that spare's clock pin to a
  `clk` net in the same metal change (review case SP-1).
- A metal-only change can build a few flip-flops and about 30 gates in one place.
  A change the size of release 1.2's stop limit, or any of the fixes that the plan
  lists under Capacity, is beyond the spares and needs new base layers.
- The kit's cell views carry no antenna data and the kit has no diode cell, so
  sign-off's antenna check does not apply and the antenna ratio of a reconnected
  spare pin is not judged.
- The hold cells rose from 316 to 588 against release 2.0, mostly on input bits
  and memory inputs at the ECO stage. The S0 registers that took a hold cell lie a
  little nearer a spare group than the others, but the cause was not isolated.
- The trial metal-only change is not released. Its own bench, gate simulation,
  rtl, structure, crossings, clocks, DRC and LVS checks were not run, and the
  locked bench would see lane 2's `fail_link` masked once bit 8 of `STOP_MASK` is
  written. Its equivalence job needs a list that pairs each new register with its
  spare flip-flop. A used spare flip-flop captures functional data in scan, so a
  change must deliver a new chain list.
- The static drop was analysed on the assumed bump map of the integration notes.
  The chip's own bump map was not analysed.
- The flow times and repairs with the router's extraction, which reads about 9%
  more capacitance than sign-off's. The ECO's hold floor of 8 ps rests on the
  difference measured on one routed 2.0 layout (at most 7.87 ps lower at
  sign-off), and the worst hold at FF is +6.1 ps at sign-off.
- The input delay cells are sized at FF, where hold binds. Each data input pin
  drives a wire to its register's delay cell, which the chip sees as pin load and
  must include in its antenna check.
- In shift the two clock pins must be in phase within 9 ps at the chip (worst hold
  between the clocks at FF by the flow's timing), where releases 1.1 and 1.2
  allowed 13 ps.
- The register nearest a clock's mean arrival, which the port budgets refer to,
  can be a near tie, and another timer can rank the candidates otherwise. The
  delivered SDCs name the register that sign-off takes, so a chip flow that reads
  them needs no mean of its own.
- The synchronizers' second stages keep about 0.85 ns at SS to resolve, against
  0.96 ns at 900 MHz. The kit gives no metastability data, so no MTBF is computed.
- Sign-off's DRC deck runs on a sample of the die's windows, as the tool draws
  them (49 of 242 in release 2.0).
- The ECO scripts of release 1.2 are retired and were not run on the 2.0 or 2.1
  database.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `fce_top` |
| `model/` | Reference model and the behavioural models of both memories |
| `tb/` | Self-checking testbench, its netlist wrapper, scan shift and four-state reset benches |
| `tests/` | A second self-checking bench: traffic through core resets, saturated dropped counts and stop status writes |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, grid, scan, spare cells, placement, clock tree, chain order, routing, ECO, finishing, metal-only change, grid analysis and hand-off scripts, and the digest of release 1.2's outline and pins |
| `scripts/` | Technology set-up, SLVT count, clock and hold reports, spare check, list and picture, path classes, hold correlation, floorplan check, GDS merge and check, bump sites, drop summary |
| `eco/` | The trial metal-only change on the spares: RTL patch, change file, register pairs, its design description and the start layout's digest |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations of the block and of the trial change, locked limits and bump feed points |
| `doc/` | Plan, interface specification, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |

## Use

The flow needs the installed tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Verilator and the `signoff` command, which is the project's
sign-off. Only a sign-off run that ends `SIGNOFF PASS` signs the design off.

| Command | Does |
|---|---|
| `make ci` | The landing checks: sign-off's lock, design, bench, mutants and coverage, the lane hold run, the flow through placement, the spare check of the placed layout, equivalence of the placed netlist with the RTL, the synchronizer check, the SLVT count and sign-off's early check. It ends with a line `ci: N passed, N failed`. This is the test command. |
| `make final gds` | The layout through routing, ECO and finishing, and the GDS, which is written only after `make frame-check` passes |
| `make frame-check` | The final DEF's DIEAREA line and PINS section against release 1.2's digest |
| `make handoff` | The hand-off views in `build/handoff`, read back and checked, with the SLVT count of the final netlist and DEF, the spare list, and each functional SDC timed at 1.111 ns. Its timing comparison needs a sign-off report of the same layout (`HANDOFF_SIGNOFF`). |
| `make signoff` | Everything from a clean checkout: the layout, the whole sign-off and the project's own checks |
| `make spare-check` | The spares of a layout (`SPARE_DEF`, the placed one by default) against the record of their placement, with the pins of a change file left to it (`SPARE_CHANGE`) |
| `make spares-image` | The spare cells drawn over the final layout (`build/layout/spares.png`) |
| `make metal-trial` | The trial metal-only change on a copy of the final layout (`make trial-start` first), with the spare check, equivalence and sign-off's frozen and equiv checks; `make trial-slack` adds sign-off's slack check |
| `make equiv-final` | `eqcheck` on the final netlist against the RTL |
| `make gate-sim` | The workload on the final netlist: stop latency and a VCD for power |
| `make scan-sim`, `make xprop-sim` | Scan shift through every chain, four-state reset run |
| `make lane-hold-sim` | The bench with the disabled-lane hold check |
| `make clock-report`, `make hold-report` | Clock insertion and skew (`CLOCK_NAME`, `CLOCK_LAYOUT`); hold cells by cause and instances by kind |
| `make hold-check` | The hold report, failing above 2,000 added hold cells or 53,500 placed instances without the spares |
| `make sync-check` | Every path into a synchronizer's first stage starts on the other clock |
| `make ir-map IR_STAGE=5_cts IR_ACTIVITY=0.1` | The project's own static drop analysis of a stage, for comparing layouts |

`scripts/path_classes.tcl` reports the worst setup path of each path class at a
stage (`CLASSES_DB`, with `CLASSES_PROPAGATED=1` after the clock tree and
`CLASSES_SPEF` for an extracted layout).

`build/` holds every result and is never committed.

# Laager-FCE

Laager-FCE is the ECC-aware fail-compare engine of an HBM3 memory tester. One
instance compares the read bursts of four pseudo-channels against their expected
words, classifies every mismatch by what the DRAM's on-die ECC would have done
with it, counts fails per stack ID and bank, logs each failing burst and raises a
stop request to the pattern sequencer after a programmable number of stop
requests. It is one flat block on ASAP7, with RVT and LVT cells only. Release 2.0
is the 1.0 GHz speed grade, for HBM3E at 8.0 Gb/s per pin, on the outline and pins
of release 1.2. Releases 1.0 to 1.2 ran at 900 MHz.

<img src="doc/images/layout.png" width="480" alt="Routed layout of release 2.0: four lane slices, the memory columns of lanes 0 and 1 and of lanes 2 and 3 back to back on their shared slice boundaries">

## Targets and results

Release 2.0 was built by `make signoff` from a clean clone of commit 6a53e60,
which rebuilt the layout from its sources, ran the whole sign-off of
`signoff/fce.toml` and the project's own checks. The sign-off ended **SIGNOFF
PASS** (28 checks pass), and all 14 project checks passed, `signoff: 15 passed, 0 failed` (run record
[Release 2.0 at 1.0 GHz](runs/15_release_2_0.rst), figures in
[runs/signoff.csv](runs/signoff.csv)). The design is signed off at 1.0 GHz.
Nothing is open, so [signoff/](signoff/) holds no pending list. Figures below are
that run's unless the source says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup, func, SS with 5% OCV | slack >= 0 at 1.0 ns | +101.5 ps (TT +219.3, FF +265.3) | sign-off slack |
| Hold, func and shift, SS and FF, 8 ps uncertainty | slack >= 0 | +16.1 ps SS, +13.0 TT, +5.8 FF | sign-off slack |
| Shift mode at 100 MHz | slack >= 0 | +4,583 ps setup at SS, hold as in the table below | sign-off slack |
| SLVT instances | 0 | 0 in the final netlist, DEF and GDS | `make slvt`, `make handoff` |
| Core clock insertion delay, registers and macro pins | <= 350 ps | 250.4 ps SS, 186.3 TT, 151.2 FF (latest sink) | `make clock-report` |
| Core clock skew, registers and macro pins | <= 80 ps | 43.7 ps SS, 33.1 TT, 28.1 FF | `make clock-report` |
| Compared data | >= 1,024.0 Gb/s | 1,024.0 Gb/s | bench `test=workload` |
| Stop latency, input port register to `fail_stop` | <= 6 cycles | 5 cycles on the RTL and 5 on the final netlist at 1.0 ns | bench `test=workload`, `make gate-sim` |
| Outline | 2:1 at 52%, fixed at RTL freeze | 210.384 x 105.030 um die (22,096.6 um2), DIEAREA and PINS equal to release 1.2's | sign-off goals, `make frame-check` |
| Scan | 16 chains within 10% | 738 to 739 flip-flops, shift simulation passes on the final netlist | `check_floorplan`, `make scan-sim` |
| Routing layers | M1 to M7 signals, M8 and M9 power | met | sign-off routing |
| Router violations, DRC, LVS | 0 | 0 at sign-off (the router leaves 8 markers between abutting memory obstructions), 0 beyond stock, clean | sign-off routing, drc, lvs |
| Static IR drop, TT | <= 3% per rail | 2.26% VDD (15.8 mV), 2.36% VSS (16.5 mV) | sign-off ir |
| Mutants, coverage | 85%, 70%, 90% | 29 of 30 and 18 of 20 (28 of 30 by the main bench alone); 99.6% of lines, 99.1% of branches | sign-off mutants, coverage |
| Equivalence of the final netlist with the RTL | proved | equivalent | `make equiv-final`, sign-off equiv and rtl |

The project's own targets:

| Figure | Target 2.0 | 1.1 (commit 244cfd9) | 1.2 (commit 0b88bcb) | 2.0 (commit 6a53e60) | Source |
|---|---|---|---|---|---|
| Placed instances, without taps and macros | <= 53,500 | 52,458 | 52,812 | 53,050 | `make hold-check` |
| Hold cells added | <= 2,000 | 289 | 293 | 316 (1,889 resized) | `make hold-check` |
| Standard-cell area | <= 9,250 um2 | 8,975 um2 | 9,019 um2 | 9,039 um2 | sign-off goals |
| Power on the workload, TT | <= 56.0 mW | 49.18 mW at 900 MHz | 49.25 mW at 900 MHz | 54.13 mW | sign-off goals |
| DIEAREA and PINS against release 1.2 | equal | | | equal | `make frame-check` |

Timing of every mode at both sign-off corners, worst slack in ps:

| Mode | Setup SS | Setup FF | Hold SS | Hold FF |
|---|---|---|---|---|
| func | +101.5 | +265.3 | +16.1 | +5.8 |
| shift | +4,583 | +4,660 | +16.1 | +5.8 |

A drop map of the sign-off run, red at 3% of the supply, is in
[doc/images/ir_map.png](doc/images/ir_map.png). Short excerpts of the sign-off
report and the attempts behind them are in the run record [Release 2.0 at 1.0 GHz](runs/15_release_2_0.rst), and the recorded
figures in [runs/signoff.csv](runs/signoff.csv).

Macro power and IR figures rest on the macros' typical-only views and the
specification's macro powers, and are estimates. Paths that touch the macros are
timed on their typical-only views with a 10% derate.

## Release 2.0

Laager-FCE 2.0 is commit cc2357f. It was built by `make signoff` from a clean
clone of commit 6a53e60, which ended SIGNOFF PASS with every project check
passing. Commit cc2357f adds only the records of that run (the recorded figures,
the run record, the pictures and the documents' figures), so its build inputs are
those of 6a53e60. `signoff run signoff/fce.toml --release` then ran in the same
clone at cc2357f on that build and ended **SIGNOFF PASS** with 29 checks passing,
the recorded figures compared too; every figure is the same in both runs. Nothing
is open, and the release lists no open item. The RTL of 2.0 was frozen after its
first full pass at 1.0 ns, and the outline is release 1.0's.

Release 2.0 is release 1.2's function at a 1.0 ns core clock, a drop-in for the
same slot of the chip. Four HBM3E pseudo-channels of 32 bits at 8.0 Gb/s deliver
1,024 Gb/s, which four lanes of one 256-bit burst per cycle compare only at 1.0
GHz. What changed against release 1.2:

- The stop limit of release 1.2 (`STOP_LIMIT` at 0x0007, `STOP_COUNT` at 0x0008)
  is part of the RTL, model and testbench, no longer a patch on a copy. No other
  RTL change was made. Every path class kept more than 10% of the period after
  placement at 1.0 ns, the stop path included (+129 ps, where the ECO of 1.2 had
  left it about -22 ps at 1.0 ns), so the RTL of 2.0 was frozen after its first
  full pass.
- The constraints run `clk` at 1.0 ns and bound the clock-domain crossings by
  that period. Port budgets, uncertainties, the register clock and shift are as
  before.
- The outline is the one frozen at RTL freeze, no longer sized from the cell
  area, and make checks the final DEF's DIEAREA and PINS sections against release
  1.2's digest (`flow/frame.sha256`) before it writes the GDS.
- The ECO's hold floor and margin rose from 7 and 8 ps to 8 and 9 ps, measured
  again against sign-off's extraction on the first routed layout at 1.0 ns.
- A second bench (`tests/fce_reset_traffic_tb.sv`) offers traffic through core
  resets and catches a mutant that the main bench, which is locked, leaves.
- The hand-off also times its functional SDCs with the core clock at 1.111 ns, so
  the block may be clocked at 900 MHz as before.
- The ECO's patches, patch script, layout script and sign-off configuration are
  retired from the mainline and stay at commit 771f9d2.

Figures that moved against release 1.2:

| Figure | 1.2 | 2.0 |
|---|---|---|
| Core clock | 1.111 ns | 1.0 ns |
| Compared data on the workload | 921.7 Gb/s | 1,024.0 Gb/s |
| Registers | 11,814 | 11,814 |
| Placed instances, without taps and macros | 52,812 | 53,050 |
| Hold cells added (resized) | 293 (2,014) | 316 (1,889) |
| Standard-cell area | 9,019.4 um2 | 9,038.8 um2 |
| Power on the workload, TT | 49.25 mW | 54.13 mW |
| Setup, func, SS / TT / FF | +88.9 / +338.9 / +383.6 ps | +101.5 / +219.3 / +265.3 ps |
| Hold, both modes, SS / TT / FF | +16.6 / +12.7 / +5.9 ps | +16.1 / +13.0 / +5.8 ps |
| Clock insertion, latest sink SS / TT / FF | 251.2 / 188.1 / 153.8 ps | 250.4 / 186.3 / 151.2 ps |
| Clock skew with the memory pins, SS / TT / FF | 48.7 / 37.6 / 32.5 ps | 43.7 / 33.1 / 28.1 ps |
| Port skew (sign-off) | 18.7 ps | 18.9 ps |
| Static drop VDD / VSS | 2.05% / 2.11% | 2.26% / 2.36% |
| Chains | 736 to 755 | 738 to 739 |
| Worst setup path at SS | `STOP_LIMIT` to `fail_stop` | `s3_valid` to a log's fill count (lane 2) |

## Earlier releases

Each stays buildable from its commit, with `make signoff` in a clean clone:

| Release | Commit | Core clock | What it did | Sign-off |
|---|---|---|---|---|
| 1.0 | 0fc85cf | 900 MHz | first signed-off layout | SIGNOFF PASS, 29 checks (release run) |
| 1.1 | 0a998f8 | 900 MHz | hold cells taken back at their causes, stand-alone SDCs | SIGNOFF PASS, 29 checks (release run) |
| 1.2 | 771f9d2 | 900 MHz | `STOP_LIMIT` and `STOP_COUNT` as a functional ECO on the routed 1.1 database | SIGNOFF PASS, 30 checks (release run of `signoff/fce_eco.toml`) |

Their run records are in [runs/](runs/), and the figures of 1.1 and 1.2 stand in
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
  second bench checks the reset edges exactly. A `STOP_STATUS` write without bit
  0 is not tested.
- The four-state reset bench is locked with `clk` at 1.111 ns. The netlist runs
  without delays, so the period sets only the ratio of the two clocks, and the
  ratio of 8.0 core cycles per register cycle is not simulated in four states.
- The register-port reset race of review case SR-3 rests on a rule in the RTL:
  RTL simulation switches both synchronizers together, and there is no formal
  proof. No test checks that `CLEAR` or a core reset clears a saturated
  `LOG_DROPPED`.
- The static drop was analysed on the assumed bump map of the integration notes.
  The chip's own bump map was not analysed. It rose from 2.11% to 2.36% on the
  worse rail with the clock.
- The flow times and repairs with the router's extraction, which reads about 9%
  more capacitance than sign-off's. The ECO's hold floor of 8 ps rests on the
  difference measured on one routed 2.0 layout (at most 7.87 ps lower at
  sign-off), and the worst hold at FF is +5.8 ps at sign-off.
- The input delay cells are sized at FF, where hold binds. Each data input pin
  drives a wire to its register's delay cell, which the chip sees as pin load and
  must include in its antenna check.
- In shift the two clock pins must be in phase within 9 ps at the chip (worst hold
  between the clocks at FF by the flow's timing), where releases 1.1 and 1.2
  allowed 13 ps.
- The register nearest a clock's mean arrival, which the port budgets refer to,
  is a near tie on this layout, and another timer can rank the candidates
  otherwise (2 ps of hold apart). The delivered SDCs name the register that
  sign-off takes, so a chip flow that reads them needs no mean of its own.
- The synchronizers' second stages keep about 0.85 ns at SS to resolve, against
  0.96 ns at 900 MHz. The kit gives no metastability data, so no MTBF is computed.
- Sign-off's DRC deck ran on 49 of the die's 242 windows, as the tool draws them.
- The ECO scripts of release 1.2 are retired and were not run on the 2.0 database.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `fce_top` |
| `model/` | Reference model and the behavioural models of both memories |
| `tb/` | Self-checking testbench, its netlist wrapper, scan shift and four-state reset benches |
| `tests/` | A second self-checking bench: traffic through core resets |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, grid, scan, placement, clock tree, chain order, routing, ECO, finishing, grid analysis and hand-off scripts, and the digest of release 1.2's outline and pins |
| `scripts/` | Technology set-up, SLVT count, clock and hold reports, path classes, hold correlation, floorplan check, GDS merge and check, bump sites, drop summary |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configuration, locked limits and bump feed points |
| `doc/` | Plan, interface specification, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |

## Use

The flow needs the installed tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Verilator and the `signoff` command, which is the project's
sign-off. Only a sign-off run that ends `SIGNOFF PASS` signs the design off.

| Command | Does |
|---|---|
| `make ci` | The landing checks: sign-off's lock, design, bench, mutants and coverage, the lane hold run, the flow through placement, equivalence of the placed netlist with the RTL, the synchronizer check, the SLVT count and sign-off's early check. It ends with a line `ci: N passed, N failed`. This is the test command. |
| `make final gds` | The layout through routing, ECO and finishing, and the GDS, which is written only after `make frame-check` passes |
| `make frame-check` | The final DEF's DIEAREA line and PINS section against release 1.2's digest |
| `make handoff` | The hand-off views in `build/handoff`, read back and checked, with the SLVT count of the final netlist and DEF, and each functional SDC timed at 1.111 ns. Its timing comparison needs a sign-off report of the same layout (`HANDOFF_SIGNOFF`). |
| `make signoff` | Everything from a clean checkout: the layout, the whole sign-off and the project's own checks |
| `make equiv-final` | `eqcheck` on the final netlist against the RTL |
| `make gate-sim` | The workload on the final netlist: stop latency and a VCD for power |
| `make scan-sim`, `make xprop-sim` | Scan shift through every chain, four-state reset run |
| `make lane-hold-sim` | The bench with the disabled-lane hold check |
| `make clock-report`, `make hold-report` | Clock insertion and skew (`CLOCK_NAME`, `CLOCK_LAYOUT`); hold cells by cause and instances by kind |
| `make hold-check` | The hold report, failing above 2,000 added hold cells or 53,500 placed instances |
| `make sync-check` | Every path into a synchronizer's first stage starts on the other clock |
| `make ir-map IR_STAGE=5_cts IR_ACTIVITY=0.1` | The project's own static drop analysis of a stage, for comparing layouts |

`scripts/path_classes.tcl` reports the worst setup path of each path class at a
stage (`CLASSES_DB`, with `CLASSES_PROPAGATED=1` after the clock tree and
`CLASSES_SPEF` for an extracted layout).

`build/` holds every result and is never committed.

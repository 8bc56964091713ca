# Laager-FCE

Laager-FCE is the ECC-aware fail-compare engine of an HBM3 memory tester. One
instance compares the read bursts of four pseudo-channels against their expected
words, classifies every mismatch by what the DRAM's on-die ECC would have done
with it, counts fails per stack ID and bank, logs each failing burst and raises a
stop request to the pattern sequencer. It is one flat block on ASAP7, with RVT and
LVT cells only, at 900 MHz.

<img src="doc/images/layout.png" width="480" alt="Routed layout: four lane slices, the memory columns of lanes 0 and 1 and of lanes 2 and 3 back to back on their shared slice boundaries">

## Targets and results

`make signoff` from a clean clone of commit 1d958b8 rebuilt the block from its
sources and ended **SIGNOFF PASS** (28 checks pass), and every project check of
the run passed (run record [Sign-off of the release](runs/11_signoff_release.rst),
figures in [runs/signoff.csv](runs/signoff.csv)). The design is signed off. Nothing
is open, so [signoff/](signoff/) holds no pending list. Figures below are that
run's unless the source says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup, func, SS with 5% OCV | slack >= 0 at 1.111 ns | +229.4 ps (TT +315.8, FF +353.0) | sign-off slack |
| Hold, func and shift, SS and FF, 8 ps uncertainty | slack >= 0 | +29.5 ps SS, +7.5 ps FF | sign-off slack |
| Shift mode at 100 MHz | slack >= 0 | +4,464 ps setup at SS, hold as in the table below | sign-off slack |
| SLVT instances | 0 | 0 in the final netlist, DEF and GDS | `make slvt`, `make handoff` |
| Core clock insertion delay, registers and macro pins | <= 350 ps | 246.2 ps SS, 184.6 TT, 150.7 FF (latest sink) | `make clock-report` |
| Core clock skew, registers and macro pins | <= 80 ps | 20.1 ps SS, 18.1 TT, 17.7 FF | `make clock-report` |
| Compared data | >= 819.2 Gb/s | 921.7 Gb/s | bench `test=workload` |
| Stop latency, input port register to `fail_stop` | <= 6 cycles | 5 cycles on the RTL and 5 on the final netlist | bench `test=workload`, `make gate-sim` |
| Outline | 2:1 at 52%, fixed at RTL freeze | 210.384 x 105.030 um die (22,096.6 um2), 52.0% at the floorplan | floorplan log, sign-off goals |
| Scan | 16 chains within 10% | 736 to 737 flip-flops, shift simulation passes | `check_floorplan`, `make scan-sim` |
| Routing layers | M1 to M7 signals, M8 and M9 power | met | sign-off routing |
| Router violations, DRC, LVS | 0 | 0, 0 beyond stock, clean | sign-off routing, drc, lvs |
| Static IR drop, TT | <= 3% per rail | 2.06% VDD (14.4 mV), 2.14% VSS (15.0 mV) | sign-off ir |
| Power on the workload, TT | estimate | 50.8 mW, 32.5 mW of it in the macros | sign-off power |
| Placed instances | 52,000 to 56,000 planned | 57,044; the plan now gives the breakdown | sign-off placement |
| Mutants, coverage | 85%, 70%, 90% | 29 of 30 and 18 of 20 caught; 99.6% of lines, 99.1% of branches | sign-off mutants, coverage |

Timing of every mode at both sign-off corners, worst slack in ps:

| Mode | Setup SS | Setup FF | Hold SS | Hold FF |
|---|---|---|---|---|
| func | +229.4 | +353.0 | +29.5 | +7.5 |
| shift | +4,464 | +4,587 | +29.5 | +7.5 |

The worst hold paths of the two modes are the same paths. A drop map of the
sign-off run, red at 3% of the supply, is in
[doc/images/ir_map.png](doc/images/ir_map.png).

Macro power and IR figures rest on the macros' typical-only views and the
specification's macro powers, and are estimates. Paths that touch the macros are
timed on their typical-only views with a 10% derate.

## Release 1.0

Laager-FCE 1.0 is commit 0fc85cf. It was built by `make signoff`
from a clean clone of commit 1d958b8, which ended SIGNOFF PASS with every project
check passing. Commit 0fc85cf adds only the records of that run (the recorded
figures, the run record, the pictures and the documents' figures), so its build
inputs are those of 1d958b8. `signoff run signoff/fce.toml --release` then ran in
the same clone at 0fc85cf on that build and ended **SIGNOFF PASS** with 29 checks
passing, the recorded figures compared too; every figure in the table above is
the same in both runs. Nothing is open, and the release lists no open item.

The hand-off views are built by `make handoff` into `build/handoff`, as the
integration notes describe. The synchronizer check (`make sync-check`) came after
the tag; it passes on the release layout.

## Known weaknesses

- The mutant run of sign-off leaves one survivor of 30: lane 3's clock gate held
  open, which changes power only and is not visible at the ports. The bench built
  with `FCE_LANE_HOLD` catches it (`make lane-hold-sim`, in CI), but sign-off's
  mutant run builds a flattened netlist that no check inside the design can reach.
- The register-port reset race of review case SR-3 rests on a rule in the RTL:
  RTL simulation switches both synchronizers together, and there is no formal
  proof.
- The static drop was analysed on the assumed bump map of the integration notes,
  and with it moved by 12.5, 25 and 37.5 um by the project's own analysis; the
  chip's own bump map was not analysed.
- Hold repair's delay cells overshoot at SS (a median hold slack of about +69 ps
  at the input port registers in the trial of the run record Hold cells by
  cause), and the 213 hold cells on the register clock side, needed in shift
  mode, would be better saved by a `reg_clk` tree matched to `clk`.
- Both delivered SDC files source the sign-off tool's SDC helper for the port
  references; a chip flow without it must give the same references itself.
- The timing models cover the functional mode only; shift is timed flat.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `fce_top` |
| `model/` | Reference model and the behavioural models of both memories |
| `tb/` | Self-checking testbench, its netlist wrapper, scan shift and four-state reset benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, grid, scan, placement, clock tree, routing, ECO, finishing, grid analysis and hand-off scripts |
| `scripts/` | Technology set-up, SLVT count, clock and hold reports, floorplan check, GDS merge and check, bump sites, drop summary |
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
| `make ci` | The landing checks: sign-off's function checks, the lane hold run, the flow through placement, equivalence of the placed netlist with the RTL, the synchronizer check, the SLVT count and sign-off's early check. It ends with a line `ci: N passed, N failed`. This is the test command. |
| `make final gds` | The layout through routing, ECO and finishing, and the GDS |
| `make handoff` | The hand-off views in `build/handoff`, read back and checked, with the SLVT count of the final netlist and DEF |
| `make signoff` | Everything from a clean checkout, then the whole sign-off and the project's own checks |
| `make gate-sim` | The workload on the final netlist: stop latency and a VCD for power |
| `make scan-sim`, `make xprop-sim` | Scan shift through every chain, four-state reset run |
| `make lane-hold-sim` | The bench with the disabled-lane hold check |
| `make clock-report`, `make hold-report` | Clock insertion and skew; hold cells by cause and instances by kind |
| `make sync-check` | Every path into a synchronizer's first stage starts on the other clock |
| `make ir-map IR_STAGE=5_cts IR_ACTIVITY=0.1` | The project's own static drop analysis of a stage, for comparing layouts |

`build/` holds every result and is never committed.

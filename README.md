# Laager-FCE

Laager-FCE is the ECC-aware fail-compare engine of an HBM3 memory tester. One
instance compares the read bursts of four pseudo-channels against their expected
words, classifies every mismatch by what the DRAM's on-die ECC would have done
with it, counts fails per stack ID and bank, logs each failing burst and raises a
stop request to the pattern sequencer. It is one flat block on ASAP7, with RVT and
LVT cells only, at 900 MHz.

<img src="doc/images/layout.png" width="480" alt="Routed layout: four lane slices, each with its log memory above its counter register file at the west side">

## Targets and results

Sign-off ran whole on the layout of commit 1ac56b7 and ended **SIGNOFF OPEN**:
27 checks pass, and the static IR drop, listed as open, fails (records
[runs/05_signoff.rst](runs/05_signoff.rst) and
[runs/06_power_grid.rst](runs/06_power_grid.rst); figures in
[runs/signoff.csv](runs/signoff.csv)). Figures are sign-off's unless the source
says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup, func, SS with 5% OCV | slack >= 0 at 1.111 ns | +221.3 ps (TT +355.5, FF +394.4) | sign-off slack |
| Hold, func, SS and FF, 8 ps uncertainty | slack >= 0 | +35.2 ps SS, +10.3 ps FF | sign-off slack |
| Shift mode at 100 MHz, SS | slack >= 0 | +4,477 ps setup, hold as func | sign-off slack |
| SLVT instances | 0 | 0 in the final netlist | `make slvt` |
| Core clock insertion delay, registers and macro pins | <= 350 ps | 227.2 ps SS, 171.9 TT, 141.5 FF | `make clock-report` |
| Core clock skew, registers and macro pins | <= 80 ps | 19.8 ps SS, 20.8 TT, 22.0 FF | `make clock-report` |
| Compared data | >= 819.2 Gb/s | 921.7 Gb/s | bench `test=workload` |
| Stop latency | <= 6 cycles | 5 cycles | bench `test=workload` |
| Outline | 2:1 at 52% | 210.384 x 105.030 um die, 52.0% at the floorplan | floorplan log |
| Scan | 16 chains within 10% | 736 to 737 flip-flops, shift simulation passes | `check_floorplan`, `make scan-sim` |
| Routing layers | M1 to M7 signals, M8 and M9 power | met | sign-off routing |
| Router violations, DRC, LVS | 0 | 0, 0 beyond stock, clean | sign-off routing, drc, lvs |
| Static IR drop | <= 3% per rail | **6.0% VDD, 7.6% VSS** | sign-off ir |
| Power on the workload, TT | estimate | 82.1 mW, 62.1 mW of it in the macros | sign-off power |
| Placed cells | 52,000 to 56,000 planned | 60,545 | sign-off placement |

The design is **not signed off**. The static drop misses 3% at lane 0's
register file, 45 um from the nearest VSS bump, after a grid redesign that took
it from 61.5%. Open items stand in [signoff/pending](signoff/pending). Macro
power and IR figures rest on the macros' typical-only views and are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `fce_top` |
| `model/` | Reference model and the behavioural models of both memories |
| `tb/` | Self-checking testbench, scan shift and four-state reset benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, grid, scan, placement, clock tree, routing, ECO and finishing scripts |
| `scripts/` | Technology set-up, SLVT count, clock report, floorplan check, GDS merge, bump sites |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Plan, interface specification, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |

## Use

The flow needs the installed tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Verilator and the `signoff` command, which is the project's
sign-off.

| Command | Does |
|---|---|
| `make ci` | The landing checks: sign-off's function checks, the flow through placement, equivalence of the placed netlist with the RTL, the SLVT count and sign-off's early check. It ends with a line `ci: N passed, N failed`. This is the test command. |
| `make final gds` | The layout through routing, ECO and finishing, and the GDS |
| `make handoff` | The hand-off views in `build/handoff` |
| `make scan-sim`, `make xprop-sim` | Scan shift through every chain, four-state reset run |
| `make clock-report` | Insertion delay and skew over every register and macro clock pin |
| `make signoff` | Everything from a clean checkout, then the whole sign-off and the project's own checks |

`build/` holds every result and is never committed.

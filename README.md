# Laager-FCE

Laager-FCE is the ECC-aware fail-compare engine of an HBM3 memory tester. One
instance compares the read bursts of four pseudo-channels against their expected
words, classifies every mismatch by what the DRAM's on-die ECC would have done
with it, counts fails per stack ID and bank, logs each failing burst and raises a
stop request to the pattern sequencer, after a programmable number of stop
requests from release 1.2 on. It is one flat block on ASAP7, with RVT and LVT
cells only, at 900 MHz.

<img src="doc/images/layout.png" width="480" alt="Routed layout: four lane slices, the memory columns of lanes 0 and 1 and of lanes 2 and 3 back to back on their shared slice boundaries">

## Targets and results

Release 1.2 is a functional ECO on the routed database of release 1.1. `make
signoff` from a clean clone of commit 0b88bcb rebuilt release 1.1 from its
sources, checked its final DEF against the recorded digest, applied the ECO, and
ran the whole sign-off of the ECO's layout (`signoff/fce_eco.toml`), which ended
**SIGNOFF PASS** (29 checks pass), and all 15 project checks of the run passed
(run record [Release 1.2: the stop limit as an ECO](runs/14_release_1_2.rst),
figures in [runs/signoff.csv](runs/signoff.csv)). The design is signed off.
Nothing is open, so [signoff/](signoff/) holds no pending list. Figures below are
that run's unless the source says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup, func, SS with 5% OCV | slack >= 0 at 1.111 ns | +88.9 ps (TT +338.9, FF +383.6) | sign-off slack |
| Hold, func and shift, SS and FF, 8 ps uncertainty | slack >= 0 | +16.6 ps SS, +12.7 TT, +5.9 FF | sign-off slack |
| Shift mode at 100 MHz | slack >= 0 | +4,619 ps setup at SS, hold as in the table below | sign-off slack |
| SLVT instances | 0 | 0 in the final netlist, DEF and GDS | `make slvt`, `make handoff` |
| Core clock insertion delay, registers and macro pins | <= 350 ps | 251.2 ps SS, 188.1 TT, 153.8 FF (latest sink) | `make clock-report` |
| Core clock skew, registers and macro pins | <= 80 ps | 48.7 ps SS, 37.6 TT, 32.5 FF | `make clock-report` |
| Compared data | >= 819.2 Gb/s | 921.7 Gb/s | bench `test=workload` |
| Stop latency, input port register to `fail_stop` | <= 6 cycles | 5 cycles on the RTL and 5 on the final netlist | bench `test=workload`, `make gate-sim` |
| Outline | 2:1 at 52%, fixed at RTL freeze | 210.384 x 105.030 um die (22,096.6 um2) | floorplan log, sign-off goals |
| Scan | 16 chains within 10% | 736 to 755 flip-flops, shift simulation passes on the final netlist | `check_floorplan`, `make scan-sim` |
| Routing layers | M1 to M7 signals, M8 and M9 power | met | sign-off routing |
| Router violations, DRC, LVS | 0 | 0, 0 beyond stock, clean | sign-off routing, drc, lvs |
| Static IR drop, TT | <= 3% per rail | 2.05% VDD (14.3 mV), 2.11% VSS (14.8 mV) | sign-off ir |
| Mutants, coverage | 85%, 70%, 90% | 29 of 30 and 18 of 20 caught; 99.6% of lines, 99.1% of branches | sign-off mutants, coverage |
| Equivalence of the ECO's final netlist with the patched RTL | proved | equivalent | `make eco-equiv`, sign-off equiv and rtl |

The project's own targets, and those of the ECO:

| Figure | Target | 1.0 (commit 0fc85cf) | 1.1 (commit 244cfd9) | 1.2 (commit 0b88bcb) | Source |
|---|---|---|---|---|---|
| Placed instances, without taps and macros | <= 53,500 | 57,044 | 52,458 | 52,812 | `make hold-check` |
| Hold cells added | <= 2,000 | 4,912 (863 resized) | 289 (2,014 resized) | 293 (2,014 resized) | `make hold-check` |
| Standard-cell area | <= 9,050 um2 | 9,265 um2 | 8,975 um2 | 9,019 um2 | sign-off goals |
| Power on the workload, TT | <= 50.2 mW | 50.75 mW | 49.18 mW | 49.25 mW | sign-off goals |
| Start cells moved by the ECO | 0 | | | 0 | sign-off frozen, goals |
| Start cells removed by the ECO | <= 150 | | | 6 | sign-off frozen, goals |
| Cells added by the ECO, repair and hold cells included | <= 600 | | | 360 | sign-off frozen, goals |

Timing of every mode at both sign-off corners, worst slack in ps:

| Mode | Setup SS | Setup FF | Hold SS | Hold FF |
|---|---|---|---|---|
| func | +88.9 | +383.6 | +16.6 | +5.9 |
| shift | +4,619 | +4,678 | +16.6 | +5.9 |

A drop map of the 1.1 sign-off run, red at 3% of the supply, is in
[doc/images/ir_map.png](doc/images/ir_map.png); the ECO moved the drop by 0.01
points. Short excerpts of the sign-off report are in the run record
[Release 1.2](runs/14_release_1_2.rst).

Macro power and IR figures rest on the macros' typical-only views and the
specification's macro powers, and are estimates. Paths that touch the macros are
timed on their typical-only views with a 10% derate.

## Release 1.2

Laager-FCE 1.2 is commit 771f9d2. It was built by `make signoff` from a clean
clone of commit 0b88bcb, which ended SIGNOFF PASS of `signoff/fce_eco.toml` with
every project check passing. Commit 771f9d2 adds only the records of that run (the
recorded figures, the run record, the pictures and the documents' figures), so
its build inputs are those of 0b88bcb. `signoff run signoff/fce_eco.toml
--release` then ran in the same clone at 771f9d2 on that build and ended **SIGNOFF
PASS** with 30 checks passing, the recorded figures compared too; every figure is
the same in both runs. Nothing is open, and the release lists no open item.
Releases 1.1 (commit 0a998f8) and 1.0 (commit 0fc85cf) stay buildable from their
commits, and their figures stand below as history.

Release 1.2 adds two registers in region 0, so that a test program can collect a
number of fails before the sequencer stops (interface specification, Control and
status, region 0):

| Address | Name | Access | Reset | Fields |
|---|---|---|---|---|
| 0x0007 | `STOP_LIMIT` | RW | 1 | [15:0] the number of stop requests at which `fail_stop` rises; 0 acts as 1 |
| 0x0008 | `STOP_COUNT` | RO | 0 | [15:0] stop requests since the last `STOP_STATUS` clear or core reset, saturating at 65,535 |

With `STOP_LIMIT` at its reset value the block behaves as release 1.1. The change
was made the way a frozen block takes a late change (plan, Stop limit, release
1.2):

- The RTL, model and testbench changes are patches in [eco/](eco/) that make
  applies to a copy. The 1.1 RTL, constraints, testbench and layout scripts are
  unchanged, and make rebuilds the 1.1 database and stops unless its final DEF
  has the digest recorded in `eco/start.sha256`.
- `scripts/eco_patch.py` derives the gate-level change from the patched RTL's
  synthesis, by simulation and a SAT proof of each register against the routed
  netlist, and `flow/eco_change.tcl` applies it to the routed database by name:
  34 registers reconnected, 34 new scan flip-flops on nearby leaves of the free
  clock and in the chains behind their anchors, 322 gates copied, 6 removed, only
  the changed nets rerouted, setup and hold repaired with start cells untouched.
- `eqcheck` proves the ECO's final netlist equal to the patched RTL, and sign-off
  judges it with `signoff/fce_eco.toml`, which keeps ports, pins, pin order,
  outline, placement and clock tree frozen against release 1.1 but for the listed
  new registers and removed gates.

Sign-off's frozen check counted 360 cells added, 6 removed, 0 resized and 0 moved,
and 829 nets rerouted. Figures that moved against release 1.1:

| Figure | 1.1 | 1.2 |
|---|---|---|
| Registers | 11,780 | 11,814 |
| Placed instances, without taps and macros | 52,458 | 52,812 |
| Hold cells added | 289 | 293 |
| Standard-cell area | 8,975.3 um2 | 9,019.4 um2 |
| Power, TT | 49.18 mW | 49.25 mW |
| Setup, func, SS / TT / FF | +216.1 / +345.2 / +384.1 ps | +88.9 / +338.9 / +383.6 ps |
| Hold SS / TT / FF | +16.2 / +11.2 / +6.3 ps | +16.6 / +12.7 / +5.9 ps |
| Clock insertion, latest sink SS | 250.3 ps | 251.2 ps |
| Clock skew SS / TT / FF | 47.8 / 37.7 / 32.5 ps | 48.7 / 37.6 / 32.5 ps |
| Static drop VDD / VSS | 2.04% / 2.11% | 2.05% / 2.11% |
| Chains | 736 to 737 | 736 to 755 |

The worst setup path at SS is now in the new logic, from `STOP_LIMIT` to
`fail_stop`. The release 1.1 testbench runs unchanged on the ECO's final netlist
(`make released-bench-sim`): seven of its nine runs pass, and `registers` and
`core_reset` fail, as listed in `eco/released_bench.txt`, because they take 0x0007
for an unmapped address. On 1.2 a read there returns `STOP_LIMIT` and sets no
`ERROR[2]`, and the bench's write of a random word there sets the limit, so later
stop requests no longer raise `fail_stop` at once. The same bench passes all nine
runs on the 1.1 netlist.

## Release 1.1

Laager-FCE 1.1 is commit 0a998f8. It was built by `make signoff` from a clean
clone of commit 244cfd9, which ended SIGNOFF PASS with every project check
passing. Commit 0a998f8 adds only the records of that run (the recorded figures,
the run record, the pictures and the documents' figures), so its build inputs are
those of 244cfd9. `signoff run signoff/fce.toml --release` then ran in the same
clone at 0a998f8 on that build and ended **SIGNOFF PASS** with 29 checks passing,
the recorded figures compared too; every figure is the same in both runs. Nothing
is open, and the release lists no open item.

Release 1.1 takes back the area and power that hold repair took in 1.0, at the
causes, without a change to the RTL, the testbench, the limits, the outline, the
pins or the bump map (run record
[Hold cells taken back at their causes](runs/12_hold_causes.rst)):

- Each lane's clock gate drives its gated branch's second level itself, so the S0
  port registers are clocked at the mean arrival and not 10 ps after it.
- Each memory's leaf clock buffer takes the clock one level up the tree, which
  gives the memories' 50 ps hold time most of what it needs.
- `reg_clk` gets a chain of buffers at its root that matches its insertion to
  `clk`'s, since shift times the two in phase.
- Each input port buffer stands next to its register and is one of the kit's delay
  cells, sized for the bit's hold, so an input bit takes one cell.
- Scan chains are ordered by the tree's leaves after the tree is built.
- Hold repair mends only ends that miss before routing, and the ECO sets its floor
  and margin (7 and 8 ps) from the measured difference to sign-off's extraction.
- The hand-off delivers an SDC for each mode and corner that stands alone, shift
  models at SS and FF, the chain list, and parasitics from OpenROAD's extractor,
  and checks each delivered SDC against sign-off within 2 ps.

| Figure | 1.0 | 1.1 |
|---|---|---|
| Synthesized logic, scan flip-flops and lockup latch | 45,836 | 45,834 |
| Port buffers | 2,299 | 2,299 (1,992 of them delay cells) |
| Other repair buffers | 3,162 | 3,199 |
| Hold cells added | 4,912 | 289 |
| Clock tree buffers | 519 | 521 |
| Tie cells | 316 | 316 |
| Hold cells by group: input ports, memories, register clock side, scan, register to register | 4,000, 995, 213, 547, 20 | 2,097, 96, 34, 48, 28 (each counting resized cells) |
| Standard-cell area | 9,265 um2 | 8,975 um2 |
| Power, TT | 50.75 mW | 49.18 mW |
| Setup, func, SS / TT / FF | +229.4 / +315.8 / +353.0 ps | +216.1 / +345.2 / +384.1 ps |
| Hold SS / TT / FF | +29.5 / +17.6 / +7.5 ps | +16.2 / +11.2 / +6.3 ps |
| Clock insertion, latest sink SS / TT / FF | 246.2 / 184.6 / 150.7 ps | 250.3 / 188.2 / 153.8 ps |
| Clock skew SS / TT / FF | 20.1 / 18.1 / 17.7 ps | 47.8 / 37.7 / 32.5 ps |
| Static drop VDD / VSS | 2.06% / 2.14% | 2.04% / 2.11% |

The skew rose because the memories are now clocked early on purpose; it stays
within the 80 ps limit.

## Release 1.0

Laager-FCE 1.0 is commit 0fc85cf. It was built by `make signoff` from a clean clone
of commit 1d958b8, which ended SIGNOFF PASS with every project check passing.
Commit 0fc85cf adds only the records of that run (the recorded figures, the run
record, the pictures and the documents' figures), so its build inputs are those
of 1d958b8. `signoff run signoff/fce.toml --release` then ran in the same clone at
0fc85cf on that build and ended SIGNOFF PASS with 29 checks passing, the recorded
figures compared too. Its figures are in the 1.0 column above and in the run record
[Sign-off of the release](runs/11_signoff_release.rst). 1.0 stays buildable from
its commit.

## Known weaknesses

- The mutant run of sign-off leaves one survivor of 30: lane 3's clock gate held
  open, which changes power only and is not visible at the ports. The bench built
  with `FCE_LANE_HOLD` catches it (`make lane-hold-sim`, in CI), but sign-off's
  mutant run builds a flattened netlist that no check inside the design can reach.
  The control mutants 93 and 103 survive too; the control threshold is met.
- The register-port reset race of review case SR-3 rests on a rule in the RTL:
  RTL simulation switches both synchronizers together, and there is no formal
  proof. No test checks that `CLEAR` or a core reset clears a saturated
  `LOG_DROPPED`.
- The static drop was analysed on the assumed bump map of the integration notes,
  and with it moved by 12.5, 25 and 37.5 um by the project's own analysis; the
  chip's own bump map was not analysed.
- The flow times and repairs with the router's extraction, which reads about 9%
  more capacitance than sign-off's. The ECO's hold floor of 7 ps rests on the
  difference measured on two routed layouts (at most 6.37 ps lower at sign-off),
  and the release's worst hold at FF is +6.3 ps at sign-off. The delivered SPEF
  comes from OpenROAD's extractor, as sign-off's does.
- The input delay cells are sized at FF, where hold binds, so the input bits keep
  more hold than they need at SS and TT. Each data input pin now drives a wire to
  its register's delay cell, which the chip sees as pin load and must include in
  its antenna check.
- In shift the two clock pins must be in phase within 13 ps at the chip (worst
  hold between the clocks at FF by the flow's timing), and the block's `reg_clk`
  tree has a chain of six buffers at its root to match `clk`.
- The chain order by leaf leaves 773 hops between leaves, and 48 hold cells on
  scan paths.
- The ECO's new logic holds the worst setup path at SS (+88.9 ps), where 1.1 had
  +216.1 ps. Its cells came from synthesis and were sized by the ECO's repair
  alone, since no start cell may change.
- The patch script matches nets by random simulation first and proves each match
  and each changed register with a SAT solver. The final netlist's equivalence
  with the patched RTL rests on `eqcheck`, which proves every register; sign-off's
  rtl check proves all but one compare point (`g_lane[0].u_lane.s2_syndrome0[2]`,
  1.1 logic), which rests on its random cycles.
- The testbench accepts either outcome where a register write can act at several
  core edges that the host cannot see (a `STOP_LIMIT` or `STOP_MASK` write in
  traffic, a clear), so the exact edge is not tested. A `STOP_STATUS` write without
  bit 0 is not tested.
- The release 1.1 testbench fails two of its nine runs on the 1.2 netlist, for
  the reasons listed in `eco/released_bench.txt` and above.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `fce_top` |
| `model/` | Reference model and the behavioural models of both memories |
| `tb/` | Self-checking testbench, its netlist wrapper, scan shift and four-state reset benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, grid, scan, placement, clock tree, chain order, routing, ECO, finishing, grid analysis and hand-off scripts, and the functional ECO of release 1.2 |
| `eco/` | The patches of release 1.2 to the RTL, model and testbench, its design description, the digest of its start and the expected failures of the 1.1 bench |
| `scripts/` | Technology set-up, SLVT count, clock and hold reports, hold correlation, floorplan check, GDS merge and check, bump sites, drop summary, ECO patch and released-bench verdict |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configuration, locked limits and bump feed points |
| `doc/` | Plan, interface specification, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |

## Use

The flow needs the installed tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Verilator, the `z3` solver and Python with NumPy (for the
ECO's patch script), and the `signoff` command, which is the project's
sign-off. Only a sign-off run that ends `SIGNOFF PASS` signs the design off.

| Command | Does |
|---|---|
| `make ci` | The landing checks: sign-off's function checks of release 1.1, the ECO's patches applied and sign-off's lock, design and bench checks of `signoff/fce_eco.toml`, the lane hold run, the flow through placement, equivalence of the placed netlist with the RTL, the synchronizer check, the SLVT count and sign-off's early check. It ends with a line `ci: N passed, N failed`. This is the test command. |
| `make final gds` | The layout through routing, ECO and finishing, and the GDS |
| `make handoff` | The hand-off views in `build/handoff`, read back and checked, with the SLVT count of the final netlist and DEF. Its timing comparison needs a sign-off report of the same layout (`HANDOFF_SIGNOFF`). `make signoff` builds them from the ECO's layout (`HANDOFF_LAYOUT=build/eco/layout`). |
| `make signoff` | Everything from a clean checkout: release 1.1's layout, the ECO of release 1.2 on it, then the whole sign-off of the ECO's layout and the project's own checks |
| `make eco eco-gds` | The ECO of release 1.2 on the rebuilt 1.1 database, in `build/eco`: digest check, patched sources, synthesis, patch, layout, finishing and GDS |
| `make eco-equiv` | `eqcheck` on the ECO's final netlist against the patched RTL |
| `make released-bench-sim GATE_NETLIST=...` | Every run of the release 1.1 testbench on a netlist, failing only where `eco/released_bench.txt` lists the error lines |
| `make gate-sim` | The workload on the final netlist: stop latency and a VCD for power |
| `make scan-sim`, `make xprop-sim` | Scan shift through every chain, four-state reset run |
| `make lane-hold-sim` | The bench with the disabled-lane hold check |
| `make clock-report`, `make hold-report` | Clock insertion and skew (`CLOCK_NAME`, `CLOCK_LAYOUT`); hold cells by cause and instances by kind |
| `make hold-check` | The hold report, failing above 2,000 added hold cells or 53,500 placed instances |
| `make sync-check` | Every path into a synchronizer's first stage starts on the other clock |
| `make ir-map IR_STAGE=5_cts IR_ACTIVITY=0.1` | The project's own static drop analysis of a stage, for comparing layouts |

`build/` holds every result and is never committed.

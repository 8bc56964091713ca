# Laager-FCE

Laager-FCE is the ECC-aware fail-compare engine of an HBM3 memory tester. One
instance compares the read bursts of four pseudo-channels against their expected
words, classifies every mismatch by what the DRAM's on-die ECC would have done
with it, counts fails per stack ID and bank, logs each failing burst and raises a
stop request to the pattern sequencer after a programmable number of stop
requests. It is one flat block on ASAP7, with RVT and LVT cells only. Releases 1.0
to 1.2 ran at 900 MHz. Release 2.0 is the 1.0 GHz speed grade, for HBM3E at 8.0
Gb/s per pin, on the outline and pins of release 1.2. Release 2.1 is release 2.0
laid out again with spare cells, so that a fix found after tape-out can be made in
the metal and via masks alone. Release 2.2 is the first such fix: one bit per lane
in `STOP_MASK` that keeps a weak lane out of the stop count, built from spare
cells of release 2.1 in metal and via alone.

Laager-FCE-W (`fce_wide_top`) is a derivative block that keeps every function of
release 2.2 and widens each lane's fail-log records from 64 to 128 bits (time
stamp, failing-bit counts of both codewords and link parity fail bits), on one
`fakeram_256x128` per lane, with a free-running `TIME` register. One RTL serves
both: `fce_top` with `LOG_BITS` = 64 is the base block, 128 the derivative. Main
builds the derivative, which is being released as W1.0, and runs the base
configuration at RTL only.

<img src="doc/images/layout_wide_first_pass.png" width="480" alt="Routed layout of the derivative's first full pass: four lane slices, the log columns of lanes 0 and 1 and of lanes 2 and 3 back to back on their shared slice boundaries, each counter file beside its log column on the lane's side">

The routed layout of the derivative's first full pass (layout of commit 8c2a8f2).

## Laager-FCE-W release W1.0

**RTL freeze is declared at commit e74786a** (the RTL of commit 7e3ab29, which
the first full pass was built from). A later RTL change needs a reason from a
report, a review or a failing test. The outline is locked with the limits as a
goal on `die_area_um2` (29,080 um2).

W1.0 is not yet signed off. Until its release run, the table gives the figures of
the first full pass, which was `make signoff` (`scripts/signoff.sh` with
`SIGNOFF_ARGS=--record`) on the layout of commit 8c2a8f2. The whole sign-off of
`signoff/fce_wide.toml` ended **SIGNOFF PASS** with 28 checks (not applicable:
frozen, antenna, rebuilt, levels, faults, record), before the outline goal was
locked. 15 of the 16 project checks passed. The lane hold run failed to compile
on a bench path (`g_lane` under the derivative's `u_top`). The bench was mended
in commit e74786a and `make lane-hold-sim` then passed (BENCH PASS), but the
whole script was not run again after it. Nothing is pending in sign-off, so
`signoff/` holds no pending list. The figures are in
[runs/signoff.csv](runs/signoff.csv) (rows `fce_wide`) and the run record
[Laager-FCE-W, first synthesis and first full pass](runs/18_wide_first_pass.rst).
The first synthesis of the frozen RTL gave 51,526 cells, 8,172.4 um2 of cells and
6,554.2 um2 of macros (sign-off counts 51,518 cells).

| Figure | Target | First full pass (layout of commit 8c2a8f2) | Measured by |
|---|---|---|---|
| setup at SS, func, 5% OCV, 35 ps uncertainty | >= 0 at 1.0 ns | +77.2 ps (flow: TT +214.1, FF +258.0) | sign-off slack |
| hold at SS and FF, func and shift, 8 ps uncertainty | >= 0 | +6.5 ps worst, at FF (flow: +28.6 SS, +8.9 FF) | sign-off slack, flow |
| shift at 100 MHz | >= 0 | +4,583 ps setup at SS (flow) | flow |
| placed instances without taps, macros and spares | <= 60,500 | 59,028 (565 hold cells added, 1,780 resized) | `make hold-check` |
| cell area after routing; power on the workload at TT | <= 10,100 um2; <= 66.0 mW | 10,068.3 um2; 63.69 mW | sign-off goals |
| static IR drop at TT, bumps at their worst offset | <= 3% per rail | not measured in that run (2.08% on the worst rail with the bumps on the recorded feed points) | sign-off ir |
| clock insertion and skew at SS (registers, spare flip-flops, macro pins) | <= 350 ps; <= 80 ps | 254.6 ps; 44.4 ps (TT 187.9, 31.1; FF 153.2, 27.4) | `make clock-report` |
| compared data; stop latency on RTL and final netlist | >= 1,024.0 Gb/s; 5 cycles | 1,024.0 Gb/s; 5 on the RTL and 5 on the final netlist | bench, `make gate-sim` |
| outline | die 241.488 x 120.420 um, pins on the base block's edges and order | die 241.488 x 120.420 um (29,080 um2), core 239.328 x 118.260 um, 52.03% starting utilization; pin edges and lane order pass the floorplan check | floorplan, `make check-floorplan` |
| scan | 16 chains within 10%, shift simulation passes on the final netlist | 16 chains of 816 to 817 flip-flops; shift simulation passes on the final netlist | `make scan-sim` |
| SLVT instances in netlist, DEF and GDS | 0 | 0 | `make slvt`, `make handoff` |
| router violations, DRC, LVS | 0, 0 beyond stock, clean | not measured in that run (sign-off's routing and drc checks passed, the deck on 65 of 325 windows) | sign-off routing, drc, lvs |
| mutants; coverage | at least the locked bars; survivors killed or listed | 93.3% of all mutants, 90.0% of control mutants; 99.6% of lines, 99.2% of branches; survivors listed below | sign-off mutants, coverage |
| spare check | passes on the placed and final DEF | passes on the placed and the final DEF | `make spare-check` |

Power and IR figures rest on the macros' typical-only views and the
specification's macro powers, with 5 mW taken for the 128-bit log memory against
3 mW for the 64-bit one, and are estimates. Paths that touch the macros are timed
on their typical-only views with a 10% derate.

## Closed

- The specification ([doc/interface.rst](doc/interface.rst)) of the 128-bit
  record, `LOG_RECORD_STAMP`, `LOG_RECORD_COUNT`, `TIME` and where requests meet.
- The plan's section on the derivative, with the first pass's figures.
- Release 2.2's lane exclusion folded into the RTL, model and bench.
- The RTL of both configurations, and the bench of both (fce_wide 16 of 16 runs,
  fce 15 of 15 at `--only lock,design,bench`).
- `make equiv-2.2`, which proves the base configuration equal to release 2.2's
  patched RTL. It reported EQUIVALENT against that RTL and against main's, and
  NOT-EQUIVALENT with the lane exclusion taken out.
- Constraints, floorplan (counter file beside its log column), grid, bump feed
  points, spares, scan, clock tree, routing, GDS and the whole sign-off of the
  first pass.
- The outline, locked as a goal on `die_area_um2` (29,080 um2).

## Open

- The release run of W1.0: `make signoff` from a clean clone, with the outline
  goal and every project check passing in one run. Its figures will replace the
  first pass's column above.
- The figures that the first pass did not give: the static drop with the bumps
  at their worst offset (review case WL-1), and the router's violation and LVS
  counts.
- Tests for the surviving mutants, or their listing at the release.
- Integration notes for the derivative are not yet written.

## Known weaknesses of the derivative

- The mutant run leaves survivors 17 (a counter memory's write clock inverted)
  and 28 (a syndrome matrix bit stuck at 1) of all mutants, and the control
  mutants 98 (`probe_start` stuck at 0) and 103 (a lane clock gate held open).
  93.3% and 90.0% are caught by the main bench. They are listed here, not yet
  answered by better tests.
- The stamp and `TIME` paths and the population counts were timed at 1.0 ns with
  +77.2 ps of setup at SS. Hold at FF is +6.5 ps at sign-off, as thin as the base
  block's.
- The flow times and repairs with the router's extraction, which reads more
  capacitance than sign-off's. Its hold floor of 8 ps rests on the difference
  measured on one routed layout of release 2.0, and the first pass's worst hold at
  FF was +8.9 ps in the flow and +6.5 ps at sign-off.
- The first full pass's script run ended with the lane hold run failing on a
  bench path. It passed after the fix, but the whole script was not run again.
- The arrangement trial (counter file beside or across the slice) ran on the
  provisional outline of 240.192 x 119.070 um core, before the RTL was complete.
  Its pictures were lost with the machine that made them, and its figures stand
  in the run record.
- Sign-off's DRC deck ran on 65 of the derivative's 325 windows (its own
  sampling).
- CI runs the derivative's flow through placement only. Equivalence with release
  2.2 (`make equiv-2.2`) is not in CI.
- The main bench accepts either outcome where a burst meets a core reset's edges
  or a register write can act at several core edges that the host cannot see, as
  it does for the base block.
- The four-state reset bench is locked with `clk` at 1.111 ns. `make xprop-sim`
  runs a copy in which that one line takes the core period of `design.json`.
- The register-port reset race of review case SR-3 rests on a rule in the RTL.
  RTL simulation switches both synchronizers together, and there is no formal
  proof.
- Spare flip-flops in a lane's pipeline bands are on the lane's gated clock,
  which is closed while the lane is disabled. A change that needs a bit written
  while its lane is disabled must move that spare's clock pin to a `clk` net in
  the same metal change (review case SP-1).
- The kit's cell views carry no antenna data and the kit has no diode cell, so
  sign-off's antenna check does not apply.
- The static drop was analysed with bump feed points on a 50 um pitch over the
  derivative's outline. The chip's own bump map was not analysed.
- The kit gives no metastability data, so no MTBF is computed for the
  synchronizers.

## Releases

Releases 1.0 to 2.2 are of the base block. Main no longer rebuilds them. Each is
built from its own commit with `make signoff` in a clean clone, and
[doc/releases.rst](doc/releases.rst) gives their figures, changes and known
weaknesses.

| Release | Commit | Core clock | Content |
|---|---|---|---|
| 1.0 | 0fc85cf | 900 MHz | First signed-off layout |
| 1.1 | 0a998f8 | 900 MHz | Hold cells taken back at their causes, stand-alone SDCs |
| 1.2 | 771f9d2 | 900 MHz | `STOP_LIMIT` and `STOP_COUNT` as a functional ECO on the routed 1.1 database |
| 2.0 | cc2357f | 1.0 GHz | The speed grade, stop limit in the RTL, outline and pins of 1.2 |
| 2.1 | 4404779 | 1.0 GHz | Release 2.0 laid out again with 73 groups of spare cells |
| 2.2 | 8d1493f | 1.0 GHz | Lane stop exclusion bits in `STOP_MASK`, metal and via only on the 2.1 spares |
| W1.0 | not yet released | 1.0 GHz | Laager-FCE-W, 128-bit log records with time stamps and failing-bit counts, on its own outline |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, tops `fce_top` (base) and `fce_wide_top` (derivative) |
| `model/` | Reference model and the behavioural models of both memories |
| `tb/` | Self-checking testbench, its netlist wrapper, scan shift and four-state reset benches |
| `tests/` | A second self-checking bench: traffic through core resets, saturated dropped counts and stop status writes |
| `constraints/` | SDC for the `func` and `shift` modes, of the base block and of the derivative |
| `flow/` | Floorplan, grid, scan, spare cells, placement, clock tree, chain order, routing, ECO, finishing, grid analysis and hand-off scripts, and the digest of the derivative's outline and pins |
| `scripts/` | Technology set-up, SLVT count, clock and hold reports, spare check, list and picture, path classes, hold correlation, floorplan check, GDS merge and check, bump sites, drop summary |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations of the base block (`fce.toml`, run at RTL) and of the derivative (`fce_wide.toml`), locked limits and the derivative's bump feed points |
| `doc/` | Plan, interface specification, integration notes, design review, release history of the base block (`releases.rst`) |
| `runs/` | Table of runs and a record of each run that decided something |

## Use

The flow needs the installed tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Verilator and the `signoff` command, which is the project's
sign-off. Only a sign-off run that ends `SIGNOFF PASS` signs the design off.

The commands below build the derivative on main. A release of the base block is
built from its own commit as [doc/releases.rst](doc/releases.rst) describes.

| Command | Does |
|---|---|
| `make ci` | The landing checks: sign-off's lock, design, bench, mutants and coverage of the derivative, the base configuration's bench, the lane hold run, the flow through placement, the spare check of the placed layout, equivalence of the placed netlist with the RTL, the synchronizer check, the SLVT count and sign-off's early check. It ends with a line `ci: N passed, N failed`. This is the test command. |
| `make final gds` | The layout through routing, ECO and finishing, and the GDS, which is written only after `make frame-check` passes |
| `make frame-check` | The final DEF's DIEAREA line and PINS section against the derivative's recorded digest |
| `make handoff` | The hand-off views in `build/handoff`, read back and checked, with the SLVT count of the final netlist and DEF, the spare list, and each functional SDC timed at 1.111 ns. Its timing comparison needs a sign-off report of the same layout (`HANDOFF_SIGNOFF`). |
| `make signoff` | Everything from a clean checkout: the derivative's layout to GDS, its whole sign-off (`signoff/fce_wide.toml`) and the project checks |
| `make equiv-2.2` | The base configuration of the RTL proved equal to release 2.2's patched RTL, taken from commit 8d1493f |
| `make spare-check` | The spares of a layout (`SPARE_DEF`, the placed one by default) against the record of their placement, with the pins of a change file left to it (`SPARE_CHANGE`) |
| `make spares-image` | The spare cells drawn over the final layout (`build/layout/spares.png`) |
| `make equiv-final` | The equivalence check of the final netlist against the RTL |
| `make gate-sim` | The workload on the final netlist: stop latency and a VCD for power |
| `make scan-sim`, `make xprop-sim` | Scan shift through every chain, four-state reset run |
| `make lane-hold-sim` | The bench with the disabled-lane hold check |
| `make clock-report`, `make hold-report` | Clock insertion and skew (`CLOCK_NAME`, `CLOCK_LAYOUT`); hold cells by cause and instances by kind |
| `make hold-check` | The hold report, failing above 2,000 added hold cells or 60,500 placed instances without the spares |
| `make sync-check` | Every path into a synchronizer's first stage starts on the other clock |
| `make ir-map IR_STAGE=5_cts IR_ACTIVITY=0.1` | The project's own static drop analysis of a stage, for comparing layouts |

`scripts/path_classes.tcl` reports the worst setup path of each path class at a
stage (`CLASSES_DB`, with `CLASSES_PROPAGATED=1` after the clock tree and
`CLASSES_SPEF` for an extracted layout).

`build/` holds every result and is never committed.

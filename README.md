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
Release 2.2 is the first such fix: one bit per lane in `STOP_MASK` that keeps a
weak lane out of the stop count, built from spare cells of release 2.1 in metal
and via alone. Releases 1.0 to 1.2 ran at 900 MHz.

Laager-FCE-W (`fce_wide_top`) is a derivative block that keeps every function of
release 2.2 and widens each lane's fail-log records from 64 to 128 bits (time
stamp, failing-bit counts of both codewords and link parity fail bits), on one
`fakeram_256x128` per lane, with a free-running `TIME` register. One RTL serves
both: `fce_top` with `LOG_BITS` = 64 is the base block, 128 the derivative. Main
builds the derivative; the base configuration is run at RTL.

## Laager-FCE-W: state at RTL freeze

**RTL freeze is declared at commit e74786a** (the RTL of commit 7e3ab29, which
the first full pass below was built from). A later RTL change needs a reason from
a report, a review or a failing test.

The first full pass was `make signoff` (`scripts/signoff.sh` with
`SIGNOFF_ARGS=--record`) on the layout of commit 8c2a8f2: the whole sign-off of
`signoff/fce_wide.toml` ended **SIGNOFF PASS** with 28 checks (not applicable:
frozen, antenna, rebuilt, levels, faults, record), and 15 of the 16 project
checks passed. The lane hold run failed to compile on a bench path
(`g_lane` under the derivative's `u_top`); the bench was mended in commit
e74786a and `make lane-hold-sim` then passed (BENCH PASS), but the whole script
was not run again after it. Nothing is pending in sign-off, so `signoff/` holds
no pending list. Figures in [runs/signoff.csv](runs/signoff.csv) (rows `fce_wide`)
and the run record [Laager-FCE-W, first synthesis and first full
pass](runs/18_wide_first_pass.rst).

<img src="doc/images/layout_wide_first_pass.png" width="480" alt="Routed layout of the derivative's first full pass: four lane slices, the log columns of lanes 0 and 1 and of lanes 2 and 3 back to back on their shared slice boundaries, each counter file beside its log column on the lane's side">

| Figure | Base block, release 2.2 | Derivative, budget | Derivative, first pass | Source |
|---|---|---|---|---|
| Setup at SS, func | +100.4 ps | toward >= 0 | +77.2 ps (flow: TT +214.1, FF +258.0) | sign-off slack |
| Hold at SS and FF, both modes | +6.4 ps at FF | toward >= 0 | +6.5 ps worst (flow: +28.6 SS, +8.9 FF) | sign-off slack, flow |
| Shift mode setup at SS | +4,594 ps | >= 0 | +4,583 ps (flow) | flow |
| Placed instances without taps, macros and spares | 53,314 | <= 60,500 | 59,028 (565 hold cells added, 1,780 resized) | `make hold-check` |
| Cell area after routing | 9,184.5 um2 | <= 10,100 um2 | 10,068.3 um2 | sign-off goals |
| Power on the workload, TT | 54.39 mW | <= 66.0 mW | 63.69 mW | sign-off goals |
| Static IR drop, TT | 2.26% / 2.36% | <= 3% per rail | 2.08% worst rail | sign-off ir |
| Clock insertion, skew (registers, spare flip-flops, macro pins), SS | 255.2 ps, 45.4 ps | <= 350 ps, <= 80 ps | 254.6 ps, 44.4 ps (TT 187.9, 31.1; FF 153.2, 27.4) | `make clock-report` |
| Compared data; stop latency | 1,024.0 Gb/s; 5 | >= 1,024.0; 5 | 1,024.0 Gb/s; 5 (RTL and final netlist) | bench, `make gate-sim` |
| Outline | 210.384 x 105.030 um | 2:1 at 52% starting utilization | die 241.488 x 120.420 um (29,080 um2), core 239.328 x 118.260 um, 52.03% | floorplan, `make frame-check` |
| Synthesis | 46,446 cells | | 51,526 cells, 8,172.4 um2 of cells and 6,554.2 um2 of macros (sign-off counts 51,518) | synthesis |
| Scan | 16 chains within 10% | 16 within 10% | 816 to 817 flip-flops; shift simulation passes | `make scan-sim` |
| SLVT instances | 0 | 0 | 0 | `make slvt` |
| Mutants; coverage | 29 of 30; 99.6% lines | 85%, 70%, 90% | 93.3% all, 90.0% control; 99.6% lines, 99.2% branches | sign-off mutants, coverage |
| Spare check | passes | passes | passes on the placed and the final DEF | `make spare-check` |

Closed at this freeze: the specification (`doc/interface.rst`) of the 128-bit
record, `LOG_RECORD_STAMP`, `LOG_RECORD_COUNT`, `TIME` and where requests meet;
release 2.2's lane exclusion folded into the RTL, model and bench; the RTL of
both configurations; the bench of both configurations (fce_wide 16 of 16 runs,
fce 15 of 15 at `--only lock,design,bench`); `make equiv-2.2`, which proves the
base configuration equal to release 2.2's patched RTL (EQUIVALENT against both
RTLs, and NOT-EQUIVALENT with the lane exclusion taken out); constraints,
floorplan (counter file beside its log column), grid, bump feed points, spares,
scan, clock tree, routing, GDS and the whole sign-off of the first pass.

Open: the outline joins the limits as a goal on `die_area_um2` (29,080 um2) once
it is locked; closure and release follow. The arrangement trial's pictures were
not kept (see the run record). Integration notes for the derivative are not yet
written.

### Releases 2.1 and 2.2

Main's RTL changed with the derivative, so main no longer rebuilds the 2.1 layout
or the 2.2 metal-only change. Each is built from its own commit in a clean clone:

    git clone <repository> fce-2.1 && cd fce-2.1 && git checkout 4404779 && make signoff
    git clone <repository> fce-2.2 && cd fce-2.2 && git checkout 8d1493f && make signoff

The sections below, up to "Known weaknesses", describe those releases as they were
signed off; the commands they name run in those commits.

## Targets and results of releases 2.1 and 2.2

Release 2.2 was built by `make signoff` from a clean clone of commit c1489d7. The
run rebuilt the release 2.1 layout from its sources, found its final DEF to have
the recorded digest, ran the whole sign-off of `signoff/fce.toml` (**SIGNOFF
PASS**, 28 checks, the figures of release 2.1), applied the metal-only change of
release 2.2 and ran the whole sign-off of `signoff/fce_metal.toml` (**SIGNOFF
PASS**, 29 checks). All 27 project checks of both releases passed, `signoff: 29
passed, 0 failed` with the two sign-offs (run record [Release 2.2, lane stop
exclusion as a metal-only change](runs/17_release_2_2.rst), figures in
[runs/signoff.csv](runs/signoff.csv)). Both releases are signed off at 1.0 GHz.
Nothing is open, so [signoff/](signoff/) holds no pending list. Figures below are
that run's; the 2.1 column is the same run's sign-off of `signoff/fce.toml`, equal
to release 2.1's own.

| Target | Limit | 2.2 | 2.1 | Source |
|---|---|---|---|---|
| Core clock setup, func, SS with 5% OCV | slack >= 0 at 1.0 ns | +100.4 ps (TT +239.1, FF +271.0) | +99.6 ps | sign-off slack |
| Hold, func and shift, SS and FF, 8 ps uncertainty | slack >= 0 | +17.6 ps SS, +13.5 TT, +6.4 FF | +17.6, +13.4, +6.1 | sign-off slack |
| Shift mode at 100 MHz | slack >= 0 | +4,594 ps setup at SS | +4,594 ps | sign-off slack |
| SLVT instances | 0 | 0 in the final netlist, DEF and GDS | 0 | `make slvt`, `make handoff` |
| Core clock insertion delay, registers, spare flip-flops and macro pins | <= 350 ps | 255.2 ps SS, 187.2 TT, 150.0 FF (latest sink) | 249.1, 185.2, 149.4 | `make clock-report` |
| Core clock skew, registers, spare flip-flops and macro pins | <= 80 ps | 45.4 ps SS, 34.2 TT, 28.1 FF | 39.4, 32.2, 27.5 | `make clock-report` |
| Compared data | >= 1,024.0 Gb/s | 1,024.0 Gb/s | 1,024.0 | bench `test=workload` |
| Stop latency, input port register to `fail_stop` | <= 6 cycles | 5 on the patched RTL and 5 on the 2.2 netlist at 1.0 ns | 5 and 5 | bench, `make gate-sim` |
| Outline | 2:1 at 52%, fixed at RTL freeze | DIEAREA and PINS equal to release 1.2's | equal | sign-off goals, `make frame-check` |
| Scan | 16 chains within 10% | 742 to 743 flip-flops, unchanged; shift simulation passes on the 2.2 netlist | 742 to 743 | `make scan-sim` |
| Routing layers | M1 to M7 signals, M8 and M9 power | met | met | sign-off routing |
| Router violations, DRC, LVS | 0 | 0, 0 beyond stock, clean | 0, 0, clean | sign-off routing, drc, lvs |
| Static IR drop, TT | <= 3% per rail | 2.26% VDD, 2.36% VSS | 2.26%, 2.36% | sign-off ir |
| Mutants, coverage | 85%, 70%, 90% | 29 of 30 and 18 of 20; 99.6% of lines, 99.1% of branches | 29 of 30, 18 of 20; 99.6%, 99.1% | sign-off mutants, coverage |
| Equivalence of the final netlist with the RTL | proved | equivalent to the patched RTL, new registers paired with their spares | equivalent | `make metal-equiv`, `make equiv-final`, sign-off equiv and rtl |

The project's own targets of release 2.2, with goals in `signoff/fce_metal.toml`
where sign-off has the figure:

| Figure | Target 2.2 | 2.1 (commit f5275c5) | 2.2 (commit c1489d7) | Source |
|---|---|---|---|---|
| Cells added, removed, moved, resized | 0 | | 0, 0, 0, 0 | sign-off frozen and goals |
| Spares used | flip-flops and gates listed by group, about 4 and 20 to 30 | | 4 flip-flops and 23 gates in g18, g61, g08, g66 | `fce_top_spares.csv` |
| Nets rerouted; other nets with changed wiring | the change's nets only; 0 | | 57; 0 | the metal-only stage, sign-off frozen |
| Masks changed | metal and via above M1 only, listed | | V1 to V6 and M2 to M7; base layers equal to the released 2.1 GDS | `make mask-check` |
| Setup at SS, func | >= +80 ps | +99.6 ps | +100.4 ps | sign-off goals |
| Hold at FF, both modes | >= 0, no hold cell | +6.1 ps | +6.4 ps, no cell added | sign-off slack, frozen |
| Core clock skew, insertion at SS | <= 80 ps, <= 350 ps | 39.4 ps, 249.1 ps | 45.4 ps, 255.2 ps | `make clock-report` |
| Cell area; power on the workload, TT | equal; <= 56.0 mW | 9,184.5 um2; 54.40 mW | 9,184.5 um2; 54.39 mW | sign-off goals |
| Compared data; stop latency | >= 1,024.0; 5 on the patched RTL and the 2.2 netlist | 1,024.0 Gb/s; 5 | 1,024.0 Gb/s; 5 and 5 | bench, `make gate-sim` |
| Chains | unchanged, shift simulation passes on the 2.2 netlist | 742 to 743 | 742 to 743, passes | `make scan-sim` |
| DIEAREA and PINS against release 1.2 | equal | equal | equal | `make frame-check` |
| Spare check with the change file | passes | passes | passes | `make spare-check` |

The project's own targets of the earlier releases:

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
| func, 2.2 | +100.4 | +271.0 | +17.6 | +6.4 |
| shift, 2.2 | +4,594 | +4,662 | +17.6 | +6.4 |
| func, 2.1 | +99.6 | +270.7 | +17.6 | +6.1 |
| shift, 2.1 | +4,594 | +4,662 | +17.6 | +6.1 |

The used spares and the change's wiring over the layout are in
[doc/images/metal_change_zoom_2_2.png](doc/images/metal_change_zoom_2_2.png) and
[doc/images/metal_change_2_2.png](doc/images/metal_change_2_2.png). A drop map of
the 2.1 sign-off run, red at 3% of the supply, is in
[doc/images/ir_map_2_1.png](doc/images/ir_map_2_1.png), and the spare cells
over the layout in [doc/images/spares_2_1.png](doc/images/spares_2_1.png). Short
excerpts of the sign-off reports and the attempts behind them are in the run
records [Release 2.2, lane stop exclusion as a metal-only
change](runs/17_release_2_2.rst) and [Release 2.1, spare cells](runs/16_release_2_1.rst),
and the recorded figures in [runs/signoff.csv](runs/signoff.csv).

Macro power and IR figures rest on the macros' typical-only views and the
specification's macro powers, and are estimates. Paths that touch the macros are
timed on their typical-only views with a 10% derate.

## Release 2.2

Release 2.2 is the change of commit c1489d7 on the layout of release 2.1.
`make signoff` from a clean clone of that commit ended SIGNOFF PASS for both
configurations with every project check passing, and commit 8d1493f adds only
the figures that run recorded. `signoff run signoff/fce_metal.toml --release`
then ran in the same clone at 8d1493f on that build and ended **SIGNOFF PASS**
with 30 checks passing, the recorded figures compared too (record 19 of 19); every
figure is the same in both runs. Laager-FCE 2.2 is commit 8d1493f.
Nothing is open, and the release lists no open item.

What release 2.2 changes against release 2.1:

- `STOP_MASK` bits [11:8] exclude a lane from the stop count: its bursts are
  still flagged, counted and logged, but add nothing to `STOP_COUNT`, set no lane
  bit of `STOP_STATUS` and never raise `fail_stop` (doc/interface.rst, Register
  map and Requests that meet). The core reset clears them, the register-port
  reset keeps them, and the stop latency stays 5.
- `rtl/`, `tb/`, the limits, the constraints and the layout scripts are those of
  release 2.1. The RTL, model and bench changes are patches in
  `eco/stop_exclusion/` that make applies to copies in `build/metal/`, and the
  bench gains the run `+test=stop_exclusion`.
- The wiring change is `eco/stop_exclusion/change.txt`, applied by the
  metal-only stage `flow/metal_eco.tcl` to the 2.1 layout after its digest is
  checked: four spare flip-flops on the `STOP_MASK` clock gate and 23 spare
  gates in groups g18, g61, g08 and g66, 85 pins, 57 nets rerouted, no other net
  changed. The stage now fails on a changed neighbour net and on a touched net
  without one driver and a load, and reports the paths of every register on a
  rerouted clock net.
- `make mask-check` lists the layers whose merged shapes changed against 2.1 (V1
  to V6, M2 to M7) and fails on a change at or below M1. `signoff/fce_metal.toml`
  signs the change off with a frozen table against the 2.1 DEF.
- The hand-off of release 2.2 (`build/handoff_2_2`) adds the spare list with the
  used spares marked, the registers whose capture changed
  (`fce_top_capture_changes.csv`) and the mask list. Its abstract is byte for byte
  release 2.1's. Every scan pattern must be generated again on the 2.2 netlist.
- The review of the change added cases MR-1 to MR-3 and ME-1 to ME-10 to the
  design review. CI also runs the patched bench.

Figures that moved against release 2.1:

| Figure | 2.1 | 2.2 |
|---|---|---|
| Setup, func, SS | +99.6 ps | +100.4 ps |
| Hold at FF, both modes | +6.1 ps | +6.4 ps |
| Clock insertion, latest sink SS / TT / FF | 249.1 / 185.2 / 149.4 ps | 255.2 / 187.2 / 150.0 ps |
| Clock skew SS / TT / FF | 39.4 / 32.2 / 27.5 ps | 45.4 / 34.2 / 28.1 ps |
| Power on the workload, TT | 54.40 mW | 54.39 mW |
| Worst clock slew at TT (limit 60 ps) | | 50.8 ps, at the flip-flop of bit 8 |
| Setup of `result[11:8]` and `request[3:0]` at SS (flow) | +184.8 and +323.9 ps at worst | +92.3 and +261.1 ps at worst |
| Spares used | 0 | 27 of 949 |

## Release 2.1

Release 2.1 stays buildable: `make signoff` in a clean clone of commit 4404779,
or of any 2.2 commit, rebuilds it with its recorded DEF digest and signs off
`signoff/fce.toml`. Release 2.1 is the layout of commit f5275c5. `make signoff`
from a clean clone of that commit ended SIGNOFF PASS with every project check passing, and commit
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
| 2.1 | 4404779 | 1.0 GHz | release 2.0 laid out again with 73 groups of spare cells | SIGNOFF PASS, 29 checks (release run) |
| 2.2 | 8d1493f | 1.0 GHz | lane stop exclusion bits in `STOP_MASK`, metal and via only on the 2.1 spares | SIGNOFF PASS, 30 checks (release run of `signoff/fce_metal.toml`) |

Their run records are in [runs/](runs/), and the figures of 1.2 and 2.0 stand in
the tables above.

## Known weaknesses

Of the derivative, at its first full pass:

- The mutant run leaves survivors 17 (a counter memory's write clock inverted)
  and 28 (a syndrome matrix bit stuck at 1) of all mutants, and the control
  mutants 98 (`probe_start` stuck at 0) and 103 (a lane clock gate held open);
  93.3% and 90.0% are caught by the main bench. They are listed here, not yet
  answered by better tests.
- The stamp and `TIME` paths and the population counts were timed at 1.0 ns with
  +77.2 ps of setup at SS; hold at FF is +6.5 ps at sign-off, as thin as the base
  block's.
- The first full pass's script run ended with the lane hold run failing on a
  bench path; it passed after the fix, but the whole script was not run again.
- The arrangement trial (counter file beside or across the slice) ran on the
  provisional outline of 240.192 x 119.070 um core, before the RTL was complete,
  and its pictures were lost with the machine that made them; its figures stand
  in the run record.
- Sign-off's DRC deck ran on 65 of the derivative's 325 windows (its own
  sampling).
- CI runs the derivative's flow through placement only; equivalence with release
  2.2 (`make equiv-2.2`) is not in CI.

Of releases 2.1 and 2.2 (their commits):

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
- The trial metal-only change was not released and was not run again for 2.2;
  it is no longer on main.
- Release 2.2's read-back costs the result bits 8 to 11 about 100 ps of setup at
  SS (+92.3 ps left in the flow's timing), and bit 8's request gates lie 24 um
  from `request[0]`, beyond the 20 um reach, since no fourth `clk` group reaches
  both its registers. The worst setup of the block stays elsewhere (+100.4 ps).
- Release 2.2 routes the four `clk` leaf nets that its flip-flops leave and the
  `STOP_MASK` gate's output net again whole, so 75 registers see a new clock
  arrival. Sign-off times them all; the change did not keep the old wires.
- The bench cannot see the core edge at which a `STOP_MASK` write acts, so an
  exclusion that acted one edge late would pass it; equivalence with the patched
  RTL covers that edge. A register-port reset that cuts an exclusion write is not
  a case of the bench.
- The 2.1 scan patterns do not hold for release 2.2. Every pattern of the block
  must be generated again on the 2.2 netlist; the hand-off lists the new bits'
  chain positions and the registers whose capture changed.
- After release 2.2, groups g18, g61, g08 and g66 keep only an XOR2, an AOI22, a
  NOR2x2 and in three of them a NAND2x1 (g18 and g61 also their buffer), so a
  later change near the register block must take farther groups.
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
| `rtl/` | SystemVerilog RTL, one module per file, tops `fce_top` (base) and `fce_wide_top` (derivative) |
| `model/` | Reference model and the behavioural models of both memories |
| `tb/` | Self-checking testbench, its netlist wrapper, scan shift and four-state reset benches |
| `tests/` | A second self-checking bench: traffic through core resets, saturated dropped counts and stop status writes |
| `constraints/` | SDC for the `func` and `shift` modes, of the base block and of the derivative |
| `flow/` | Floorplan, grid, scan, spare cells, placement, clock tree, chain order, routing, ECO, finishing, grid analysis and hand-off scripts, and the digest of the derivative's outline and pins |
| `scripts/` | Technology set-up, SLVT count, clock and hold reports, spare check, list and picture, path classes, hold correlation, floorplan check, GDS merge and check, bump sites, drop summary |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations of the base block (`fce.toml`, run at RTL) and of the derivative (`fce_wide.toml`), locked limits and the derivative's bump feed points |
| `doc/` | Plan, interface specification, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |

## Use

The flow needs the installed tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Verilator and the `signoff` command, which is the project's
sign-off. Only a sign-off run that ends `SIGNOFF PASS` signs the design off.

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

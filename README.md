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
builds the derivative, released as W1.0, and runs the base
configuration at RTL only.

<img src="doc/images/layout_wide_first_pass.png" width="480" alt="Routed layout of the derivative's first full pass: four lane slices, the log columns of lanes 0 and 1 and of lanes 2 and 3 back to back on their shared slice boundaries, each counter file beside its log column on the lane's side">

The routed layout of the derivative. The release run of W1.0 (commit c50d8f9) drew this picture byte for byte as the first full pass (commit 8c2a8f2) did.

## Laager-FCE-W release W1.0

**W1.0 is commit c50d8f9.** `make signoff` (`scripts/signoff.sh` with
`SIGNOFF_ARGS=--record`) ran in a clean clone of it and ended **SIGNOFF PASS**
for `signoff/fce_wide.toml` with 28 checks (not applicable: frozen, antenna,
rebuilt, levels, faults, record) and `signoff: 16 passed, 0 failed` for the
project's own checks. The recorded figures equal the rows of `fce_wide` that
[runs/signoff.csv](runs/signoff.csv) already held, so the recording changed no
file and c50d8f9 is also the commit that records them. The release run
(`signoff run signoff/fce_wide.toml --release`) at that commit on the same build
ended **SIGNOFF PASS** with 29 checks (record 19 of 19), and `make equiv-2.2`
proved the base configuration equal to release 2.2's RTL there once more. The RTL is frozen at the RTL of commit 7e3ab29, and the outline is
locked as a goal on `die_area_um2`. Nothing is pending, so `signoff/` holds no
pending list. The run record is
[Laager-FCE-W release W1.0](runs/19_wide_release_w1.rst). Later commits change
only the text of the interface specification and integration notes, stating
five rules that the text left open or gave two ways, as the RTL of c50d8f9
already behaves ([runs/20_interface_text.rst](runs/20_interface_text.rst)); no
figure below changed and no run was made for them.

| Figure | Target | W1.0, release run of commit c50d8f9 | Measured by |
|---|---|---|---|
| setup at SS, func, 5% OCV, 35 ps uncertainty | >= 0 at 1.0 ns | +77.2 ps (TT +222.5, FF +257.0) | sign-off slack |
| hold at SS and FF, func and shift, 8 ps uncertainty | >= 0 | +6.5 ps at FF (SS +26.6, TT +13.9), both modes | sign-off slack |
| shift at 100 MHz | >= 0 | setup +4,585.7 ps at SS, hold as above | sign-off slack |
| placed instances without taps, macros and spares | <= 60,500 | 59,028 (565 hold cells added, 1,780 resized) | `make hold-check` |
| cell area after routing; power on the workload at TT | <= 10,100 um2; <= 66.0 mW | 10,068.3 um2; 63.69 mW | sign-off goals, power |
| static IR drop at TT, bumps at their worst offset | <= 3% per rail | 2.07% VDD (bumps 25 um east), 2.28% VSS (recorded sites), the project's grid analysis; sign-off at the recorded sites 1.74% VDD, 2.08% VSS | `make ir-map` at four offsets, sign-off ir |
| clock insertion and skew at SS (registers, spare flip-flops, macro pins) | <= 350 ps; <= 80 ps | 254.6 ps; 44.4 ps (TT 187.9, 31.1; FF 153.2, 27.4) | `make clock-report` |
| compared data; stop latency on RTL and final netlist | >= 1,024.0 Gb/s; 5 cycles | 1,024.0 Gb/s; 5 on the RTL and 5 on the final netlist | sign-off bench, `make gate-sim` |
| outline | die 241.488 x 120.420 um, pins on the base block's edges and order | die 241.488 x 120.420 um (29,080 um2), core 239.328 x 118.260 um; recorded frame digest; pin edges and lane order pass | sign-off goals, `make frame-check`, `make check-floorplan` |
| scan | 16 chains within 10%, shift simulation passes on the final netlist | 16 chains of 816 to 817 flip-flops; 945 shift cycles, 0 mismatches | `make scan-sim` |
| SLVT instances in netlist, DEF and GDS | 0 | 0 in each | `make slvt`, `make handoff` |
| router violations, DRC, LVS | 0, 0 beyond stock, clean | 0; 0 beyond stock (57,561 markers in stock rules, on 65 of 325 windows); clean (metal and vias traced, 7 of 7) | sign-off routing, drc, lvs |
| mutants; coverage | at least the locked bars; survivors killed or listed | 29 of 30 (96.7%), 19 of 20 control (95.0%), by the main bench alone; 99.6% of lines, 99.2% of branches; survivors listed below | sign-off mutants, coverage |
| spare check | passes on the placed and final DEF | passes (93 groups, 1.49% of the cell area) | `make spare-check` |

Power and IR figures rest on the macros' typical-only views and the
specification's macro powers, with 5 mW taken for the 128-bit log memory against
3 mW for the 64-bit one, and are estimates. Paths that touch the macros are timed
on their typical-only views with a 10% derate.

The pictures below are the congestion of the release run's global route (the
open global router on its repaired placement) and its static drop at TT from
sign-off's analysis, red at 3% of the supply:

<img src="doc/images/congestion_wide.png" width="360" alt="Congestion of the derivative's global route: highest around the log columns and along the register bands"> <img src="doc/images/ir_map_wide.png" width="360" alt="Static drop at TT of the derivative: highest at the counter files of lanes 0 and 2">

## Closed

- The outline, locked as a goal on `die_area_um2` (29,080 um2), and the whole
  sign-off script from a clean clone with every project check passing, the lane
  hold run among them.
- The arrangement trial on the frozen outline and RTL: the counter file beside
  its log column stands on loop slack, first-route overflow and drop, with the
  pictures of both arrangements in the run record.
- Hold at FF: the five worst endpoints of each mode, with class and cause, in the
  run record. Nothing was changed for hold.
- Mutants: new bench phases kill survivors 28 and 98 of the default draw and 7
  and 105 of the review draw with seed 12. The other survivors are listed with
  the reason why no bench tells them apart, or as open.
- Hand-off views of `fce_wide_top` (`make handoff`): GDS, LEF, netlist, SPEF,
  Liberty for `func` at SS, TT and FF and `shift` at SS and FF, SDCs by mode and
  corner within 1 ps of sign-off, each functional SDC also met at 1.111 ns,
  technology set-up, chain list, spare list and MANIFEST.
- Integration notes of the derivative ([doc/integration.rst](doc/integration.rst))
  and the release history of the base block ([doc/releases.rst](doc/releases.rst)).
- Three review draws of the DRC deck (seeds 21, 22 and 23): PASS, 0 violations,
  138 distinct windows together.

## Open

- Mutant survivors that no test answers yet: 91 and 107, 109 (seed 11) and 104
  (seed 12) change only an acknowledge latency or the busy time of a counter read
  that the specification leaves free. They pass the bars and are listed in the
  run record.

## Known weaknesses of the derivative

- Hold at FF is +6.5 ps at sign-off, at read data inputs and log memory inputs
  repaired to the flow's 8 ps floor against the router's extraction, as thin as
  the base block's.
- The bench's twelve runs took 43 s together in the release run's bench check,
  over the 40 s that sign-off asks for, which slows its gate-level and mutant
  checks.
- Sign-off's equivalence of the RTL and the synthesized netlist rests for 2 of
  40,217 compare points (lane 3's `s2_syndrome0[6]` and `[7]`) on 20,000 random
  cycles, not on a proof. The project's own equivalence check of the final
  netlist (`make equiv-final`) ended EQUIVALENT.
- The drop at the worst bump offset comes from the project's grid analysis with
  the workload's activity, since sign-off analyses the recorded sites only. The
  chip's own bump map was not analysed.
- Sign-off's DRC deck ran on 65 of the derivative's 325 windows, and the three
  review draws on 138 distinct windows. No run checked every window.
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
| W1.0 | c50d8f9 | 1.0 GHz | Laager-FCE-W, 128-bit log records with time stamps and failing-bit counts, on its own outline |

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

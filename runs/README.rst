Runs
====

Setup slack is at SS with 5% OCV and the locked uncertainty, in the functional
mode. Hold is the worse of SS and FF. Overflow is that of global routing, and
DRC counts the router's violations, or the sign-off deck's where a sign-off ran.
IR drop is sign-off's static drop on each rail, in % of the supply. Area is the
standard-cell area at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - IR drop VDD / VSS
     - Area (um2)
     - Record
   * - Trial synthesis
     - before e9ccb33
     - synthesis
     - +4 (estimate)
     - 0
     -
     -
     -
     -
     - 11,078
     - 01_trial_synthesis
   * - First placement
     - before 19913c8
     - placement
     - -675 (scan_out[15]), +240 functional
     - -675
     -
     -
     -
     -
     - 12,607
     - 02_first_placement
   * - First layout
     - before 19913c8
     - GDS
     - +201.8
     - 0
     - +4.7 (FF)
     - 0
     - 0 router, 66 deck (M7.W.2)
     -
     - 13,434
     - 03_first_layout
   * - Grid and stitch fixed
     - 19913c8
     - GDS
     - +188.7
     - 0
     - +1.2 (FF)
     - 0
     - 0 router
     -
     - not kept
     - 03_first_layout
   * - Cut-read fix, hold ECO
     - 4230725
     - GDS
     - +220.8
     - 0
     - +10.0 (FF)
     - 0
     - 0 router
     -
     - 13,469
     - 03_first_layout
   * - Whole sign-off of that layout
     - 4230725
     - sign-off
     - +231.4
     - 0
     - +10.2 (FF)
     - 0
     - 0 router, 0 deck
     - 29.7% / 61.5%
     - 9,625 (cells alone)
     - 05_signoff
   * - New power grid, whole sign-off
     - 1ac56b7
     - sign-off
     - +221.3
     - 0
     - +10.3 (FF)
     - 0
     - 0 router, 0 deck
     - 6.0% / 7.6%
     - 9,632 (cells alone)
     - 06_power_grid
   * - Corrected macro powers, sign-off ir alone
     - f3678fa
     - sign-off ir
     - +221.3 (as 06)
     - 0
     - +10.3 (FF, as 06)
     - 0
     - 0 router, 0 deck
     - 3.2% / 4.2%
     - 9,632 (cells alone)
     - 07_ir_baseline
   * - Memory pairs back to back, narrow M9, sign-off ir and slack
     - before 8fb2e51
     - GDS, sign-off ir and slack
     - +239.8
     - 0
     - +9.6
     - 0
     - 0 router
     - 2.1% / 2.2%
     - 13,525
     - 08_ir_floorplan_grid
   * - Hold delay cells, trial on the layout of f3678fa
     - before c22be59
     - GDS, sign-off slack
     - +181.0
     - 0
     - +4.9 (FF)
     - 0
     - 0 router
     -
     - 13,067
     - 09_hold_cells
   * - Whole sign-off, electrical fails on one port
     - cc32391
     - sign-off
     - +242.1
     - 0
     - +12.1
     - 0
     - 0 router, 0 deck
     - 2.1% / passed (figure not kept)
     - 9,329 (cells alone)
     - 10_port_buffer
   * - Whole sign-off of the release, SIGNOFF PASS
     - 1d958b8
     - sign-off
     - +229.4
     - 0
     - +7.5 (FF)
     - 0
     - 0 router, 0 deck
     - 2.1% / 2.1%
     - 9,265 (cells alone)
     - 11_signoff_release
   * - Release run, --release, SIGNOFF PASS
     - 0fc85cf
     - sign-off
     - +229.4
     - 0
     - +7.5 (FF)
     - 0
     - 0 router, 0 deck
     - 2.1% / 2.1%
     - 9,265 (cells alone)
     - 11_signoff_release
   * - Hold causes, last attempt (trial of the release flow)
     - before 244cfd9
     - ECO, flow timing, sign-off power
     - +207.2 (flow)
     - 0
     - +7.0 (FF, flow)
     - 0
     - 0 router
     -
     - 8,975 (cells alone)
     - 12_hold_causes
   * - Whole sign-off of release 1.1, SIGNOFF PASS
     - 244cfd9
     - sign-off
     - +216.1
     - 0
     - +6.3 (FF)
     - 0
     - 0 router, 0 deck
     - 2.0% / 2.1%
     - 8,975 (cells alone)
     - 13_release_1_1
   * - Release run of 1.1, --release, SIGNOFF PASS
     - 0a998f8
     - sign-off
     - +216.1
     - 0
     - +6.3 (FF)
     - 0
     - 0 router, 0 deck
     - 2.0% / 2.1%
     - 8,975 (cells alone)
     - 13_release_1_1
   * - ECO, clear through the count's adder (trial)
     - before 80b12cf
     - ECO, flow timing
     - -48.5 (flow, after three repair rounds)
     - -48.5
     - +8.1 (FF, flow)
     - 13
     - 8 router, between macro obstructions
     -
     -
     - 14_release_1_2
   * - ECO, outcomes from the registers, setup margin 50 ps, four per leaf (trial)
     - 52db1f5
     - ECO, flow timing, partial sign-off
     - +57.8 (flow)
     - 0
     - +8.1 (FF, flow)
     - 0
     - 8 router, between macro obstructions
     -
     - 9,019 (cells alone)
     - 14_release_1_2
   * - Whole sign-off of release 1.2 (ECO), SIGNOFF PASS
     - 0b88bcb
     - sign-off
     - +88.9
     - 0
     - +5.9 (FF)
     - 0
     - 0 router, 0 deck
     - 2.0% / 2.1%
     - 9,019 (cells alone)
     - 14_release_1_2
   * - Release run of 1.2, --release, SIGNOFF PASS
     - 771f9d2
     - sign-off
     - +88.9
     - 0
     - +5.9 (FF)
     - 0
     - 0 router, 0 deck
     - 2.0% / 2.1%
     - 9,019 (cells alone)
     - 14_release_1_2

   * - First pass at 1.0 ns, outline sized from the cells (stopped at placement)
     - before 767540e
     - placement
     - +124.3 (path classes, ideal clocks)
     - 0
     -
     -
     -
     -
     - 8,951 (flow, without macros)
     - 15_release_2_0
   * - First layout at 1.0 ns, frozen outline, hold floor 7 ps
     - 96bed70
     - GDS, sign-off slack and electrical
     - +111.9 (flow), +122.3 (sign-off)
     - 0
     - +6.0 (FF, sign-off)
     - 0
     - 8 router, between macro obstructions
     -
     - 9,113 (flow, without macros)
     - 15_release_2_0
   * - Hold floor 8 ps, margin 9 ps
     - df31446
     - GDS
     - +97.6 (flow)
     - 0
     - +8.6 (FF, flow)
     - 0
     - 8 router, between macro obstructions
     -
     - 9,124 (flow, without macros)
     - 15_release_2_0
   * - Whole sign-off of d906911, SIGNOFF PASS, hand-off timing 2.1 ps off at SS hold
     - d906911
     - sign-off
     - +101.5
     - 0
     - +5.8 (FF)
     - 0
     - 0 router, 0 deck
     - 2.3% / 2.4%
     - 9,039 (cells alone)
     - 15_release_2_0
   * - Whole sign-off of release 2.0, SIGNOFF PASS, every project check passed
     - 6a53e60
     - sign-off
     - +101.5
     - 0
     - +5.8 (FF)
     - 0
     - 0 router, 0 deck
     - 2.3% / 2.4%
     - 9,039 (cells alone)
     - 15_release_2_0
   * - Release run of 2.0, --release, SIGNOFF PASS
     - cc2357f
     - sign-off
     - +101.5
     - 0
     - +5.8 (FF)
     - 0
     - 0 router, 0 deck
     - 2.3% / 2.4%
     - 9,039 (cells alone)
     - 15_release_2_0
   * - First placement with spare groups
     - 8a3f55a
     - placement
     - +124.3 (flow)
     - 0
     -
     -
     -
     -
     - 9,021 (spares included)
     - 16_release_2_1
   * - First 2.1 layout, 72 groups
     - 8ee65b8
     - GDS
     - +107.6 (flow)
     - 0
     - +9.1 (FF, flow)
     - 0
     - 8 router, between macro obstructions
     -
     - 9,170 (spares included)
     - 16_release_2_1
   * - Spares after review, 73 groups
     - 2cddff1
     - GDS; sign-off stopped in its netlist reader
     - +92.6 (flow)
     - 0
     - +8.9 (FF, flow)
     - 0
     - 8 router, between macro obstructions
     -
     - 9,185 (spares included)
     - 16_release_2_1
   * - Tie nets renamed, whole sign-off, SIGNOFF PASS
     - f0751fe
     - sign-off
     - +99.6
     - 0
     - +6.1 (FF)
     - 0
     - 0 router, 0 deck
     - 2.3% / 2.4%
     - 9,185 (cells alone)
     - 16_release_2_1
   * - Trial metal-only change on the 2.1 layout, frozen, equiv and slack
     - 5fbcf9d
     - sign-off, only frozen, equiv and slack
     - +100.5
     - 0
     - +6.1 (FF)
     - 0
     - 8 router, beside the register files
     -
     - 9,185 (cells alone)
     - 16_release_2_1
   * - Whole sign-off of release 2.1, SIGNOFF PASS, every project check passed
     - f5275c5
     - sign-off
     - +99.6
     - 0
     - +6.1 (FF)
     - 0
     - 0 router, 0 deck
     - 2.3% / 2.4%
     - 9,185 (cells alone)
     - 16_release_2_1
   * - Release run of 2.1, --release, SIGNOFF PASS
     - 4404779
     - sign-off
     - +99.6
     - 0
     - +6.1 (FF)
     - 0
     - 0 router, 0 deck
     - 2.3% / 2.4%
     - 9,185 (cells alone)
     - 16_release_2_1
   * - 2.2 change with the OAI22 A2 pins on tie-high
     - before 9e210b3
     - metal-only stage; equivalence not equivalent
     - +189.7 through the changed nets (flow)
     - 0
     - +14.0 (FF, flow)
     - 0
     -
     -
     - 9,185 (cells alone)
     - 17_release_2_2
   * - 2.2 change, 79 pins, sign-off of logic, timing, layout and decks
     - 9e210b3
     - sign-off, 22 checks, all passed
     - +100.4
     - 0
     - +4.3 (FF)
     - 0
     - 0 router, 0 deck
     - 2.3% / 2.4%
     - 9,185 (cells alone)
     - 17_release_2_2
   * - 2.2 change with buffered scan inputs, 85 pins
     - 5175358
     - metal-only stage, equivalence
     - +92.3 (flow)
     - 0
     - +8.9 (FF, flow)
     - 0
     -
     -
     - 9,185 (cells alone)
     - 17_release_2_2
   * - Whole sign-offs of releases 2.1 and 2.2 from a clean clone, SIGNOFF PASS for both, every project check passed
     - c1489d7
     - sign-off of ``fce.toml`` and ``fce_metal.toml``
     - +100.4 (2.1: +99.6)
     - 0
     - +6.4 (FF; 2.1: +6.1)
     - 0
     - 0 router, 0 deck
     - 2.3% / 2.4%
     - 9,185 (cells alone)
     - 17_release_2_2
   * - Release run of 2.2, ``fce_metal.toml --release``, SIGNOFF PASS
     - 8d1493f
     - sign-off
     - +100.4
     - 0
     - +6.4 (FF)
     - 0
     - 0 router, 0 deck
     - 2.3% / 2.4%
     - 9,185 (cells alone)
     - 17_release_2_2

   * - Derivative, first full pass, SIGNOFF PASS, 15 of 16 project checks
     - 8c2a8f2
     - sign-off of ``fce_wide.toml``
     - +77.2
     - 0
     - +6.5 (FF)
     - 0
     - 0 router, 0 deck
     - 2.08% worse rail
     - 10,068
     - 18_wide_first_pass
   * - Derivative arrangement trial, counter file beside its log column
     - 7ce5e6d
     - global route
     - +39.5 (flow)
     - 0
     - +0.4 (FF, flow)
     - 16,154 first routes, 0 after
     -
     - 1.9% / 2.6% (estimate, activity 0.1)
     -
     - 19_wide_release_w1
   * - Derivative arrangement trial, counter file across the slice
     - 7ce5e6d
     - global route
     - +26.9 (flow)
     - 0
     - +0.4 (FF, flow)
     - 18,920 first routes, 0 after
     -
     - 1.8% / 3.0% (estimate, activity 0.1)
     -
     - 19_wide_release_w1
   * - Release run of W1.0, ``make signoff`` from a clean clone, SIGNOFF PASS, 16 of 16 project checks, then ``--release``
     - c50d8f9
     - sign-off
     - +77.2
     - 0
     - +6.5 (FF)
     - 0
     - 0 router, 0 deck
     - 1.74% / 2.08%
     - 10,068
     - 19_wide_release_w1

``20_interface_text`` records a change of the interface text alone, with no run.

``signoff.csv`` is written by the sign-off command's ``--record``.

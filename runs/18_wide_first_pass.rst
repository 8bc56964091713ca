Laager-FCE-W, first synthesis and first full pass
=================================================

This record covers the derivative ``fce_wide_top`` from its first synthesis of
the complete RTL to its first full pass and the RTL freeze.

First synthesis and sizing
--------------------------

The synthesis of the RTL of commit 7e3ab29 (``make synth``) gave 51,526 cells,
12,977 of them registers, 8,172.4 um2 of standard cells and 6,554.2 um2 of
macros (four ``fakeram_256x128`` and four ``fakeregfile_64x64``), and met the
1,000 ps clock by its own layout estimate with 4 ps to spare. The base
configuration of the same RTL synthesizes to 46,454 cells.

The outline is a 2:1 die at 52% starting utilization from that figure, with a
margin of four rows round the core, the core width a whole number of 16-site
groups and its height a whole number of rows. The floorplan stage printed::

    outline: cells 8172.4 um2, macros 6554.2 um2, 4 lanes
    outline: die 241.488 x 120.420 um (ratio 2.0054), core 239.328 x 118.260 um
    outline: starting utilization 52.03 %

Equivalence with release 2.2
----------------------------

``make equiv-2.2`` on commit a17f3a6 synthesized the base configuration and
proved it equal to release 2.2's patched RTL from commit 8d1493f and to today's
RTL: ``Verdict: EQUIVALENT (exit 0)`` for both. In a copy with
``&& !stop_exclude[l]`` taken out of ``rtl/fce_stop.sv`` the proof against
release 2.2 ended ``Found difference for PO: fail_stop`` and ``Verdict:
NOT-EQUIVALENT (exit 1)``.

Arrangement trial
-----------------

The counter file's place was chosen at placement on a provisional outline (core
240.192 x 119.070 um) with the RTL of an earlier step, before the full function
was in. Figures of that trial:

========== ================== ============================= =====================
arrangement counter loop setup worst IR, bumps 25 um off    first-route overflow
========== ================== ============================= =====================
beside      +224.0 ps          2.77%                         15,673
across      +103.9 ps          2.86%                         13,043
========== ================== ============================= =====================

Both routed to 0 overflow after repair. The counter file beside its log column
keeps the update loop short, with a 12 um channel that leaves the log pins room
to route out, and was chosen. The trial's pictures were written on a machine that
was replaced before they were committed, and are not in the repository.

First full pass
---------------

``SIGNOFF_ARGS=--record bash scripts/signoff.sh`` on the layout of commit
8c2a8f2. Placement at SS with scan flops, clock gates, OCV and uncertainty gave
+80.0 ps of setup (``4_place_setup.rpt``), so no RTL change was called for.
The flow's final timing (``final.rpt``)::

    scene       setup_wns    setup_tns   hold_wns     hold_tns
    func_ss          67.8          0.0       28.6          0.0
    func_ff         258.0          0.0        8.9          0.0
    shift_ss       4583.2          0.0       28.6          0.0

Sign-off (``signoff run signoff/fce_wide.toml --record``), excerpt::

    PASS  slack        36 of 36 items passed, 462 s
    PASS  routing      6 of 6 items passed, 836 s
    PASS  power        4 of 4 items passed, 1409 s
    PASS  drc          3 of 3 items passed, 1663 s
            note: the deck ran on 65 of the die's 325 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1792 s
    PASS  mutants      2 of 2 items passed, 1937 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=51518 die_area_um2=29080 core_area_um2=28303 cell_area_um2=10068
             power_mw=63.686 setup_slack_ns=0.077229 hold_slack_ns=0.006498 ...
    SIGNOFF PASS fce_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static drop at TT: 2.08% on the worst rail. Project checks of the same script::

    hold_report: 2345 hold cells (565 added, 1780 resized), 211.66 um2; ...
                 59028 placed instances without taps, macros and spares
    SS      12992     12     210.2     236.6     254.6      44.4  (clock clk: sinks, macros, min, mean, max, skew in ps)
    spare_check: 93 groups, 1209 cells ... 1.49%, limits 1.0% to 2.0%
    spare_check: PASS build/layout/final.def
    signoff: 15 passed, 1 failed   (lane-hold: the bench did not compile, g_lane is under u_top)

The lane hold bench was mended in commit e74786a and ``make lane-hold-sim`` then
ended BENCH PASS; the whole script was not run again. The layout picture is
``doc/images/layout_wide_first_pass.png`` from this run.

CI
--

``make ci`` on a clean clone of commit 7492161: 9 passed, 0
failed, 661 s of steps (function 422 s, early 150 s).

Sign-off of release 1.1
=======================

``make signoff`` ran from a clean clone of commit 244cfd9, with the locked limits
and testbench beside it, ``SIGNOFF_ARGS=--record`` and ``SIGNOFF_JOBS=12``. The
layout was rebuilt from the sources, and its final DEF is byte for byte the one of
the last attempt in the run record Hold cells taken back at their causes. The
sign-off passed, and so did every project check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 385 s
   PASS  lvs          7 of 7 items passed, 476 s
   PASS  drc          3 of 3 items passed, 1244 s
   PASS  routing      6 of 6 items passed, 1246 s
   PASS  power        4 of 4 items passed, 1286 s
   PASS  mutants      2 of 2 items passed, 1335 s
   PASS  ir           2 of 2 items passed, 1536 s
   PASS  clocks       16 of 16 items passed, 3137 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... cell_area_um2=8975.3 ... power_mw=49.181 period_ns=1.111 setup_slack_ns=0.21613 hold_slack_ns=0.006337 ...
   SIGNOFF PASS fce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: 12 passed, 0 failed

The project checks were bump sites, lane hold, stop latency on the final netlist
(5 cycles), scan shift (16 chains through the list of the clock tree stage, 0
mismatches), four-state reset, SLVT count, clock report, synchronizers, hold
cells, floorplan and hand-off. The hold cells check read:

.. code-block:: text

   hold_report: 2303 hold cells (289 added, 2014 resized), 215.81 um2; input port registers 2097, macro inputs 96, other 110; 52458 placed instances without taps and macros

The hand-off timed each delivered SDC with the delivered netlist and SPEF:

.. code-block:: text

   handoff_timing: func SS setup ours 216.1 ps sign-off 216.1 ps difference -0.0 ps pass
   handoff_timing: func SS hold ours 16.1 ps sign-off 16.2 ps difference -0.1 ps pass
   handoff_timing: func FF setup ours 383.1 ps sign-off 384.1 ps difference -1.0 ps pass
   handoff_timing: func FF hold ours 5.8 ps sign-off 6.3 ps difference -0.5 ps pass
   handoff_timing: shift SS setup ours 4618.9 ps sign-off 4618.9 ps difference -0.0 ps pass
   handoff_check: the 17 delivered files hold no path of the build machine
   handoff_check: PASS

The hand-off's timing comparison was seen to fail before this run, on the 1.0
layout with sign-off's report of it: with the reference pin dropped from the
minimum input delay of the PHY inputs in a scratch copy of ``fce_func_FF.sdc``,
it read ``func FF hold ours -117.5 ps sign-off 7.5 ps difference -124.9 ps FAIL``.
It also failed on a report of another layout and on a report without one of the
figures. The same comparison with the router's own extraction as the delivered
SPEF failed by 11.1 ps on setup at SS, which is why the hand-off extracts with
OpenROAD.

Figures against release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Placed instances, without taps and macros
     - 57,044
     - 52,458
   * - Hold cells added (resized)
     - 4,912 (863)
     - 289 (2,014)
   * - Standard-cell area
     - 9,265.4 um2
     - 8,975.3 um2
   * - Power on the workload, TT
     - 50.75 mW
     - 49.18 mW
   * - Setup, func, SS / TT / FF
     - +229.4 / +315.8 / +353.0 ps
     - +216.1 / +345.2 / +384.1 ps
   * - Hold, both modes, SS / TT / FF
     - +29.5 / +17.6 / +7.5 ps
     - +16.2 / +11.2 / +6.3 ps
   * - Clock insertion, latest sink SS / TT / FF
     - 246.2 / 184.6 / 150.7 ps
     - 250.3 / 188.2 / 153.8 ps
   * - Clock skew with the memory pins, SS / TT / FF
     - 20.1 / 18.1 / 17.7 ps
     - 47.8 / 37.7 / 32.5 ps
   * - Port skew (sign-off)
     - not kept
     - 18.7 ps
   * - Static drop VDD / VSS
     - 2.06% / 2.14%
     - 2.04% / 2.11%
   * - Mutants, control mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.6%, 99.1%
     - 99.6%, 99.1%

The worst setup path at SS is in lane 0's classify stage (``s2_syndrome0`` to
``s3_class0``), 13 ps under 1.0's worst. The worst hold at FF is at the memory
inputs (+6.3 ps), which the ECO brought to its floor by the flow's extraction.
The sign-off report's figures were recorded in ``runs/signoff.csv``.

``signoff run signoff/fce.toml --release -j 12`` then ran in the same clone at
commit 0a998f8, which adds only the records above, on the same build:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1877 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the first run's. Release 1.1 is that commit, 0a998f8.

Release 2.0 at 1.0 GHz
======================

Release 2.0 lays the block out anew at ``clk`` = 1.0 ns, with the stop limit of
release 1.2 folded into the RTL, on the outline and pins of release 1.2. The RTL
of 1.2 was synthesized and laid out with the flow of release 1.1, with the
constraints at 1.0 ns.

Outline
-------

The first pass sized the outline from the synthesized cell area, as the floorplan
script did at release 1.0. The folded stop limit and the new synthesis had grown
the cells from 7,392.8 to 7,452.0 um2, and the script drew a die of 210.384 x
105.300 um, one row taller than release 1.2's. The floorplan now takes the core of
208.224 x 102.870 um that was frozen at RTL freeze, which gives 52.27% starting
utilization, and make checks the final DEF's DIEAREA line and PINS section against
the digest of release 1.2's final DEF before it writes the GDS. The check was seen
to fail on two copies of the 1.2 DEF, one with the ``clk`` pin moved and one with
a taller die:

.. code-block:: text

   frame-check: FAIL /tmp/bad.def differs from release 1.2 in DIEAREA or PINS (sha256 bfc6b726..., expected 793ab237...)
   frame-check: FAIL /tmp/bad2.def differs from release 1.2 in DIEAREA or PINS (sha256 21e66da9..., expected 793ab237...)

Placed timing by path class
---------------------------

``scripts/path_classes.tcl`` reports the worst setup path of each class of the
design at a stage, at SS in the functional mode with the scan flip-flops, clock
gates, OCV and uncertainty in. After placement (ideal clocks) and after the clock
tree (propagated), on the first layout at 1.0 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (ps)
     - Tree (ps)
     - Worst end after the tree
   * - Compare to syndrome (S1 to S2)
     - +124.3
     - +115.8
     - ``g_lane[2].u_lane.s2_syndrome0[3]``
   * - Syndrome to class (S2 to S3)
     - +144.2
     - +127.3
     - ``g_lane[1].u_lane.s3_class1[1]``
   * - Class to events (S3 to S4)
     - +154.6
     - +118.9
     - ``g_lane[2].u_log.count[8]``
   * - Stop count and limit to ``fail_stop``
     - +129.1
     - +132.7
     - ``u_stop.fail_stop``
   * - Memory read data
     - +162.4
     - +146.2
     - ``g_lane[2].u_counters.write_data[56]``
   * - Memory inputs
     - +380.7
     - +340.5
     - ``g_lane[0].u_counters.u_ram.u_macro/wdata_in[32]``
   * - Read data inputs (445 ps)
     - +342.9
     - +294.7
     - ``g_lane[0].u_lane.s0_received[76]``
   * - Expected data inputs (555 ps)
     - +238.1
     - +183.6
     - ``g_lane[3].u_lane.s0_expected[212]``
   * - Fail outputs (555 ps)
     - +195.3
     - +139.0
     - ``fail_stop``
   * - Crossings into ``clk`` (1.0 ns bound)
     - +629.0
     - +632.9
     - ``u_regs.u_request_sync.meta``
   * - Crossings into ``reg_clk``
     - +778.4
     - +830.8
     - ``u_regport.u_ack_sync.meta``
   * - Register block
     - +226.0
     - +151.1
     - ``u_regs.result[29]``

Every class kept more than 10% of the period, so no path needed an RTL change, a
new stage or a change to the floorplan. The path from ``STOP_LIMIT`` to
``fail_stop``, which the 1.2 ECO had left at +89 ps at 1.111 ns and about -22 ps at
1.0 ns, has +129 ps once it is synthesized and placed with the rest: synthesis
sizes its cells, where the ECO could only repair cells that it had copied at their
smallest drive. The classify path of 1.1 (+216 ps at 1.111 ns at sign-off) kept
about its expected share. The RTL of release 2.0 was frozen after this pass.

First routed layout and the hold floor
--------------------------------------

The first layout reached GDS in 7.5 minutes (clock tree 128 s, routing 125 s, ECO
68 s, fill and views 38 s), with 8 router markers between the abutting memory
obstructions, as in every earlier release, and no overflow after repair. The
flow read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - Clock tree
     - +105.9
     - +12.3
     - +0.5
   * - Global route, after repair
     - +98.3
     - +12.5
     - +0.5
   * - Detailed route
     - +111.9
     - +11.5
     - -1.8
   * - ECO
     - +111.9
     - +20.1
     - +7.8

Sign-off's timing and electrical checks on that layout (``--only
slack,electrical``) passed: setup +122.3 ps at SS, hold +16.7 ps at SS and +6.0
ps at FF. ``scripts/hold_correlation.tcl`` then compared the flow's hold at FF with
sign-off's parasitics on the same database, endpoint by endpoint, for every end
under 40 ps:

.. list-table::
   :header-rows: 1

   * - Ends, func, FF, by the flow's slack
     - Count
     - Sign-off minus flow, worst
   * - under 10 ps
     - 346
     - -2.99
   * - 10 to 20 ps
     - 2,317
     - -4.12
   * - 20 to 40 ps
     - 9,844
     - -7.87

The worst, -7.87 ps, is ``g_lane[0].u_lane.s0_received[265]`` at +30.2 ps, an input
bit whose port wire crosses the S0 band. Release 1.1 measured at most 6.37 ps and
set the ECO's floor to 7 ps, which this layout no longer covers, so the floor is
now 8 ps and the margin 9 ps, and the input delay cells are sized for 9 ps at the
clock tree stage. The second layout, rebuilt from the clock tree with these,
read at the ECO stage:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold cells added
     - Placed without taps and macros
   * - First, floor 7 ps
     - +111.9
     - +7.8
     - 236
     - 52,970
   * - Second, floor 8 ps
     - +97.6
     - +8.6
     - 316
     - 53,050

Mutants
-------

The mutants drawn over the 2.0 RTL left mutant 8 alive, which the draw over 1.1
had not held: lane 1's ``ready`` register taking 1 at reset, so that the lane
accepts a burst in the first cycle after a core reset. The main bench accepts
either outcome for a burst at a reset's edges, and it is locked. A second bench,
``tests/fce_reset_traffic_tb.sv``, written from the specification, offers a
failing burst on every lane in every cycle through core resets of 2, 3, 4 and 6
cycles at three phases of ``reg_clk``, and checks the flags at every edge, one
access in the first register cycle after each reset, and the counters, logs and
stop state once the lanes are enabled again. It failed on a copy of the RTL with
``ready`` resetting to 1 in every lane and in lane 1 alone:

.. code-block:: text

   ERROR edge 8422, 8422.0 ns: lane 1: fail_valid/fail_class/fail_link 1/24/1, expected 0/00/0
   ERROR edge 9904, 9904.4 ns: read of 3100 returned 00000001, expected 00000000
   BENCH FAIL

With it, sign-off's mutants caught 29 of 30 and 18 of 20. The main bench alone,
which is what binds at a release, catches 28 of 30 and 18 of 20. Survivors 28,
93 and 103 are those of every earlier release.

Slower clock
------------

The hand-off times each delivered functional SDC with the core clock slowed to
1.111 ns, so that the integration notes can offer 900 MHz. The check was seen to
pass on the views of release 1.2 at 1.111 ns with sign-off's figure (+88.9 ps at
SS) and to fail at 800 ps:

.. code-block:: text

   handoff_slow_clock: func SS at 1111 ps setup 88.9 ps pass
   handoff_slow_clock: func SS at 800 ps setup -222.1 ps FAIL

Whole sign-off
--------------

``make signoff`` first ran from a clean clone of commit d906911, with the locked
limits and testbench beside it and ``SIGNOFF_ARGS=--record``. The layout was byte
for byte that of the second layout above. The sign-off passed, and 13 of the 14
project checks passed. The hand-off's timing check failed at SS:

.. code-block:: text

   handoff_timing: func SS setup ours 101.5 ps sign-off 101.5 ps difference +0.0 ps pass
   handoff_timing: func SS hold ours 18.2 ps sign-off 16.1 ps difference +2.1 ps FAIL

The delivered SDC refers every port delay to the register whose clock arrival is
nearest the mean. Two registers lie 0.05 ps apart in mean arrival on this layout,
``g_lane[2].u_lane.u_matrix.g_word[14].word[23]`` and
``g_lane[3].u_lane.u_matrix.g_word[18].word[4]``, and their early arrivals at SS
differ by 2.0 ps (209.3 and 211.3 ps). The layout tool's timer ranked the second
first and sign-off's the first, and a plain timing session from the netlist and
SPEF chose a third. The hand-off now writes its SDCs in an OpenROAD session that
reads the libraries, the routed DEF, the parasitics and the constraints in
sign-off's order, and takes the register that the constraints chose there. On
the same build every delivered SDC then timed within 0.05 ps of sign-off. The same
run showed that ``make gate-sim`` and ``make lane-hold-sim`` ran the bench at its
default clock of 1.111 ns. Both now take the core period from ``design.json``.

``make signoff`` then ran again from a clean clone of commit 6a53e60. It rebuilt
the same final DEF and ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 495 s
   PASS  lvs          7 of 7 items passed, 523 s
   PASS  rtl          6 of 6 items passed, 845 s
   PASS  routing      6 of 6 items passed, 1511 s
   PASS  power        4 of 4 items passed, 1956 s
   PASS  drc          3 of 3 items passed, 2195 s
   PASS  gatesim      20 of 20 items passed, 2239 s
   PASS  ir           2 of 2 items passed, 2409 s
   PASS  mutants      2 of 2 items passed, 2425 s
   PASS  clocks       16 of 16 items passed, 3572 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... synth_cells=46424 ... cell_area_um2=9038.8 ... power_mw=54.13 period_ns=1 setup_slack_ns=0.10152 hold_slack_ns=0.005821 ...
   SIGNOFF PASS fce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check proved all 11,815 registers' next states, 66 outputs and 876 macro
inputs of the final netlist equal to the RTL. The project checks read:

.. code-block:: text

   frame-check: PASS build/layout/final.def has the outline and pins of release 1.2
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0 ...
   gate-sim: PASS build/layout/final.v, clk 1.0 ns, bench PASS, stop latency 5 cycles, limit 6, ...
   scan-sim: PASS build/layout/final.v, 16 chains, 11814 flops, 867 shift cycles, 2074 bits compared, 0 mismatches
   xprop-sim: PASS build/layout/final.v, 372 core and 51 register samples, 0 errors
   hold_report: 2205 hold cells (316 added, 1889 resized), 206.34 um2; ... 53050 placed instances without taps and macros
   check_floorplan: chains of 738 to 739 flip-flops, 11814 in all
   sync_sources: PASS 3 first stages, each fed only from the other clock
   handoff_timing: func SS hold ours 16.1 ps sign-off 16.1 ps difference -0.0 ps pass
   handoff_timing: func FF hold ours 5.8 ps sign-off 5.8 ps difference +0.0 ps pass
   handoff_slow_clock: func SS at 1111 ps setup 212.5 ps pass
   handoff_check: PASS
   signoff: 15 passed, 0 failed

The worst setup path at SS runs from ``g_lane[2].u_lane.s3_valid`` to the log's
fill count ``g_lane[2].u_log.count[8]`` (+101.5 ps), with the stop path next
(``u_stop.stop_count[1]`` to ``fail_stop``, +111.1 ps). The worst hold is at FF on
``rd_data[21]`` (+5.8 ps), an input bit whose delay cell was sized on the flow's
extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (900 MHz)
     - 2.0 (1.0 GHz)
   * - Compared data on the workload
     - 921.7 Gb/s
     - 1,024.0 Gb/s
   * - Placed instances, without taps and macros
     - 52,812
     - 53,050
   * - Hold cells added (resized)
     - 293 (2,014)
     - 316 (1,889)
   * - Standard-cell area
     - 9,019.4 um2
     - 9,038.8 um2
   * - Power on the workload, TT
     - 49.25 mW
     - 54.13 mW
   * - Setup, func, SS / TT / FF
     - +88.9 / +338.9 / +383.6 ps
     - +101.5 / +219.3 / +265.3 ps
   * - Hold, both modes, SS / TT / FF
     - +16.6 / +12.7 / +5.9 ps
     - +16.1 / +13.0 / +5.8 ps
   * - Clock insertion, latest sink SS / TT / FF
     - 251.2 / 188.1 / 153.8 ps
     - 250.4 / 186.3 / 151.2 ps
   * - Clock skew with the memory pins, SS / TT / FF
     - 48.7 / 37.6 / 32.5 ps
     - 43.7 / 33.1 / 28.1 ps
   * - Static drop VDD / VSS
     - 2.05% / 2.11%
     - 2.26% / 2.36%
   * - Chains
     - 736 to 755
     - 738 to 739
   * - Mutants, control mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.6%, 99.1%
     - 99.6%, 99.1%

The layout of release 2.0, and its drop map at TT, red at 3% of the supply:

.. image:: ../doc/images/layout.png
   :width: 480

.. image:: ../doc/images/ir_map.png
   :width: 480

``signoff run signoff/fce.toml --release -j 8`` then ran in the same clone at
commit cc2357f, which adds only the records above, on the same build:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2481 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the first run's. Release 2.0 is that commit, cc2357f.

Not run: the chip's own bump map, a formal proof of the register-port reset race
(review case SR-3), and the four-state bench at the 1.0 ns clock ratio, since
that bench is locked at 1.111 ns.

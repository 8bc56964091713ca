Release 2.1, spare cells
========================

Release 2.1 lays release 2.0 out again with spare cells, with the RTL,
constraints, outline, pins and limits of release 2.0. The groups are placed by
``flow/spares.tcl`` right after global placement (see the plan, Spare cells).

Placing the groups
------------------

The first placement gave 72 groups (19 seeded at the middle of a register class,
53 by the cover of the rows), 936 cells and 116.5 um2, 1.29% of the cell area.
Every standard cell lay within 18.09 um of a group's centre. Setup after placement
was +124.3 ps at SS, as in release 2.0, and scan shift passed through the 16
chains of 742 to 743 flip-flops on the placed netlist. The cover finds more groups
than the plan's first estimate of about 50, since the core is only 103 um tall
against a reach of 18 um.

``make spare-check`` was seen to fail on two copies of the placed DEF, one with
group g05 removed and one with a spare NAND2 input moved onto the net of
``u_stop.fail_stop``. On the placed DEF of the released layout:

.. code-block:: text

   spare_check: FAIL group g05_lane1_expected is missing
   spare_check: FAIL spare_g05_lane1_expected_sdff was removed
   spare_check: every one of 52547 standard cells lies within 21.94 um of a group's centre (...), limit 20.0 um
   spare_check: FAIL 15 findings in .../bad1/4_place.def

   spare_check: FAIL spare_g10_lane2_log_nand2x1/A is on _010593_, not on a tie cell of its group
   spare_check: FAIL 1 findings in .../bad2/4_place.def

First layout
------------

The first layout reached GDS in the usual time (clock tree 203 s, routing 112 s,
ECO 98 s, fill and views 44 s) with flow setup +107.6 ps at SS and hold +9.1 ps at
FF. The spare check then failed on every spare flip-flop's SE: repair had built
the ``scan_en`` tree with inverter pairs behind a hold cell at the port, which the
check did not follow. It now follows buffers, delay cells and an even number of
inverters.

The review of the scheme (cases SP-1 to SP-10 of the design review) changed the
placement: spares among the matrix copies take ``clk`` instead of the lane's gate,
which is closed whenever the matrix is written, the register port is seeded twice
for two ``reg_clk`` flip-flops, and no spare flip-flop ends a chain. The check
gained the spread of a group, inverted clocks and enables, a spare output at a
port and the change file.

The first whole sign-off of the second layout stopped in its netlist reader:

.. code-block:: text

   ERROR structure    0 of 1 items passed, 31 s
           error run: yosys exited with 1: .../final.v:273875: ERROR: Cannot add cell `\spare_g00_lane0_counters_tiehi' because a signal with the same name was already created ...

Each group's tie nets had the names of its tie cells. They are now
``spare_<group>_tie_low`` and ``spare_<group>_tie_high``. The third layout is the
second with those names, with the same timing at every stage.

.. list-table::
   :header-rows: 1

   * - Layout
     - Groups, cells
     - Setup SS, flow (ps)
     - Hold FF, flow (ps)
     - Hold cells added
     - Placed without taps, macros, spares
   * - First
     - 72, 936
     - +107.6
     - +9.1
     - 711
     - 53,331
   * - Second and third
     - 73, 949
     - +92.6
     - +8.9
     - 588
     - 53,314

Hold cells
----------

Release 2.0 added 316 hold cells, the first 2.1 layout 711 and the released one
588, 272 more. Most are on input bits at the ECO stage: 145 on ``exp_data`` (31 in
2.0), 135 on ``rd_data`` (57), 32 on ``rd_tag`` (5), and 193 at memory inputs (110).
The S0 registers whose D has a hold cell lie a little nearer a spare group than
the S0 registers as a whole (median 7.8 against 8.7 um, tenth percentile 2.4
against 3.3 um), which points to the fixed groups moving S0 registers and their
delay cells in legalization. The cause was not isolated further. Both targets
hold: 588 hold cells against 2,000, and 53,314 placed instances against 53,500.

Trial metal-only change
-----------------------

The metal-only stage was tried on a copy of the released layout with bit 8 of
``STOP_MASK`` masking lane 2's ``fail_link``, read back in bit 8 (``make
metal-trial``, not released). It takes the flip-flop and six gates of group
g61_lane2_counters, the group nearest the logic it touches: the flip-flop holds
the bit with its CLK moved to the ``STOP_MASK`` gate's output, a NOR2 makes its
next state from the write data and the core reset, a NAND2, an OAI22 and an
inverter add it to the read word, and a NAND2 and an inverter mask
``fail_link[2]``'s D. Two existing pins move besides the spares. The first
equivalence run ended undecided because the new register had no partner by name,
until the job was told which spare holds it.

.. code-block:: text

   metal_eco: 22 pins changed, 17 nets to reroute, 6 new
   metal_eco: 17 nets rerouted, 0 other nets with changed wiring
   metal_eco: 38.40 s wall, 3040928 kB peak
   PASS  frozen       3 of 3 items passed        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 17
   PASS  equiv        6 of 6 items passed        11881 of 11881 registers' next states proved equal to the synthesised netlist
   PASS  slack        36 of 36 items passed      setup 0.10049 ns, hold 0.006138 ns

.. list-table::
   :header-rows: 1

   * - Changed endpoint
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - ``u_regs.result[8]``
     - +142.5
     -
     - +56.2
   * - ``fail_link[2]`` register D
     - +468.5
     - +114.5
     - +44.8
   * - Spare flip-flop D
     - +697.6
     - +97.6
     - +40.4

The figures are sign-off's slack check on the trial layout. The project's own
equivalence job (``make trial-equiv``) also proved the changed netlist equal to
the patched RTL. The router left no
antenna fault. The trial's own bench, gate simulation, rtl, structure, crossings,
clocks, DRC and LVS were not run. The spare check with the change file passes on
the trial layout, and fails when one used pin is left out of the file:

.. code-block:: text

   spare_check: FAIL spare_g61_lane2_counters_nand2x2/B is on scan_54027_QN, not on a tie cell of its group
   spare_check: FAIL spare_g61_lane2_counters_sdff/QN reaches spare_g61_lane2_counters_nand2x2/B, which is no scan input

Whole sign-off
--------------

A whole sign-off of the third layout, run in the working tree before the release
run, ended SIGNOFF PASS with 29 checks passing and no entry for the spares in
``structure``, ``equiv``, ``rtl`` or ``crossings``. ``make signoff`` then ran
from a clean clone of commit f5275c5, with the locked limits and testbench beside
it and ``SIGNOFF_ARGS=--record``. It rebuilt the same final DEF (SHA-256
a8d6cd31...) and ended:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 58 s
   PASS  crossings    8 of 8 items passed, 204 s
   PASS  slack        36 of 36 items passed, 439 s
   PASS  equiv        6 of 6 items passed, 607 s
   PASS  rtl          6 of 6 items passed, 1100 s
   PASS  drc          3 of 3 items passed, 1895 s
   PASS  ir           2 of 2 items passed, 2006 s
   PASS  mutants      2 of 2 items passed, 2186 s
   PASS  clocks       16 of 16 items passed, 3219 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... synth_cells=46424 ... cell_area_um2=9184.5 ... power_mw=54.397 period_ns=1 setup_slack_ns=0.099647 hold_slack_ns=0.006138 ...
   SIGNOFF PASS fce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make equiv-final`` proved the final netlist equivalent to the RTL with
``scan_en`` held at 0. The other project checks read:

.. code-block:: text

   frame-check: PASS build/layout/final.def has the outline and pins of release 1.2
   gate-sim: PASS build/layout/final.v, clk 1.0 ns, bench PASS, stop latency 5 cycles, limit 6, ...
   scan-sim: PASS build/layout/final.v, 16 chains, 11887 flops, 871 shift cycles, 2065 bits compared, 0 mismatches
   xprop-sim: PASS build/layout/final.v with clk at 1.0 ns, 382 core and 47 register samples, 0 errors
   spare_check: every one of 53314 standard cells lies within 17.75 um of a group's centre (farthest input5698), limit 20.0 um
   spare_check: spares 118.1 um2 of 9184.5 um2 of standard cells, 1.29%, limits 1.0% to 2.0%
   spare_check: PASS build/layout/final.def
   hold_report: 2516 hold cells (588 added, 1928 resized), 225.54 um2; ... 53314 placed instances without taps, macros and spares
   check_floorplan: chains of 742 to 743 flip-flops, 11887 in all
   sync_sources: PASS 3 first stages, each fed only from the other clock
   spare_list: 949 spare cells listed in fce_top_spares.csv
   handoff_timing: func FF hold ours 6.1 ps sign-off 6.1 ps difference -0.0 ps pass
   handoff_slow_clock: func SS at 1111 ps setup 210.6 ps pass
   handoff_check: PASS
   signoff: 16 passed, 0 failed

The worst setup path at SS runs from ``u_stop.stop_count[0]`` to ``fail_stop``
(+99.6 ps), the stop path that release 2.0 had at +111.1 ps, and the worst hold is
at FF on ``exp_data[328]`` into ``g_lane[1].u_lane.s0_expected[40]`` (+6.1 ps), an
input bit whose delay cell was sized on the flow's extraction. The spares cost
about 2 ps of setup against release 2.0's +101.5 ps, and the cell area grew by
the spares' 118.1 um2 and the extra hold cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - Spare cells
     - none
     - 949 in 73 groups, 118.1 um2 (1.29%)
   * - Farthest standard cell from a group's centre
     -
     - 17.75 um
   * - Placed instances, without taps, macros and spares
     - 53,050
     - 53,314
   * - Hold cells added (resized)
     - 316 (1,889)
     - 588 (1,928)
   * - Standard-cell area
     - 9,038.8 um2
     - 9,184.5 um2
   * - Power on the workload, TT
     - 54.13 mW
     - 54.40 mW
   * - Setup, func, SS / TT / FF
     - +101.5 / +219.3 / +265.3 ps
     - +99.6 / +239.1 / +270.7 ps
   * - Hold, both modes, SS / TT / FF
     - +16.1 / +13.0 / +5.8 ps
     - +17.6 / +13.4 / +6.1 ps
   * - Clock insertion, latest sink SS / TT / FF
     - 250.4 / 186.3 / 151.2 ps
     - 249.1 / 185.2 / 149.4 ps
   * - Clock skew with the memory pins and spares, SS / TT / FF
     - 43.7 / 33.1 / 28.1 ps
     - 39.4 / 32.2 / 27.5 ps
   * - Static drop VDD / VSS
     - 2.26% / 2.36%
     - 2.26% / 2.36%
   * - Chains
     - 738 to 739
     - 742 to 743
   * - Mutants, control mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.6%, 99.1%
     - 99.6%, 99.1%

The layout of release 2.1, its spare cells (gates and ties red, flip-flops blue,
drawn 1 um larger than they are) and its drop map at TT, red at 3% of the supply:

.. image:: ../doc/images/layout_2_1.png
   :width: 480

.. image:: ../doc/images/spares_2_1.png
   :width: 480

.. image:: ../doc/images/ir_map_2_1.png
   :width: 480

Release run
-----------

``signoff run signoff/fce.toml --release -j 8`` then ran in the same clone at
commit 4404779, which adds only the recorded figures, on the same build:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1993 s
           93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
           90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the mutants count the main bench alone, which catches 28 of 30, as
in release 2.0. Every figure equals the recording run's.

Not checked
-----------

The kit has no antenna rules, so sign-off's antenna check does not apply to the
release or to the trial. The trial's bench, gate simulation, rtl, structure,
crossings, clocks, DRC and LVS were not run. Whether a given fix can be built
from the groups within reach is judged by the plan's capacity list, not by a
check.

Release 2.2, lane stop exclusion as a metal-only change
=======================================================

Release 2.2 adds the exclusion bits [11:8] of ``STOP_MASK`` to the routed layout of
release 2.1 in metal and via alone, on four spare groups (the plan, Lane stop
exclusion, release 2.2). ``rtl/``, ``tb/``, the limits, the constraints and the
layout scripts are those of release 2.1. ``make signoff`` rebuilds the 2.1 layout,
checks its DEF digest, signs it off, applies ``eco/stop_exclusion/change.txt`` with
``flow/metal_eco.tcl`` and signs off ``signoff/fce_metal.toml``.

Groups within reach
-------------------

Before the clock was chosen, ``scripts/spare_reach.py`` read the 2.1 DEF and spare
record for the groups with a ``clk`` flip-flop near each request register and
result bit. g61 and g08 reach both registers of every lane within 20 um, and g66
those of lanes 0, 2 and 3. No fourth group reaches both, so bit 8 went to g18 of
the register block.

.. code-block:: text

   lane group                   request   result mask gate
      0 g61_lane2_counters          9.8      7.5      18.5
      0 g08_lane2_counters         14.3     15.5      18.1
      0 g66_lane2_counters         18.3     19.5      22.1
      0 g18_regs                   23.8      9.4      32.5  beyond reach
      0 g14_lane3_log              27.8     13.4      36.5  beyond reach
      1 g66_lane2_counters         17.5     22.9      22.1  beyond reach

Attempts
--------

The first change file left each OAI22's A2 on its group's tie cell, as the trial
change had not. The spare scheme ties that pin high, so the read-back gate put out
the inverse of (decode or exclusion bit), and equivalence failed:

.. code-block:: text

   Found difference for PO: reg_rdata[10] (index 0)
   the designs differ at reg_rdata[10] in frame 377; suspect cell _056793_ (AO32x1_ASAP7_75t_R)
   Verdict: NOT-EQUIVALENT (exit 1)

The pin now moves to the group's tie-low. With that, the stage changed 79 pins,
rerouted 53 nets and no other net, and the equivalence job proved the 2.2 netlist
equal to the patched RTL, with each new register paired to its spare. A first
sign-off of that layout, logic, timing, layout and deck groups only, passed all 22
checks with setup +100.4 ps at SS and hold +4.3 ps at FF, on the scan input of
g08's flip-flop: its clock now comes from the ``STOP_MASK`` gate, later than the
``clk`` leaf of the register that drives the scan input.

The review of the change as built (cases ME-1 to ME-10 of the design review) led
to three changes of the stage and the check. The stage now fails on a touched net
without one driver and a load, seen on a copy of the change with ``request_2_next``
misspelled. It reports the paths from and to the 75 registers on the four ``clk``
leaves and the gate output that it routes again. The mask check holds the
start's base layers to digests recorded from the released 2.1 GDS.

.. code-block:: text

   metal_eco: FAIL nets without one driver and a load: request_2_nxt (1 drivers, 0 loads), request_2_next (0 drivers, 1 loads)

A copy of the change with bit 9's flip-flop on lane 1's gated clock, the fault of
case SP-1, was not proven equal to the patched RTL (``Verdict: INCONCLUSIVE (exit
2)``), which the flow takes as a failure. On that copy the router also moved a
neighbour net, ``net3179``, and the stage stopped without a database.

The third change file puts g08's and g66's buffers into their flip-flops' scan
inputs, whose hold the gate's later clock had cut most. In the flow's timing the
worst hold at FF on the registers of the rerouted clock nets rose from +4.6 to
+10.8 ps.

.. list-table::
   :header-rows: 1

   * - Change file
     - Pins, nets rerouted, other nets
     - Equivalence
     - Setup SS, flow (ps)
     - Hold FF on rerouted clock nets, flow (ps)
   * - OAI22 A2 on tie-high
     - 75, 53, 0
     - not equivalent
     - +189.7 through the changed nets
     -
   * - A2 on tie-low
     - 79, 53, 0
     - equivalent
     - +93.0 through the changed nets
     - +4.1
   * - Scan inputs of g08 and g66 buffered
     - 85, 57, 0
     - equivalent
     - +92.3
     - +10.8

Release build
-------------

``make signoff`` ran in a clean clone of commit c1489d7 with ``SIGNOFF_ARGS=--record``.
It rebuilt release 2.1, whose final DEF had the recorded digest
(``a8d6cd31...``) and whose sign-off ended SIGNOFF PASS with the figures of
release 2.1, then applied the change and signed off ``signoff/fce_metal.toml``:

.. code-block:: text

   metal_eco: 85 pins changed, 57 nets to reroute, 23 new
   metal_eco: 57 nets rerouted, 0 other nets with changed wiring
   metal_eco: 75 registers on rerouted clock nets
   PASS  frozen       3 of 3 items passed       cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 57
   PASS  equiv        6 of 6 items passed       11881 of 11881 registers' next states, 11818 clocks and edges proved equal
   PASS  slack        36 of 36 items passed     setup 0.10039 ns (stop_limit[0] to fail_stop), hold 0.00644 ns
   PASS  goals        12 of 12 items passed
   SIGNOFF PASS fce_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   mask_check: the base layers of build/metal/start/final.gds equal those recorded in eco/stop_exclusion/base_layers_2_1.txt
   mask_check: PASS 12 of 44 layers changed, all at V1 or above: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   scan-sim: PASS build/metal/layout/final.v, 16 chains, 11887 flops, 871 shift cycles, 2065 bits compared, 0 mismatches
   gate-sim: PASS build/metal/layout/final.v, clk 1.0 ns, bench PASS, stop latency 5 cycles, limit 6

The final DEF of the change is the one built while the change was written
(``a6df526e...``), so the stage repeats exactly at 4 threads. The worst paths of
the block did not move: setup at SS is still ``STOP_LIMIT`` to ``fail_stop`` and
hold at FF a log memory's write data. The change's own paths keep these margins
in the flow's timing of the two layouts:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup SS, 2.1 (ps)
     - Setup SS, 2.2 (ps)
     - Hold FF, 2.1 (ps)
     - Hold FF, 2.2 (ps)
   * - ``request[0]`` D, via g18
     - +369.5
     - +262.9
     - +113.5
     - +68.0
   * - ``request[1]`` to ``request[3]`` D
     - +323.9 to +418.9
     - +261.1 to +370.4
     - +55.7 to +75.8
     - +57.1 to +68.9
   * - ``result[8]`` to ``result[11]`` D
     - +184.8 to +205.6
     - +92.3 to +104.6
     - +50.2 to +63.3
     - +50.2 to +63.3
   * - Spare flip-flops, D
     - tied
     - +700.6 to +702.2
     - tied
     - +20.0 to +44.4
   * - Spare flip-flops, SI
     - +803.2 to +840.4
     - +800.9 to +829.2
     - +23.3 to +36.9
     - +14.0 to +22.3

The read-back costs about 100 ps of the result bits' margin, since the OAI22 and
its inverter sit in front of the released driver on the late decode path from
``lane_select``. Sign-off's worst setup is elsewhere, so the +80 ps target holds
with +100.4 ps. The latest clock sink is now g18's flip-flop, 32 um from the gate:

.. list-table::
   :header-rows: 1

   * - Clock ``clk``, every register, spare flip-flop and memory pin
     - 2.1
     - 2.2
   * - Insertion, latest sink, SS / TT / FF (ps)
     - 249.1 / 185.2 / 149.4
     - 255.2 / 187.2 / 150.0
   * - Skew, SS / TT / FF (ps)
     - 39.4 / 32.2 / 27.5
     - 45.4 / 34.2 / 28.1
   * - Clock slew, worst pin at TT (sign-off, limit 60 ps)
     - 
     - 50.8 ps at g18's flip-flop

``signoff run signoff/fce_metal.toml --release`` then ran in the same clone at
commit 8d1493f, which adds only the recorded figures, on that build:

.. code-block:: text

   PASS  mutants      2 of 2 items passed     29 of 30 caught, control 18 of 20
   PASS  goals        12 of 12 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS fce_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Group
     - Bit
     - Flip-flop, chain and position
     - Gates
   * - g18_regs
     - 8, lane 0
     - ``spare_g18_regs_sdff``, chain 11, 420
     - NOR2x1, OAI22x1, INVx2, NAND2x2, INVx4
   * - g61_lane2_counters
     - 9, lane 1
     - ``spare_g61_lane2_counters_sdff``, chain 10, 179
     - NOR2x1, OAI22x1, INVx2, NAND2x2, INVx4, and the NAND2x1 of the shared decode
   * - g08_lane2_counters
     - 10, lane 2
     - ``spare_g08_lane2_counters_sdff``, chain 11, 291
     - NOR2x1, OAI22x1, INVx2, NAND2x2, INVx4, BUFx4 in the scan input
   * - g66_lane2_counters
     - 11, lane 3
     - ``spare_g66_lane2_counters_sdff``, chain 11, 279
     - NOR2x1, OAI22x1, INVx2, NAND2x2, INVx4, BUFx4 in the scan input

Four flip-flops and 23 gates, 27 spares. The other 69 groups and the unused cells
of these four pass ``make spare-check`` with the change file.

.. image:: ../doc/images/metal_change_zoom_2_2.png
   :width: 480
   :alt: Used spares in yellow and the wiring of the change's nets in orange around the register block, between lane 2's memories and the stop unit

.. image:: ../doc/images/metal_change_2_2.png
   :width: 600
   :alt: The same over the whole block

Masks
-----

.. code-block:: text

   layer    name                 class     polygons     area_um2  changed
   19/0     M1 drawing           base             0       0.0000  no
   20/0     M2 drawing           metal          250       1.6650  yes
   21/0     V1 drawing           metal          217       0.0703  yes
   25/0     V2 drawing           metal          321       0.1040  yes
   30/0     M3 drawing           metal          235       3.5451  yes
   35/0     V3 drawing           metal          204       0.0881  yes
   40/0     M4 drawing           metal          155       4.4537  yes
   45/0     V4 drawing           metal          121       0.0697  yes
   50/0     M5 drawing           metal           84       3.6211  yes
   55/0     V5 drawing           metal           64       0.0492  yes
   60/0     M6 drawing           metal           54       3.9668  yes
   65/0     V6 drawing           metal           46       0.0471  yes
   70/0     M7 drawing           metal           20       2.0586  yes
   75/0     V7 drawing           metal            0       0.0000  no
   black boxes: 8 placements, 0 differ
   base layers of the start against base_layers_2_1.txt: 0 differ

Every other layer, M8, M9 and every layer at or below M1 among them, is
unchanged. The check was seen to fail on a copy of the 2.2 GDS with one M1 box
added, and on a start with that box, whose base layers then also differ from the recorded digests:

.. code-block:: text

   mask_check: FAIL base layers changed: M1 drawing (19/0)
   mask_check: FAIL base layers changed: M1 drawing (19/0); base layers of .../m1_added.gds differ from the recorded release: 19/0

Not run or not judged
---------------------

- The antenna ratios of the reconnected inputs: the kit has no antenna rules.
- The host cannot see the core edge at which a ``STOP_MASK`` write acts, so the
  bench accepts either outcome for bursts inside the access. An RTL that applied
  the exclusion one edge late would pass it. Equivalence with the patched RTL,
  which is proved, covers that edge.
- A register-port reset that cuts a ``STOP_MASK`` write with exclusion bits is
  covered by the general rule of the specification and is not a case of the
  bench.
- The trial configuration ``signoff/fce_trial.toml`` was not run again.

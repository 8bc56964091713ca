Power grid for horizontal spreading
===================================

The first whole sign-off failed the static IR drop at 29.7% on VDD and 61.5% on
VSS. The current map showed why. Lane 0's macros lie 45 um from the nearest VSS
bump, and the only sideways path was the M8 straps, 0.12 um wide every 20 rows,
about 2% of M8 for each net. A single 1.6 um M9 strap then carried 14 mA down over
lane 0's register file. The median cell drop, 10 mV on VDD and 22 mV on VSS,
showed that the standard-cell grid was short as well.

Changes to the grid:

- M8 fills every gap between two rails with a 0.12 um strap, the nets
  alternating, which gives each net 22% of M8. A wider strap would cover a rail,
  and the grid generator then cannot build that rail's stack to M9 (about 31,000
  failed vias in one trial).
- Each macro type has a grid of its own, with M8 straps between its M4 supply
  pins, since the core's M8 stops at the macro halo.
- Twelve M9 pairs per lane slice instead of four, 1.16 um wide and lined up with
  the macro columns, so the register file is crossed by two straps of each net
  and the log memory by four. At 1.6 um the straps broke the technology LEF's
  1 um spacing for wide M9, which the router's check found.
- The macros' stacks to M9 use four cut columns, which keeps their M7 pads under
  the deck's 0.64 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Drop on VDD (sign-off ir)
     - 29.7%, 208 mV
     - 6.0%, 41.9 mV
   * - Drop on VSS (sign-off ir)
     - 61.5%, 430 mV
     - 7.6%, 53.2 mV
   * - Median / 90th percentile cell drop, VDD
     - 10 / 26 mV
     - 1.8 / 7.1 mV
   * - Median / 90th percentile cell drop, VSS
     - 22 / 50 mV
     - 4.8 / 15.8 mV
   * - Setup slack, func, SS (flow)
     - +220.8 ps
     - +212.2 ps
   * - Hold slack, func, FF (flow)
     - +10.0 ps
     - +11.2 ps
   * - Clock insertion and skew at SS (clock report)
     - 218.2 ps, 13.9 ps
     - 227.2 ps, 19.8 ps
   * - Router violations, sign-off routing, DRC, grid, macros
     - 0, pass
     - 0, pass

Both rails still miss the 3% limit at lane 0's register file. Cells beside it
already drop about 34 mV on VSS, because the nearest VSS bumps are at x = 50 um,
and each register file loses another 20 to 30 mV in its own pins and stacks,
with about 14 mA drawn at the middle of every M4 supply pin. Note that the run
counts each macro's Liberty power and then adds the specification's 5 or 3 mW on
top, so the macros draw about twice what the requirements assume. The next step
is M8 straps of about 0.23 um centred on the rails of their own net, which
doubles the sideways metal again but needs the rail stacks placed by a script of
our own, since the grid generator does not build them through a strap of the
same net.

The whole sign-off then ran on this layout and ended SIGNOFF OPEN, with 27 checks
passing and the IR drop open:

.. code-block:: text

   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 5.9864 % (at most 3), 41.9 mV at g_lane[0].u_counters.u_ram.u_macro (5.26, 30.336)
         fail drop/VSS: 7.603 % (at most 3), 53.2 mV at g_lane[0].u_counters.u_ram.u_macro (5.26, 30.336)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fce (not signed off): 27 passed; open: ir

Setup slack at SS is +221.3 ps, hold slack at FF +10.3 ps, clock latency
218 ps with 22 ps of skew, power 82.1 mW, and 60,545 placed cells.


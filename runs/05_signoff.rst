First whole sign-off
====================

The whole sign-off ran on the layout of commit 4230725, with the configuration
of that commit, in 65 minutes on 8 cores. It passed 27 checks and failed two:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        13 of 13 items passed
   PASS  crossings    8 of 8 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 29.687 % (at most 3), 208 mV at g_lane[0].u_counters.u_ram.u_macro (5.26, 30.336)
         fail drop/VSS: 61.491 % (at most 3), 430 mV at g_lane[0].u_counters.u_ram.u_macro (5.26, 30.336)
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  goals        2 of 2 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for fce: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +231.4 / +334.3 / +386.0 ps
   * - Hold slack, func, SS / TT / FF
     - +36.9 / +23.2 / +10.2 ps
   * - Setup slack, shift, SS
     - +4,479 ps
   * - Clock latency and skew at SS
     - 212.4 ps, 17.1 ps
   * - Clock slew at TT
     - 31.7 ps (at most 60)
   * - Port skew, clk, SS
     - 5.9 ps (at most 55.6)
   * - Power on the workload, TT
     - 81.95 mW, of which 62.1 mW in the macros
   * - Die, core, utilization
     - 22,097 um2, 21,420 um2, 62.9%
   * - Placed cells, cell area
     - 60,462, 9,625 um2
   * - Wire length, vias
     - 516,213 um, 611,688
   * - Router violations, DRC markers beyond stock
     - 0, 0
   * - Mutants caught
     - 29 of 30, and 18 of 20 in control logic
   * - Line and branch coverage
     - 99.6%, 99.1%

The setup path with the least slack is in the map walk of lane 0
(``u_matrix.column[0]`` to ``u_matrix.set_value[5]``), and the hold path with the
least slack at FF runs from ``rd_data[894]`` into an S0 register.

The static IR drop fails by a factor of ten on VSS. The macros take 62 of the
82 mW, and lane 0's column lies at the west edge, 45 um from the nearest VSS bump.
The current for its macros crosses that distance through the 0.12 um M8 straps,
about 7 ohm, and then runs down a single 1.6 um M9 strap, which carries 14 mA over
lane 0's register file. Away from the macros the median drop at a cell is 10 mV
on VDD and 22 mV on VSS, so the standard-cell grid is also short of the 21 mV
that 3% allows. The grid needs far more horizontal metal on M8 and more
crossings over the macros. That work follows this run.

The record check needs ``runs/signoff.csv``, which only a run with ``--record``
writes.

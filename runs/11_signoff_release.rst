Sign-off of the release
=======================

``make signoff`` ran from a clean clone of commit 1d958b8, with
``SIGNOFF_ARGS=--record``, and rebuilt the block from its sources: technology
set-up, synthesis, floorplan to GDS, then the whole sign-off and the project's
own checks. It ended with ``signoff: 10 passed, 0 failed``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 479 s
   PASS  slack        36 of 36 items passed, 486 s
   PASS  lvs          7 of 7 items passed, 635 s
   PASS  routing      6 of 6 items passed, 1605 s
   PASS  mutants      2 of 2 items passed, 1637 s
   PASS  drc          3 of 3 items passed, 1648 s
   PASS  power        4 of 4 items passed, 1793 s
   PASS  ir           2 of 2 items passed, 2143 s
   PASS  clocks       16 of 16 items passed, 3879 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

         pass drop/VDD: 2.0619 % (at most 3), 14.4 mV at g_lane[2].u_counters.u_ram.u_macro (153.058, 30.336)
         pass drop/VSS: 2.1414 % (at most 3), 15 mV at g_lane[3].u_counters.u_ram.u_macro (161.428, 30.336)
         pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
         note: exceptions: not proved here, and so in need of the project's proof or assertion:
               the false paths inside one clock at constraints/fce_func.sdc:77, 82 and 87

The project's checks in the same run:

.. code-block:: text

   gate-sim: PASS build/layout/final.v, bench PASS, stop latency 5 cycles, limit 6
   scan-sim: PASS, xprop-sim: PASS, lane-hold: BENCH PASS
   count_slvt: build/layout/final.v slvt_instances 0 (and the final DEF in make handoff)
   clock_report: SS 226.1 to 246.2 ps, skew 20.1 ps; TT 18.1 ps; FF 17.7 ps; pass
   check_floorplan, bump sites, handoff_check and its GDS check: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +229.4 / +315.8 / +353.0 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +29.5 / +17.6 / +7.5 ps
   * - Setup slack, shift, SS / TT / FF
     - +4,464 / +4,543 / +4,587 ps
   * - Static drop, VDD / VSS
     - 2.06% (14.4 mV) / 2.14% (15.0 mV)
   * - Power on the workload, TT
     - 50.8 mW, 32.5 mW in the macros
   * - Placed instances (without taps, endcaps and macros)
     - 57,044
   * - Cell area, utilization
     - 9,265 um2, 61.1%
   * - Wire length, vias
     - 515,749 um, 645,301
   * - Router violations, DRC, LVS
     - 0, 0 beyond the stock markers, clean

The figures are in ``runs/signoff.csv``. The placement differs from that of the
failed run (Whole sign-off of cc32391) by the port buffers that setup repair now
keeps, so setup slack at SS went from +242.1 to +229.4 ps and hold at FF from
+12.1 to +7.5 ps.

The release run, ``signoff run signoff/fce.toml --release``, then ran in the same
clone at commit 0fc85cf, which adds only the records above, on the same build:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2037 s
   PASS  clocks       16 of 16 items passed, 3750 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the first run's. Release 1.0 is that commit, 0fc85cf.

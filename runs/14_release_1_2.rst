Release 1.2: the stop limit as an ECO
=====================================

Release 1.2 adds ``STOP_LIMIT`` and ``STOP_COUNT`` to the signed-off block of
release 1.1 as a functional ECO on its routed database. make rebuilds the 1.1
database from the unchanged scripts, checks its final DEF against the digest in
``eco/start.sha256``, applies the RTL, model and testbench patches of ``eco/`` to a
copy, synthesizes the patched RTL, derives the gate-level patch, and applies it to
the routed database in ``flow/eco_change.tcl``.

Start of the ECO
----------------

A clean clone of release 1.1 (commit 0a998f8) and this flow built the same final
DEF, sha256 ``c402635b...7b036784``, which ``eco/start.sha256`` holds. The check was
seen to fail on a copy of that DEF with one comment line added:

.. code-block:: text

   eco: FAIL /tmp/badstart/final.def is not the layout of release 1.1 (sha256 3fb2d983..., expected c402635b...)

Patch
-----

``scripts/eco_patch.py`` compared the patched synthesis with the routed 1.1
netlist register by register, by simulation and a SAT proof of each pair (13,072
proofs), and found 34 changed registers (the 32 bits of the result register, bit
0 of the access kind and ``fail_stop``) and 34 new ones (``STOP_LIMIT``,
``STOP_COUNT`` and the two stop-word selects). It copied 322 gates of their cones
and removed 6 routed gates that drove nothing afterwards. The result register's
old read word matched a routed net, so the read mux of 1.1 stays as it was and the
stop words join it in front of the register.

The first attempt put the clear in front of the count's adder, as the first RTL
wrote it. After three repair rounds the path from the access kind through the
clear, the adder and the comparator to ``fail_stop`` still missed by 48.5 ps at SS
by the flow's timing. The RTL then took the distance to the limit and to
saturation from the registers alone, so that the requests and the clear only
select an outcome. With a setup margin of 5 ps, repair stopped at +5.1 ps, since
the copied cells come at the smallest drive, so the ECO repairs setup to 50 ps.
All 34 new registers first went to two leaves of the tree (13 and 16 on leaves of
14 and 15 sinks), which the review case LR-3 showed. A leaf now takes at most
four, and the 34 went to nine leaves. The flow then read +57.8 ps of setup at SS
and +8.1 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup SS, flow (ps)
     - Hold FF, flow (ps)
     - Kept
   * - Clear before the adder
     - -48.5
     - +8.1
     - no
   * - Clear as a select, setup margin 5 ps
     - +5.8
     - +8.1
     - no
   * - Outcomes from the registers, setup margin 5 ps
     - +5.1
     - +8.1
     - no
   * - Setup margin 50 ps
     - +37.1
     - +8.1
     - no
   * - Four new registers a leaf at most
     - +57.8
     - +8.1
     - yes

ECO stage
---------

.. code-block:: text

   eco: 322 gates and 34 registers added, 34 register inputs moved, 6 gates removed
   eco: chain 11 takes 19 new registers
   eco: chain 10 takes 11 new registers
   eco: chain 9 takes 4 new registers
   eco: 489 nets rerouted
   eco: 497 nets rerouted
   eco: 1 repair rounds

The picture shows the change's cells highlighted, between lane 2's log memory and
its counter register file, where ``u_stop`` and the register port's result
register lie:

.. image:: ../doc/images/eco_cells.png
   :width: 360

``eqcheck`` proved the ECO's final netlist equal to the patched RTL (``make
eco-equiv``):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0 ...

Sign-off
--------

``make signoff`` ran from a clean clone of commit 0b88bcb, with the locked limits
and testbench beside it, ``SIGNOFF_ARGS=--record`` and ``SIGNOFF_JOBS=12``. It
rebuilt release 1.1, whose final DEF had the recorded digest, applied the ECO, and
ran the whole sign-off of ``signoff/fce_eco.toml`` on the ECO's layout. The ECO's
final DEF was byte for byte that of the trial run described above. The sign-off
passed, and so did every project check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 698 s
   PASS  frozen       7 of 7 items passed, 971 s
           note: placement: frozen.except allows 6 changes
           note: clock_tree: frozen.except allows 34 changes
   PASS  lvs          7 of 7 items passed, 1216 s
   PASS  equiv        6 of 6 items passed, 1455 s
   PASS  routing      6 of 6 items passed, 2139 s
   PASS  rtl          7 of 7 items passed, 2181 s
   PASS  gatesim      20 of 20 items passed, 2288 s
   PASS  mutants      2 of 2 items passed, 2371 s
   PASS  drc          3 of 3 items passed, 2387 s
   PASS  power        4 of 4 items passed, 2572 s
   PASS  ir           2 of 2 items passed, 2950 s
   PASS  clocks       16 of 16 items passed, 4489 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... cell_area_um2=9019.4 ... power_mw=49.25 period_ns=1.111 setup_slack_ns=0.088852 hold_slack_ns=0.005947 ...
   SIGNOFF PASS fce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: 15 passed, 0 failed

The frozen check counted 360 cells added (322 copied gates, 34 registers and 4
hold cells), 6 removed, 0 resized and 0 moved, and 829 nets rerouted. Its goals
read:

.. code-block:: text

   cells_moved 0 (at most 0)
   cells_removed 6 (at most 150)
   cells_added 360 (at most 600)
   cell_area_um2 9019.4 (at most 9050)
   power_mw 49.25 (at most 50.2)

The worst setup path at SS runs from ``u_regs.stop_limit[2]`` to
``u_stop.fail_stop`` (+88.9 ps), through the distance to the limit. The worst
hold is at FF on ``exp_data[222]`` (+5.9 ps), 1.1 logic whose delay cell the ECO
did not touch. The rtl check proved every compare point but one of 1.1 logic
(``g_lane[0].u_lane.s2_syndrome0[2]``), which rests on its random cycles; the
``eqcheck`` run above proves every register. The mutants drawn over the patched
RTL left the survivors of 1.1 (28, 93 and 103) and none in the changed modules.

The project checks read:

.. code-block:: text

   gate-sim: PASS build/eco/layout/final.v, bench PASS, stop latency 5 cycles, limit 6, ...
   released-bench: core_reset fails as listed, 8 errors, all explained by the change
   released-bench: registers fails as listed, 20 errors, all explained by the change
   released-bench: pass, 9 runs, 0 unexpected
   scan-sim: PASS build/eco/layout/final.v, 16 chains, 11814 flops, 883 shift cycles, 2330 bits compared, 0 mismatches, 2 s
   xprop-sim: PASS build/eco/layout/final.v, 372 core and 51 register samples, 0 errors, 3 s
   hold_report: 2307 hold cells (293 added, 2014 resized), 216.05 um2; ... 52812 placed instances without taps and macros
   check_floorplan: chains of 736 to 755 flip-flops, 11814 in all
   sync_sources: PASS 3 first stages, each fed only from the other clock
   handoff_timing: func SS setup ours 88.9 ps sign-off 88.9 ps difference +0.0 ps pass
   handoff_timing: func FF hold ours 6.1 ps sign-off 5.9 ps difference +0.1 ps pass
   handoff_check: PASS

The released 1.1 testbench on the 1.2 netlist failed only where
``eco/released_bench.txt`` explains it, and passed all nine runs on the 1.1
netlist. Its verdict was seen to fail on a log with one unexplained error added.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Registers
     - 11,780
     - 11,814
   * - Placed instances, without taps and macros
     - 52,458
     - 52,812
   * - Hold cells added (resized)
     - 289 (2,014)
     - 293 (2,014)
   * - Standard-cell area
     - 8,975.3 um2
     - 9,019.4 um2
   * - Power on the workload, TT
     - 49.18 mW
     - 49.25 mW
   * - Setup, func, SS / TT / FF
     - +216.1 / +345.2 / +384.1 ps
     - +88.9 / +338.9 / +383.6 ps
   * - Hold, both modes, SS / TT / FF
     - +16.2 / +11.2 / +6.3 ps
     - +16.6 / +12.7 / +5.9 ps
   * - Clock insertion, latest sink SS / TT / FF
     - 250.3 / 188.2 / 153.8 ps
     - 251.2 / 188.1 / 153.8 ps
   * - Clock skew with the memory pins, SS / TT / FF
     - 47.8 / 37.7 / 32.5 ps
     - 48.7 / 37.6 / 32.5 ps
   * - Port skew (sign-off)
     - 18.7 ps
     - 18.7 ps
   * - Static drop VDD / VSS
     - 2.04% / 2.11%
     - 2.05% / 2.11%
   * - Chains
     - 736 to 737
     - 736 to 755
   * - Mutants, control mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.6%, 99.1%
     - 99.6%, 99.1%

The sign-off report's figures were recorded in ``runs/signoff.csv`` as the rows of
``fce_eco``; the rows of ``fce`` are release 1.1's.

``signoff run signoff/fce_eco.toml --release -j 12`` then ran in the same clone at
commit 771f9d2, which adds only the records above, on the same build:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2420 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal the first run's. Release 1.2 is that commit, 771f9d2.

Laager-FCE-W release W1.0
=========================

This record covers the derivative ``fce_wide_top`` from the locked outline to
release W1.0: the arrangement trial on the frozen design, hold at FF, the
surviving mutants, the hand-off views, the review draws and the release run.

Arrangement trial on the frozen design
--------------------------------------

The counter file's place was first chosen on a provisional outline with earlier
RTL. The trial was repeated on the frozen outline and the RTL of commit 7e3ab29,
with the flow of commit 7ce5e6d, both arrangements from synthesis through global
routing and its repair with the same settings (``make groute``, the counter files
across the slice with ``COUNTER_ARRANGEMENT=across``). Across the slice, each
counter file stands at the far side of its lane's slice from the log column,
mirrored so that its pins face the lane's logic, so lanes 1 and 2 have their
files back to back in the middle of the die and lanes 0 and 3 have theirs at the
west and east core edges.

The static drop is the project's grid analysis (``make ir-map IR_STAGE=6_groute
IR_ACTIVITY=0.1``) at TT with one global activity of 0.1, which is an estimate
for comparing the two arrangements (65.8 and 65.5 mW), with the bump map at the
recorded sites and moved east by 12.5, 25 and 37.5 um.

.. list-table:: Beside the log column against across the slice
   :header-rows: 1

   * - Figure
     - Beside
     - Across
   * - Counter update loop, setup at SS on the first global routes
     - +166.6 ps
     - +68.5 ps
   * - Setup at SS after repair on global routes
     - +39.5 ps
     - +26.9 ps
   * - Overflow of the first global routes
     - 16,154 tracks on 10,287 edges
     - 18,920 tracks on 12,013 edges
   * - Overflow after the router's iterations; wire length (open router)
     - 0; 771,612 um
     - 0; 790,656 um
   * - Worst drop VDD at bump offsets 0 / 12.5 / 25 / 37.5 um
     - 1.92 / 1.86 / **2.30** / 1.74%
     - 1.78 / 2.18 / **2.79** / 2.07%
   * - Worst drop VSS at the same offsets
     - **2.56** / 1.82 / 1.92 / 1.99%
     - **3.03** / 1.92 / 1.98 / 2.37%

Across the slice, lane 0's counter file stands at the west core edge, where the
bumps are sparse, and carries the worst drop on both rails. Its update loop
crosses the lane's logic from the input registers, which costs about 100 ps. The
frozen design keeps the choice of the counter file beside its log column on all
three figures. The floorplan is unchanged.

.. list-table::
   :header-rows: 0

   * - .. image:: ../doc/images/arrangement_beside_congestion.png
          :width: 380
     - .. image:: ../doc/images/arrangement_across_congestion.png
          :width: 380
   * - .. image:: ../doc/images/arrangement_beside_ir.png
          :width: 380
     - .. image:: ../doc/images/arrangement_across_ir.png
          :width: 380

The pictures show beside (left) and across (right). The congestion maps come from
the open global router, run again on the repaired placement (``6_groute.def``)
with the routing stage's layers and adjustment, and the macros show as full. The
drop maps are at bump offset 0, red at 3% of the supply.

Hold at FF
----------

Sign-off's hold figure of +6.5 ps is at FF. Its timing of the layout of commit
7ce5e6d (``signoff run signoff/fce_wide.toml --only slack``, whose final DEF has
the same digest as the first full pass's) lists the same five worst endpoints in
both modes, since scan enable is held at 0 in each and the shift clock's hold
checks are those of ``clk``:

.. list-table:: Worst hold endpoints at FF, func and shift
   :header-rows: 1

   * - Slack
     - Endpoint
     - Class
     - Cause
   * - +6.5 ps
     - ``u_top.g_lane[2].u_lane.s0_received[283]`` from ``rd_data[859]``
     - read data input
     - The port's minimum delay counts from the clock of lane 0's S0 register,
       the reference pin nearest the mean arrival, and lane 2's S0 register is
       clocked 18 ps later. The input has one buffer.
   * - +6.8 ps
     - ``u_top.g_lane[2].u_lane.s0_received[281]`` from ``rd_data[857]``
     - read data input
     - as above
   * - +6.8 ps
     - ``u_top.g_lane[3].u_log.u_ram.g_wide.u_macro/wd_in[58]``
     - memory input
     - The log memory asks for 50 ps of hold at every corner. Its clock pin is
       5 ps later than the write data register's and the path is one inverter.
   * - +6.9 ps
     - ``u_top.g_lane[1].u_log.ram_write_data[37]/SI`` from ``s3_first[5]``
     - scan input in the chain order
     - The launching register is on lane 1's gated clock, 44 ps earlier than
       the capturing register on the free clock. One delay cell covers it.
   * - +7.0 ps
     - ``u_top.g_lane[0].u_log.u_ram.g_wide.u_macro/wd_in[16]``
     - memory input
     - as for lane 3's memory

The ECO stage repairs hold to a floor of 8 ps (with a margin of 9 ps) against the
router's extraction, and the flow's worst hold at FF is +8.9 ps. Sign-off's
extraction reads these five endpoints about 2 ps lower, so each is a path left
near the floor, not a path that the repair missed. The next endpoints are register-port
inputs (``reg_wdata``, +8.1 ps and up) and a crossing's read data (+10.5 ps in
shift). No endpoint is below +6.5 ps, and nothing was changed for hold at this
release.

Review draws of the DRC deck
----------------------------

Sign-off runs the deck on 65 of the die's 325 windows. Three more draws ran on
the layout of commit 7ce5e6d (final DEF equal to the release run's), each with
``signoff run signoff/fce_wide.toml --only drc --seed N`` and a folder of its own.
Windows are named by column (0 to 24, west to east) and row (0 to 12, south to
north), from the centre of each window's clip.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows drawn (column,row)
     - Verdict
   * - 21
     - 0,8 1,1 1,2 1,8 2,1 2,3 3,3 5,1 5,11 7,8 8,1 8,10 8,11 9,4 9,5 9,8 9,9
       9,10 10,1 10,4 10,8 10,10 11,0 11,4 11,5 11,6 11,8 12,2 12,6 12,7 12,10
       13,4 13,5 13,7 13,10 13,11 14,1 14,4 14,8 14,9 14,10 14,11 14,12 15,5
       15,11 16,1 18,11 19,1 19,11 20,1 20,11 20,12 21,0 21,1 21,3 21,5 21,10
       21,12 22,0 22,3 22,5 22,7 22,8 23,3 23,8
     - PASS, 0 violations, 55,811 markers in 17 stock rules
   * - 22
     - 0,2 0,3 0,4 0,8 1,1 2,2 2,9 3,1 3,2 3,3 3,5 3,6 3,7 5,11 6,0 6,1 7,4
       7,10 8,0 8,2 8,11 9,2 9,4 9,5 9,10 10,0 10,8 10,10 11,5 11,8 11,9 11,10
       12,2 12,11 13,6 13,10 14,8 14,10 15,7 15,10 16,9 16,10 18,1 19,11 19,12
       20,4 20,6 20,11 21,0 21,2 21,9 21,11 22,0 22,1 22,4 22,5 22,10 23,1 23,3
       23,4 23,7 23,8 24,2 24,9 24,10
     - PASS, 0 violations, 56,403 markers in 17 stock rules
   * - 23
     - 0,7 1,4 1,6 1,8 2,0 2,1 2,2 3,2 3,3 3,6 4,11 5,0 5,11 7,0 8,0 8,3 9,2
       9,4 9,6 9,8 9,9 9,10 9,11 10,2 10,3 10,10 10,11 11,4 11,5 11,6 12,2 12,5
       12,8 12,12 13,0 13,5 13,6 13,7 14,2 14,3 14,11 14,12 15,3 15,8 15,10
       15,11 16,2 16,10 18,12 19,1 19,12 20,1 20,3 21,2 21,4 21,7 21,8 22,4 22,8
       22,10 23,2 23,5 24,1 24,3 24,10
     - PASS, 0 violations, 51,126 markers in 16 stock rules

Together the three draws covered 138 of the 325 windows. The remaining 187
windows were not checked by any of these draws.

Surviving mutants
-----------------

The first pass left survivors 17 and 28 of all mutants and 98 and 103 of the
control mutants. The main bench gained four phases, written from the
specification (commit c50d8f9, whose subject says that every counter saturates,
while the phase counts the other three counters of every lane past half range,
32,768):

- ``+test=matrix``: bursts under the all-zero and the all-one matrix, with a
  single error in every column, all-one codewords and random weights.
- ``+test=reg_reset``: a counter read cut by a register-port reset, followed by a
  read of the next entry at delays of 18 to 33 cycles.
- ``+test=counters``: the other three counters of every lane past half range,
  and a counter read with one cycle without an update, which must return the
  value and not the retry flag.

The design has twelve bench runs, the most that sign-off takes, so the checks
are phases of existing runs. Each kill was seen on sign-off's own mutant run and
on a copy of the RTL with the mutant applied by hand.

.. list-table:: Survivors of the default draw and two review draws
   :header-rows: 1

   * - Draw, number
     - Place and change
     - Verdict
   * - default 17
     - ``fce_counter_ram``, lane 2, the counter memory's write clock inverted
     - Equivalent. Every write input comes from a rising-edge register, so the
       write lands half a cycle early with the same values, and the read at the
       next rising edge sees the same memory or an access in progress, which
       the forwarding replaces. No bench can tell it apart.
   * - default 28
     - ``fce_syndrome``, lane 1, matrix bit (codeword 1, row 4, column 78) stuck
       at 1
     - Killed by ``+test=matrix`` (``fail_class 24, expected 44``)
   * - default 98
     - ``fce_regs``, ``|probe_start`` stuck at 0
     - Killed by ``+test=reg_reset`` (counter read 0 after a cut read, expected 2)
   * - default 103
     - ``fce_lane``, lane 2, the lane clock gate held open
     - Equivalent at the ports. The gate is open whenever a valid bit can
       change; held open, only data registers under a valid bit of 0 reload. It
       costs clock power only. ``make lane-hold-sim`` checks inside the design
       that a disabled lane's registers hold.
   * - seed 11, 1
     - ``fce_counters``, lane 3, the read entry register follows the address
       except in the probe start cycle
     - Equivalent. The address changes only under a pending probe after a cut
       read, whose result never reaches the register port.
   * - seed 11, 91
     - ``fce_regs``, a refused ``CLEAR`` goes through the wait state
     - Open. The acknowledge comes five core cycles later, as for an accepted
       ``CLEAR`` that names no lane. The specification gives no exact latency.
   * - seed 11, 100
     - ``fce_counters``, lane 1, the update request resets to 1
     - Equivalent. The one write after reset falls while the counter clear owns
       the write port, when no access or burst is possible.
   * - seed 11, 107 and 109
     - ``fce_counters``, lanes 2 and 3, clean and link-only bursts also update
       the counters (adding 0)
     - Open. Counter values never differ, only the retry of a counter read and
       the time that the busy bit stays set. The specification does not say
       whether a burst that adds 0 uses the counter memory.
   * - seed 12, 0
     - ``fce_matrix``, lane 3, column bit 7 inverted at the end of the walk
     - Equivalent. The end value is used only with the set signal at 0, and
       every walk restarts from 0.
   * - seed 12, 7
     - ``fce_saturating_add``, lane 1, counter 2, the carry into bit 8 stuck at 0
     - Killed by ``+test=counters``
   * - seed 12, 104
     - ``fce_regs``, the settle count runs 4, 2, 0
     - Open. Accesses are acknowledged two core cycles earlier, in the same
       register cycle in this bench. The specification gives no exact latency.
   * - seed 12, 105
     - ``fce_counters``, lane 2, the probe pending flag toggles
     - Killed by ``+test=counters`` (one free cycle returned the retry flag)

.. list-table:: Mutant runs (``--only mutants``, each with its own folder)
   :header-rows: 1

   * - Run
     - All modules
     - Control
     - Survivors
   * - default draw, bench of the first pass
     - 28 of 30
     - 18 of 20
     - 17, 28, 98, 103
   * - default draw, bench of commit c50d8f9
     - 29 of 30
     - 19 of 20
     - 17, 103
   * - ``--seed 11``, before and after
     - 29 of 30
     - 16 of 20
     - 1, 91, 100, 107, 109
   * - ``--seed 12``, before
     - 28 of 30
     - 18 of 20
     - 0, 7, 104, 105
   * - ``--seed 12``, after
     - 29 of 30
     - 19 of 20
     - 0, 104

The new phases lengthen the bench's simulated time by 4.9%. The twelve runs took
50.5 s together in sign-off's bench check on a loaded machine (40.3 s back to
back on the same machine state, 37.5 s before the change), over the 40 s that
sign-off asks the runs to stay under, which slows its gate-level and mutant
checks.

Hand-off views
--------------

``make handoff`` builds the views of ``fce_wide_top`` from the release layout and
reads each back: GDS, LEF, netlist, SPEF, Liberty for ``func`` at SS, TT and FF
and for ``shift`` at SS and FF, each written in a session of its own corner,
stand-alone SDCs by mode and corner (``fce_wide_top_MODE_CORNER.sdc``), the
technology set-up script, the chain list, the spare list and a MANIFEST of
sha256 digests. The SDCs were renamed after the block for this release (they
carried the base block's prefix). The slow-clock check keeps its period of
1.111 ns, the base block's first grade, because a chip that serves HBM3 at 6.4
Gb/s may clock the derivative there. It is not part of the derivative's 1.0 ns
sign-off. No other setting of the hand-off carries a base-block figure. Excerpt
of the release run's hand-off step::

   handoff_check: the GDS top cell fce_wide_top spans 241.488 x 120.420 um, as does the die
   handoff_check: the GDS labels all 2591 pins of the abstract, each on its pin
   handoff_check: fce_wide_top.lef pin shapes equal the DEF's
   handoff_check: VDD has 192 M9 shapes in fce_wide_top.lef, as in the DEF
   handoff_check: clk at x = 120.732 um on the south edge
   handoff_timing: func FF hold ours 6.5 ps sign-off 6.5 ps difference -0.0 ps pass
   handoff_timing: shift SS setup ours 4585.7 ps sign-off 4585.7 ps difference -0.0 ps pass
   handoff_slow_clock: func SS at 1111 ps setup 188.2 ps pass
   handoff_slow_clock: func FF at 1111 ps hold 6.5 ps pass
   handoff_check: PASS

Every delivered SDC matched sign-off within 0.05 ps in setup and hold. The
netlist and the DEF hold 0 SLVT instances, and the GDS none of the kit's SLVT
cells.

Release run
-----------

``SIGNOFF_ARGS=--record make signoff`` ran in a clean clone of commit c50d8f9,
with the locked limits beside it. The layout reached GDS with the same final DEF
(sha256 7711fbe0...) as the layouts of commits d2fc51a and 7ce5e6d. Excerpt of
the sign-off step (3,863 s)::

   PASS  slack        36 of 36 items passed, 480 s
   PASS  coverage     3 of 3 items passed, 625 s
           note: lines: 99.6% by the design's own bench alone, which is what binds at a release
   PASS  bench        16 of 16 items passed, 925 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  rtl          7 of 7 items passed, 2088 s
           note: not a full proof: 2 of 40217 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 2760 s
   PASS  ir           2 of 2 items passed, 2862 s
   PASS  mutants      2 of 2 items passed, 3171 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... die_area_um2=29080 cell_area_um2=10068 power_mw=63.686 setup_slack_ns=0.077229 hold_slack_ns=0.006498 ...
   SIGNOFF PASS fce_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks that followed::

   scan-sim: PASS build/layout/final.v, 16 chains, 13070 flops, 945 shift cycles, 2066 bits compared, 0 mismatches
   xprop-sim: PASS build/layout/final.v with clk at 1.0 ns, 382 core and 47 register samples, 0 errors
   gate-sim: PASS build/layout/final.v, clk 1.0 ns, bench PASS, stop latency 5 cycles, limit 6
   hold_report: 2345 hold cells (565 added, 1780 resized), 211.66 um2; ... 59028 placed instances without taps, macros and spares
   spare_check: spares 150.5 um2 of 10068.3 um2 of standard cells, 1.49%, limits 1.0% to 2.0%
   signoff: 16 passed, 0 failed

The recorded figures equal the rows of ``fce_wide`` that ``runs/signoff.csv``
already held from the first full pass, so the recording changed no file, and
c50d8f9 is the commit that records them. ``make equiv-2.2`` ran in the same clone
at that commit and proved the base configuration equal to release 2.2's patched
RTL and to today's RTL (both EQUIVALENT, 51 s). The base configuration passed
``signoff run signoff/fce.toml --only lock,design,bench`` in the working
checkout with the bench of commit c50d8f9 (15 of 15 bench items).

``signoff run signoff/fce_wide.toml --release`` then ran at commit c50d8f9 on the
same build, with a folder of its own (3,595 s)::

   PASS  mutants      2 of 2 items passed, 2784 s
           note: survivor 17 (all): rtl/fce_counter_ram.sv:11: ... inverted at pin wclk of u_top.g_lane[2].u_counters.u_ram.u_macro
           note: survivor 103 (control): rtl/fce_lane.sv:76: 'reset || enable_q' stuck at 1, in the logic of u_top.g_lane[2].u_lane.u_gate.enable
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fce_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the release the mutant bars bind on the main bench alone, which caught 29 of
30 and 19 of 20. The two survivors are 17 and 103, both argued equivalent above.

What was not checked: the deck's windows beyond the four draws (65 at sign-off,
138 distinct in the review draws), the chip's own bump map, and the memories'
power and timing beyond their typical-only views.

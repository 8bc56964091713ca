Hold cells taken back at their causes
=====================================

Release 1.0 held 57,044 placed instances against the plan's estimate of about
52,000, and about one in ten served hold. ``make hold-report`` on the 1.0 layout,
rebuilt from commit 8529121, gave the baseline:

.. code-block:: text

   input port registers   total                             4000     862             316.84
   macro inputs           total                              995       0              59.41
   other                  register clock side                213       0      71      15.02
   other                  register to register                20       0      20       1.17
   other                  scan shift                         547       1     526      32.13
   all hold cells                                           5775     863             424.57
   placed, without fill     59962
   without taps, macros     57044

That is 4,912 hold cells added and 863 port and repair buffers made into delay
cells. Counting the port buffer, an input bit took about 2.4 cells.

Causes
------

The paths were read on the tree before any hold repair (placement parasitics):

- Input bits, about 2,300 ends at a median of -28.5 ps at FF. On
  ``rd_tag[0]`` into lane 0's S0 register the launch counts from the reference
  register at 130.3 ps (early), the S0 register is clocked at 158.2 ps (late),
  and uncertainty (8 ps) and hold time (8.1 ps) come on top, against 10.4 ps from
  port to D. The S0 registers sat in each lane's gated branch, the latest in the
  block at about 9 ps after the mean arrival at FF: the tree builder had put a
  buffer behind each lane gate, three levels above the registers.
- Memory inputs, 509 ends under 10 ps at FF, 156 of them negative (worst
  -16.1 ps). The memories' views ask for 50 ps of hold at every corner, and each
  memory clock pin sat at the mean arrival on a leaf buffer of its own.
- ``reg_clk``'s mean arrival was 99 ps against 236 ps for ``clk`` at SS, and
  shift times the two in phase (51 ends, worst -54 ps at FF).
- Scan shift: 153 SI ends under 10 ps at FF, 4 negative. Most of the 547 cells
  came from padding, not from misses (below).
- Padding: with any margin, the router's hold repair also pads ends that already
  meet it. At the route stage a margin of 0 took 1,312 cells for 3 failing ends,
  and the 1.0 flow ran margins of 10 ps at the tree, at routing and in the ECO.

The flow's routed hold at FF was compared with sign-off's on the routed 1.0
layout, endpoint by endpoint, with ``scripts/hold_correlation.tcl`` (the same
database, the flow's extraction against sign-off's parasitics, every end under
40 ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Ends
     - Sign-off minus flow, min
     - 1%
     - 5%
     - median
     - 95%
     - 99%
     - max
   * - func, FF
     - 13,430
     - -4.95
     - -2.34
     - -1.77
     - -0.84
     - -0.17
     - +0.52
     - +6.24
   * - shift, FF
     - 13,470
     - -4.95
     - -2.34
     - -1.77
     - -0.84
     - -0.17
     - +0.52
     - +6.24

On the 1.0 layout sign-off read hold at most 4.95 ps lower than the flow, and
the ECO's floor was first set to 5 ps and its margin to 6 ps, 1 ps kept for the
nets that it reroutes. The same comparison on the routed layout of the attempt
with every fix below (sign-off's ``timing`` group run on it alone) read up to
6.37 ps lower, on an ``exp_data`` bit at +37.8 ps. The worst on the 579 ends under
10 ps was -4.16 ps:

.. list-table::
   :header-rows: 1

   * - Ends, func, FF
     - Count
     - Sign-off minus flow, worst
   * - under 10 ps
     - 579
     - -4.16
   * - 10 to 20 ps
     - 2,318
     - -5.82
   * - 20 to 40 ps
     - 9,609
     - -6.37

The floor is now 7 ps and the margin 8 ps, and the port delay cells are sized for
8 ps. A round of the ECO repeats, three at most, where rerouting leaves an end
under the floor.

Attempts
--------

Each attempt started from the 1.0 placement, which this job did not change, and
was judged at the clock tree stage with the hold report. The figures are the
flow's (placement or extracted parasitics), not sign-off's.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Kept
   * - Latencies on the port registers' and memories' clock pins (-12 and -25 ps),
       built by the tree builder as skew
     - The whole tree came 35 ps later (270 to 302 ps at SS), the memories did not
       move
     - no
   * - Lane 0's gate and the memory clock pins on the net above their buffer
     - Lane 0's registers 28 ps earlier at FF, and 82 SI hops from them failed
       hold. The memory pins loaded their new nets, which came up to 40 ps later
       at SS
     - no
   * - Memory leaf buffers one level up; ``reg_clk`` chain at its root
     - Memory pins 9 to 20 ps before the mean at FF, 56 memory ends under 10 ps
       and none negative; ``reg_clk`` within 2 ps of ``clk`` at SS
     - yes
   * - Port buffers made delay cells in place, margin 4 ps at the tree
     - 412 slew violations from delay cells driving long wires, and 1,514 hold
       cells for 528 ends still short
     - moved next to the register
   * - Margins of 0 before routing, hold repair on missed ends only
     - 169 cells at routing, 1,253 in the ECO: 1,435 added, 53,624 placed
     - yes
   * - Each lane gate on a buffer of its own from the net above
     - The net above took the long wires, the mean came 5 ps later, and the S0
       registers gained nothing
     - no
   * - Each lane gate (ICGx8DC) drives its branch's second level
     - S0 hold at FF, median -28.1 to -20.9 ps; SI ends under 10 ps rose from 153
       to 382. 1,506 added, 53,622 placed
     - yes
   * - Port buffers sized for the ECO's margin, chains ordered by leaf, ECO rounds
       (floor 5 ps, margin 6 ps)
     - 168 added, 52,337 placed, routed hold at FF +6.0 ps after two ECO rounds;
       sign-off's hold at FF +3.80 ps
     - yes
   * - The same with the ECO's floor at 7 ps and margin at 8 ps
     - 289 added, 52,458 placed, routed hold at FF +7.0 ps after one ECO round,
       8,975 um2 of cells, 49.18 mW on the workload (sign-off's ``power``)
     - yes

The chain order by leaf took the hops between leaves from 4,582 to 773. The
restitched chains shift on the final netlist (``make scan-sim`` with the chain
list that the clock tree stage writes, 16 chains, 0 mismatches).

Hold cells at the ECO stage, by group:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0
     - Last attempt
   * - Input port registers (resized)
     - 4,000 (862)
     - 2,097 (1,992)
   * - Macro inputs
     - 995
     - 96
   * - Register clock side (resized)
     - 213
     - 34 (17)
   * - Register to register
     - 20
     - 28
   * - Scan shift (resized)
     - 547 (1)
     - 48 (5)
   * - Added
     - 4,912
     - 289
   * - Placed instances, without taps and macros
     - 57,044
     - 52,458

An input bit now takes its port buffer as its delay cell, about 1.05 cells a bit.

The project's hold check, ``make hold-check``, fails above 2,000 added hold cells
or 53,500 placed instances. On the 1.0 layout it failed:

.. code-block:: text

   hold_report: 5775 hold cells (4912 added, 863 resized), 424.57 um2; input port registers 4000, macro inputs 995, other 780; 57044 placed instances without taps and macros
   hold_report: FAIL 4912 hold cells added, more than 2000
   hold_report: FAIL 57044 placed instances, more than 53500

Laager-FCE plan
===============

Laager-FCE is the fail-compare engine of an HBM3 memory tester. One instance
serves four pseudo-channels. It compares every read burst against its expected
word, classifies each mismatch by what the DRAM's on-die ECC would have done with
it, counts fails per stack ID and bank, logs each failing burst and raises a stop
request to the pattern sequencer. The chip carries eight instances, which cover a
32-pseudo-channel stack. This plan covers one instance, hardened as one flat block
on ASAP7 with RVT and LVT cells only. Release 2.0 runs the core clock at 1.0 GHz
for HBM3E. Releases 1.0 to 1.2 ran it at 900 MHz.

What is seen at the ports and registers is specified in the interface
specification. This document gives the structure, clocking, floorplan and the
budgets behind them.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top module
     - ``fce_top``
   * - Sizing parameter
     - ``LANES``, 4
   * - Core clock
     - ``clk``, 1.0 ns (1.0 GHz), 1.111 ns (900 MHz) in releases 1.0 to 1.2
   * - Register clock
     - ``reg_clk``, 8.0 ns (125 MHz), asynchronous to ``clk``
   * - Modes
     - ``func``, and ``shift`` with both clocks at 10.0 ns in phase
   * - Resets
     - ``rst_n`` (core) and ``reg_rst_n`` (register port), active low, synchronous
   * - Corners
     - SS (0.63 V, 100 C), TT, FF

Throughput
----------

Each lane accepts one 288-bit burst in every core cycle, of which 256 bits are
data. Four lanes compare 4 x 256 bits x 1.0 GHz = 1,024 Gb/s, exactly what four
HBM3E pseudo-channels of 32 bits deliver at 8.0 Gb/s per pin, so no cycle of
traffic may be lost. At 900 MHz they compared 921.6 Gb/s against the 819.2 Gb/s
of four HBM3 pseudo-channels at 6.4 Gb/s. Three lanes would fall short at either
clock, so ``LANES`` is 4.

Lane pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Registered result
   * - S0
     - Input registers at the pins
     - Received word, expected word, tag, valid
   * - S1
     - Compare and link parity
     - Error vector (288 bits), tag, valid
   * - S2
     - Syndromes, weights, first failing bit
     - Two 8-bit syndromes, weight zero/one/many per codeword, first failing bit
   * - S3
     - Classify
     - Class per codeword, link fail, lane fail
   * - S4
     - Events
     - ``fail_*`` port registers, counter read request, log write, stop request
   * - S5
     - Stop
     - ``fail_stop``

``fail_stop`` rises five edges after the burst is captured in S0, one inside the
bound of six. The interface specification fixes that edge, and the count and the
rules for a clear or a limit write at a request's edge are written for it, so the
spare cycle can only be taken by a change of the specification and the
testbench, not as a layout remedy.

Each syndrome bit is a 136-input AND-XOR tree: the error vector ANDed with one row
of the lane's matrix copy, reduced by eight levels of XOR. A lane holds 16 trees.
The classifier looks each syndrome up in the lane's 256-bit column map, in which
bit v is set when some column of H equals v.

Matrix copies and column maps
-----------------------------

The register map holds one matrix image of 34 words. Each lane keeps its own copy
next to its syndrome trees, written by a broadcast bus from the register block
(write strobe, word number and 32 data bits). This replaces 1,088 configuration
nets across the width of the block with about 40, at the cost of 3 x 1,088
flip-flops for the three extra copies.

Every accepted matrix write clears the maps and restarts a sequencer in each lane
that walks the 136 columns, one a cycle, and sets the map bit of each. The write
is acknowledged when every map is built.

Bank counters
-------------

Each lane has one ``fakeregfile_64x64`` (1R1W, 64 words of 64 bits) behind
``fce_counter_ram``. A word holds the four 16-bit counters of one stack ID and
bank. The update is a read-modify-write that never stalls:

.. list-table::
   :header-rows: 1

   * - Edge
     - Update of a burst captured at edge 0
   * - 4
     - S4 holds the entry and the increments, and drives the read address.
   * - 5
     - The memory captures the read address. Read data follow about 220 ps later.
   * - 6
     - The new word, from the read data or a forwarded value through a 16-bit
       saturating add of 0, 1 or 2, is captured in the write register.
   * - 7
     - The memory captures the write.

When the read of edge 5 returns, two writes of the same entry can still be in
flight: the one in the write register and the one that the memory captures at the
same edge as the read. Both are compared with the read address, and the newer
match wins. This path, from the memory's read data through the forwarding mux and
the saturating add to the write register, is the tightest loop of the design.

A register read of a counter takes the read port in a cycle that no update uses,
and its result passes through the same forwarding. After 64 cycles without such a
cycle the read is answered with the retry flag.

Fail log
--------

Each lane has one ``fakeram_256x64`` (single port, 256 words of 64 bits) behind
``fce_log_ram``, used as a first-in, first-out buffer. A write from the pipeline
always wins the port. A record read takes a cycle that no write uses, and since a
full log stops writing, it waits at most 256 cycles. Records are removed by a
``LOG_POP`` write that names the oldest slot, so reads have no side effect and both
accesses can be repeated after a lost acknowledge.

Memory models
-------------

Both macros are simulated with the project's own behavioural models, which have
the LEF's pin names and a plain overwrite. The kit's model of the register file
has single-port pins, and both kit models OR a write into the old word. In the
register file model, a read of the entry written on the same edge returns X, so
the testbench exercises the forwarding. The macros have typical timing views only,
so every figure that rests on them is an estimate.

Clocks
------

``clk`` runs the lanes, the counters, the logs and the register block.
``reg_clk`` runs only the register side of the handshake: the input registers of
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` and ``reg_rst_n``, and the
``reg_ack`` and ``reg_rdata`` output registers.

Each lane's S0 to S3 registers are clocked through one ``fce_clock_gate`` (an ICG
cell with its test enable on ``scan_en``) inside the lane's slice. The gate is open
while the lane is enabled, while a burst is in its pipeline, and during reset. The
``fail_*`` port registers at the east edge stay on the ungated clock, qualified by
their valid bits, so that no gated net crosses the width of the block.
Configuration registers are clocked through a gate for each written word. For
registers that reset, the core reset also opens the gate. The matrix copies are
not reset and their gates open only on a write. The counter and log units stay on
the free clock so that a disabled lane can be drained.

The core clock's insertion delay must stay at or under 350 ps and its skew under
80 ps, with the macros' clock pins counted. The tree is built from the clock pin at
the middle of the south edge.

Three changes follow the tree builder, each for a hold cause:

- Each lane gate (an ICGx8DC after the change) drives the second level of its
  gated branch itself, and the buffer that the builder put behind it is removed.
  Without this the lane's registers, the S0 port registers among them, are the
  latest in the block, about 10 ps after the mean arrival at FF, and every input
  bit pays that in hold.
- Each memory clock pin has a leaf buffer of its own, which is moved one level up
  the tree, so that the memories are clocked about 20 ps (SS) or 13 ps (FF) before
  the mean register arrival. The memories' typical-only views ask for 50 ps of hold
  on every data, address and enable pin at every corner, and the earlier clock
  gives most of it. The memories' read paths gain the same time, and their input
  paths lose it from a large setup margin.
- ``reg_clk``'s tree, about 100 ps at SS against about 240 ps for ``clk``, gets a
  chain of BUFx4 at its root until the two mean arrivals at SS are within half a
  buffer's delay. Shift mode times the two clocks in phase, and the crossings
  between them then need no hold cells. In ``func`` the two clocks are
  asynchronous and the chain changes only the insertion of ``reg_clk``, which
  stays under the 350 ps limit.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``reg_req`` input register (``reg_clk``)
     - core access sequencer (``clk``)
     - two-flop ``fce_sync``
   * - core acknowledge (``clk``)
     - ``reg_ack`` register (``reg_clk``)
     - two-flop ``fce_sync``
   * - ``reg_rst_n`` input register (``reg_clk``)
     - core side of the handshake (``clk``)
     - two-flop ``fce_sync``
   * - ``reg_we``, ``reg_addr``, ``reg_wdata`` input registers (``reg_clk``)
     - core access registers (``clk``)
     - qualified: held by the handshake, latched when the synchronized request starts
       an access
   * - core read data (``clk``)
     - ``reg_rdata`` register (``reg_clk``)
     - qualified: held while the core acknowledge is high, latched when the
       synchronized acknowledge rises

All configuration state lives in the core domain.

The constraints take the hold check off the first stage of each synchronizer and
bound each crossing's delay by one core period, counted without clock latency:
1.0 ns from release 2.0 on, 1.111 ns before. The bound still holds what it stands
for at 1.0 ns:

- A request field (direction, address, write data) leaves its ``reg_clk``
  register no later than the request does and is then held. The core latches it
  two core cycles after the request's synchronizer output rises, at least three
  core edges after the field left its register, so a field that arrives within
  one period is settled two periods before it is latched.
- Core read data is held while the core's acknowledge is high, and ``reg_rdata``
  loads it two ``reg_clk`` cycles (16 ns) after the synchronized acknowledge
  rises.
- A synchronizer's first stage gets its input within one core period of the
  launching edge. The second stage of a ``clk`` synchronizer keeps one period less
  the first stage's clock-to-output and the second's setup to resolve a
  metastable state, about 0.85 ns at SS against about 0.96 ns at 900 MHz. That
  time is set by the capture period, not by the bound. The kit gives no
  metastability data, so no MTBF is computed. The hold exception is meant for
  the crossing alone, so ``make sync-check`` walks every path into such a stage
  back to its launching registers and their clocks, and fails unless each comes
  from the other clock.

Resets
------

``rst_n`` is captured in a register at its pin and passes through one more
register for each lane and unit, so that its fan-out can be buffered. A core reset
alone clears the lanes, the configuration and the logs, keeps the matrix copies,
aborts an access that has not been acknowledged, and leaves the handshake state
alone, so an acknowledge that was given survives. Each lane then clears its 64
counter entries, one a cycle, before it accepts bursts or the register port is
served.

``reg_rst_n`` is captured in a register at its pin. It resets the register side at
once and the core side of the handshake through a synchronizer. A register-port
reset alone aborts an access that the core has not acknowledged, except that an
accepted matrix write or ``CLEAR`` finishes its walk. After the reset the register
side forwards no request until the core's acknowledge has fallen, and the core
starts no access until it has seen the request low. Bursts are compared
throughout.

The interface specification gives the outcome of each reset, alone and together,
as seen at the ports.

Scan
----

The design has full scan with synchronous resets and no asynchronous
flip-flops. Sixteen chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, are stitched
by location after global placement and balanced within 10%. Once the clock tree
is built, each chain is ordered anew so that the flip-flops on one leaf of the
tree follow each other, leaves in the order in which the placed chain first met
them. A hop within a leaf has no skew to pay for, and the hops between leaves fell
from 4,582 to 773. The members of each chain, its last flip-flop and the
``reg_clk`` tail behind the lockup latch stay as they were. In ``shift`` both clock
ports carry the 100 MHz shift clock in phase. The ``func`` constraints hold
``scan_en`` at 0. In ``shift`` it is an input timed on the shift clock with the scan
ports' 4.0 ns budget, so that gated registers stay timed and shift paths get hold
repair. The ``reg_clk`` flip-flops form the tail of one chain behind a lockup latch.
ASAP7's scan flip-flop has only an inverted output, so chains invert.

Timing budget
-------------

The budget is at SS with the design's 5% OCV. The 1.111 ns column is that of
releases 1.0 to 1.2.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.111 ns, ps
     - 1.0 ns, ps
   * - Period
     - 1,111
     - 1,000
   * - Setup uncertainty
     - 35
     - 35
   * - Scan flip-flop clock-to-output and setup at SS
     - 125 to 150
     - 125 to 150
   * - Skew allowance
     - 80
     - 80
   * - 5% OCV on data and on the unshared clock path
     - about 70
     - about 65
   * - Left for logic and wire
     - about 785
     - about 680
   * - Syndrome stage in RVT: loaded launch flop, AND, 8 XOR levels, wire
     - about 630
     - about 630
   * - Classify: 256-to-1 map lookup and class logic
     - about 420
     - about 420
   * - Counter loop: memory 218 (240 with its 10% typical-view derate), forwarding
       mux, 16-bit saturating add
     - about 550
     - about 550

The syndrome stage has the least room. LVT cells on its trees are the first
remedy. The spare cycle of the stop path is no remedy for it (see Lane pipeline).

Port budgets are the neighbours' path delays in picoseconds and do not shrink
with the period. The room that they leave inside the block, for the delay cell,
wire and setup of an input or the clock-to-output and buffer of an output, is the
period less the budget and the setup uncertainty, less 5% of the clock insertion
and the skew at the port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Room at 1.111 ns
     - Room at 1.0 ns, tree of release 1.2
     - Room at 1.0 ns, at the insertion and skew limits
   * - ``rd_*`` inputs
     - 445
     - about 570
     - 459
     - 423
   * - ``exp_data`` inputs
     - 555
     - about 460
     - 349
     - 313
   * - ``fail_*`` outputs
     - 555
     - about 460
     - 349
     - 313

The tree of release 1.2 had 251 ps of insertion at SS and 49 ps of skew. Each
input's delay cell is sized at FF for hold, so it costs less at SS than the room
leaves.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Synthesized cells, estimate
     - 45,000 at four lanes, about 11,000 of them flip-flops
   * - Placed instances, without taps, endcaps and macros
     - 53,050 in release 2.0 (see below)
   * - Standard-cell area, estimate
     - 8,000 um2
   * - Macro area
     - 3,745 um2 (4 x 234 + 4 x 702)
   * - Core at 52%
     - about 22,600 um2, about 213 x 106 um

The first plan expected 52,000 to 56,000 placed instances. Release 1.0 held
57,044, since hold repair took 4,912 cells. Release 1.1 took them back at their
causes and held 52,458. Release 2.0 adds the stop limit's registers and logic and
is laid out at 1.0 ns, and holds 53,050:

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.0
     - 1.1
     - 2.0
   * - Synthesized logic, clock gates included
     - 34,055
     - 34,053
     - 34,574
   * - Scan flip-flops and the lockup latch
     - 11,781
     - 11,781
     - 11,815
   * - Port buffers
     - 2,299
     - 2,299
     - 2,212
   * - Other repair buffers
     - 3,162
     - 3,199
     - 3,345
   * - Hold cells added
     - 4,912
     - 289
     - 316
   * - Clock tree buffers
     - 519
     - 521
     - 472
   * - Tie cells
     - 316
     - 316
     - 316
   * - Taps and endcaps, not counted above
     - 2,910
     - 2,910
     - 2,910

The outline is a 2:1 rectangle with its long edges north and south, sized at 52%
starting utilization from the synthesized netlist. The lanes are vertical slices
of about a quarter of the width, lane 0 at the west. Each slice has its S0 received
word registers in a band along the south edge, its expected word registers in a
band along the north edge, and compare, syndrome trees, matrix copy and
classifier between them. Each lane's two macros stand in one column, the log
memory above the counter register file, with a channel on the pin side for hold
buffers. The memories draw most of the block's power, so the columns of lanes 0
and 1, and of lanes 2 and 3, stand back to back on the slice boundary that each
pair shares, near a column of VSS bumps. Lanes 0 and 2 place their columns at
the east side of their slices in R0, and lanes 1 and 3 at the west side in MY, so
that the pins, on the memory's west edge in R0, face the lane's own logic. The
register block, the ``reg_clk`` logic and the ``fail_*`` port registers sit along
the east edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - South
     - ``rd_valid``, ``rd_data``, ``rd_tag`` in lane order, lane 0 west; ``clk`` at the middle
   * - North
     - ``exp_data`` in lane order
   * - East
     - ``fail_*``, ``reg_*``, ``reg_clk``
   * - West
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, spread over the whole edge

The first synthesis gave 7,393 um2 of standard cells at four lanes. With the
macros' 3,745 um2, 52% starting utilization asks for a core of 21,419 um2. A die
of 210.384 x 105.030 um (2.003:1, the width rounded to the placement site and the
height to whole rows) with a margin of 1.08 um all round gives a core of 208.224 x
102.870 um. The outline is frozen with the RTL and kept by later releases: the
synthesis of release 2.0 gives 7,452 um2 of cells, 52.27% of that core. The lane
slices are 52.056 um wide. The pairs of columns meet at
x = 53.136 and 157.248 um. An east column's memories are pulled west onto the
placement sites, so the register files of lanes 0 and 2 start at x = 44.766 and
148.878 um and their log memories at 36.396 and 140.508 um. The register files
stand at y = 16.416 um and the log memories at 46.608 um.

Signals route on M1 to M7. Power straps use M8 and M9 over the M1 and M2 rails,
with the block's supply pins on M9. M8 runs parallel to the rails and to the
macros' M4 supply pins, so the M9 pitch is chosen so that every macro has VDD and
VSS crossings.

Hold
----

Each input bit has a minimum input delay of 0 at the mean clock arrival, and its
S0 register is clocked at about that mean, so the bit needs the hold time, the
8 ps uncertainty and the OCV on the clock paths that the reference register and
the S0 register don't share, about 30 ps at FF against 10 ps from port to D. One
of the kit's delay cells (HB1 to HB4) in place of the port buffer gives it. The
flow moves each input port buffer next to its register, since a delay cell drives
no long wire, and steps it up through the delay cells, on the tree just built,
until the bit meets the ECO's hold margin. Most bits take HB4, one cell per bit,
and few need a second.

The memories' views ask for 50 ps of hold at every corner, which the earlier
memory clock gives (see Clocks). Shift paths between the two clocks need none once
the ``reg_clk`` tree matches ``clk``, and the chain order by leaf leaves few hops
that skew can break.

Hold is repaired only where it misses before routing, since the estimates there
are no closer to sign-off than the margin would be. The ECO on the extracted
layout then repairs every end under 8 ps to 9 ps. Sign-off's extraction reads
hold at FF lower than the flow's on some ends, so the floor is set from the two
compared endpoint by endpoint on the same routed layout
(``scripts/hold_correlation.tcl``, every end under 40 ps):

.. list-table::
   :header-rows: 1

   * - Layout
     - Ends
     - Sign-off minus flow, min
     - Median
     - Floor and margin
   * - Release 1.0, 1.111 ns
     - 13,430
     - -4.95 ps
     - -0.84 ps
     - 5 and 10 ps
   * - Release 1.1 flow, 1.111 ns
     - 12,506
     - -6.37 ps
     - -0.8 ps
     - 7 and 8 ps
   * - First routed layout at 1.0 ns
     - 12,507
     - -7.87 ps
     - -0.76 ps
     - 8 and 9 ps

The largest differences are on input bits whose port wire crosses the S0 band,
where the 9% of extra capacitance that the flow's extraction reads weighs most,
and those ends keep 20 ps or more. On the 346 ends under 10 ps by the flow the
difference is at most 3.0 ps, and on the 2,317 ends from 10 to 20 ps at most
4.1 ps. An end at 8 ps by the flow therefore holds at sign-off. A round
of the ECO repeats where rerouting leaves an end under the floor.

Power and IR drop
-----------------

The grid has M1 and M2 rails along the rows. M8 fills every gap between two rails
with a 0.12 um strap, the nets alternating, so that current can spread sideways
from the bumps. A wider strap would cover a rail and cut it off from M9. M9 is
filled with 0.42 um straps, the nets alternating, eight to every 4.338 um (steps of
0.542 and 0.543 um on the manufacturing grid), the first centred 0.271 um inside
the core, so 96 straps to a lane slice. Straps under 0.5 um wide need only 0.04 um of space, where wider
ones need 0.5 or 1 um, so narrow straps give each net about 39% of the layer. The
kit gives M8 and M9 the sheet resistance of M7, so M9 is no ideal plane and the
current must spread over many straps. The rails reach one VDD and one VSS strap in
every 4.338 um through single-column via stacks, which leave the signal tracks on
M3 to M7 open, and all other straps join the grid through M8. Over the macros, M8
straps lie between the macros' M4 supply pins, and the stacks from M4 to M9 have
four cut columns, the most that keeps their M7 pads within the deck's 0.64 um.
A register file is crossed by seven or eight straps of each net, a log memory by
fifteen.

The macros' M8 ends at their halo, so a memory takes its current through the M9
straps over it. The memories draw about 60% of the block's power, and a register
file alone about 7 mA on each rail, which makes the register files the worst
places for drop. The columns of each pair of lanes therefore stand near a column
of VSS bumps, between two columns of VDD bumps. With the bump map assumed in the
integration notes, the seams at x = 53.136 and 157.248 um lie 3.1 and 7.2 um east
of the VSS bump columns, and 21.9 and 17.8 um from the nearest VDD column. The
block's width is no multiple of the 50 um bump pitch, so each instance on the chip
sees the bumps at another offset, and the drop must be checked again on the
chip's own bump map.

The static drop must stay at or under 3% of the supply on each rail at the typical
corner, with 5 mW for each counter register file and 3 mW for each log memory.
The power run counts each memory's own Liberty power, about 4.97 mW for the
register file and 2.6 mW for the log memory on the workload, and the
specification's limits add the rest of the 5 and 3 mW. The analysis feeds each
rail at the sites of the chip's bumps over the block, taken on a 50 um pitch for
each rail, and not along the whole of every strap, which would show almost no
drop. The macro powers are estimates.

Technology set-up
-----------------

A script generates the technology set-up in ``build/tech`` from the installed kit
at build time. It gives every tool the technology LEF, the RVT and LVT cell LEF,
GDS and Liberty views at SS, TT and FF, and the macros' views, and leaves out the
SLVT and SRAM-threshold cells. The final netlist must hold no SLVT instance, which
a project script counts.

Speed grade 1.0 GHz, release 2.0
--------------------------------

The tester's next device is HBM3E at 8.0 Gb/s per pin, and four lanes compare its
1,024 Gb/s only at a 1.0 ns core clock (see Throughput). Release 2.0 is the block
laid out anew at ``clk`` = 1.0 ns as a drop-in for the slot of release 1.2: die,
pins, pin order, pin layers and the M9 supply pins that the bumps feed are release
1.2's. make stops before the GDS when the final DEF's DIEAREA line and PINS section
differ from the digest recorded from the 1.2 build. The register clock, scan
shift, the uncertainties, the port budgets in picoseconds, the IR limit, the
layers and the stop-latency bound do not change.

The stop limit of release 1.2 is part of the RTL (see Stop limit). The lane
pipeline keeps its six stages, since the data path cannot stall and the stop path
keeps its edge (see Lane pipeline). The ECO of release 1.2 left the path from
``STOP_LIMIT`` to ``fail_stop`` at +89 ps at 1.111 ns, about -22 ps at 1.0 ns,
because its cells came from synthesis and only the ECO's repair sized them.
Synthesized and placed with the rest of the RTL, the path has +129 ps after
placement at 1.0 ns, so it needs no RTL change.

Hold does not move with the period, but the tree is built anew, so the input
delay cells are chosen again on the new tree (see Hold), and the ECO's floor and
margin were measured again on the first routed layout at 1.0 ns. Dynamic power
scales with the clock: release 1.2's 49.25 mW on the workload at TT, about 1 mW
of it leakage, gives about 54.6 mW at 1.0 GHz against a target of 56.0 mW, and
the static drop about 2.35% on the worse rail against the 3% limit. Both are taken
from sign-off's runs on the routed layout, not from this scaling.

The ratio of the clocks moves from 7.2 to 8.0 core cycles per register cycle. The
handshake, the counter read's bound of 64 core cycles and the log read's bound of
256 core cycles are counted in core cycles, so the bounds shrink in nanoseconds
(64 ns and 256 ns, 8 and 32 register cycles) and no register access takes more
register cycles than at 900 MHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0 target
   * - Period, ``func``
     - 1.111 ns
     - 1.0 ns
   * - Compared data on the workload
     - 921.6 Gb/s
     - at least 1,024.0 Gb/s
   * - Placed instances without taps and macros
     - 52,812
     - at most 53,500
   * - Hold cells added
     - 293
     - at most 2,000
   * - Standard-cell area
     - 9,019 um2
     - at most 9,250 um2
   * - Power on the workload at TT
     - 49.25 mW
     - at most 56.0 mW
   * - Core clock insertion at SS, latest sink
     - 251.2 ps
     - at most 350 ps
   * - Skew over registers and memory pins
     - 48.7 ps
     - at most 80 ps
   * - DIEAREA and PINS against release 1.2
     -
     - equal

Both instance targets stand. On release 1.2's other cells the placed count leaves
room for fewer than 1,000 hold cells, so it binds before the hold cell target.

Spare cells, release 2.1
------------------------

Release 2.1 is release 2.0 laid out again with spare cells, so that a fix found
after tape-out can be made in the metal and via masks alone. RTL, constraints,
outline, pins and limits are release 2.0's, and the function does not change.

Groups
~~~~~~

A group holds thirteen cells, enough for a one-bit register field with its write
decode and read-back, or for a masked or inverted flag:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Inputs
   * - ``sdff``
     - ``SDFHx1_ASAP7_75t_R``, the design's own scan flip-flop
     - D on the group's low tie, CLK, SE and SI as below
   * - ``nand2x1``, ``nand2x2``
     - ``NAND2x1``, ``NAND2x2``
     - high tie
   * - ``nor2x1``, ``nor2x2``
     - ``NOR2x1``, ``NOR2x2``
     - low tie
   * - ``invx2``, ``invx4``
     - ``INVx2``, ``INVx4``
     - low tie
   * - ``xor2x2``
     - ``XOR2x2``
     - low tie
   * - ``aoi22x1``, ``oai22x1``
     - ``AOI22x1``, ``OAI22x1``
     - high tie
   * - ``bufx4``
     - ``BUFx4``
     - low tie
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1``
     - none

All are RVT, and none is of the ``xp`` drives that the flow bars, so a used spare
is timed and sized like the logic around it. Each gate type comes in a weak and a
strong drive, so that a spare can also take a long net. The two tie cells of a
group drive only its own spare inputs (10 on the low tie, 12 on the high tie) and
give a change both constants where it needs them. Outputs are unloaded, apart from
the flip-flop's QN, which is on the scan chain. A spare is named
``spare_g<NN>_<class>_<kind>``, for example ``spare_g07_lane1_received_nand2x2``,
where the class is that of the registers around the group.

Placement
~~~~~~~~~

The groups are placed right after global placement, from the placed registers,
by ``flow/spares.tcl``. Registers fall into classes by their instance names: per
lane the received band (S0 received word, tag and valid), the expected band, the
matrix copy, the compare stage (S1), the later stages, the counter unit and the
log unit, and then the stop unit with the ``fail_*`` port registers, the register
block and the register port. First, one group is seeded at the middle of each
lane's received band, expected band, counter unit and log unit, and of the stop
unit and the register block, and two beside each other at the register port, so
that each has a group of its own and the register port two flip-flops on
``reg_clk`` for a synchronizer. The rest of the row area is
then covered greedily on a 2 um grid: each next centre reaches the most row area
that is still uncovered within 18 um (Manhattan), and among equals the one with
the most placed logic around it. A centre keeps 2 um clear of the memories' hold
buffer channels and has row area on all four sides. A covering centre whose area
the others reach as well is dropped. The cover is of the rows, not of the cells
placed so far, so a clock or hold buffer placed later anywhere in the rows lies in
reach too. A group takes two adjacent rows at its centre, six cells in one and
seven in the other, on the nearest free sites.

The reach of 18 um leaves 2 um of the 20 um target for the spread of a group's
cells about its nominal centre. The check measures from the mean of the cells'
centres.

Clock and scan
~~~~~~~~~~~~~~

A spare flip-flop takes the clock of the registers around it: the lane's gated
clock where its class is one of the lane's pipeline bands (received, expected,
compare, later stages), ``reg_clk`` in the register port, and ``clk`` among the
matrix copies, in the counter and log units, the stop unit and the register
block. Every lane gate is closed while the matrix copies are written and the
maps walked, so a spare among them takes ``clk``, as the words' own gates do. The
lane's gate is open while the lane is enabled, holds a burst or is in reset, so a
pipeline fix on a band's spare runs with the band. A change that needs a bit
written while its lane is disabled moves that spare's CLK to the nearest ``clk``
net in the same metal change, or uses a group on ``clk``.

The tree builder balances the spare as any other sink, and the clock report
counts it. The spare's SE is on ``scan_en``, and it joins the chain of its strip
when the chains are stitched, never as a chain's last flip-flop, where a used
spare would also drive ``scan_out``. A ``reg_clk`` spare is found from ``reg_clk``
and joins the tail of chain 15 behind the lockup latch. Its D is tied low, so in
shift it passes the chain through and in ``func`` it holds 0. A used spare
flip-flop captures functional data in scan, which the chip's test program takes
from the change's chain list.

Holding the spares
~~~~~~~~~~~~~~~~~~

Every spare is placed FIXED, so no legalization moves it. The gates and tie cells
are marked do-not-touch when they are placed, so no repair resizes, buffers or
removes them. The flip-flops are marked after the chains are stitched, set free
for the clock tree and for ordering the chains by leaf, because the tree builder
stops on a sink that may not be touched and the chain order moves their SI, and
marked again right after. Fill goes round them. Placement writes a record of every
spare (group, class, centre, planned clock, master, place and orientation) beside
the placed database, and ``make spare-check`` compares a layout with it.

Checks
~~~~~~

``scripts/spare_check.tcl`` reads a DEF and the record and fails on any of: a
group missing or incomplete, a spare of the wrong cell, a spare added, removed,
moved, turned or resized since it was placed, a gate input that is not on its
own group's tie cell, a tie cell that drives anything outside its group, a loaded
gate output, a spare flip-flop whose clock does not come from the planned gate or
port, whose SE is not on ``scan_en``, whose SI is not on a chain, or whose QN
reaches anything but scan inputs, a spare more than 2.5 um from its group's
centre, a standard cell farther than 20 um from every group's centre, and a spare
area outside 1% to 2% of the standard-cell area. Given a change file, it leaves
the pins that the change names to the change. It runs in CI on the placed layout
and in ``make signoff`` on the final one.

Capacity
~~~~~~~~

Two to four groups lie within 20 um of any point, so a metal-only change can
build a few flip-flops and about 30 gates in one place: a register bit with its
write and read-back, a masked or inverted flag, a changed term of a decode. The
following fixes are beyond the groups within reach of their unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Fix beyond reach
   * - Lane compare band
     - A further term in each of 16 link parity groups (16 XOR2 a lane)
   * - Counter unit
     - A second forwarding register (64 flip-flops and a 6-bit compare)
   * - Fail log
     - The record read retimed by one cycle (64 flip-flops a lane)
   * - Register block
     - A register at a new address, with its decode, write, reset and read-back
       (14 to 16 gates)
   * - Stop unit
     - A change the size of release 1.2's stop limit (34 registers, about 320
       gates), which takes 34 to 45 groups

Such a change is a base-layer change and is made as a functional ECO.

Base layers
~~~~~~~~~~~

On ASAP7 every cell's pins and inner wiring are on M1, so the base layers are
every layer up to and including M1. Signals are routed on M2 to M7, so a metal
change edits M2 and above and the vias from V1 up, and never the cells. A change
that misses hold at FF cannot add a hold cell: it takes the group's BUFx4 or its
inverter pair into the path, or a longer route. The kit's cell views carry no
antenna data and the kit has no diode cell, so a reconnected gate's antenna ratio
is not judged by the router or by sign-off.

Metal-only change
~~~~~~~~~~~~~~~~~

A change is a text file with one line ``connect INSTANCE/PIN NET`` for each pin
that it moves, and ``#`` starts a comment. The pin leaves its tie or net and joins
NET, which is created when the layout has no net of that name, so an unused input
returns to its group's tie net by naming that net. ``flow/metal_eco.tcl`` applies
the lines to the routed database, clears do-not-touch on the instances that they
name and sets it again afterwards, destroys the wires of every net that lost or
gained a pin, and routes those nets again, incrementally in the global router and
then in detail. Every cell, its place and the fill are held. The stage checks
antennas, writes the database, DEF, netlist and the SPEF of both corners, and
reports the paths through the changed nets at SS and FF in both modes. Make writes
the GDS with the release's merge. The stage also compares the wiring of every
other net with the start DEF, because the router may move a neighbour to make
way.

A change is made as the ECO rules ask: its RTL patch is applied to a copy of the
RTL and resynthesized, its sign-off configuration has a frozen table against the
released DEF that keeps base layers, pins and outline, and equivalence is proved
against the patched RTL's synthesis. A register that the change puts into a spare
flip-flop has its RTL name only in the resynthesized netlist, so the equivalence
job is given a list that pairs the two names. ``make spare-check`` with the
change file holds every spare pin that the change does not name to the scheme.

The first trial of the stage, bit 8 of ``STOP_MASK`` as a mask of lane 2's
``fail_link``, read back in bit 8, is kept in ``eco/spare_trial`` with its RTL
patch, change file and sign-off configuration ``signoff/fce_trial.toml``. ``make
metal-trial`` runs it on a copy of the 2.1 layout in ``build/trial``. It is not
released and is not part of ``make signoff`` or CI.

Budget
~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1 target
     - 2.1 as released
   * - Groups
     - 0
     - row area within 20 um of a centre
     - 73 (20 seeded, 53 by cover), every cell within 17.75 um
   * - Spare cells
     - 0
     -
     - 949
   * - Spare area
     - 0
     - 1% to 2% of the cell area
     - 118.1 um2, 1.29%
   * - Standard-cell area, spares included
     - 9,038.8 um2
     - at most 9,250 um2
     - 9,184.5 um2
   * - Setup at SS, ``func``
     - +101.5 ps
     - at least +80 ps
     - +99.6 ps
   * - Power on the workload at TT
     - 54.13 mW
     - at most 56.0 mW
     - 54.40 mW

The released figures are those of the run record *Release 2.1, spare cells*.

More groups than the first estimate of about 50 are needed on this outline,
because the core is only 103 um tall against a reach of 18 um, so the cover loses
much of each diamond at the edges and round the memory columns.

Lane stop exclusion, release 2.2
--------------------------------

A stack with one weak pseudo-channel raises ``fail_stop`` on every burst of that
channel, and before release 2.2 the only way to go on testing the other three was
to disable the lane, which also stops its compare, counters and log. Release 2.2
adds one exclusion bit per lane to ``STOP_MASK``, bits [L+7:8], as the interface
specification gives it. An excluded lane raises no stop request and is otherwise
compared, counted and logged as before.

The change is made as a change found after tape-out of release 2.1 would be
made: in metal and via alone, on the spare cells of the 2.1 layout, with every
cell where it was. ``rtl/``, ``tb/``, the limits, the constraints and the layout
scripts stay those of release 2.1, so make rebuilds the 2.1 routed database with
its recorded DEF digest. The RTL, model and testbench changes are patches in
``eco/stop_exclusion`` that make applies to copies in ``build/metal``, and the
wiring change is the change file of the metal-only stage.

RTL
~~~

The exclusion bits ``stop_exclude`` sit in ``u_regs`` beside ``stop_mask``, on the
same clock gate and with the same next state: the write data while the gate is
open for a write, 0 in the core reset. The register-port reset does not reach
them. Each bit gates the D input of its lane's request register in ``u_stop``, so a
burst is judged by the mask that holds before its edge 4, and the read-back joins
the ``STOP_MASK`` word of the result register. The request register stays at S4
and ``fail_stop`` at S5, so the stop latency stays at five edges.

Cells
~~~~~

A group holds one flip-flop, so the four bits take four groups. Their flip-flops
must be on ``clk``: one on a lane's gated clock would miss a write while its lane
is disabled, and one on ``reg_clk`` is in the wrong domain. Each bit is built in
its own group:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Inputs
   * - Next state
     - NOR2x1
     - ``write_data_q[8+l]`` inverted (its flip-flop's QN), and the active-high core
       reset ``control_reset`` through its inverter ``rebuffer1390``, the register
       whose active-low copy resets ``stop_mask``
   * - Register
     - SDFHx1, its CLK moved to the ``STOP_MASK`` clock gate
     - the NOR2
   * - Read-back into ``kind_result[8+l]``
     - OAI22x1 and INVx2 in series into the input of the bit's released driver,
       an inverter (bits 8 and 10) or a NAND2 (bits 9 and 11)
     - that input as released, the decode of ``STOP_MASK`` and QN
   * - Request
     - NAND2x2 and INVx4, ahead of the D pin of ``request[l]``
     - the released next request and QN

The OAI22 gives the driver's input ANDed with the inverse of (decode and
exclusion bit), so the released inverting driver puts out the released bit ORed
with the exclusion bit while ``STOP_MASK`` is read. One NAND2x1 decodes the
``STOP_MASK`` kind from two released decode nets for all four read-back gates, so
the function takes 4 flip-flops and 21 gates. The OAI22's A2 pin moves from its
group's tie-high to the tie-low. Every other pin of the four groups stays on its
ties.

The later clock of the gate's output cuts the hold margin of the new flip-flops'
scan inputs, which come from registers on ``clk`` leaves. Sign-off read 4.3 ps at
FF on the scan input of g08's flip-flop, so g08 and g66, whose scan inputs had the
least margin, put their BUFx4 into the scan path, and the change uses 23 gates in
all. Each used group keeps an XOR2, an AOI22 and a NOR2x2 free, and all but g61 a
NAND2x1, so a further hold miss can be mended with g18's or g61's buffer, or with
the NAND2 and NOR2 (the NOR2 and AOI22 in g61) as an inverter pair.

``scripts/spare_reach.py`` lists, from the 2.1 DEF and spare record, the groups
with a ``clk`` flip-flop near each request register and result bit. Groups g61 and
g08 lie within the 20 um reach of both registers of every lane, and g66 of lanes
0, 2 and 3:

.. list-table::
   :header-rows: 1

   * - Group
     - To ``request[l]``, um
     - To ``result[8+l]``, um
     - To the clock gate, um
     - Bit
   * - g61
     - 9.5 to 10.7
     - 5.3 to 7.5
     - 18.5
     - 9
   * - g08
     - 10.7 to 14.3
     - 13.3 to 18.9
     - 18.1
     - 10
   * - g66
     - 14.7 to 18.3
     - 17.3 to 22.9
     - 22.1
     - 11
   * - g18
     - 23.5 to 24.7
     - 9.4 to 10.6
     - 32.5
     - 8

No fourth group reaches both, so bit 8 is built in group g18 of the register
block, 23.8 um from ``request[0]`` and 9.4 um from ``result[8]``. Its request gates
sit there too, so the released next request runs out to g18 and back, about
48 um of wire. The request path keeps more than 250 ps of setup slack at SS
after it, against 369.5 ps as released. The other groups with a ``clk`` flip-flop
lie 27 um or more from both registers.

Clock of the new bits
~~~~~~~~~~~~~~~~~~~~~

The bits could be clocked by the ``STOP_MASK`` clock gate, as bits [4:0] are, or
stay on their ``clk`` leaves with a load multiplexer built from spare gates. The
gate's output costs no gate for the load, so the bits take 21 gates. The
multiplexer needs the gate's enable, its inverse and an AOI22 with an inverter
per bit, and so about 30 gates for the function, and it would put 6 to 8 of each group's 10 gates
on one bit. The clock gate's output must run 18 to 33 um to the four flip-flops,
which makes them the latest sinks of the tree and adds about 6 ps of skew at SS,
against an 80 ps limit with 40 ps used. The later capture clock eats into the
hold margin of their data and scan inputs, which still keep about 14 ps at FF. The
four leaf nets that the flip-flops leave and the gate's output net are routed
again whole, so every register on them gets a new clock arrival. The stage
therefore reports the paths from and to those registers as well, and the clock
report covers every sink. The gated clock was chosen for the fewer gates, the
same structure as bits [4:0] and a skew and hold margin that hold without a hold
cell.

Scan
~~~~

A used spare flip-flop stays on its chain, in its place, so the chains and the
shift do not change. Its QN now also gates a request register and a result bit, so
patterns generated for release 2.1 no longer hold for the registers behind it. The
hand-off lists the four chain positions that hold the new bits and the registers
whose capture logic changed (the four request registers and ``result[11:8]``), and
gives the 2.2 netlist and chain list for new patterns. The list names the first
registers behind the change only. A pattern with a second capture pulse carries
the change on into ``STOP_COUNT``, the lane bits of ``STOP_STATUS`` and ``fail_stop``,
so every pattern of the block must be generated again, not only those of the
listed registers. Shift simulation runs on the 2.2 netlist.

Masks
~~~~~

Sign-off's frozen check with ``base_layers`` compares cells, their places and the
fill, and not the wires of M1. A new via on an M1 pin also carries an M1
enclosure. ``make mask-check`` therefore compares the merged shapes of every layer
of the 2.2 GDS with the 2.1 GDS, flat, lists the layers that differ, which are the
masks of the re-spin, and fails on a difference at or below M1. A via whose M1
enclosure lies inside its pin changes no M1 shape.

Sign-off
~~~~~~~~

``signoff/fce_metal.toml`` includes the locked limits of the metal-only
configuration, which are the 1.0 GHz limits, and the bump file. Its frozen table
keeps base layers, pins and outline against the 2.1 final DEF, its goals allow no
cell to be added, removed, moved or resized, and equivalence, the RTL check and
the testbench run on the patched copies. The equivalence job pairs each new
register with its spare flip-flop by the list in ``eco/stop_exclusion``.
``make signoff`` builds and signs off release 2.1, applies the change to the 2.1
layout just built, after checking its digest, and signs off release 2.2 with its
own project checks.

Budget
~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2 target
     - 2.2 as released
   * - Cells added, removed, moved, resized
     -
     - 0
     - 0
   * - Spares used
     -
     - 4 flip-flops from 4 groups, 21 to 30 gates
     - 4 flip-flops from g18, g61, g08 and g66, 23 gates
   * - Nets rerouted, other nets changed
     -
     - 40 to 60, 0
     - 57, 0
   * - Request path into ``u_stop.request`` at SS (flow)
     - +323.9 to +418.9 ps
     - about 30 ps less
     - +261.1 to +370.4 ps, 49 to 107 ps less
   * - Setup at SS, ``func``
     - +99.6 ps
     - at least +80 ps
     - +100.4 ps
   * - Hold at FF, both modes
     - +6.1 ps
     - at least 0, no hold cell
     - +6.4 ps
   * - Clock skew and insertion at SS
     - 39.4 ps, 249.1 ps
     - at most 80 ps, 350 ps
     - 45.4 ps, 255.2 ps
   * - Area, power on the workload at TT
     - 9,184.5 um2, 54.40 mW
     - area equal, power within 0.1 mW
     - 9,184.5 um2, 54.39 mW
   * - Masks changed
     -
     - above M1 only
     - V1 to V6, M2 to M7

The released figures are those of the run record *Release 2.2, lane stop
exclusion as a metal-only change*. The request path lost more than the estimate,
because the released next request runs out to the group and back, and the
read-back costs the result bits about 100 ps, which sign-off's worst path does
not see.

Wide-log derivative (Laager-FCE-W)
----------------------------------

Laager-FCE-W keeps every function of release 2.2 and widens each lane's log
record from 64 to 128 bits. One RTL serves both blocks: ``fce_top`` takes
``LOG_BITS`` (64 the base block, 128 the derivative), and ``fce_wide_top`` holds
``fce_top`` with ``LOG_BITS`` = 128 so that its netlist, LEF macro and GDS cell
carry their own name.

Units and pipeline. Each lane forms its record in ``fce_lane``. In the wide
configuration two 136-bit population counts (``fce_population``, carry-save
levels of full adders, registered after levels 4 and 8) count the failing bits
of codeword 0 and codeword 1 over 128 data and 8 check bits, on a log stage of
their own; the link parity fail bits are carried beside them. The log write
therefore comes later than in release 2.2; the stop path, the counters, the
classifier and the timing of ``fail_*`` are those of the base block.
``fce_log_ram`` picks ``fakeram_256x64`` or ``fakeram_256x128`` by ``LOG_BITS``
in generate branches.

Stamps. ``TIME`` counts core clock edges in ``fce_regs``; the core reset clears
it, the register-port reset keeps it, a write loads it and it wraps from 2^32-1
to 0. A second count trails ``TIME`` by the pipeline depth to the log stage, so a
record's stamp is the count of the edge at which its burst entered, as the
specification's section on time stamps gives it, and no stamp is carried per
lane. ``TIME`` is read through the ``STOP_COUNT`` read path.

Sizes. The first synthesis of the complete RTL gave 51,526 cells, 8,172.4 um2 of
standard cells and 6,554.2 um2 of macros, against 46,454 cells of the base
configuration. The first full pass placed 59,028 instances without taps, macros
and spares (budget 60,500), and routed 10,068.3 um2 of cells (budget 10,100).

Floorplan. A 2:1 die at 52% starting utilization: die 241.488 x 120.420 um
(29,080 um2), core 239.328 x 118.260 um. Each log memory stands alone in its
column between the south and north register bands (case WL-1), the columns of
lanes 0 and 1 and of lanes 2 and 3 back to back on their shared slice
boundaries, R0 and MY. Each counter file stands beside its log column on the
lane's side, facing the log pins across a 12 um gap that holds the log's hold
buffer channel. The trial on a provisional outline gave, beside against across
the slice: counter loop setup +224.0 and +103.9 ps, worst static drop with the
bumps 25 um off the seams 2.77% and 2.86%, first-route overflow 15,673 and
13,043, both routed clean; beside was chosen. Repeated on the frozen outline and
RTL through global routing, it gave the counter loop +166.6 against +68.5 ps at
SS, first-route overflow 16,154 against 18,920 tracks, and a worst drop over four
bump offsets (global activity 0.1) of 2.56% against 3.03%, so the choice stands
on all three figures (run record *Laager-FCE-W release W1.0*). Pins keep the base
block's edges and order.

Power and IR. M8 and M9 grid with every macro crossed by both rails; bump feed
points on a 50 um pitch for each rail over the new outline, generated from the
routed DEF. Budget 66.0 mW and 3% per rail; the first pass drew 63.69 mW on the
workload at TT with 2.08% on the worst rail. The release run of W1.0 (commit c50d8f9), on the
same layout, read 1.74% on VDD and 2.08% on VSS at the recorded bump sites, and
the project's grid analysis with the bump map moved east by 0, 12.5, 25 and 37.5
um read at worst 2.07% on VDD (25 um) and 2.28% on VSS (0 um), inside 3% at every
offset of the assumed pitch.

Timing at 1.0 ns. Placed setup at SS with scan flops, clock gates, OCV and
uncertainty was +80.0 ps, within 5% of the period, so no long path called for an
RTL change; sign-off of the first pass read +77.2 ps of setup at SS and +6.5 ps
of hold.

RTL freeze
----------

The RTL is frozen at the version that passed the nine testbench runs after the
fix of the cut register-port read. The outline that 52% starting utilization
gives stands with it: a die of 210.384 x 105.030 um (22,097 um2) and a core of
208.224 x 102.870 um. Later RTL changes need a reason from a report, a review or
a failing test, and the outline is kept.

The RTL of release 2.0 is release 1.2's with the stop limit folded in, and it was
frozen after the first full pass at 1.0 ns, which met setup at every stage of the
layout without an RTL change. The outline is release 1.0's.

The derivative's RTL is frozen at commit 7e3ab29, after its first full pass
(SIGNOFF PASS of ``signoff/fce_wide.toml`` with 28 checks) called for no RTL
change, with the outline above. Later RTL changes need a reason from a report, a
review or a failing test.

Stop limit
----------

``STOP_LIMIT`` and ``STOP_COUNT`` let a test program collect a number of stop
requests before the sequencer stops. They came in release 1.2 as a functional ECO
on the routed database of release 1.1 and are part of the RTL from release 2.0
on.

RTL
~~~

The count lives in ``u_stop`` beside ``fail_stop``, the limit in ``u_regs`` beside
``STOP_MASK``. Both are plain registers on the free clock, with their enables and
synchronous resets in their data logic, so the change needs no clock gate.

S5 now adds the stop requests of the burst to the count. ``fail_stop`` rises only at
an edge with at least one request, when the count plus the requests reaches the
limit (a limit of 0 acting as 1). At a clear's edge the new count is the number of
requests at that edge, judged against the limit in the same way, and ``fail_stop``
otherwise falls. The requests leave their S4 registers, and the
clear leaves the register port's decode late in the cycle, so neither may feed a
16-bit adder and comparator in series. The distance from the count to the limit
(``limit - count``, 17 bits signed) and to saturation are computed from the
registers alone, for each number of requests from 0 to ``LANES``. The population
count of the requests then only selects one outcome, and the clear selects
between the cleared and the counting outcome at the end. ``fail_stop`` stays at S5,
so the stop latency stays at five edges.

The register port decodes a read or write of ``STOP_LIMIT`` and a read of
``STOP_COUNT`` to the sequencer's existing kind of access without effect in the
sequencer (the kind of a write-only register's read), so the 4-bit kind register
and everything it drives keep their logic. A write to ``STOP_COUNT`` stays
unmapped. Two select registers, set with the kind, name the stop word. The read word
of the other kinds stays a signal of its own, so that the stop words join it only at
the result register, as a select in front. The result register loads every cycle,
and the acknowledge edge takes its value, so a read returns the count of the
second edge before it, and a write returns 0 as before. A ``STOP_LIMIT`` write loads
the limit at the access's commit edge, as the other writes do.

History of the ECO
~~~~~~~~~~~~~~~~~~

Release 1.2 was made as a functional ECO, with the 1.1 RTL, constraints,
testbench and layout scripts unchanged and the RTL, model and testbench changes
as patches that make applied to a copy. A patch script compared the changed
RTL's synthesis with the routed 1.1 netlist register by register, by random
simulation and a SAT proof of each pair, and copied the changed registers' cones
into the routed database: 34 registers changed, 34 new scan flip-flops, 322 gates
added and 6 removed, with no start cell moved or resized. The ECO built the path
from ``STOP_LIMIT`` to ``fail_stop`` from synthesis cells sized by repair alone,
which left it +89 ps at 1.111 ns and about -22 ps at 1.0 ns.

The patches, the patch script, the ECO's layout script and its sign-off
configuration are kept at commit 771f9d2 and retired from the mainline. A next
functional ECO on the 2.0 database would take them from there, with the digest of
the 2.0 final DEF as its start, patches against the 2.0 RTL, testbench and model,
and a frozen table against the 2.0 layout. Neither script names a cell or net of
release 1.1: both take the start layout, its chain list and the two netlists as
inputs. They have not been run on a 2.0 database.


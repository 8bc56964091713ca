Laager-FCE plan
===============

Laager-FCE is the fail-compare engine of an HBM3 memory tester. One instance
serves four pseudo-channels. It compares every read burst against its expected
word, classifies each mismatch by what the DRAM's on-die ECC would have done with
it, counts fails per stack ID and bank, logs each failing burst and raises a stop
request to the pattern sequencer. The chip carries eight instances, which cover a
32-pseudo-channel stack. This plan covers one instance, hardened as one flat block
on ASAP7 with RVT and LVT cells only.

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
     - ``clk``, 1.111 ns (900 MHz)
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
data. Four lanes compare 4 x 256 bits x 0.9 GHz = 921.6 Gb/s, against the
819.2 Gb/s that four pseudo-channels deliver at 6.4 Gb/s (4 x 64 bits x 3.2 GHz).
Three lanes would give 691.2 Gb/s, so ``LANES`` is 4.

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
bound of six. The spare cycle is held in reserve for a syndrome tree or a wire
that misses the clock.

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
bound each crossing's delay by one core period. The hold exception is meant for
the crossing alone, so ``make sync-check`` walks every path into such a stage back
to its launching registers and their clocks, and fails unless each comes from the
other clock.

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

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 1,111
   * - Setup uncertainty
     - 35
   * - Scan flip-flop clock-to-output and setup at SS
     - 125 to 150
   * - Skew allowance
     - 80
   * - 5% OCV on data and on the unshared clock path
     - about 70
   * - Left for logic and wire
     - about 785
   * - Syndrome stage in RVT: loaded launch flop, AND, 8 XOR levels, wire
     - about 630
   * - Classify: 256-to-1 map lookup and class logic
     - about 420
   * - Counter loop: memory 218 (240 with its 10% typical-view derate), forwarding
       mux, 16-bit saturating add
     - about 550
   * - Input: 445 ps budget, buffer and short wire
     - about 560
   * - Output: clock-to-output, buffer, 555 ps budget
     - about 720

The syndrome stage has the least room. LVT cells on its trees, or the spare
pipeline cycle, are the first remedies.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Synthesized cells, estimate
     - 45,000 at four lanes, about 11,000 of them flip-flops
   * - Placed instances, without taps, endcaps and macros
     - 52,458 in release 1.1 (see below)
   * - Standard-cell area, estimate
     - 8,000 um2
   * - Macro area
     - 3,745 um2 (4 x 234 + 4 x 702)
   * - Core at 52%
     - about 22,600 um2, about 213 x 106 um

The first plan expected 52,000 to 56,000 placed instances. Release 1.0 held
57,044, since hold repair took 4,912 cells. Release 1.1 takes them back at their
causes and holds 52,458:

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.0
     - 1.1
   * - Synthesized logic, clock gates included
     - 34,055
     - 34,053
   * - Scan flip-flops and the lockup latch
     - 11,781
     - 11,781
   * - Port buffers
     - 2,299
     - 2,299
   * - Other repair buffers
     - 3,162
     - 3,199
   * - Hold cells added
     - 4,912
     - 289
   * - Clock tree buffers
     - 519
     - 521
   * - Tie cells
     - 316
     - 316
   * - Taps and endcaps, not counted above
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
102.870 um. The lane slices are 52.056 um wide. The pairs of columns meet at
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
no long wire, and steps it up through the delay cells until the bit meets the
ECO's hold margin. Most bits take HB4, one cell per bit, and few need a second.

The memories' views ask for 50 ps of hold at every corner, which the earlier
memory clock gives (see Clocks). Shift paths between the two clocks need none once
the ``reg_clk`` tree matches ``clk``, and the chain order by leaf leaves few hops
that skew can break.

Hold is repaired only where it misses before routing, since the estimates there
are no closer to sign-off than the margin would be. The ECO on the extracted
layout then repairs every end under 7 ps to 8 ps. Sign-off's extraction read hold
at FF at most 4.95 ps lower than the flow's, endpoint by endpoint, on the routed
layout of release 1.0, and at most 6.37 ps lower on a routed layout of this flow
(median 0.8 ps lower on both), so an end at 7 ps by the flow holds at sign-off. A
round of the ECO repeats where rerouting leaves an end under 7 ps.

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

RTL freeze
----------

The RTL is frozen at the version that passed the nine testbench runs after the
fix of the cut register-port read. The outline that 52% starting utilization
gives stands with it: a die of 210.384 x 105.030 um (22,097 um2) and a core of
208.224 x 102.870 um. Later RTL changes need a reason from a report, a review or
a failing test, and the outline is kept.

Stop limit, release 1.2
-----------------------

Release 1.2 adds ``STOP_LIMIT`` and ``STOP_COUNT``, so that a test program can
collect a number of stop requests before the sequencer stops. The block was
signed off as release 1.1, so the change is made as a functional ECO on its
routed database and not by a new layout. The 1.1 RTL, constraints, testbench and
layout scripts stay as they are, and make rebuilds the 1.1 database from them and
checks its final DEF against the digest recorded from the release build. The RTL,
model and testbench changes are patches that make applies to a copy.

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

ECO
~~~

The changed RTL is synthesized with the release's script. A patch script compares
the new netlist with the routed 1.1 netlist register by register: both are
simulated with the same random values on ports, register states and memory
outputs, with ``scan_en`` at 0, and each pair of next-state functions is then
proved equal or different by a SAT solver. A register whose next state differs,
or that the routed netlist lacks, is a target. Its cone in the new netlist is
copied gate by gate, down to the nets whose function some routed net already
carries, each such match proved before it is used. Routed gates that then drive
nothing are removed. On the release RTL this gives 34 changed registers (the 32
result bits, one bit of the access kind and ``fail_stop``), 34 new registers, about
320 new gates and 6 removed ones.

The layout script applies the patch by name to the routed database with its fill
removed. Each new cell starts at the mean of the cells that it connects to and is
legalized with every start cell locked. A new register is a scan flip-flop. It
takes the clock leaf of the nearest register of its own module on the free clock,
and follows that register in its scan chain, so that the hop needs no hold cell.
A leaf takes at most four new registers, about a quarter of its sinks, so that its
delay and the skew of its start registers barely move. The ECO writes the new chain
list, which the scan simulation and the hand-off use.
Start cells keep their masters and places throughout: repair may size the new
cells and add buffers and delay cells, and no start cell is moved. Only the nets
whose pins changed are rerouted. Setup on the new paths is repaired to 50 ps,
since their cells come from synthesis at the smallest drive, and hold to the
floor and margin of the 1.1 ECO stage (7 and 8 ps at FF). Fill, netlist,
parasitics and hand-off views then come from the changed database.

The budget is 600 added cells, hold and repair cells included, and 150 removed
ones. The 34 new registers go to the chains of their anchors. Chains of 736 and
737 flip-flops stay within 10% of each other with all of them in one chain
(771 / 736).

Every path of the changed layout is timed again after extraction, not only the new
ones, since copied cones add loads to routed nets (a request register, the clear,
the access data). Their drivers are start cells, which keep their masters, so a
path that such a load slows is mended by a buffer or a delay cell on the net.

The ECO's final netlist is proved equal to the changed RTL by the equivalence
checker, and sign-off's equivalence and RTL checks compare it with the changed
RTL's synthesis and the changed RTL. The ECO has its own sign-off configuration,
with the block's limits, a [frozen] table that keeps ports, pins, pin order,
outline, placement and clock tree apart from the listed new registers and removed
gates, and its own targets. The stop latency is measured again on the ECO's final
netlist. make stops before the ECO when the rebuilt 1.1 DEF does not match its
recorded digest.

Integration notes
=================

Laager-FCE is delivered as a hard block, ``fce_top``, placed eight times on the
chip. Release 2.0 is the 1.0 GHz speed grade, for HBM3E at 8.0 Gb/s per pin, and
takes the slot of release 1.2 unchanged: the same outline, pins, pin order, pin
layers and M9 supply pins. Release 2.1 is release 2.0 laid out again with spare
cells (see Spare cells), with the same function, outline and pins. Release 2.2
adds the lane stop exclusion bits of ``STOP_MASK`` as a metal-only change of
release 2.1 (see Release 2.2). It is a 2:1 rectangle of 210.384 x 105.030 um with its long edges north and
south, routed on M1 to M7, with its power grid on M8 and M9. It is meant to abut the
PHY to its south and the pattern generator to its north without rotation. What is
seen at the ports and through the registers is specified in the interface
specification (Laager-FCE interface). This document gives what the chip needs to
place, clock, time, power and test the block.

Laager-FCE-W, ``fce_wide_top``, is a derivative hard block. It keeps every
function of release 2.2 and widens the fail-log record from 64 to 128 bits, with
a time stamp, the failing-bit counts of both codewords and the link parity fail
bits. It has the ports, clocks, modes, port budgets and pin order of ``fce_top``
on a larger outline. The sections up to Release 2.2 describe ``fce_top``, and the
section Laager-FCE-W gives what differs for the derivative. Releases of
``fce_top`` are built from their own commits (release 2.2 is commit 8d1493f), and
the make targets named in its sections run there, since the mainline builds the
derivative.

Figures that depend on the layout stand in tables that name the run they come
from.

Views
-----

``make handoff`` builds the views into ``build/handoff``, reads each of them back
against the netlist and the routed DEF, and counts SLVT cells in the netlist and
the DEF. It also times the delivered netlist, SPEF and each delivered SDC in a
fresh timer and compares the worst setup and hold slack of every mode and corner
with the sign-off report of the same layout (``HANDOFF_SIGNOFF``, by default
``build/signoff/fce/report.json``). It stops on any difference, on a slack more
than 1 ps from sign-off's, on a report of another layout, and on a delivered file
that names a folder of the build machine. It also times each delivered
functional SDC with the core clock slowed to 1.111 ns (see Clocks).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Use
   * - ``fce_top.lef``
     - Abstract for chip placement and routing. M1 to M7 are obstructed over the
       whole outline, and M8 wherever the block's grid lies. The signal pins sit on
       the die edge, and the supply pins are the M9 straps, as given under Power.
   * - ``fce_top.gds``
     - Layout for chip assembly, standard cells included. Its top cell is
       ``fce_top``, its labels mark every pin, and it holds no SLVT cell. The memory
       macros ``fakeram_256x64`` and ``fakeregfile_64x64`` are empty cells, as the kit
       ships no layout for them, so the chip's DRC and LVS must treat them as black
       boxes.
   * - ``fce_top_SS.lib``, ``fce_top_TT.lib``, ``fce_top_FF.lib``
     - Timing models of the functional mode for chip timing and the chip clock
       tree, one written per corner in a session of its own.
   * - ``fce_top_shift_SS.lib``, ``fce_top_shift_FF.lib``
     - Timing models of the scan shift mode, with ``scan_en`` at 1 and the 100 MHz
       shift clock on ``clk`` and ``reg_clk``, written like the functional ones.
   * - ``fce_top.v``
     - Scan-inserted netlist of the routed layout, for chip LVS, simulation and flat
       timing. It instantiates RVT and LVT cells and the two memory macros, whose
       behavioural models are ``model/fakeram_256x64.v`` and
       ``model/fakeregfile_64x64.v``.
   * - ``fce_top.spef``
     - Parasitics of the routed layout, for flat timing at every corner.
   * - ``fce_func_SS.sdc``, ``fce_func_TT.sdc``, ``fce_func_FF.sdc``,
       ``fce_shift_SS.sdc``, ``fce_shift_TT.sdc``, ``fce_shift_FF.sdc``
     - Constraints of each mode at each corner, for timing the block alone or flat
       inside the chip. They are generated from the block's own constraints on the
       routed layout and need no other file.
   * - ``fce_top_scan_chains.txt``
     - The 16 scan chains in shift order, from ``scan_in[c]`` to ``scan_out[c]``,
       one instance a line, as the routed netlist has them.
   * - ``fce_top_spares.csv``
     - Every spare cell: instance, cell, group, the class of the registers around
       it, place and orientation, and for a spare flip-flop its clock (the lane
       gate's instance or the clock port) and its chain and position in
       ``fce_top_scan_chains.txt``.
   * - ``techsetup.tcl``
     - Builds the technology set-up from the installed kit: run
       ``tclsh techsetup.tcl DIR`` with ``FLOW_HOME`` set. It keeps the RVT and LVT
       cells and leaves out the SLVT and SRAM-threshold cells, and the chip's own
       set-up must leave out SLVT too.
   * - ``MANIFEST``
     - SHA-256 of each file

The timing models include no derate and no clock uncertainty. They are written
from the constraints of their mode without the ``set_timing_derate``,
``set_clock_uncertainty`` and ``set_driving_cell`` lines, so neither the block's
5% OCV nor the 10% derate on the macros' typical-only views is in any arc, and the
chip applies its own OCV and uncertainty to the block as to any other cell. Each
model states this in its header. The models carry the corner's nominal voltage and
temperature (SS 0.63 V and 100 C, TT 0.7 V and 25 C, FF 0.77 V and 0 C).

Each model serves one mode, as the table below shows. The functional models are
written with ``scan_en`` held at 0, the shift models with ``scan_en`` held at 1 and
the 10 ns shift clock on both clock pins, so the chip's shift timing must hold
``scan_en`` at 1 as well. Shift has models at SS and FF only, the corners at which
the block is signed off. Shift at TT is timed flat with the netlist, the SPEF and
``fce_shift_TT.sdc``.

.. list-table::
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - Functional
     - ``fce_top_SS.lib``
     - ``fce_top_TT.lib``
     - ``fce_top_FF.lib``
   * - Shift
     - ``fce_top_shift_SS.lib``
     - flat timing only
     - ``fce_top_shift_FF.lib``

One SPEF serves all three corners. ASAP7 has a single set of extraction rules, with
no corner variants, so every corner's extraction gives the same file. The file is
extracted from the routed DEF by OpenROAD with the kit's rules, as sign-off
extracts. The router's own extraction, which the flow times with, reads about 9%
more capacitance, and its setup slack at SS came 11 ps under sign-off's. A flat
timing run reads ``fce_top.spef`` once for each corner.

The delivered SDC files stand alone. The block's own constraints refer every port
delay to the register whose clock arrival is nearest the mean arrival of its
clock, which the layout decides and which differs between corners. The hand-off
writes that register's clock pin into every ``set_input_delay`` and
``set_output_delay`` as ``-reference_pin``, one file per mode and corner, and sets
every clock propagated. A chip flow reads the file of the corner that it times
with ``fce_top.v``, ``fce_top.spef`` and the corner's cell and macro Liberty. The
first line of each file names the script and the constraints that it comes from.

Pins
----

Every port bit has one pin on the die edge. The pins of a group are spread evenly
over their stretch of the edge in the order below, and alternate between as few of
the edge's layers as keep six tracks between pins on one layer. The LEF is the
reference for positions.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Edge
     - Pins, in order
     - Layers
   * - South
     - Lanes 0 to 3 from west to east, each over its quarter of the width:
       ``rd_valid[n]``, ``rd_tag[32n+31:32n]`` and ``rd_data[288n+287:288n]``, low
       bits first. ``clk`` is at the middle of the edge.
     - M3, M5, M7. ``clk`` on M5.
   * - North
     - ``exp_data[288n+287:288n]`` of lanes 0 to 3 from west to east, low bits first
     - M3, M5, M7
   * - East, from south to north
     - For lanes 0 to 3: ``fail_valid[n]``, ``fail_class[6n+5:6n]``,
       ``fail_link[n]``. Then ``fail_stop``, ``reg_clk``, ``reg_rst_n``, ``reg_req``,
       ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack`` and
       ``reg_rdata[31:0]``, low bits first.
     - M4, M6
   * - West, from south to north
     - ``rst_n``, ``scan_en``, then ``scan_in[c]`` and ``scan_out[c]`` for chains
       0 to 15
     - M4, M6

.. list-table:: Pins, layout of commit 1d958b8 (release 2.0's DIEAREA and PINS are equal to release 1.2's)
   :header-rows: 1

   * - Edge
     - Pins
     - Layers used
     - Span (um)
   * - South
     - 1,285
     - M3, M5
     - x = 2.097 to 208.305. Lane 0 to 53.073, lane 1 53.217 to 104.121, lane 2
       106.281 to 157.185, lane 3 from 157.329. ``clk`` at x = 105.180.
   * - North
     - 1,152
     - M3, M5
     - x = 2.097 to 208.284
   * - East
     - 118
     - M4
     - y = 2.412 to 102.588
   * - West
     - 34
     - M4
     - y = 3.468 to 101.532

Chip routing must stay off M8 and M9 over the block, apart from the supply
connection, and off M1 to M7 inside the outline. The expected parity bits
``exp_data[288n+287:288n+272]`` are not used and may be tied to any value.

Clocks
------

``clk`` (1.0 GHz) is buffered inside the block from its pin at the middle of the
south edge to every register and memory clock pin. The chip's clock tree must
treat the pin as a sink that has the block's insertion delay behind it, and
balance the block's registers, not the pin, with the neighbouring PHY and pattern
generator. The timing models give the insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk``, which a tree builder that reads macro
insertion delays takes as is. Otherwise the pin needs an insertion offset equal to
the block's mean insertion at the corner at which the tree is built. The block's
figures assume the pin is driven as by a ``BUFx2_ASAP7_75t_R``.

The block may also be clocked at 900 MHz (1.111 ns), the clock of releases 1.0 to
1.2, with the same port budgets in picoseconds and 921.6 Gb/s of throughput. The
hand-off times each delivered functional SDC with the core clock at 1.111 ns, and
each must meet setup and hold (figures under Port budgets).

``reg_clk`` (125 MHz) is asynchronous to ``clk`` in the functional mode, and every
crossing between the two is inside the block, so the chip may declare the two
clocks asynchronous. In the shift mode both pins must carry one shift clock in
phase. The ``reg_clk`` tree has a chain of buffers at its root that brings its
insertion to that of ``clk`` (on the 2.1 layout the ``reg_clk`` mean is 8.6 ps
later at SS, 6.8 at TT and 4.0 at FF), and the worst hold between the two clocks
in shift is +9.8 ps at FF by the flow's timing of the 2.1 layout (``u_regs`` to
``u_regport.reg_rdata[7]``, +16.5 ps the other way). The chip must therefore
deliver the two shift clocks to the pins within 9 ps of each other, less its own
uncertainty. Releases 1.1 and 1.2 allowed 13 ps.

.. list-table:: Clock insertion delay and skew in ps, layout of release 2.1 (run of commit f5275c5)
   :header-rows: 1

   * - Clock and corner
     - Earliest sink
     - Mean
     - Latest sink
     - Skew
   * - ``clk`` SS
     - 209.7
     - 228.8
     - 249.1
     - 39.4
   * - ``clk`` TT
     - 153.0
     - 169.6
     - 185.2
     - 32.2
   * - ``clk`` FF
     - 121.9
     - 136.9
     - 149.4
     - 27.5
   * - ``reg_clk`` SS
     - 236.2
     - 237.4
     - 238.6
     - 2.4
   * - ``reg_clk`` TT
     - 176.0
     - 176.4
     - 177.2
     - 1.1
   * - ``reg_clk`` FF
     - 140.1
     - 140.9
     - 141.5
     - 1.4

The ``clk`` figures count the 11,797 flip-flops, 71 spare flip-flops among them,
and the 12 memory clock pins, and the ``reg_clk`` figures its 90 flip-flops, two
of them spares. The memory
clock pins are the earliest sinks on purpose, about 20 ps before the mean at SS,
which gives their 50 ps hold time most of what it needs. Each sink's latency is
the middle of its early and late arrival with the block's derates. ``make
clock-report`` gives the figures, with ``CLOCK_NAME=reg_clk`` for the register
clock and ``CLOCK_LAYOUT`` for the layout. The limits are 350 ps of insertion and
80 ps of skew.

Port budgets
------------

Every input is captured in a register, and every output is driven by a register.
Each data input (``rd_valid``, ``rd_tag``, ``rd_data``, ``exp_data``) and each
``scan_in`` drives a wire from its pin to a delay cell beside its register, which
gives the bit the hold that its minimum delay of 0 asks for. The pin's load is
that wire and the cell's input, and the chip must check antennas on its own wire
into these pins together with the block's, since the block's wire ends on one
small gate. A budget is the external delay that the block's constraints allow,
counted from the clock edge at the block's registers, at their mean arrival. The
budgets are the same picoseconds at 1.0 GHz as at 900 MHz, so the chip's paths to
and from the block keep the timing that they had with release 1.2. The
chip's path from a launching register to an input pin must arrive within the input
budget, and its path from an output pin to a capturing register, with that
register's setup, must fit in the output budget. The minimum of 0 ps is the hold
side of each budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, functional mode
     - Budget, shift mode
   * - ``rd_valid``, ``rd_tag``, ``rd_data``
     - ``clk``
     - input 445 ps
     - input 4.0 ns
   * - ``exp_data``, ``rst_n``
     - ``clk``
     - input 555 ps
     - input 4.0 ns
   * - ``fail_valid``, ``fail_class``, ``fail_link``, ``fail_stop``
     - ``clk``
     - output 555 ps
     - output 4.0 ns
   * - ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input 3.6 ns
     - input 4.0 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output 3.6 ns
     - output 4.0 ns
   * - ``scan_in``, ``scan_out[14:0]``
     - ``clk``
     - 555 ps, idle
     - 4.0 ns
   * - ``scan_out[15]``
     - ``reg_clk``
     - 555 ps, idle
     - output 4.0 ns
   * - ``scan_en``
     - ``clk``
     - held at 0
     - input 4.0 ns

.. list-table:: Worst slack in ps at sign-off, layout of release 2.1 (run of commit f5275c5)
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup, functional mode, 1.0 ns
     - +99.6
     - +239.1
     - +270.7
   * - Hold, functional mode
     - +17.6
     - +13.4
     - +6.1
   * - Setup, shift mode
     - +4,594
     - +4,638
     - +4,662
   * - Hold, shift mode
     - +17.6
     - +13.4
     - +6.1
   * - Setup, functional mode, 1.111 ns (delivered views, hand-off check)
     - +210.6
     - +350.1
     - +381.7

The worst hold paths of the two modes are the same paths, which is why their
figures agree.

Setup is checked with 5% OCV and 35 ps of uncertainty on ``clk`` (240 ps on
``reg_clk``), hold with 8 ps.

Resets
------

Each domain has its own synchronous, active-low reset, and either can be asserted
alone at any time, also in mid-traffic. The chip must deliver each reset
synchronous to its clock, within the port budget above, and hold it low for at
least two cycles of that clock.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect when asserted alone
   * - ``rst_n``
     - Clears the lanes, the configuration and the logs, and aborts a register
       access that has not been acknowledged. Bursts are dropped from the second
       edge after ``rst_n`` is sampled low. After the reset each lane clears its 64
       counter entries, one a cycle, and ``LANE_ENABLE`` is 0 and the matrix is not
       complete, so software must write all 34 matrix words again before it enables
       a lane. The matrix copies keep their contents, and an acknowledge already
       given stays high.
   * - ``reg_rst_n``
     - Sets ``reg_ack`` and ``reg_rdata`` to 0 and ignores ``reg_req`` until the
       core's acknowledge has fallen, and aborts an access that the core has not
       acknowledged, though an accepted matrix write or ``CLEAR`` finishes its walk
       or clear. The lanes, the matrix, the counters and the logs are not touched,
       and bursts are compared throughout.

The interface specification gives the outcome of each reset, alone and together,
access by access (Laager-FCE interface, Resets).

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and, for a write, ``reg_wdata``, and holds
them until ``reg_ack`` rises. For a read, ``reg_rdata`` is valid while ``reg_ack`` is
high. The host then lowers ``reg_req``, and may raise it again at the first edge
after ``reg_ack`` has fallen. An access takes at least five ``reg_clk`` cycles, and
longer while a column map walk, a counter clear or a busy memory delays it. The
register map and the waits are in the interface specification (Laager-FCE
interface, Register port and Register map).

Release 2.0 has the registers of release 1.2, ``STOP_LIMIT`` (0x0007, RW, reset
1) and ``STOP_COUNT`` (0x0008, RO, reset 0), with the same behaviour (Laager-FCE
interface, Control and status, region 0). Software can tell a block of release
1.2 or later by reading ``STOP_LIMIT`` right after a core reset. Such a block
returns 1. A block of release 1.0 or 1.1 has no register there: the read returns 0
and sets ``ERROR[2]``, which software then clears by writing 4 to ``ERROR``. The
probe must come before any write to ``STOP_LIMIT``, since the register also reads
0 once 0 has been written. With ``STOP_LIMIT`` at its reset value the block behaves
as release 1.1, so test programs that never write it run unchanged. The register
port gives no way to tell release 2.0 from 1.2, since the two differ only in their
clock.

Scan
----

The block has 16 scan chains from ``scan_in[c]`` to ``scan_out[c]``, whose lengths
differ by one flip-flop at most. Every flip-flop is a scan flip-flop, every reset is
synchronous, and the clock gates take ``scan_en`` as their test enable, so every
register shifts. Chains take strips of flip-flops of equal count from west to
east, chain 0 at the west. After the clock tree is built, the flip-flops of each
chain that share a leaf of the tree follow each other, so the order is no longer
one of location. ``fce_top_scan_chains.txt`` gives it. Chain 15, at the east edge, ends with the 90 ``reg_clk``
flip-flops, two of them spares, behind the lockup latch ``scan_lockup``, a latch that is transparent
while ``clk`` is low.

ASAP7's scan flip-flop has only an inverted output, so every stage inverts the
shifted bit and a chain of odd length delivers the complement of what entered it.
The lockup latch does not invert. The pattern tool must take the chain order and
the inversion from the netlist or the chain list, as both follow the layout.

The spare flip-flops are on the chains like any other flip-flop, with D tied
low, so each captures 0. A spare that a metal change uses captures functional
data, and the chain list of that change replaces this one.

In functional operation ``scan_en`` must be held at 0. In the shift mode it is an
input timed like the other scan ports, with 4.0 ns of budget on the 100 MHz shift
clock, and both clock pins carry that clock.

.. list-table:: Scan chains, layout of release 2.1 (run of commit f5275c5)
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Output against input
   * - 0 to 14
     - 743 each
     - inverted
   * - 15
     - 742: 652 on ``clk``, the lockup latch, 90 on ``reg_clk``
     - true

Power
-----

The block has one supply pair. M9 is filled with straps 0.42 um wide that run
north to south over the whole core height, VDD and VSS alternating, eight to every
4.338 um. Every strap is a supply pin of the abstract. One strap of each net in
every 4.338 um carries the via stacks down to the rails, and the others join the
grid through M8. The chip connects its supply to the straps from above.

.. list-table:: M9 straps, layout of commit 1d958b8
   :header-rows: 1

   * - Straps
     - Count
     - Centres (um)
     - Extent (um)
   * - All, each a supply pin
     - 192 of each net
     - Nets alternating from VDD at x = 1.351 to VSS at x = 209.033, on steps
       of 0.542 and 0.543
     - y = 1.080 to 103.950
   * - With the rail stacks, VDD
     - 48
     - x = 1.351 + 4.338k (k = 0 to 47)
     - as above
   * - With the rail stacks, VSS
     - 48
     - x = 4.062 + 4.338k (k = 0 to 47)
     - as above

The block's static IR drop is judged with the chip's bumps over the block on a 50
um pitch for each rail, VDD and VSS half a pitch apart, in block coordinates VDD
at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um. Each bump is taken
as a 16 um pad that feeds every M9 strap of its net under it. The memories draw
most of the current, so the memory columns of lanes 0 and 1 stand back to back on
the boundary between those lanes' slices at x = 53.136 um, 3.1 um east of the VSS
bumps at x = 50 um, and those of lanes 2 and 3 at x = 157.248 um, 7.2 um east of
the VSS bumps at x = 150 um. A register file is crossed by seven or eight M9
straps of each net, a log memory by fifteen.

The block's width is no multiple of the bump pitch, so each instance on the chip
sees the bumps at another offset. The project's grid analysis of the clock-tree
database of this floorplan and grid, with the bump map moved east by 12.5, 25 and
37.5 um, read no worse on either rail than at the assumed offset
(run record *Memory pairs back to back and a narrow-strap M9*). The chip's own
bump map was not analysed, and the drop must be checked again with it.

The 3% limit on each rail (21 mV at 0.7 V) covers the whole path from a bump to a
cell. The block's figure below runs from the bump sites on its M9 straps to its
cells, so whatever the chip adds between a bump and those straps must fit in 3%
less the block's figure.

The analysis counts each memory's own Liberty power on the workload and adds
0.1 mW for each counter register file (``fakeregfile_64x64``) and 0.5 mW for each
log memory (``fakeram_256x64``), so that each draws at least the 5 and 3 mW that
the specification assumes. At 1.0 GHz the eight draw 35.7 mW. These are
estimates, since the macros have typical-only views and no layout.

.. list-table:: Power and static IR drop at TT, layout of release 2.1 (run of commit f5275c5)
   :header-rows: 1

   * - Figure
     - Value
   * - Worst drop, VDD
     - 2.26%, 15.8 mV, at lane 2's counter register file
   * - Worst drop, VSS
     - 2.36%, 16.5 mV, at lane 3's counter register file
   * - Median and 90th percentile cell drop, VDD
     - 0.9 and 3.9 mV
   * - Median and 90th percentile cell drop, VSS
     - 3.0 and 5.7 mV
   * - Power on the workload at 1.0 GHz
     - 54.4 mW, 35.7 mW of it in the macros, which were counted with their own
       Liberty power and the rest of the estimates above

Spare cells
-----------

From release 2.1 on, the block carries groups of spare cells, so that a fix found
after tape-out can be made in the metal and via masks alone. A group holds one
scan flip-flop (``SDFHx1``), NAND2 and NOR2 of drives 1 and 2, inverters of drives
2 and 4, an XOR2, an AOI22, an OAI22, a BUFx4 and a low and a high tie cell. Every
gate input is on its group's own tie cell and every gate output is open. The
flip-flop's D is tied low, its clock is that of the registers around it and it is
on a scan chain. Every standard cell lies within 20 um of a group's centre, and
the spares take 1% to 2% of the cell area. ``fce_top_spares.csv`` lists them.

For the chip the spares are ordinary cells: they are in the netlist, the GDS, the
SPEF and the timing models, and they change no port, pin or function. A metal
change of the block edits M2 and above and the vias from V1 up, since every
cell's own wiring is on M1 and the block's signals are routed on M2 to M7. It
keeps the outline, the pins and every cell in its place, so the chip needs the
block's new GDS, netlist, SPEF, timing models and chain list, and its own
masks of the same metal and via layers.

Release 2.2
-----------

Release 2.2 adds bits [L+7:8] to ``STOP_MASK``, one per lane, which keep the lane's
fails out of ``STOP_COUNT``, ``STOP_STATUS`` and ``fail_stop`` while its flags,
counters and log go on (Laager-FCE interface, Register map). A block of release
2.1 or earlier ignores these bits on a write and reads them as 0, so software
that writes 0 to them runs on every release. The change was made in the metal and
via layers alone, on spare cells of release 2.1, so the outline, pins, abstract,
cells and their places are those of release 2.1.

Four spare flip-flops hold the new bits, clocked like bits [4:0] by the
``STOP_MASK`` clock gate, and 21 spare gates build their next state, read-back and
the gating of each lane's stop request. Two more spare buffers sit in the scan
inputs of two of the flip-flops, for hold. ``fce_top_spares.csv`` of the 2.2 hand-off
marks the used spares and names the register that each used flip-flop holds.

The chip needs the block's 2.2 GDS, netlist, SPEF, timing models and SDC. Only
metal and via masks change, and ``fce_top_masks.txt`` lists them: V1 to V6 and M2
to M7. Every layer at or below M1 is unchanged, and M8, M9, V7 and V8 are too.
The abstract ``fce_top.lef`` is byte for byte that of release 2.1.

The chains, their order and their lengths are those of release 2.1, and shift
is unchanged. The four flip-flops that hold the new bits now feed the request
registers of ``u_stop`` and bits 11:8 of the register block's result register, so
the capture of those registers changed, and a pattern with a second capture pulse
carries the change on into ``STOP_COUNT``, ``STOP_STATUS`` and ``fail_stop``. Every
scan pattern of the block must therefore be generated again on the 2.2 netlist,
and the 2.1 patterns must not be reused. ``fce_top_capture_changes.csv`` gives the
chain and position of each new bit and the registers whose capture logic changed.

.. list-table:: Release 2.2 against 2.1 (run of commit c1489d7)
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - Setup at SS, hold at FF, both modes
     - +99.6 ps, +6.1 ps
     - +100.4 ps, +6.4 ps
   * - Clock insertion, latest sink, SS / TT / FF
     - 249.1 / 185.2 / 149.4 ps
     - 255.2 / 187.2 / 150.0 ps
   * - Clock skew, SS / TT / FF
     - 39.4 / 32.2 / 27.5 ps
     - 45.4 / 34.2 / 28.1 ps
   * - Power on the workload at TT
     - 54.40 mW
     - 54.39 mW
   * - Static drop VDD / VSS
     - 2.26% / 2.36%
     - 2.26% / 2.36%

The latest sink is now a new bit's flip-flop at the end of the gate's output
wire, so the chip's view of the block's insertion grows by 6 ps at SS. The
timing models and SDC of release 2.2 must replace those of release 2.1 in chip
timing.

The antenna ratios of the reconnected gate inputs were not judged, because the
kit carries no antenna rules. The chip's antenna check must cover the block's new
wiring.


Laager-FCE-W
------------

``fce_wide_top`` holds one ``fce_top`` with ``LOG_BITS`` = 128, named ``u_top``, so
the registers and memories of the RTL are found under ``u_top`` in the netlist and
the chain list (for example ``u_top.g_lane[0].u_log.u_ram.g_wide.u_macro``). Its
ports, their widths and their functions are those of ``fce_top``, and the wider
log is seen only through the register port (Laager-FCE interface, Fail log and
Time stamps). The derivative is released as W1.0, commit c50d8f9. Its figures
are those of the release run, ``make signoff`` in a clean clone of that commit,
which ended SIGNOFF PASS with every project check passing. The layouts of commits
d2fc51a and 7ce5e6d, named in some tables below, have the same final DEF (sha256
7711fbe0...) as the release run.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 241.488 x 120.420 um (2.005:1) with its long edges north and south.
The core is 239.328 x 118.260 um, 1.080 um (four rows) inside the die on every
side, and holds 438 rows of 4,432 sites. The four lane slices are 59.832 um wide,
lane 0 at the west. The outline was sized at 52.03% starting utilization from
8,172.4 um2 of synthesized cells and 6,554.2 um2 of macros. It is frozen with
the RTL and held by a sign-off goal on the die area (29,080 um2). Signals are routed on M1 to M7 and the grid lies on M8 and M9. The block
is meant to abut the PHY to its south and the pattern generator to its north
without rotation, as ``fce_top`` is.

The pins keep the edges, order, layers and spreading rule of ``fce_top`` (see
Pins) on the derivative's own edges. ``make frame-check`` compares the final
DEF's DIEAREA line and PINS section with the digest recorded from the first full
pass, and the GDS is not written when they differ.

.. list-table:: Pins, layout of commit d2fc51a (DIEAREA and PINS equal to the first full pass's)
   :header-rows: 1

   * - Edge
     - Pins
     - Layers used
     - Span (um)
   * - South
     - 1,285
     - M3, M5
     - x = 2.097 to 239.409. Lane 0 to 60.813, lane 1 60.993 to 119.637, lane 2
       121.833 to 180.477, lane 3 from 180.657. ``clk`` at x = 120.732 on M5.
   * - North
     - 1,152
     - M3, M5
     - x = 2.097 to 239.388
   * - East
     - 118
     - M4
     - y = 2.508 to 117.948
   * - West
     - 34
     - M4
     - y = 3.708 to 116.700

Port budgets and timing
~~~~~~~~~~~~~~~~~~~~~~~

The derivative's constraints give every port the budget in the table under Port
budgets, in both modes, with the same reference to the mean clock arrival, the
same uncertainties, 5% OCV, driving cell and load. They differ from those of
``fce_top`` only in the memory that takes the 10% derate (``fakeram_256x128`` in
place of ``fakeram_256x64``) and in the ``u_top`` prefix of the crossing
exceptions. The chip's paths to and from the block keep the budgets that they
have with ``fce_top``.

.. list-table:: Worst slack in ps at sign-off, release run of W1.0 (commit c50d8f9)
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup, functional mode, 1.0 ns
     - +77.2
     - +222.5
     - +257.0
   * - Hold, both modes
     - +26.6
     - +13.9
     - +6.5
   * - Setup, shift mode, 10 ns
     - +4,585.7
     - +4,621.7
     - +4,643.1

The delivered SDCs, read with the delivered netlist and SPEF alone, give each of
these within 1 ps, and each functional SDC with its core clock slowed to 1.111
ns also meets setup and hold.

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk``, ``reg_clk``, the two modes and both resets behave as in ``fce_top`` (see
Clocks and Resets). The ``clk`` figures below count 12,980 flip-flops, 91 spare
flip-flops among them, and the 12 memory clock pins. ``make clock-report`` gives
them as for ``fce_top``.

The ``reg_clk`` tree (90 flip-flops) has a mean arrival 13.8 ps later than that
of ``clk`` at SS, 9.3 ps at TT and 5.1 ps at FF, with a skew of 5.0 to 5.7 ps. The
worst hold between the two clocks in shift is +10.5 ps at FF at sign-off
(``u_top.u_regs.read_data[4]`` to ``u_top.u_regport.reg_rdata[4]``), and every
path the other way has more. The chip must therefore deliver the two shift clocks
to the pins within 10 ps of each other, less its own uncertainty.

.. list-table:: Insertion delay and skew of ``clk`` in ps, release run of W1.0 (commit c50d8f9)
   :header-rows: 1

   * - Corner
     - Earliest sink
     - Mean
     - Latest sink
     - Skew
   * - SS
     - 210.2
     - 236.6
     - 254.6
     - 44.4
   * - TT
     - 156.8
     - 175.8
     - 187.9
     - 31.1
   * - FF
     - 125.8
     - 142.1
     - 153.2
     - 27.4

Memories
~~~~~~~~

Each lane has one log memory and one counter register file. Each log memory
stands alone in a column between the south and north register bands, and the
columns of lanes 0 and 1, and of lanes 2 and 3, stand back to back on the slice
boundary that the pair shares. Each counter file stands beside its lane's log
column, on the side of the lane's logic, and faces the log memory's pin edge
across a 12 um gap between the two halos. Both memories of lanes 0 and 2 are in
R0 and those of lanes 1 and 3 in MY, so that their pins face the lane's logic.

.. list-table:: Memories, places from the layout of commit d2fc51a
   :header-rows: 1

   * - Memory
     - Cell, size
     - Lower left corner (um), lanes 0 to 3
     - Clock pins
     - Power in the analysis
   * - Log memory, ``u_top.g_lane[n].u_log.u_ram.g_wide.u_macro``
     - ``fakeram_256x128``, single port, 16.720 x 84.000 um
     - x = 44.172, 60.912, 163.836 and 180.576, y = 18.192
     - ``clk``
     - own Liberty power (about 2.9 mW on the workload) plus 2.2 mW
   * - Counter file, ``u_top.g_lane[n].u_counters.u_ram.u_macro``
     - ``fakeregfile_64x64``, 1R1W, 8.360 x 28.000 um
     - x = 21.762, 91.638, 141.426 and 211.302, y = 46.176
     - ``rclk``, ``wclk``
     - own Liberty power (about 5.5 mW on the workload) plus 0.1 mW

Every memory clock pin is on the free-running ``clk``, none behind a lane's
clock gate. The memory pins are among the earliest sinks of the tree, as in
``fce_top``, which gives most of the 50 ps hold time that their views ask for.
After the clock tree stage of the layout of commit d2fc51a they were 15 to 27 ps
ahead of the mean at SS.

The memories have no reset. A core reset empties every log, and each lane then
writes its 64 counter entries to 0, one a cycle, before it is ready. Records
written before the reset stay in the log memory but cannot be read, since a read
of an empty log returns 0. A register-port reset touches neither memory.

The power analysis adds 2.2 mW to each log memory's own Liberty power, so that
it draws at least 5 mW. That is the specification's 3 mW for the 64-bit log
memory, scaled up because the 128-bit memory has twice the bit lines, sense
amplifiers and write drivers. The counter file keeps the 0.1 mW of ``fce_top``
and draws at least the 5 mW assumed for it.
These powers are estimates, because the kit gives both memories a typical-only
Liberty view and no layout. For the same reason paths through the memories are
timed with a 10% derate, and both memories are empty cells in the GDS, so the
chip's DRC and LVS must treat them as black boxes.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is built as in ``fce_top`` (see Power), with its M9 pitch taken from
the wider slices. M9 is filled with straps 0.42 um wide that run north to south
over the whole core height, VDD and VSS alternating, eight to every 4.986 um (a
twelfth of a lane slice). Every strap is a supply pin of the abstract. One strap
of each net in every 4.986 um carries the via stacks down to the rails, and the
others join the grid through M8. A counter file is crossed by six M9 straps of
each net, a log memory by 13 or 14.

.. list-table:: M9 straps, layout of commit d2fc51a
   :header-rows: 1

   * - Straps
     - Count
     - Centres (um)
     - Extent (um)
   * - All, each a supply pin
     - 192 of each net
     - Nets alternating from VDD at x = 1.392 to VSS at x = 240.096, on steps of
       0.623 and 0.624
     - y = 1.080 to 119.340
   * - With the rail stacks, VDD
     - 48
     - x = 1.392 + 4.986k (k = 0 to 47)
     - as above
   * - With the rail stacks, VSS
     - 48
     - x = 4.508 + 4.986k (k = 0 to 47)
     - as above

The drop is judged with the bump map assumed for ``fce_top``, in block
coordinates VDD at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um, each
bump a 16 um pad that feeds every M9 strap of its net under it at its centre and
8 um to either side along the strap. Over this outline that gives ten VDD bumps
(x = 25 to 225 um, y = 25 and 75 um) and eight VSS bumps (x = 50 to 200 um,
y = 50 and 100 um). The seam of lanes 0 and 1 at x = 60.9 um lies 10.9 um east of
a VSS column and 14.1 um west of a VDD column. The seam of lanes 2 and 3 at
x = 180.6 um lies 5.6 um east of a VDD column and 19.4 um west of a VSS column, so
at this offset the second pair is nearer a VDD column than a VSS column.

.. list-table:: Power and static IR drop at TT, release run of W1.0 (commit c50d8f9)
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Sign-off, bumps at the recorded sites
     - 1.74% (12.2 mV), at lane 2's counter file
     - 2.08% (14.5 mV), at lane 0's counter file
   * - Grid analysis, bumps at the recorded sites
     - 1.82%
     - 2.28%
   * - Grid analysis, bumps 12.5 um east
     - 1.78%
     - 1.78%
   * - Grid analysis, bumps 25 um east
     - 2.07%
     - 1.87%
   * - Grid analysis, bumps 37.5 um east
     - 1.69%
     - 1.88%

Sign-off drew 63.69 mW on the workload at 1.0 GHz, the memories counted as under
Memories (budget 66.0 mW). The grid analysis is the project's own
(``make ir-map IR_STAGE=final``) on the same layout with the workload's activity
from the final netlist, on the resistances that sign-off applies. It reads the
drop at the recorded sites a little higher than sign-off does. The worst offset
is 25 um east for VDD (2.07%) and the recorded sites for VSS (2.28%), so the
chip's path from its bumps to the block's M9 straps must fit in 0.72% of the
supply (5.0 mV) on the ground rail, and in 0.93% on the supply rail, at any
offset of this bump pitch.

Registers
~~~~~~~~~

The register port, its handshake and every register of ``fce_top`` are
unchanged. The derivative adds the registers below and sets bit 4 of ``CONFIG``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0005
     - ``CONFIG``
     - RO
     -
     - [4] 1 for 128-bit records (0 in ``fce_top``); [3:0] ``LANES`` as before
   * - 0x0009
     - ``TIME``
     - RW
     - 0
     - [31:0] core cycle count, shared by all lanes
   * - 0x3005 + 256 l
     - ``LOG_RECORD_STAMP``
     - R
     -
     - Bits 95:64 of the oldest record, the time stamp
   * - 0x3006 + 256 l
     - ``LOG_RECORD_COUNT``
     - R
     -
     - Bits 127:96 of the oldest record: [7:0] failing bits of codeword 0, [15:8]
       of codeword 1, [31:16] link parity fail bits

In ``fce_top`` 0x0009 and 0x3005 and 0x3006 + 256 l are unmapped, so a read
returns 0 and sets ``ERROR[2]``. Software tells the two blocks apart by
``CONFIG[4]``.

A record has four words, ``LOG_RECORD_LO`` (0x3002 + 256 l), ``LOG_RECORD_HI``
(0x3003 + 256 l), ``LOG_RECORD_STAMP`` and ``LOG_RECORD_COUNT``, each read in an
access of its own. ``LOG_POP`` stays at 0x3004 + 256 l and is the only way to
remove a record, and no read removes one. Every word read returns that word of the record that is oldest
when the access starts, so the four words belong to one record only if no
``LOG_POP`` falls between them. A ``LOG_POP`` between two word reads moves the
later reads to the next record, or to 0 if the log is then empty. Software reads
``LOG_STATUS``, then the four words, and then writes ``LOG_POP`` with the slot that
``LOG_STATUS`` gave. A read or a pop repeated after a lost acknowledge has no
further effect. Each record so takes six accesses, at least 30 ``reg_clk``
cycles (240 ns), against four in ``fce_top``.

``TIME`` counts core edges. The core reset sets it to 0, the register-port reset
leaves it counting, a write loads it at the core edge at which its acknowledge
is set, and a read returns the value that it took two core edges before the read
takes effect. A ``TIME`` write is not repeatable, like the ``STOP_STATUS`` and
``ERROR`` clears (Design review, case WL-3). When a register-port reset cuts the
acknowledge of a ``TIME`` write, the core may already have loaded the value, and
a second write would load it again some 56 or more core cycles later, so records
that far apart would carry equal stamps. After such a reset software reads
``TIME`` back, and writes it again only when the value read shows that the first
write was not taken.

Time stamps at the ports
~~~~~~~~~~~~~~~~~~~~~~~~

A record's stamp is the value that ``TIME`` held in the core cycle in which its
burst entered the block, that is the cycle in which ``rd_valid[n]`` and the burst
were on the pins before the edge that captured them. One count serves all lanes,
so bursts that enter together on several lanes carry equal stamps. A testbench
that counts ``clk`` cycles can predict every stamp. If ``rst_n`` is first sampled
high at edge h, ``TIME`` is 0 after edge h+2 and 1 after edge h+3 (Laager-FCE
interface, Resets), and no lane is ready until its counter clear is over, so
the first burst after a core reset is stamped 64 or more. A ``TIME`` write
splits the bursts at one core edge for all lanes (Laager-FCE interface, Time
stamps).

The stamp counts from the block's pins. Any latency ahead of them, such as the
PHY's read path, is not in it and must be taken off by software that relates
stamps to the commands of the device under test.

The record of a failing burst is appended at edges 5 to 6 after the burst is
accepted, one edge later than in ``fce_top``. The ``fail_*`` outputs, the counters
and ``fail_stop`` keep the timing of ``fce_top``.

Scan and spare cells
~~~~~~~~~~~~~~~~~~~~

Scan works as in ``fce_top`` (see Scan), with 16 chains of 816 or 817 flip-flops.
Chain 15, at the east edge, ends with the 90 ``reg_clk`` flip-flops, two of them
spares, behind the lockup latch ``scan_lockup``. The scan shift simulation passed
through every chain on the first full pass.

.. list-table:: Scan chains, layout of commit d2fc51a (the chain list after the clock tree)
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Output against input
   * - 0 to 13
     - 817 each
     - inverted
   * - 14
     - 816
     - true
   * - 15
     - 816: 726 on ``clk``, the lockup latch, 90 on ``reg_clk``
     - true

The block carries 93 groups of the 13 spare cells of ``fce_top`` (see Spare
cells), 1,209 cells or 1.49% of the cell area, and every standard cell lies
within 20 um of a group's centre. Of the 93 spare flip-flops, 70 are on ``clk``,
21 on a lane's gated clock and 2 on ``reg_clk``. A spare flip-flop on a lane's
gated clock gets no clock while its lane is disabled. A change that must write
such a flip-flop while the lane is disabled moves its clock pin to a ``clk`` net
in the same change.
``fce_wide_top_spares.csv`` lists the spares with the columns of the list of
``fce_top``.

A metal-only change uses the spares as the section Spare cells gives for
``fce_top``. It edits M2 and above and the vias from V1 up and keeps the outline,
the pins and every cell in its place, and the chip needs the block's new GDS,
netlist, SPEF, timing models, SDC and chain list and its own masks of the same
layers. Every scan pattern must be generated again on the changed netlist. The
mainline holds no metal-only stage or mask check. Those of release 2.2 are at
commit 8d1493f and have not been run on the derivative.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds the views of the derivative into ``build/handoff`` and
checks them as for ``fce_top`` (see Views). Its timing comparison takes the
sign-off report of the same layout (``HANDOFF_SIGNOFF``, by default
``build/signoff/fce_wide/report.json``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Difference from the view of ``fce_top``
   * - ``fce_wide_top.gds``, ``fce_wide_top.lef``
     - Top cell and macro ``fce_wide_top``. The empty memory cells are
       ``fakeram_256x128`` and ``fakeregfile_64x64``.
   * - ``fce_wide_top.v``
     - The log memory's behavioural model is ``model/fakeram_256x128.v``
   * - ``fce_wide_top.spef``
     - none
   * - ``fce_wide_top_SS.lib``, ``fce_wide_top_TT.lib``, ``fce_wide_top_FF.lib``,
       ``fce_wide_top_shift_SS.lib``, ``fce_wide_top_shift_FF.lib``
     - Library and cell ``fce_wide_top``
   * - ``fce_wide_top_MODE_CORNER.sdc``, six files for ``func`` and ``shift`` at
       SS, TT and FF
     - Named after the block (``fce_wide_top_func_SS.sdc`` in place of
       ``fce_func_SS.sdc``)
   * - ``techsetup.tcl``
     - Sets up ``fakeram_256x128`` as well
   * - ``fce_wide_top_scan_chains.txt``, ``fce_wide_top_spares.csv``
     - The RTL's registers are named under ``u_top``
   * - ``MANIFEST``
     - none

Open items
~~~~~~~~~~

- The chip's own bump map was not analysed. The drop at other offsets of the
  assumed 50 um pitch is the project's grid analysis, not sign-off's.
- The memory powers and every figure that rests on them (power and IR drop) are
  estimates, since the memories have typical-only views and no layout.
- Sign-off's DRC deck ran on 65 of the die's 325 windows, and three review draws
  on 138 distinct windows. No run checked every window.

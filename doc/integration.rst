Integration notes
=================

Laager-FCE is delivered as a hard block for chip-level placement, eight times per
chip. This document gives what the chip needs to place, power, clock and time
it. The ports and registers are specified in the interface specification.

Views
-----

``make handoff`` writes the views into ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fce_top.gds``
     - Routed layout, standard cells included. The two memory macros are empty
       cells of their names, as the kit ships no layout for them.
   * - ``fce_top.lef``
     - Abstract: outline, pins, obstructions on M1 to M9, supply pins on M9
   * - ``fce_top_SS.lib``, ``fce_top_TT.lib``, ``fce_top_FF.lib``
     - Timing views, one written per corner in a session of its own
   * - ``fce_top.v``
     - Scan-inserted netlist of the final layout
   * - ``fce_top_SS.spef``, ``fce_top_TT.spef``, ``fce_top_FF.spef``
     - Parasitics extracted from the final layout
   * - ``fce_func.sdc``, ``fce_shift.sdc``
     - Constraints of the two modes
   * - ``MANIFEST``
     - Each file with its SHA-256

The technology set-up is rebuilt from the installed kit by
``scripts/techsetup.tcl``. It holds the RVT and LVT cells only, so the chip's own
set-up must leave out SLVT too.

Placement and pins
------------------

The block is a 2:1 rectangle, 210.384 um wide and 105.030 um high, with its long
edges north and south. Read data and tags enter on the south edge in lane order,
lane 0 at the west, with ``clk`` at the middle of that edge. Expected data enter on
the north edge in lane order. The fail flags and the register port are on the east
edge, and ``rst_n`` and the scan ports on the west edge. The block is meant to
abut the PHY to its south and the pattern generator to its north without
rotation.

Routing inside the block uses M1 to M7. M8 and M9 carry the block's power grid,
so chip routing over the block must stay off M8 and M9 except for the supply
connection.

Power
-----

The block has one supply pair, VDD and VSS, with pins on its M9 straps. The
chip's bumps are expected over the block on a 50 um pitch for each rail, and
the block's static IR drop is judged with such feed points. The share of the 3%
limit that the chip's own grid takes comes on top of the block's figure, so the
chip must budget its own drop from the bumps to the block's M9 straps.

Clocks
------

``clk`` must arrive at the pin with the mean of the neighbours' insertion in
mind: the block's insertion delay from the pin to its registers and macro clock
pins is given in the README, and is at most 350 ps at SS. The port budgets count
from the mean clock arrival at the registers, so the chip's clock tree should
treat the block's clock pin as a sink with that insertion.

``reg_clk`` is asynchronous to ``clk``. In scan shift both ports carry the same
100 MHz shift clock in phase.

Resets
------

Both resets are synchronous, active low and must be held for at least two cycles
of their own clock. The chip must deliver them synchronous to their clocks within
the port budgets (555 ps for ``rst_n``, 3.6 ns for ``reg_rst_n``).

Test
----

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, 736 or 737
flip-flops each, with the ``reg_clk`` flip-flops at the tail of chain 15 behind a
lockup latch. Every stage inverts, so a chain of odd length inverts the shifted
data. ``scan_en`` must be held at 0 in functional operation.

Unused inputs
-------------

The expected parity bits ``exp_data[288n+287:288n+272]`` of each lane are not
used. They may be tied to any value.

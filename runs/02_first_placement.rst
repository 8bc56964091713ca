First placement
===============

The first placement of the synthesized netlist (45,799 cells, 11,781 registers)
used the designed floorplan: a die of 210.384 x 105.030 um (2.003:1), a core of
208.224 x 102.870 um at 51.97% starting utilization (7,386 um2 of cells and
3,745 um2 of macros), the four macro columns at x = 1.08, 53.14, 105.19 and
157.25 um, all mirrored, and 16 scan chains of 736 and 737 flip-flops. The
placed design had 54,879 instances at 59% utilization.

At SS with 5% OCV, ideal clocks and placement wire estimates, the worst
functional path had +240 ps, a syndrome tree of lane 1. The report still showed
-675 ps on one path:

.. code-block:: text

   scan_out[15] (output)  ...  -675 ps  (timed against clk)

Chain 15 ends in the ``reg_clk`` flip-flops, behind the lockup latch, but the
functional constraints timed every ``scan_out`` bit against ``clk``, so a
``reg_clk`` register was timed as a crossing into the core clock. In the same
way the lockup latch, clocked by ``clk``, feeds the scan input of the first
``reg_clk`` flip-flop, which gave -308 ps in an earlier netlist.

Fix: ``scan_out[15]`` is timed on ``reg_clk`` in both modes, and in the
functional mode the path from the lockup latch is bounded like the other
crossings, since ``scan_en`` holds that scan input unselected. Both changes are
in the constraints, and the design was left as it was.

Trial synthesis and the lane count
==================================

The first synthesis of the complete RTL at ``LANES`` = 4, on the RVT and LVT
slow-corner views with the functional constraints, gave 46,008 cells in
11,078 um2, with 11,781 flip-flops, 146 clock gates and 8 macros. The
synthesis tool's own layout estimate met 1,111 ps by 4 ps, with the syndrome
stage (``s1_error`` to ``s2_syndrome0``) as its latest path. With ideal clocks
and fan-out wires alone its path report gave +44 ps, led by the log fill
counter and the counter write loop.

.. list-table::
   :header-rows: 1

   * - Unit, summed over four lanes
     - Cells
     - Flip-flops
   * - Matrix copy and column map
     - 17,668
     - 5,760
   * - Two syndrome trees
     - 14,872
     -
   * - First failing bit
     - 2,188
     -
   * - Compare
     - 1,728
     -
   * - Two classifiers
     - 1,308
     -
   * - Two weight trees
     - 1,548
     -
   * - Counters
     - 3,650
     - 892
   * - Log
     - 2,032
     - 608
   * - Register block and port
     - 1,290
     -
   * - Stop and port registers
     - 174
     -

The unit counts come from a separate run that kept the hierarchy, which adds
about 8,500 inverters at the module boundaries, so they are a little high.

Three lanes would compare 691.2 Gb/s, under the 819.2 Gb/s of four
pseudo-channels, and five would need ten memories against the eight of the
requirements. Four lanes give about 46,000 synthesized cells, which the plan's
count of scan, port, hold and tree buffers takes to 52,000 to 56,000 placed
instances. ``LANES`` stays at 4.

Before this run, the 16-bit saturating add of the counter loop had come out as a
ripple chain, about 15 ps short, and the log fill count missed by about 8 ps on
its pop path. The add became a shallow adder in its own module, and the lane
select of the pop was registered.

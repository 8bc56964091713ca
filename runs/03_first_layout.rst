First layout to GDS
===================

The first run through clock tree, routing, ECO and finishing, on the placement
of the same netlist, took about six minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold at SS / FF (ps)
     - Other
   * - After the tree, before repair
     - +193.8
     - -40.6 / -30.1
     -
   * - Clock tree
     - +188.3
     - +19.1 / +10.0
     - 367 clock buffers, 6,652 hold buffers
   * - Global route
     - +181.6
     - +31.5 / +11.1
     - overflow 0
   * - Detailed route
     - +202.5
     - +20.7 / +4.6
     - 0 router violations
   * - Final
     - +201.8
     - +20.8 / +4.7
     - 63,067 instances without fill, 63% utilization

The clock reached every register and macro clock pin in 141 ps at FF and 231 ps
at SS, with a skew of 19 ps at SS. Sign-off, run on this layout for slack,
clocks, electrical, routing, placement, grid and macros, passed them all, with
+229 ps of setup and +6.0 ps of hold. Its clocks check alone took 53 minutes.

Two faults were found:

- Sign-off's DRC failed on 66 markers of ``M7.W.2`` (maximum horizontal width of
  M7, 0.64 um). They lay on the via stacks from the macros' M4 supply pins to the
  M9 straps, whose M7 pads were as wide as the 1.6 um strap. The macro grid now
  uses single-column stacks, as the rails already did.
- Sign-off's structure check found 16 scan outputs with two drivers. The
  synthesized netlist drove ``scan_out`` from a constant through buffers, and the
  stitch removed only a tie cell that drove the port directly, so the buffers
  were left on a net that kept the port's name. The stitch now removes the
  constant's buffers and tie.

The same check listed the lockup latch and the 64 unused expected parity inputs,
which are now allowed with their reasons, and the crossings, which are now listed
with their schemes.

The hold slack at FF, +4.7 ps here, is the thinnest margin of the design. The
ECO stage now mends hold below 5 ps, with a margin of 10 ps.

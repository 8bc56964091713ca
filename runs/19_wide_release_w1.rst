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

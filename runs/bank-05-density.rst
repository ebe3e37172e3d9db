Partition run 5: lower placement density
========================================

Level `hrb_bank`, the floorplan of run 4 with the placement density lowered
from 0.62 to 0.50, run as a trial in a separate build folder and then taken
into the flow.

Run 4 had packed the lane queues and the arbiter into the north-west corner
next to their pins and left the lower spine half empty, and the overflow of a
trial global route sat in that corner and across the remap macro. At 0.50 the
placer spreads the same logic over the upper band and the spine.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Run 4 (0.62)
     - Run 5 (0.50)
   * - setup slack after global placement
     - +71.3 ps
     - +46.3 ps
   * - setup slack after placement repair
     - +37.0 ps
     - +13.9 ps
   * - global-route overflow (vertical, horizontal)
     - 32,339 (16,806, 15,533)
     - 2,715 (214, 2,501)
   * - setup slack on global-route parasitics
     - -0.215 ns
     - -0.088 ns
   * - TNS on global-route parasitics
     - -2.24 ns
     - -0.203 ns
   * - standard cells, taps aside
     - 12,033
     - 12,273

What overflow is left is horizontal, in the 3 um columns between the row
macros and the side edges and over the macros themselves (up to 180 in a 10 um
bin), where M2 to M4 are blocked. Detailed routing has not been run.

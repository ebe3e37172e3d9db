Partition run 6: row SRAMs flush with the side edges
====================================================

Level `hrb_bank`, the floorplan of run 5 with the row SRAMs moved from 3 um
inside the core's side edges to the edges themselves.

The overflow left in run 5 was horizontal and sat over the row SRAMs
(capacity 0, usage 1 in 2,406 of its 2,715 entries). Those nets belonged to
cells that the placer had put in the 3 um columns beside the SRAMs. From
there a cell reaches the spine only across the SRAM, where M2 and M4 are
blocked and M5 runs vertically, so every such net was forced through a
bin with no horizontal track. With the SRAMs at the edges the columns are
gone and the spine is 6 um wider.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, trial global route of the placed partition
     - Run 5
     - Run 6
   * - overflow
     - 2,715
     - 100
   * - setup slack on global-route parasitics
     - -88 ps
     - -6 ps
   * - TNS on global-route parasitics
     - -0.203 ns
     - -0.006 ns
   * - cell area
     - 2,229.6 um2
     - 2,234.0 um2

The report lines came from `make report-bank` (build/hrb_bank/reports_flow).

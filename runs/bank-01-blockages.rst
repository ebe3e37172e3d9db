Partition run 1: detailed placement rejects the reserve blockages
=================================================================

Level `hrb_bank`, placement. The first floorplan put a partial placement
blockage (50% density, 4 um wide) beside the pin edge of each SRAM to keep
room for hold buffers.

Detailed placement stopped::

    [WARNING DPL-0004] Placed in rows check failed (903).
    [ERROR DPL-0033] detailed placement checks failed.

Diagnosis
---------

The 903 cells named were the end caps that tapcell puts at the ends of the
rows cut by each macro. The rows stop 1 um from a macro, so the end cap beside
a pin edge lay inside the blockage, for example
`PHY_EDGE_ROW_486_1_Right_2862` at x = 38.232 um inside the blockage from
35.369 to 39.369 um left of the remap macro. The placement check counts a cell
in a blockage as out of its row.

Fix
---

The blockages were removed. The room for hold buffers at the SRAM pins is left
to the placement density (0.62) and the 1 um row keep-out around each macro.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (run 2)
   * - detailed placement
     - failed (DPL-0033)
     - passed
   * - setup slack after detailed placement, slow corner
     - not reached
     - +41 ps

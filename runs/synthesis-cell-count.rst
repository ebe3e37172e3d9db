First synthesis and the bank count
==================================

Both levels were synthesized at the slow corner with the settings of the flow
(LVT then SLVT, no adder map, `-noabc`, clock gating of enable registers of 16
flops or more). The top counts the partitions as macros. Counts are from
`build/LEVEL/synth_cells.txt`, buffers and ties included, scan not yet in.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - SLVT
   * - `hrb_bank`, without clock gating (first run)
     - 17,657
     - 3,854
     - 2,516
     - 23.4%
   * - `hrb_bank`
     - 10,965
     - 3,854
     - 1,816
     - 19.3%
   * - `hrb_top`, partitions aside
     - 40,303
     - 13,694
     - 6,239
     - 11.7%

With eight banks the design holds 8 x 10,965 + 40,303 = 128,023 cells. With
six the partitions grow and the top shrinks, but the total stays near 100,000,
further from the planned 210,000 than eight. `NUM_BANKS` stays at 8. The
partition is less than half of its estimate of 24,000 cells, and the top more
than twice its estimate of 17,000.

After placement the partition holds 12,033 standard cells (taps aside, 12.9%
SLVT) and the top 43,882 (8.9% SLVT).

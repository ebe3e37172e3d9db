Top run 2: scan links across the die
====================================

Level `hrb_top`, placement after the fix of run 1. Repair after global
placement inserted about 8,400 long-wire buffers, and detailed placement with
a 400 by 200 um window had not finished after ten minutes, so the run was
stopped.

Diagnosis
---------

Tracing each `wire*` buffer back to its driver showed scan links, for example
1,549 behind `gen_bank[].u_rsp_station/stage_data[]`, 1,494 behind
`u_swap_engine/list_entry[]` and 1,359 behind
`gen_bank[].u_rsp_station/out_data[]`. The chains followed 10 um bands across
the whole die, as in the partition. At the top the flops lie only in the
strips around the partitions, so one band jumps from the west strip to the
east strip, 380 um, between neighbouring flops of a chain.

Fix
---

The top orders each clock domain's flops by angle around the die centre
(`HRB_SCAN_ORDER = ring`), so that each chain runs along the strips. Chains
40 to 54 hold 906 flops each on `clk` and chain 55 holds 92 on `hclk`.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (run 3)
   * - buffers inserted by repair after global placement
     - about 8,400
     - 757
   * - cells over a partition after repair
     - not counted
     - 1,137

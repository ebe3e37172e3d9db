Top run 5: a repair buffer stranded in a channel
================================================

Level `hrb_top`, rebuilt on the partition views of partition run 5. Detailed
placement stopped::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire8823
    [ERROR DPL-0036] Detailed placement failed.

Diagnosis
---------

Repair had put the buffer `wire8823` at (113.8, 189.1) um, in the channel
between `u_bank2` and `u_bank3`. The channels hold no rows, and the nearest
row lay beyond the legalizer's window of 100 by 60 um. Widening the window to
200 by 200 um left the legalizer searching for more than twelve minutes, so
that run was stopped.

Fix
---

`legalize.tcl` now runs before detailed placement and moves every cell still
inside the partition array to just outside its nearest edge, into a strip,
and the window stays at 100 by 60 um.

Result
------

The rebuild moved 1,821 cells out of the array before legalization, which
then succeeded, and the floorplan check passes all 129 items. The top RTL had
changed since run 4 (an `east_wake` register was added), so timing is not
comparable with run 4 line by line. Slow corner, placement parasitics, M6 and
M7 wire model, after the sizing repair:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack
   * - `wake[2]`, from the input `lane_valid[0]`
     - -0.195 ns
   * - `fill_ready` output
     - -0.065 ns
   * - `u_miss_merge/priority_mask[7:2]`
     - -0.047 to -0.015 ns
   * - other `wake[b]`
     - -0.044 to -0.019 ns
   * - `east_wake[5]`, `u_miss_merge/miss_key[]` and `miss_tag[]`
     - -0.009 to -0.001 ns

TNS is -0.641 ns over 27 endpoints. The `wake[2]` path leaves the
`lane_valid[0]` port with 400 ps of its budget used, runs through the lane
ingress in the west strip and then 213 ps of wire to the wake flop of bank 2.

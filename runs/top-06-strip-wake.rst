Top runs 6 to 8: registers at the strips
========================================

Level `hrb_top`, placement with the top's sizing repair, slow corner,
placement parasitics with the M6 and M7 wire model (`make place-top`, then
`make report-top`). Run 5 had left -0.195 ns, with these worst paths:

- `lane_valid[0]` through the lane ingress and 213 ps of wire into `wake[2]`.
  Each wake register ORed lane activity from the west strip with maintenance
  and credit requests from the east strip in one cycle, across the die.
- `fill_ready`: -0.065 ns behind the core reset's fanout tree.
- `u_miss_merge/priority_mask`: -0.047 ns.

Fixes and results
-----------------

Each run changed the RTL once, and the bench and the top's unit tests passed
before the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS
     - TNS
     - Worst path after the run
   * - 6
     - lane activity registered in the west strip and the east requests in
       the east strip, with only an OR gate to each partition's `wake`; a
       reset synchronizer of its own for `fill_ready`
     - -0.053 ns
     - -0.248 ns
     - `miss_ready[1]` (550 ps input delay) through the grants and the
       last-grant encoder into `priority_mask`
   * - 7
     - the three possible next round-robin pointers worked out from the
       requests alone, `miss_ready` only selecting one
     - -0.111 ns
     - -0.860 ns
     - the core reset synchronizer, placed elsewhere this time, through its
       fanout tree to `lane_ready[0]` (400 ps output budget)
   * - 8
     - a reset synchronizer of its own for `lane_ready` in the west strip
     - -0.036 ns
     - -0.059 ns
     - `rst_n` from the north edge to `u_fill_reset` in the east strip,
       against its 400 ps maximum delay; the worst clocked path is
       `miss_ready[0]` into `east_wake[7]`, -1.8 ps

Run 8 meets the placement goal of -0.05 ns. Hold is +12 ps, cells 43,206,
cell area 7,544 um2, SLVT 7.6% of the top's cells. The floorplan check passes
all 129 items. On the RTL of run 8 the mutant check passes at the top (28 of 30 and 16 of
20) and in the partition (26 of 30 and 16 of 20), in a CI run from a clean
clone.

Not done
--------

The `rst_n` net runs from its north pin to every partition and to four
synchronizers, and its 400 ps bound is met only to the partitions. Moving
the pin toward the middle of the north edge, or a synchronizer per strip fed
by its own buffer, is left for the clock tree stage. No picture was taken of
this run: the picture in the README is of run 5, with the same floorplan.

Top runs 13 and 14: the tree's two halves of a region, and the first detailed route
===================================================================================

Level `hrb_top`, on the views of partition run 19. Run 13 took the scan-out
bound from the last flop's clock pin and left the core reset free for
repair. Run 14 added the balance of each region's two trees and moved the
core reset beside the clock port. Both were built with
`make cts-top FLOW_BANK_ABSTRACT=final NUM_CORES=6` from the floorplan on.

Two trees in every region
-------------------------

Under each region driver the tree builder makes two trees, one for the leaf
clock gates and one for the registers clocked directly. The balance step of
run 13 padded only the region driver, and the registers on the second tree
came out early, measured at the slow corner with placement parasitics:

.. code-block:: text

   clk_region_E0    clkbuf_regs_1_                     54 regs mean 487.5
   clk_region_E0    clkbuf_0_clk_region_E0           1384 regs mean 541.4
   clk_region_N5    clkbuf_regs_9_                     86 regs mean 511.9
   clk_region_N5    clkbuf_0_clk_region_N5            467 regs mean 552.2
   clk_region_W3    clkbuf_regs_18_                   114 regs mean 506.0
   clk_region_W3    clkbuf_0_clk_region_W3            522 regs mean 542.6

Hold repair then spent 1,958 buffers, and a port register on the registers'
tree (`east_wake[1]`, behind the miss ports) was clocked 112 ps before the
mean and missed setup by 85 ps. Run 14 pads each of the two trees as a
branch of its own.

.. list-table::
   :header-rows: 1

   * - Figure, after the tree and repair
     - Run 12
     - Run 13
     - Run 14
   * - register insertion at SS, mean and range
     - 553 ps, 483 to 574 ps
     - 536 ps, 465 to 564 ps
     - 529 ps, 476 to 550 ps
   * - register insertion at FF, mean and range
     - 343 ps, 297 to 362 ps
     - 333 ps, 287 to 352 ps
     - 329 ps, 284 to 350 ps
   * - pad buffers
     - 270
     - 243
     - 472
   * - setup (flow's report)
     - -92 ps, scan_out[0]
     - -85 ps, east_wake[1]
     - -47 ps, a clock gate's enable in the miss merge
   * - hold buffers
     - 2,012
     - 1,958
     - 92

Detailed routing trial
----------------------

The global route of run 12's trials still left an overflow of about 5,000 at
the side pins (runs/top-12-trunk.rst). A detailed route of one of them
(run 11's placement, overflow 5,188, five threads, stopped during its third
pass) showed the router clearing it pass by pass:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 39201.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 9224.
       Completing 50% with 8546 violations.

Each of the first two passes took about 35 minutes at five threads. On that
evidence the top's route stage now lets global routing end with overflow
(`-allow_congestion`) and starts the detailed route, against the flow's rule
of starting it only with none.

Global routing of run 14
------------------------

The route stage of run 14 (`make route-top`, ten threads) ended without a
database. The global router finished with an overflow of 4,333 (3,744 of it
on M6), after four rounds of ten iterations: at the end of each round it took
the non-default rule off one of the partitions' wide clock branches and began
again. ORFS then routed the nets changed by its power recovery again,
incrementally and without `-allow_congestion`, and stopped:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_bank_u_bank0
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_bank_gen_upper_u_bank6
   [INFO GRT-0303] Global routing runtime = 01:05:11
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Run 15 takes every non-default rule off before global routing and puts the
wide rule back on the four partition clock branches after it, and passes
`-allow_congestion` to the incremental calls as well.

Wider strips
------------

A trial in a scratch checkout widened the west strip from 14 to 24 um and the
north strip from 12 to 18 um (die 418 by 370 um, 1.13:1), placed the top
again and ran the same global route as the trials of run 12 (15 iterations,
a tenth reserved on M6 and M7, M6 given back over the partitions):

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow, M6
     - Overflow, all layers
   * - run 13 floorplan
     - 4,807
     - 5,445
   * - run 13 floorplan, core via stacks of four rows as well
     - 4,019
     - 4,421
   * - wider west and north strips
     - 3,381
     - 4,116

The west strip's share fell from about 1,700 to under 300. What remains is
over columns 2 and 3, where the maintenance and return buses from the east
strip meet the pins, and along the north strip above row 1. Neither change
is in the flow yet.

Run 15 took the rules off and passed the flag, and then stopped one step
later: with one round of ten iterations its overflow was 9,403, and after the
incremental call the router held no routes to estimate parasitics from
(`EST-0005 Run global_route before estimating parasitics for global
routing`). Run 16 routes globally in a session of its own
(`flow/hrb_top/global_route.tcl`, `make grt-top`, 20 iterations) and hands
the database to the ORFS detailed-routing step.

Run 16: global route in a session of its own
--------------------------------------------

`make -o abstract-bank route-top FLOW_BANK_ABSTRACT=final NUM_CORES=10`
routed globally in its own session (20 iterations, no non-default rule, the
wide rule put back on the four partition clock branches after it):

.. code-block:: text

   Total         11451656       4045796           35.33%            28 / 19 / 4931
   Wide rule back on 4 partition clock branches
   worst slack max -3510.06
   worst slack min -142.35

Timed on the global routes, the top is far from closed. The worst path is a
maintenance data bit, driven by an INVx1 in the swap engine, whose detoured
route to four partitions carries 239 fF (3.9 ns on the wire), and the core
reset takes 1.9 ns to `u_bank0` against its 400 ps bound. The long buses are
held unrepeated and their drivers were sized at placement for the estimated
wires; the top runs no repair after global routing. The detailed route was
started and then stopped after pin access, since it could not reach a GDS and
a sign-off run in this session, and its result would not have been a
candidate.

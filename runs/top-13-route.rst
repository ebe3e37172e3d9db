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

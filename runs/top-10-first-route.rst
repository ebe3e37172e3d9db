Top run 10: tree and first global route
=======================================

Level `hrb_top`, RTL of commit 078b77e, placed on the routed views of
partition run 14 (`make finish-top FLOW_BANK_ABSTRACT=final NUM_CORES=8`,
started at commit 104b1b8). The tree was built with the leaf clock gates
moved to their registers, buffers kept off the partitions, the estimate on
M7 and routing on M6 and M7, and no timing repair after it (see run 9).

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Run 10
   * - standard cells after the tree, taps aside, and their area
     - 44,513, 7,988 um2 (6,191 um2 and 13,699 flops at synthesis)
   * - leaf clock gates added
     - 635
   * - setup and hold after the tree, before repair
     - -539 ps, -567 ps
   * - core-clock insertion at the registers, mean and range
     - 709 ps, 254 to 1,127 ps
   * - partition clock pins
     - 656 to 802 ps

Global routing on M2 to M7 with the stock reserve of a quarter did not
converge:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Overflow
   * - 5
     - 17,652
   * - 10
     - 16,642

Three quarters of it was horizontal over the partitions, where every side
bus of a row converges on the band of side pins above the row SRAMs:

.. code-block:: text

   net:row_req_key[N]   19,816 of the overflow entries' sources
   net:row_req_tag[N]    6,693
   net:row_maint_data[N] 5,976
   net:ret_data[N]       2,709

The run was stopped at the eleventh iteration. A trial global route of the
same database in a session of its own, with a reserve of a tenth on M4 to M7
(M6 derated by 18% instead of 29%), still overflowed after 14 iterations: the
router then took the non-default rules off the clock nets to reduce
congestion and began another round, and the trial was stopped. Detailed
routing was not started, since the flow's rule is to start it only with no
overflow and timing nearly met, and the top meets neither. The top has no
GDS in this pass, and its whole sign-off run has not been made. The bus plan
gives the track count and the options.

The scan enable of the top (14,508 pins) was still held constant by the
flow's SDC in this run and left unbuffered. The flow now leaves it free, as
for the partition.

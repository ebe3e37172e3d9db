Top run 11: placement on the routed partition's views
=====================================================

Level `hrb_top`, RTL of commit 078b77e, placed with
`make place-top FLOW_BANK_ABSTRACT=final NUM_CORES=8` on the views of
partition run 19, with the flow of this session (scan_en left free, scan
input buffers, leaf clock gates not yet, since they come with the tree). The
clock tree and routing were not run again: the tree and the global route of
run 10 are the open problems.

.. code-block:: text

   summary worst_setup_slack_ns 0.001
   summary tns_ns 0.000
   summary worst_hold_slack_ns 0.012
   summary cells 43563
   summary slvt_pct 7.8

With ideal clocks every bus segment meets its budget; the request row bus has
the least margin (+1.4 ps) and the maintenance bus +76 ps (see the Bus plan
document). The scan enable now has its repair buffers, and the 56 chains
were stitched with at most 907 flops each.

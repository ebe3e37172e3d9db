Partition run 24: hold repaired to 6 ps before routing
======================================================

Level `hrb_bank`, RTL of commit 078b77e, the floorplan and placement of runs
bank-22 and bank-23. The flow's hold margin is now given in ps
(runs/bank-23-eco-hold.rst); the partition was built again from its clock
tree with `make finish-bank NUM_CORES=10`.

Clock tree
----------

At a margin of 15 ps the repair after the tree stopped at its buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 4220 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2920 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

At 6 ps it found 1,542 endpoints and inserted 1,907 delay cells (1,335 for
1,030 endpoints at the old 0.04 ps).

Detailed route
--------------

The flow's own route of the partition, with every net free, settled more
slowly than run 22's (0 after 13 iterations, with 42 left for three):

.. code-block:: text

   7366. 2442. 2047. 567. 414. 335. 285. 279. 206. 182. 113. 106. 102. 80.
   52. 52. 25. 25. 22. 22. 18. 18. 18. 17. 17. 6. 6. 4. 4. 4.

The report of its fifth iteration put 300 of its 335 violations in the
square from 20 to 40 um across and 90 to 110 um up, beside and below the
remap SRAM's lower pin corner, on the lane ingress's nets and the SRAM's
read data (`bucket_data`): the same corner where the ECO's routes of run
bank-23 did not settle. The report of the 25th iteration keeps 17:

.. code-block:: text

   (32.7 to 33.0, 109.7 to 109.8 um)   8   shorts and spacing on M2 to M4 at the remap SRAM's corner
   (21.8 to 24.0, 88.7 to 103.7 um)    6   lane ingress and request nets (req_key[15])
   (59.7, 73.9 um)                     2   u_row_store
   nets: bucket_data[1], [23], [68], [96], [161], remap_write_data[76], count_data[8], VDD, VSS

The remap SRAM's lowest pins sit at its lower corner. The soft band that
keeps cells 2.5 um off its pin edge (`flow/hrb_bank/floorplan.tcl`) ends at
its lower edge, and rows of cells start 1 um below it
(`MACRO_ROWS_HALO_Y`), so the wires of those pins leave through a corner
full of the lane ingress's cells, which the delay cells of this run and of
the ECO of run bank-23 crowd further. That is a floorplan fault of the
partition, not yet fixed: the band should reach below the corner. By iteration 30 the corner had cleared. Three violations then stayed from
about iteration 33 to 41, while each iteration grew to six and a half
minutes at ten threads:

.. code-block:: text

   Metal Spacing  u_ingress/_2210_ and VSS on M3 at (23.93, 98.80)
   Short          u_row_store/net2783 and VSS on M4 at (59.73, 73.44)
   Short          u_row_store/net2783 and u_row_store/u_row_lo on M4 at (59.69, 73.44)

The route was stopped there, at iteration 41 of at most 64, since the
rest could not end within the session. The partition of this run has no
ECO, GDS or sign-off run.

Trial: pin bands past the SRAM corners
--------------------------------------

In a scratch checkout each SRAM's pin band was extended 5 um past its ends
(below and above the remap SRAM and the counter file, above the row SRAMs),
and the partition built again from its floorplan (ten threads). The tree
stage then needed only 562 delay cells (hold +6.01 ps, setup +0.48 ps). The
global route was clean (0 overflow), but the repair after it found 362
endpoints under the 6 ps margin, and its incremental route stopped the
stage:

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 6 -repair_tns 100 -verbose
   [INFO RSZ-0046] Found 362 endpoints with hold violations.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The extended bands are not in the flow. The partition's routing room, not
only its one corner, limits how much hold repair it can take at a real
margin.

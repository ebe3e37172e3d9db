Top run 12: a clock trunk along the strips, and why M6 ran out
==============================================================

Level `hrb_top`, RTL of commit 078b77e, on the views of partition run 19,
built with `make cts-top FLOW_BANK_ABSTRACT=final NUM_CORES=6` from the
floorplan on. The global-route trials below ran on the placed database of
run 11 in sessions of their own (`global_route -congestion_iterations 12` or
15, `-allow_congestion`), so that each could be judged against the same
placement.

Clock tree
----------

Run 10's stock tree spread the registers' insertion delay from 254 to
1,127 ps. The stock builder starts from an H-tree over the whole die, whose
buffers land over the partitions and are pushed out to the strips. Run 12
builds the trunk itself (`trunk.tcl`, `balance.tcl`): the clock port moved
to the middle of the north edge, two chains of BUFx16f 100 um apart along
the strips, 22 regions of at most 60 um each (5 to 378 sinks) with a tree from the builder,
and one BUFx24 driver per partition pin in the north strip. After the tree
every branch was padded to the latest, in four rounds:

.. code-block:: text

   Clock balance round 1: target 537.3 ps, spread 327.9 ps, 166 pad buffers added
   Clock balance: 16.9 ps a pad buffer
   Clock balance round 2: target 535.2 ps, spread 106.7 ps, 78 pad buffers added
   Clock balance round 3: target 540.0 ps, spread 15.0 ps, 6 pad buffers added

The balance then stopped at round 5 with pads still being added; the step
now pads by whole pads below the deficit only, so that the target no longer
creeps, and measures once more after the last pads (run 13: 18.2 ps, then
15.9 ps and no pad added).

Arrival at the registers of `clk` after repair, with placement parasitics,
in single-corner sessions:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (stock tree)
     - Run 12, SS
     - Run 12, FF
   * - register insertion, mean
     - 709 ps
     - 553 ps
     - 343 ps
   * - register insertion, range
     - 254 to 1,127 ps
     - 483 to 574 ps
     - 297 to 362 ps
   * - partition clock pins
     - 656 to 802 ps
     - 299 to 312 ps
     - 176 to 221 ps
   * - setup, hold after the tree and repair (flow)
     - -539 ps, -567 ps (no repair)
     - -92 ps, +0.03 ps
     -
   * - hold buffers
     - none
     - 2,012
     -

A partition's pin is read with its own 361 ps (slow view) on top, and the
offset of 120 ps: 299 + 361 = 660 ps, against the strips' mean of 553 ps.
With the tree built, setup missed only where a path bound counts the clock
insertion itself:

.. code-block:: text

   scan_out[0] (output)                 1000.00 1091.73  -91.73 (VIOLATED)
   u_fill_reset/stage1_n$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)  410.28  460.40  -50.12 (VIOLATED)
   u_csr/rdata[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  971.78  964.54    7.24 (MET)

The scan outputs' bound in functional mode now starts at the last flop's
clock pin (`-ignore_clock_latency`), and the core reset is no longer held
unrepeated at placement, since one wire from the north edge to the east
strip's synchronizer took 460 ps against its 400 ps bound. Both changes are
in run 13.

Global routing
--------------

Run 10's overflow was horizontal over the partitions, on M6. Two causes
were found in the router's resource map, both apart from the buses' own
demand:

- The M8 straps' via stacks down to the partitions' M5 straps had 20 rows
  of cuts, so their M6 pads, 1.5 um tall and one every 2.7 um along each
  strap, closed every M6 track under the M8 straps: 27% of M6 over the
  partitions. The stacks now have four rows.
- The global router halves the capacity of a layer just above a macro's
  top obstruction layer, to leave room for fat vias down into the macro.
  Over the partitions that is M6, so M6 had 3 tracks a gcell there against
  M7's 6. The top's wires never drop into a partition over it, since the
  partitions' pins are on their edges. `flow/hrb_top/fastroute.tcl` gives
  the capacity back with a region adjustment over each partition.

.. list-table::
   :header-rows: 1

   * - Trial (run 11 placement)
     - M6 resources after derating
     - Overflow, M6
     - Overflow, all layers
   * - as run 10 (quarter reserved)
     - 1,683,358
     - 24,438
     - 26,237
   * - via stacks of three rows
     - 1,726,172
     - 12,312
     - 13,830
   * - and M6 restored over the partitions
     - 2,644,218
     - 7,907
     - 9,039
   * - and a tenth reserved on M6 and M7
     - 2,888,619
     - 4,532
     - 5,188

What is left lies where the wires must reach the side pins: in the west
strip beside the lane ingress (x below 30 um, 1,670 of 5,740 gcell
overflow), in the channels between columns 1 and 2 and between 2 and 3, and
along the pin bands at the top of each row. The nets named most often are the
request key and tag bits, the maintenance data and the return data. With a
tenth reserved, M6 is at 23% of its capacity over the die, so the shortage is
local to the pin bands and the strips beside them.

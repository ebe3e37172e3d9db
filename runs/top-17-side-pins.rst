Top run 17: side pins spread down the partitions, wider strips
=============================================================

Level `hrb_top`, RTL of commit 078b77e, flow of commit c4ee78e. The
partition's side pins now span the upper 60% of its side edges
(runs/bank-21-side-pins.rst), the west and north strips are 24 and 18 um
wide (die 418.01 by 369.79 um, 1.13:1), and the strips' own via stacks from
M8 to M5 have four rows of cuts.

Trial on the placed top
-----------------------

A global route of the placed top on the placed partition's views, in a
session of its own (`flow/hrb_top/global_route.tcl`, 15 iterations, six
threads), gave:

.. code-block:: text

   M6             3044502        578885           19.01%             8 /  0 / 1845
   Total         12464558       3676140           29.49%            18 / 18 / 2402

against about 4,100 in the run-13 trial with the same strips and the pins in
the band above the row SRAMs.

Clock tree and global route
---------------------------

`make -o abstract-bank grt-top NUM_CORES=8` then built the top from
synthesis, on views written from the routed partition before its ECO stage
(`5_3_fillcell.odb` of run bank-21), so that the top could start while the
ECO ran. A clean build takes the views of the finished partition instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 17
   * - balance target, spread of branch arrivals at SS
     - 537 ps, 15.9 ps
     - 543 ps, 17.0 ps
   * - setup after the tree and repair (placement parasitics)
     - -47 ps
     - -69.6 ps, `east_wake[1]`
   * - hold after repair, hold buffers
     - +0.03 ps, 92
     - +0.03 ps, 1,883
   * - standard cells after the tree, taps included
     - about 48,000
     - 48,168
   * - global-route overflow (20 iterations), M6
     - 4,931, 3,353 (run 16)
     - 2,945, 2,250

The setup miss starts at the input `miss_ready[0]` and runs through the miss
merge's credit logic to the wake register of bank 1. Its capture register is
clocked at 472.8 ps, 64 ps before the 536.6 ps at which the port budget is
referenced. Why hold repair needed twenty times the buffers of run 14 has not
been looked into.

Where the overflow is left
--------------------------

.. code-block:: text

   y \ x (um)  220  240  260  280  300
   360          63   22   98   32   81
   340         102   28  158   48  109
   320           2    1    7    1   35

Two thirds of what is left lies in the north strip above columns 2 and 3,
where row 1's return wires (`ret_data`) turn into the strip. In each
partition the 68 return pins sat together at the top of the east pins, and
over column 3 the return buses of all four partitions of a row need 272
tracks at that height, where the return pins span about 265. The rest lies
in the south strip under column 0 (request and response wires) and in the
west strip.

On the global routes the worst setup path was a request wire into
`u_bank7`, at -2,941 ps, with 5,968 endpoints missing. The sizing repair
after the global route had not finished its first pass after 15 minutes and
was stopped, and no detailed route was started, since a route with this
overflow and these detours cannot be a candidate.

Trial 18: return and credit pins spread among the others
--------------------------------------------------------

In a scratch checkout the partition's return pins were spread evenly among
its maintenance pins, and its credit pins among its request pins
(`interleave_ports` in `flow/lib/pins.tcl`). The partition was placed, its
views written from the placed database, and the top synthesized and placed
again, then routed globally like the first trial (15 iterations, eight
threads):

.. code-block:: text

   M6             3044502        598860           19.67%             7 /  1 / 1534
   Total         12464627       3722089           29.86%            18 / 20 / 2042

.. list-table::
   :header-rows: 1

   * - Trial on the placed top (15 iterations)
     - Overflow, M6
     - Overflow, all layers
   * - run-13 floorplan, wider strips (run 13 trial)
     - 3,381
     - 4,116
   * - side pins over 60% of the edge (trial 17)
     - 1,845
     - 2,402
   * - and return and credit pins spread (trial 18)
     - 1,534
     - 2,042

The return wires are no longer the nets named most in the report, but the
north strip above columns 2 and 3 still holds about 400 of it, now with the
request and maintenance wires of row 1, and the west strip beside row 0's
pins and the south strip under column 0 hold about 250 each. Those three
spots are next. The spread pins are in the flow from this run on; the
partition of run bank-21 was built before them.

Trial 19: side-bus registers pulled level with their pins (failed)
------------------------------------------------------------------

In the placed top of trial 18 the request and maintenance launch registers
of both rows spread over the whole height of the west and east strips
(row 0's request registers from 14 to 317 um, median 227 um, against row 0's
pins between 81 and 176 um). A scratch trial moved every top cell on a
held side-bus net, and the register behind a driving inverter, to the inner
edge of its strip, level with the mean height of the net's partition pins,
before detailed placement (5,680 cells). Setup after the placement repair
was -13.9 ps, but the same global route overflowed by 21,884 (3,929 on M6,
2,523 on M7), since the cells piled up in a narrow column along each strip's
inner edge. The change is not in the flow.

Trial 20 kept each moved cell's place across the strip and moved it only
level with its pins (setup after placement -13.4 ps). It overflowed by
21,295 (M3 11,606, M5 2,790, M6 3,510, M7 2,506): the vertical overflow is
now on the lanes' wires up and down the strips to both rows' launch
registers. Every lane feeds both rows, so the strips must carry that
vertical traffic before the launch registers or the row buses must carry it
after them. The free placement's choice routed better by a factor of ten,
and the remaining overflow of trial 18 has to be reduced another way.

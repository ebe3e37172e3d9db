Partition run 21: side pins down beside the row SRAMs
====================================================

Level `hrb_bank`, RTL of commit 078b77e, flow of commit c4ee78e onwards,
built with `make finish-bank` at 8 threads through detailed routing and at 6
threads for the ECO stage.

Why the pins moved
------------------

The top's global route overflowed where the row buses meet the partitions'
side pins (runs/top-13-route.rst). All 504 west pins and 384 east pins stood
in the 70 um band above the row SRAMs, where M6 has about 1,090 tracks, and
the wires over a middle column of partitions need 956 of them at the pins'
height (Bus plan, Track use over the partitions). The pins now span the upper
60% of each side edge, from 64 um up, which gives about 1,480 tracks.

First try: pins beside the SRAMs, no channel
--------------------------------------------

With the SRAMs still flush with the core's side edges, the pins below 89 um
could reach the logic only on M5 over the SRAM, but a pin on M4 at the die
edge cannot turn onto M5 without a horizontal step, and the SRAM blocks M1
to M4. The partition's own global route failed:

.. code-block:: text

   M2              217643         73796           33.91%             5 /  0 / 3874
   M3              288448        163841           56.80%             0 /  5 / 1531
   Total          1017680        365774           35.94%             7 /  9 / 5729
   [ERROR GRT-0116] Global routing finished with congestion.

All of it lay over the two row SRAMs, from 10 to 88 um, on the request and
maintenance nets.

Second try: a 4 um channel beside each row SRAM
-----------------------------------------------

Each row SRAM now stands 4 um in from its side edge, and the rows in that
channel are removed, so no cell is placed there (`flow/lib/rows.tcl`, shared
with the top's channels). A first version kept the rows under a hard
blockage, and the detailed placer then failed on the end caps in them
(DPL-0033). The spine narrows from 45.9 to 37.9 um. The global route was
clean:

.. code-block:: text

   Total          1025435        381928           37.25%             0 /  0 /  0

The detailed route ended with no violation.

ECO stage
---------

The ECO stage (`make eco-bank`) now checks its repair on the last
extraction, since the repair itself times every net on its global routes.
The first attempts showed how far apart the two views can be:

.. code-block:: text

   ECO before: slow setup -16.2 hold -1.0, fast setup 104.5 hold -13.5, typical setup 77.4 hold -3.6 clock pin slew 91.8 ps
   ECO first round: slow setup -85.9 hold 7.7, fast setup 97.2 hold -1.5, typical setup 36.4 hold 3.2 clock pin slew 59.0 ps
   ECO second round: slow setup -161.9 hold 7.5, fast setup 36.4 hold 1.9, typical setup -32.0 hold 7.7 clock pin slew 59.0 ps

Each round's hold repair put HB4 delay cells between input ports and their
port buffers, where the repair saw short wires. The legalizer then moved
them off the pins beside the row SRAMs, whose channels have no rows, and an
HB4 that drove 10 fF took 192 ps at SS:

.. code-block:: text

     1   26.5  178.7  108.0 1166.1 ^ req_key[33] (in)
     1   10.0  201.4  192.2 1358.2 ^ hold6049/Y (HB4xp67_ASAP7_75t_L)
     1    8.6   63.6   75.0 1433.2 ^ input646/Y (BUFx2_ASAP7_75t_L)
                            1441.0   data arrival time   (slack -160.4)

After its repair, each round now reads the last extraction again. A delay
cell on a path that misses setup there is moved, by its connections only,
to the path's endpoint, and any endpoint still below zero on hold gets a
delay cell of its own. Hold repair runs with a 5 ps margin (3 ps before),
since flat timing reads hold a few ps worse inside a block than the block
alone. Two faults of the first versions of that step were seen and fixed:
a path came back once for each corner, and a second insertion on one pin
crashed the session (signal 11), and so did destroying a delay cell to
insert it again elsewhere.

The last run of the stage gave, round by round:

.. code-block:: text

   ECO: delay cell hold5663 moved ahead of u_maint/row_data[23]$_DFF_P_/D
   ECO second round: slow setup -161.9 hold 7.5, fast setup 36.4 hold 1.9, typical setup -34.8 hold 7.8
   ECO third round: slow setup -12.0 hold 7.5, fast setup 113.6 hold 1.8, typical setup 75.1 hold 7.8
   ECO fourth round: slow setup -6.1 hold 7.5, fast setup 113.6 hold 1.8, typical setup 78.0 hold 7.8

In the third round the move step did not fire on `key_q[33]`, whose new HB4
(`hold6049`, added in the second round) had missed by 162 ps on the second
round's extraction. That round's setup repair resized five cells first.
Whether one of them lay on that path, so that the step no longer saw a miss,
was not checked. The stage ended after its fourth round with that input
6 ps short.

Sign-off
--------

`make signoff-bank SIGNOFF_THREADS=14` on the result:

.. code-block:: text

   fail slew/func/SS: 15 pins over; worst u_ingress/_7893__leaf3/SE 0.341 ns (at most 0.32)
   fail setup/func/SS: -0.007079 ns (at least 0), req_key[33] to u_ingress/key_q[33]$_DFF_P_/D; 1 of 8630 endpoints miss
   SIGNOFF FAIL hrb_bank (not signed off): 25 passed; failed: electrical; open: slack

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 20
     - Run 21
   * - setup, func SS
     - +8.8 ps
     - -7.1 ps (1 endpoint, `req_key[33]`)
   * - hold, worst
     - -3.0 ps at FF (1 endpoint)
     - +1.8 ps
   * - data slew, SS (limit 320 ps)
     - 318.5 ps
     - 341 ps on 15 scan-enable pins of the lane queues' clock gates
   * - clock pin slew
     - 41.2 ps
     - 42.4 ps
   * - port skew (sign-off)
     - 32.6 ps
     - 26.3 ps
   * - static drop
     - 0.51%
     - 0.51%
   * - placed cells, cell area
     - 14,519, 2,556.9 um2
     - 15,051, 2,599.6 um2
   * - wire length
     - 228,508 um
     - 224,187 um

Routing, DRC, LVS, equivalence, gate-level simulation, crossings, IR, power,
coverage and mutants passed. The scan-enable slew comes from the ECO, which
repairs no slew. `make check-scan-bank` passed (5 chains, at most 771 flops)
and `make check-skew-bank` gave 31.5 ps (at most 50).

Run 22, stopped
---------------

The flow as landed after this run, with the return and credit pins spread
among the others (`interleave_ports`), was built again with a slew repair
added at the start of each ECO round. Placement, the tree and the global
route were clean (overflow 0). The ECO read `slow setup -7.9 hold -2.0, fast
hold -11.5` before its repair. Its first round inserted 11 buffers for slew
and 446 delay cells for hold, and the detailed route of that round did not
settle: 106 violations at its 21st iteration, 641 a few iterations later.
It was stopped after 65 minutes, and the slew repair is not in the flow.
Where the router's violations lay was not looked at.

Top runs 28 to 31: detailed route, strips and the core reset
============================================================

Run 28's detailed route (commit 56ca311, up to ten iterations, eight
threads) started from its second global route, which had no overflow. Runs
29 and 30 were built in a second worktree from synthesis: run 29 on commit
a2f57c3 (the read result from the return stage again) and run 30 on commit
b7440ca (the strip and reset fixes below and the AHB payload's bound), both
at four threads to the global route. Slack is at SS: at placement with ideal
clocks and placement parasitics, after the tree with propagated clocks, and
on the global routes' parasitics before the long nets' drivers are sized.

Detailed route of run 28
------------------------

.. code-block:: text

   iteration   0      1      2      3     4    5    6    7    8    9   10
   violations  35807  7716   6935   1485  892  788  654  555  369  352  297

The eleven iterations took 94 minutes. The first iteration's violations lay
mostly on M2 and M3 (6,655 end-of-line keep-outs and 2,855 shorts on M2),
and the last 297 on M2 to M4. Run 21, with an overflow of 164 in its global
route, had 40,101 after its first iteration and 2,015 after three, and each
took about 50 minutes. The later iterations took about two minutes each and
were still falling by about a fifth, so the route now has up to 40
iterations (commit 55c52d8). The route left no
antenna violation. Run 28's RTL is not the current one, so it was not taken
on to a GDS.

Cells pulled out of their strips
--------------------------------

Run 29 missed setup at placement by 251 ps with ideal clocks, on the path
from the miss merge's return stage through its read select into the
register block:

.. code-block:: text

   u_miss_merge/place11295/A   (115.1  22.4)    41.7
   u_miss_merge/wire12731/A    (266.1  21.1)   112.0
   u_miss_merge/wire12447/A    (203.0 358.6)   444.3
   u_miss_merge/_13028_/A2     (  4.6 206.0)   733.7
   u_csr/_1247_/A1             (395.8 268.1)  1166.0

The stage registers of bank 0 take only bank 0's return pins, on its east
edge at x = 106 um, so placement pulled them toward those pins, and the
legalizer moved them to the nearest strip, the south and west strips, 300 um
from the rest of the miss merge. The legalizer now sends the miss merge's
cells to the east strip and the lane ingress's to the west strip before it
moves the array's other cells to the nearest strip (commit 235cc91).

The same run missed the core reset's 400 ps to the west strip's
synchronizer by 171 ps. The repair's buffer tree for `rst_n` ran from the
port on the north edge through the east and south strips:

.. code-block:: text

   input796      (210.0 358.6)
   place12400    (388.1 212.8)
   wire13187     (205.3  21.1)
   place12398    ( 23.0 213.0)
   u_lane_reset  ( 22.1 238.1)   571.6 against 400

A new step (`flow/hrb_top/reset_tree.tcl`, commit 4c8a1aa) replaces those
buffers by a chain of buffers every 100 um along the strips from a root
beside the port, each sink on its nearest chain buffer. On run 29's
placement it met every synchronizer with 112 ps or more.

Run 30
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 28
     - Run 30
   * - placement, worst setup (ideal clocks)
     - -3.3 ps
     - -0.5 ps
   * - after the tree, worst setup
     - -72.9 ps
     - -109.1 ps
   * - after the tree, worst root gate enable
     - +130.3 ps
     - +116.8 ps
   * - after the tree, idle clock power estimate
     - 5.22 mW
     - 4.92 mW
   * - global route, overflow
     - 0
     - 0
   * - global route, worst setup
     - -608.3 ps
     - -559.4 ps
   * - global route, worst hold (SS)
     - -9.9 ps
     - -34.2 ps

The idle estimate is `report_power` at SS on placement parasitics with
every clock gate of the top held closed and the inputs quiet, as in run 23,
and only compares runs. Run 30's global route had 76.3 ns of negative
slack. The worst endpoints, by group:

.. code-block:: text

   u_bank0/wake                       1   -559.4
   u_bank5/wake                       1   -466.0
   u_miss_merge/stage_data            1   -333.2
   u_miss_merge/miss_key             80   -318.7
   u_csr/mread_data                   2   -303.5
   u_lane_ingress/credit_q           64   -284.2
   lane_ready                         8   -237.0
   u_csr/rdata                       32   -193.7

Three causes stand out. Each partition's `wake` pin is driven by the OR of
the lane and east wake registers, a NAND2x1 that drove 69 fF with 876 ps of
slew, against the specification's rule that a register launches every
partition pin. The return stage's and the lane credits' registers take the
partitions' return and credit pins across up to 300 um, driven inside the
partition by a BUFx6f, which the top cannot size. And the miss merge's leaf
gate enables take `ret_valid` across the same wire (-109 ps after the tree).
The return stage's gate is the subject of design review R19. Run 30's
detailed route was started with these misses in it, to see the route.

Two of the partition-to-top paths, on the same global route:

.. code-block:: text

   u_bank4/clk            388.7
   u_bank4/ret_data[33]   835.8   63.7 fF
   u_miss_merge/stage_data[289]$_DFF_P_/D   1208.4   slew 1116.2
       required 1383.3 (setup 116.9 at that slew)

   u_bank3/clk            527.1
   u_bank3/credit[0]     1045.8   77.0 fF
   u_lane_ingress/_5581_/Y (AND2x2)   1771.2
       required 1488.7

The return wire of bank 4 (column 0) crosses the whole row to the east
strip, 44% of the return buses' guides lie on M2 to M5, and the partition's
BUFx6f port driver gives it 1.1 ns of slew. Column 3's credit wire runs
285 um back to the west strip into an AND gate. The partition's side
outputs need stronger port drivers for the top's wires, and the top's
clock reaches the partitions' clock pins 389 to 527 ps after the port, a
spread of 139 ps between bank 4 and bank 3.

Detailed route of run 30
------------------------

Run 30's detailed route (commit b7440ca with up to 40 iterations, ten
threads) left no violation, the first clean route of the top:

.. code-block:: text

   iteration   0      1     2     3    4    5    6    7   8   9   10  ...  21
   violations  37644  6907  5467  515  133  105  100  95  81  81  52  ...  0

It took 79 minutes, 83 with pin access and fill. The route stage sized 3,652
drivers of nets over 100 um first. The finishing stage stopped in its
report, before the GDS:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_bank0/VDD at location (65.376um, 103.359um).
   [WARNING PSM-0039] Unconnected instance u_bank1/VDD at location (158.832um, 103.359um).
   [WARNING PSM-0039] Unconnected instance u_bank2/VDD at location (252.288um, 103.359um).
   [WARNING PSM-0039] Unconnected instance u_bank3/VDD at location (345.744um, 103.359um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The four partitions of row 0 had no via stack on their supply pins, VDD or
VSS. The abstract cuts each supply pin into pieces every 3 um, which
divides M8's 12 um, so every M8 strap met the pieces at the same offset; in
row 1 each strap lay wholly on a piece, and 172.79 um lower, in row 0, each
one straddled a gap. Run 28 was not finished and run 21 predates the
pieces, so this had not shown. The pieces are now 4.4 um every 5 um
(`flow/lib/abstract.tcl`), whose offset steps by 2 um from strap to strap. A top floorplan of
run 31's RTL with a slow view written that way reported no partition
unconnected on either net, where run 30's floorplan reports the four
partitions of row 0 on both. The partition's views must be written again
with the new abstract before the next top.

Run 31: R19's root gates
------------------------

Run 31 was built from synthesis to its clock tree on commit 8757353, which
adds design review R19's root gates over the response stations' first stage
and the return stage. Its first placement spread the stations' root gate
over 13 clock regions, because row 1's stations were pulled to the west and
north strips; the legalizer now sends the stations to the south strip as
well (commit 51de60c), and the rebuilt run has them in 8.

.. list-table::
   :header-rows: 1

   * - After the tree
     - Run 30
     - Run 31
   * - worst setup
     - -109.1 ps
     - -82.3 ps
   * - total negative setup slack
     - (not read)
     - -16.2 ns
   * - worst root gate enable
     - +116.8 ps
     - +105.6 ps
   * - idle clock power estimate
     - 4.92 mW
     - 3.51 mW

Run 31's worst endpoints are the miss merge's leaf gate enables from the
miss port's `miss_ready[0]` (550 ps input delay), at -76 to -82 ps.

Not checked
-----------

No GDS, sign-off, flat timing or own checks of runs 28 to 31. Hold at FF
was not timed. The drivers of the long nets were sized only in the route
stage, so the global-route slack above is before that sizing. Run 31 was
not routed.

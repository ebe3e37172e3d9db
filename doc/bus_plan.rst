Bus plan
========

Five kinds of long bus join the top's strips to the eight partitions. Each
crossing is one wire from a register to a register: a launch or capture
register in a strip, and a register at the partition pin. No repeater stands
on the way, because no cell may stand over a partition or in a channel, so
the drivers are sized instead. The wire and the top register get 650 ps of
the 1 ns cycle and the partition 350 ps (see the Timing budgets document).
The top's own lanes, responses, misses, fill port and AHB-Lite end at its
die edge and are not long buses.

Buses
-----

Widths are counted at the partition pins of the placed top. The
lengths are the half-perimeters of the nets at placement (top run 10, placed
on the views of partition run 14), which is the routed length less any
detour.

.. list-table::
   :header-rows: 1

   * - Bus
     - Direction
     - Width
     - Planned layers
     - Stations
     - Repeaters
     - Length, mean and longest
   * - request row bus (`req_*`)
     - west strip to the west pins of the row's four partitions
     - 496 a row, broadcast
     - M6 across the partitions, M7 to reach the pins
     - launch register in the west strip (E1), request registers at the pins
     - none
     - 351 um, 490 um
   * - lane credits (`credit`)
     - west pins to the west strip
     - 8 a partition
     - M6
     - credit register in the partition, credit counters in the west strip
     - none
     - 158 um, 388 um
   * - responses (`rsp_*`)
     - south pins to the south strip, row 1 across row 0
     - 272 a partition
     - M7
     - response register in the partition, response station in the south strip (E6)
     - none
     - 86 um, 289 um
   * - maintenance (`maint_*`)
     - east strip to the east pins of the row's partitions
     - 315 a row and one valid a partition
     - M6, M7 to reach the pins
     - maintenance launch register in the east strip, capture registers at the pins
     - none
     - 331 um, 482 um
   * - return bus (`ret_*`, `maint_done`, `ret_credit`)
     - east pins to the east strip, and the credit back
     - 68 a partition
     - M6
     - return register in the partition, miss merge and swap engine in the east strip
     - none
     - 227 um, 443 um

Slack by segment
----------------

The worst slack through each bus's partition pins, at the slow corner with
the partition's slow view, from `make bus-slack-top` on the placed top of
run 14 (placed on the views of partition run 19, ideal clocks, wires
estimated on M6 and M7). The return bus is split by direction, and the
single-bit wake and ready pins are given too.

.. list-table::
   :header-rows: 1

   * - Bus
     - Direction
     - Setup slack
     - Hold slack
     - Worst setup path
   * - request row bus
     - into the partitions
     - +0.5 ps
     - +368 ps
     - `u_lane_ingress/req_key[57]` to `u_bank3/req_key[57]`
   * - maintenance
     - into the partitions
     - +59 ps
     - +258 ps
     - `u_swap_engine/maint_data[161]` to `u_bank0/maint_data[161]`
   * - return credit (`ret_credit`)
     - into the partitions
     - +388 ps
     - +253 ps
     - `u_miss_merge/ret_credit[0]` to `u_bank0/ret_credit`
   * - wake
     - into the partitions
     - +109 ps
     - +278 ps
     - `lane_wake` to `u_bank0/wake`
   * - lane credits
     - out of the partitions
     - +565 ps
     - +155 ps
     - `gen_upper.u_bank7/credit[0]` to `u_lane_ingress/credit_q[56]`
   * - responses
     - out of the partitions
     - +704 ps
     - +115 ps
     - `u_bank3/rsp_valid` to the station of bank 3
   * - return bus (`ret_*`, `maint_done`)
     - out of the partitions
     - +318 ps
     - +134 ps
     - `u_bank1/ret_valid` to `u_miss_merge/read_data[54]`
   * - bank ready
     - out of the partitions
     - +503 ps
     - +178 ps
     - `u_bank0/bank_ready` to `banks_ready_q`

These figures are from the placed top. The measured slack of the routed
top and flat timing is given under Routed top, below. With ideal clocks they do
not include the partitions' clock offset (see the Timing budgets document).
After the tree, with the offset of 24 to 120 ps at the partitions' registers
and the derate of about 57 ps, the inputs' setup slack moves by -33 to +63 ps
at SS, and the outputs' setup and the inputs' hold slack by -81 to -177 ps.

Track use over the partitions
-----------------------------

A partition's side pins stand on the upper 60% of its side edges, about
95 um of its 161 um height. Every side bus of a row crosses the partitions horizontally on M6 and must be
at its pin's height where it meets a channel. Over the partition in column c
of a row, M6 carries the request bus on to the columns east of it, the
maintenance bus on to the columns west of it, the return buses of the
columns west of it and the credits of the columns east of it:

.. list-table::
   :header-rows: 1

   * - Column
     - Request
     - Maintenance
     - Return
     - Credits
     - Wires over the partition
   * - 0
     - 496
     - 0
     - 0
     - 24
     - 520
   * - 1
     - 496
     - 316
     - 68
     - 16
     - 896
   * - 2
     - 496
     - 316
     - 136
     - 8
     - 956
   * - 3
     - 0
     - 316
     - 204
     - 0
     - 520

M6 over a 95 um band holds about 1,480 tracks, and over the whole partition
about 2,500, so a wire can leave the band on M7 over a partition and come
back before the next channel. Where the wires meet the pins, in the
channels and in the west strip beside the lane ingress, they cannot. The
side pins first stood only in the 70 um band above the row SRAMs (about
1,090 tracks), since the SRAMs block M1 to M4 beside them, and column 2's
956 wires then filled 88% of it before the router's reserve. Each row SRAM
now stands 4 um off its side edge, and the pins beside it reach the logic
above through that channel.

The first global route of the top (run 10) overflowed by 16,642 after ten
iterations. Two thirds of the shortage came from the router's model of M6,
not from the buses (runs/top-12-trunk.rst): the via stacks from M8 down to the
partitions' straps closed a quarter of the M6 tracks, and the router halves
M6 above a macro whose top obstruction is on M5. With stacks of three rows of
cuts and M6's capacity given back over the partitions, a trial on the same
placement overflowed by 5,188 after 15 iterations, in the west strip beside
the lane ingress, in the channels and along the pin bands. The plan's rule of
one wire on every other track does not fit.

With the side pins spread over 95 um, the west and north strips widened to
24 and 18 um and the strips' own via stacks cut to four rows, a trial global
route of the placed top (trial top-17, views of the placed partition, 15
iterations) overflowed by 2,402, 1,845 of it on M6, against about 4,100 in
the run-13 trial with the same strips. What is left lies where row 1's
maintenance and return buses turn into the north strip above columns 2 and
3, beside the lane ingress at the top of row 0's pin band, and in the south
strip under column 0, where request wires from the lane ingress pass the
response stations. With the return and credit pins spread among the
others as well (trial top-18), the same trial gave 2,042, 1,534 of it on M6.

Most of that was again the router's model (runs/top-21-strips.rst). The
router took its tenth reserved on M6 from each routing cell and rounded
down, so the cells that the via stacks narrow to two to four tracks lost a
quarter to a half of them; without the reserve, the trial gave 744. With
the south and north strips at 22 and 26 um, 568, every cell left over
capacity in the column just inside a partition's side edge, where a side
pin's own M4 track enters the partition's obstruction. With that column's
capacity raised, a trial gave 107, and the top's run 21 left 164 after 20
iterations. On those global routes, a request wire to the partitions of
columns 2 and 3 in both rows ran about 1,100 um, 530 um of it on M2 and M3,
and its INVx1 driver missed setup by 2.4 ns: the unrepeated buses need the
strongest drivers, and the top now sizes them before its detailed route.
Two faults of the floorplan and the global route's model caused much of
that. Banks 2c and 2c+1 stood in column c, while the RTL gives banks 0 to 3
one row bus and banks 4 to 7 the other, so every row bus net reached both
rows and ran up the column channels on M3 and M5. And the router halved M6
over the partitions in its two-dimensional view, which the flow's region
adjustment did not undo. With the first half of the banks in row 0 and M6's
capacity given back in both views, the global route of run 28 has no
overflow, and the request and maintenance row buses run 88 to 96% of their
guides on M6 and M7, the return buses 56% and the responses 52%
(runs/top-28-bus-layers.rst). No routed top on that floorplan has been
measured bus by bus yet.

Routed top
----------

Top run 32 is the first routed top on the current floorplan and global
route (runs/top-32-full-pass.rst), with no detailed-route violation left.
`make bus-report-top` reads each bus's routed length by layer from its
database, and `make check-flat` times both levels flat with their final
netlists and extracted parasitics (top run 32 with partition run bank-28).
The slack is the worst through each bus's partition pins, setup at SS and
hold at FF, in func.

.. list-table::
   :header-rows: 1

   * - Bus
     - Nets
     - Routed length, mean and longest
     - Share on M6 and M7
     - Setup slack at SS
     - Hold slack at FF
   * - request row bus
     - 992
     - 301 um, 442 um
     - 92%
     - +112.9 ps
     - -113.6 ps
   * - lane credits
     - 64
     - 217 um, 424 um
     - 56%
     - -99.0 ps
     - +82.7 ps
   * - responses
     - 2,176
     - 115 um, 567 um
     - 80%
     - +99.5 ps
     - -15.1 ps
   * - maintenance
     - 638
     - 295 um, 442 um
     - 94%
     - -129.7 ps
     - -109.5 ps
   * - return bus
     - 544
     - 174 um, 490 um
     - 70%
     - -34.6 ps
     - -20.6 ps

Every request driver and 636 of the 638 maintenance drivers are INVx13.
The row buses now run on M6 and M7 as planned. The request
and maintenance buses miss hold at FF into the partitions by up to
114 ps, because the clock branch to each partition of row 0 is one wire
from the trunk down the channel between the rows, 203 ps long at FF, and
its 614 ps of slew raises the partition's hold time (see the run record); the maintenance bus also misses setup at SS by
130 ps into the far partition of row 0. The lane credits and the return
bus still leave 44% and 30% of their length below M6, behind the
partition's BUFx6f port drivers, and miss setup by 99 and 35 ps. The bus
wires on M6 and M7, wherever they lie, come to at most 32.5% of M6's and
11.6% of M7's track length over the partitions.

On run top-35, with the RTL changes that followed run 30's routed paths,
flat timing reads by bus at SS: request -103.9 ps (into bank 3), credits
-77.3 ps, responses +326.0 ps, maintenance +122.6 ps and return +26.8 ps,
and hold at FF -52.2 ps on the request bus and -54.2 ps on the maintenance
bus. The row buses run 90 and 94% of their length on M6 and M7 there.

On run top-38, the frozen RTL built from a clean checkout
(runs/release-38.rst), flat timing reads by bus in func:

.. list-table::
   :header-rows: 1

   * - Bus
     - Routed length, mean and longest
     - Share on M6 and M7
     - Setup slack at SS
     - Hold slack at SS
     - Hold slack at FF
   * - request row bus
     - 307 um, 456 um
     - 91%
     - +132.0 ps
     - -81.3 ps
     - -120.7 ps
   * - lane credits
     - 204 um, 416 um
     - 38%
     - -144.3 ps
     - +125.0 ps
     - +82.5 ps
   * - responses
     - 113 um, 500 um
     - 78%
     - +224.1 ps
     - +76.6 ps
     - +20.8 ps
   * - maintenance
     - 295 um, 496 um
     - 93%
     - +61.5 ps
     - -127.7 ps
     - -132.3 ps
   * - return bus
     - 174 um, 480 um
     - 66%
     - +170.5 ps
     - +27.1 ps
     - -66.9 ps

Setup now holds on every bus but the lane credits, whose drivers are the
partition's own port buffers and still leave 62% of the length below M6.
Hold misses on the request and maintenance buses into partitions 1 to 3 of
row 0 at both corners, because their clock branches reach the pins late
and slow (at FF, 402 ps with 613 ps of slew at `u_bank2/clk`). The bus
wires on M6 and M7 come to at most 32.1% of M6's and 11.5% of M7's track
length over the partitions.

On run top-40, the closure's first pass on partition run bank-31
(runs/top-40-closure.rst), `make bus-report-top` and `make check-flat` read
by bus in func:

.. list-table::
   :header-rows: 1

   * - Bus
     - Routed length, mean and longest
     - Share on M6 and M7
     - Setup slack at SS
     - Hold slack at SS
     - Hold slack at FF
   * - request row bus
     - 303 um, 422 um
     - 92%
     - +186.8 ps
     - +35.5 ps
     - -7.2 ps
   * - lane credits
     - 209 um, 425 um
     - 40%
     - -51.9 ps
     - +129.2 ps
     - +83.4 ps
   * - responses
     - 113 um, 568 um
     - 79%
     - +234.7 ps
     - +11.9 ps
     - -36.7 ps
   * - maintenance
     - 297 um, 529 um
     - 93%
     - -125.9 ps
     - +29.9 ps
     - +13.6 ps
   * - return bus
     - 174 um, 486 um
     - 69%
     - -285.9 ps
     - +87.9 ps
     - +30.0 ps

The partition clock branches on M7 took the request and maintenance hold
misses from -120.7 and -132.3 ps at FF to -7.2 and +13.6 ps. Setup now
misses on three buses. The maintenance bus misses by 125.9 ps at SS from
`u_swap_engine/maint_valid[0]` in the north strip's east end into the leaf
clock gates of `u_bank0` in the south-west corner. The return bus misses by
285.9 ps on `maint_done` of `u_bank0` into the swap engine's `done_q[0]`
over the same distance back: moving that register to the strip nearest the
pin fed the swap engine's root gate enable from across the die and was
reverted (runs/top-41-closure.rst). The lane credits miss by 51.9 ps, 60%
of their length still below M6 behind the partition's port drivers (on run
top-41: -198.3 ps at SS into `u_lane_ingress/credit_q[24]` from `u_bank3`).
The responses miss hold at FF by 36.7 ps at the stations behind `u_bank2`.
No bus has repeaters: a repeater could stand only over a partition or in a
channel, which the floorplan keeps free of cells, so each bus is held
unrepeated and only its driver is sized. The bus wires on M6 and M7 come
to at most 32.3% of M6's and 11.5% of M7's track length over the
partitions.

On release 1.0 (commit 1327fa3, runs/release-1.0.rst), `make check-flat`
read by bus in func. Its routed lengths (`make bus-report-top`), mean and
longest: request 300 and 406 um (93% on M6 and M7), credits 205 and 407 um
(31%), responses 114 and 588 um (78%), maintenance 299 and 487 um (94%),
return 183 and 553 um (65%); bus wires take at most 32.2% of M6's and
11.7% of M7's track length over the partitions:

.. list-table::
   :header-rows: 1

   * - Bus
     - Setup slack at SS
     - Hold slack at SS
     - Setup slack at FF
     - Hold slack at FF
   * - request row bus
     - +147.1 ps
     - +21.3 ps
     - +396.6 ps
     - -17.9 ps
   * - lane credits
     - -1.5 ps
     - +130.9 ps
     - +187.4 ps
     - +85.1 ps
   * - responses
     - +137.5 ps
     - +58.9 ps
     - +305.5 ps
     - +3.2 ps
   * - maintenance
     - +29.8 ps
     - +32.1 ps
     - +317.8 ps
     - +7.0 ps
   * - return bus
     - +38.6 ps
     - +97.2 ps
     - +195.3 ps
     - +45.5 ps

Against run 40, the maintenance and return buses now meet setup at SS
(`maint_done` into `done_q[0]` from -285.9 to +38.6 ps), the lane credits
miss by 1.5 ps instead of 51.9 ps, and the responses meet hold at FF
(+3.2 ps instead of -36.7 ps). The request bus misses hold at FF by 17.9 ps
into `u_bank4` (run 40: -7.2 ps). Still no bus has repeaters.

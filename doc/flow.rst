Physical flow
=============

The flow hardens the partition `hrb_bank` once and places it eight times in
`hrb_top`. Both levels run on OpenROAD-flow-scripts (ORFS) for the ASAP7
platform, driven by the targets in `mk/flow.mk`, with the project's own
scripts hooked into the ORFS stages. Every run pins its thread count with
`NUM_CORES` (8 unless you give another).

Running it
----------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - `make synth-bank`
     - synthesizes the partition and counts its cells (`build/hrb_bank/synth_cells.txt`)
   * - `make floorplan-bank`
     - swaps in the scan flops, sizes the core, places the macros and pins, inserts taps and the power grid
   * - `make place-bank`
     - global placement, scan stitching, repair, detailed placement and timing repair
   * - `make report-bank`
     - timing at the slow corner, cell count, SLVT share and a global route for the overflow
   * - `make cts-bank`, `make route-bank`, `make fill-bank`, `make finish-bank`
     - clock tree and timing repair, global and detailed routing, fill cells, metal fill, final report and GDS
   * - `make abstract-bank`
     - writes the partition's LEF abstract and its slow, fast and typical timing views, from the placed partition or, with `FLOW_BANK_ABSTRACT=final`, from the routed one
   * - `make synth-top`, `make floorplan-top`, `make place-top`, `make cts-top`, `make grt-top`, `make route-top`, `make trim-top`, `make finish-top`
     - the same stages for the top, with the partition as a hard macro
   * - `make signoff`
     - both levels to GDS, the top on the routed partition's views, then `signoff run` on each level, the hand-off views and the project's own checks (hours)
   * - `make views`
     - the hand-off views of both levels in `build/views`, read back (see the Integration notes)
   * - `make ci-flow`
     - the partition through placement, then the constraint, macro, supply and floorplan checks
   * - `make check-floorplan-bad`, `make ci-checks-bad`
     - show that the checks reject known faults

`FLOW_NUM_BANKS=6` builds the six-bank variant: partitions at 1.6:1 and the
top's `NUM_BANKS` parameter at 6. Only eight banks have been built so far.

A stage runs again only when the content of its inputs changes: the RTL, the
SDC, the project's flow scripts, the section of `config.mk` up to that stage,
and the stamp of the stage before it. Dates do not matter. The stamps are in
`build/LEVEL/stamps`, and deleting one forces its stage and every later one.
ORFS writes its logs, reports and databases under `build/LEVEL/logs`,
`reports` and `results`. The placed partition is copied to
`build/hrb_bank/placed.odb` and the placed top to `build/hrb_top/placed.odb`.

Scripts
-------

.. list-table::
   :header-rows: 1

   * - File
     - Stage
     - Contents
   * - `flow/LEVEL/config.mk`
     - all
     - ORFS settings, by stage
   * - `flow/lib/synth.tcl`
     - synthesis
     - Yosys script of both levels
   * - `flow/LEVEL/setup.tcl`
     - every session
     - layer parasitics and the clock wire estimate
   * - `flow/lib/scan_swap.tcl`
     - before the floorplan
     - scan flops and clock gate test enables
   * - `flow/LEVEL/floorplan.tcl`
     - floorplan
     - die and core (top), macro placement, pins by edge
   * - `flow/LEVEL/pdn.tcl`
     - floorplan
     - power grid
   * - `flow/lib/scan_stitch.tcl`, `flow/hrb_top/global_place_post.tcl`
     - after global placement
     - chains by clock domain and location, the placer's buffers next to homed cells removed, the top's partition pin drivers and their gates moved to the strip nearest each pin
   * - `flow/hrb_top/legalize.tcl`, `flow/hrb_top/reset_tree.tcl`
     - before detailed placement (top)
     - the chains of buffers of the core reset and `scan_mode`, the miss merge and lane ingress moved to their own strips, and the other cells left inside the partition array to the nearest strip
   * - `flow/lib/supplies.tcl`, `flow/hrb_top/place.tcl`
     - after placement repair
     - supplies of new cells, and the top's own repair
   * - `flow/LEVEL/clock.tcl`, `flow/lib/split_gates.tcl`, `flow/hrb_top/trunk.tcl`
     - before clock tree synthesis
     - clock wire estimate, leaf clock gates, tree roots, SRAM clock pins taken off, the top's trunk
   * - `flow/lib/post_cts.tcl`, `flow/lib/sram_clocks.tcl`, `flow/hrb_top/post_cts.tcl`, `flow/hrb_top/balance.tcl`
     - after clock tree synthesis
     - clock gates left without a clock reconnected, SRAM clock pins on leaf nets, the top's branches padded, constraints read again, timing repair, a stop on any register without a clock
   * - `flow/LEVEL/fastroute.tcl`
     - before global routing
     - layer adjustments; non-default rules taken off (partition)
   * - `flow/hrb_bank/eco.tcl`, `flow/lib/extract.tcl`
     - after the fill cells (partition)
     - extraction, setup sizing, hold delay cells, incremental routing of the changed nets
   * - `flow/hrb_top/launch_hold.tcl`
     - after the tree (top)
     - hold delay cells ahead of the held buses' drivers
   * - `flow/hrb_top/final.tcl`
     - before the final report (top)
     - resistance of the mesh layers; trunk buffers renamed where a net has their name
   * - `flow/lib/abstract.tcl`
     - views
     - LEF abstract, its supply pins cut into pieces (`flow/lib/supply_pins.tcl`), and one timing view a session
   * - `flow/lib/view_physical.tcl`, `flow/lib/view_sdc.tcl`, `flow/lib/view_liberty.tcl`
     - hand-off views (`make views`)
     - abstract and netlists, each mode's SDC as the final database resolves it, and one timing model a session from sign-off's parasitics

Synthesis
---------

Synthesis maps at the slow corner (SS, 0.63 V, 100 C) with LVT cells first
and SLVT second, so flops and clock buffers are LVT and only logic can be
SLVT. The stock adder map is left out and Yosys runs no ABC of its own
(`SYNTH_ARGS = -noabc`), which gives faster logic on this library. Every
module is kept as hierarchy and every flop is named after its register, so
that equivalence can match the registers.

Only flops that have a scan twin are allowed. The flow passes
`DONT_USE_CELLS` on make's command line, because the platform sets that
variable itself. It bars DFFHQx4 and DFFLQx4 (no twin) and the latches. The
reset synchronizers keep their asynchronous flops (DFFASRHQNx1), which have
no scan twin and are not scanned.

Yosys gates the clock of every register of 16 or more flops that shares an
enable, with `ICGx1_ASAP7_75t_L`. This removes the enable muxes (10,965
cells against 17,657 without gating on the first partition netlist) and is
what the plan counts on for idle power. The pass ties the gate's test enable
low, and the scan step moves it to `scan_en`. Just before it, `dffunmap
-ce-only` turns the enable flops that drive a wire with the attribute
`no_clock_gate` back into plain flops with an enable mux, so `clockgate`
leaves them alone. A selection given to `clockgate` itself converts
nothing. The plan names the registers that carry the attribute.

Scan
----

The platform's `scan_replace` crashes, so `scan_swap.tcl` replaces each
DFFHQN flop by the SDFH flop of the same drive before the floorplan is sized,
which keeps the 53% starting utilization true with scan in. After global
placement `scan_stitch.tcl` groups the scan flops by the clock port that
drives them, shares the level's free chains between the domains by flop
count, orders each domain and cuts the order into chains. The partition
orders along a serpentine of 10 um bands. The top orders by angle around the
die centre, so that no link crosses a partition. Its cells are sent to their
strips first (`home_cells.tcl`, the rule that legalization applies), because
flops ordered where global placement left them, over the array, became
neighbours of flops in the opposite strip: run top-35 had 197 links longer
than 200 um, the worst up the middle channel from the south strip to a
launch register, and its setup missed by 282.8 ps. The trial placement of
run top-36 has one. SDFH has only an inverting output, so the chain inverts at every
flop. Flops of the two-flop synchronizers (`*_sync/*`, set by
`HRB_SCAN_EXCLUDE`) are not scanned, so no chain can end on a first stage.

Partition floorplan
-------------------

The core is sized by ORFS from the synthesized area, with scan, at 53% and a
height of twice the width. The macros are then found by master and placed
relative to the core:

- the two row macros stand flush with the west and east edges and 4 um above
  the south edge, the left one mirrored, so that both pin edges face the
  central spine (with a gap at the side edges, cells there could reach the
  spine only across the macro, and global routing overflowed over it);
- the remap macro stands 3 um below the north edge and 11% of the width from
  the east edge, its pins facing the top of the spine;
- the counter macro stands 19.5% of the width to the left of the remap pins,
  mirrored to face them.

The macros block M1 to M4 and leave only M5 across them, so the pins of the
west and east edges are kept to the height above the row macros, where the
lane queues, the arbiter and the maintenance logic sit and every layer can
cross. The response pins spread along the south edge under the spine, and the
clock, reset, wake, strap, ready and scan pins take the west part of the north
edge. Rows stop 1 um from every macro, and soft placement blockages keep a
2.5 um band along each macro's pin edge free of cells, which took the last
global-route overflow at the corners of those edges away.

All 512 data wires of the remap macro leave its west edge and turn round its
lower pin corner toward the tag compare and the bucket image below it. A
partial placement blockage from 8 um below the macro to the top of its write
data pins, reaching 8 um to either side of the pin edge, blocks half of the
sites there, so cells cover at most about a quarter of that area (12% in run
bank-27). Without it, and with the remap macro at 18% of the width from the
east edge, the lane queues filled the corner and the ECO's detailed route did
not settle there.

Placement runs at a target density of 0.50. At 0.62 the placer packed the lane
queues and the arbiter into the north-west corner beside their pins, and a
trial global route overflowed there about twelve times as much.

The grid has M1 and M2 rails under M5 straps of 0.12 um every 5.4 um, which
cross the macros' M4 supply bars and are the partition's power pins.

Top floorplan
-------------

The top's die is sized from the partition's abstract before ORFS initializes
it: strips of 24 um (west), 22 um (south), 26 um (north) and 30 um (east),
four columns of two partitions with 11.95 um channels, and a 1.08 um margin. The
partitions are found by master and placed R0, bank c in row 0 of column c and
bank c+4 in row 1 (c+3 with six banks), because the first half of the banks
shares one request row bus and one maintenance row bus, and the second half
the other. Up to run top-23 the floorplan put banks 2c and 2c+1 in column c,
so every row bus net reached both rows and ran up the channels on M3 and M5.
The channels keep no rows and carry hard placement blockages. Each bank's
response pins take half the width of its column on the south edge, row 0's
bank the western half.

Every net between a partition pin and at most nine other pins is one of the
long buses, and is held unrepeated (`dont_touch`), since a buffer could only
sit over a partition or in a channel. Repair sizes the drivers of these nets
instead. A partition input that a logic gate drives (each partition's
`wake`, the OR of the lane and east wake registers) gets a BUFx16f behind
the gate at the floorplan, and the net between gate and buffer is held as
well. After global placement `global_place_post.tcl` moves the buffer and
its gate to the strip point nearest the pin, along a channel or across a
partition on M6 and M7, so that the held wire stays short and the gate's own
inputs, which repair may buffer, take the distance. Left to the placer, the
buffers went near their pins and the held wires from the gates ran 370 um
(runs top-33 and top-34). Moved beside the gate alone, the driver of
`u_bank0/wake` stood at the east mouth of the channel between the rows, 380
um from its pin (run top-35: 832 ps of slew and -260 ps). The top estimates signal wires on M6 and M7, where the buses run,
and repairs setup after detailed placement by sizing and Vt swaps only,
because any buffering move on a held net stops `repair_timing` (ODB-0373).
The stock placement repair step is not run at the top. Before
legalization, whose search reaches only 100 by 60 um, the miss merge's cells
go to the east strip and the lane ingress's to the west strip, since a
register whose only input is a partition's side pin is pulled toward the
strip nearest that pin, and every other cell that global placement or repair
leaves over a partition or in a channel goes to the nearest strip. The
timing-driven placer's buffers next to a homed cell are then removed, a chain
at a time, and the sizing repair buffers those nets again from the cells' new
places, because a buffer left where the placer put it made the homed
`banks_ready_q` drive the north strip and back (trial top-46: -173 ps at
global route). The
repair's buffers on `rst_n` are replaced first by a chain of buffers every
100 um along the strips, from a root beside the port both ways round, with
each sink on its nearest chain buffer, because the repair's Steiner points
inside the array sent the branch to the west strip round the east and south
strips (runs/top-30-placement.rst). `scan_mode`, which reaches the same
synchronizers and partition pins, gets the same chain, since its repair tree
left pins over the slew limit in release 1.0.

The grid has M1 and M2 rails and M5 straps every 2.7 um in the strips, and a
mesh of 2 um straps on M8 (every 12 um) and M9 (every 6 um), with via stacks
onto the partitions' M5 straps. M6 and M7 carry no power. The bump sources in
`signoff/hrb_top.toml` follow the M9 straps, so `make bump-sources-top` must
be run again whenever the mesh changes.

Clock trees
-----------

Synthesis gives each enable one clock gate, however many registers it
clocks. The tree builder then balances the tree below such a gate by clocking
the gate far ahead of its registers: on the partition's first tree the gates
of the maintenance capture registers were clocked 200 ps before the
registers' mean, and their enables, which come from the east pins, missed
setup by 67 ps. Before the tree is built, `split_gates.tcl` therefore clones
every gate that drives only registers into leaf gates of at most 24 registers
(`HRB_GATE_FANOUT`) within 20 um (`HRB_GATE_SPAN`), grouped by halving the
registers across the longer side of their spread, places each at the middle
of its group and sizes them to ICGx4. A leaf gate drives its registers
without a buffer, so a wider group broke the 60 ps clock slew limit. Gates that drive other gates, such
as the partition's root gate, stay whole and are sized to ICGx5, and so do
the gates that `HRB_ROOT_GATES` names. At the top that is `u_return_gate`,
which drives the return stage's registers alone but is opened ahead by a
register, so that in idle its copies stop the tree at the root. Trees are
built only from the clock ports and the root gates' outputs, so no buffer
stands below a leaf gate and the builder balances each leaf gate against the
registers on the same tree.

The tree builder can leave a leaf gate off its nets with no warning: in
partition run bank-25 one of 248 leaf gates kept an unconnected clock pin,
and its 15 registers were unclocked in the final netlist. After the tree,
`post_cts.tcl` connects such a gate to the clock net of its nearest copy,
which shares its enable, and stops the stage on any register or clock gate
that is still without a clock.

The SRAM clock pins are taken off the clock net before the tree is built,
since the builder would put them on a macro tree of their own. After it,
each SRAM gets a buffer of the leaf buffers' cell beside its clock pin, fed
from the net that feeds the nearest leaf buffer, so that it is clocked at
the registers' level without stretching a leaf net (`sram_clocks.tcl`).
The constraints are then read again, so that the port budgets count from the
mean arrival of the built tree, and setup and hold are repaired. Hold repair
may use the HB delay cells (`HRB_HOLD_CELLS`), which the platform otherwise
bars: an input's hold is measured from the register nearest the mean with the
early derate against the capturing register with the late one, so about a
tenth of the insertion delay has to be made up on every input. The repair's
margin (`HOLD_SLACK_MARGIN`) is in the SDC's unit, ps: the partition's 0.04
and the top's 0.02 were meant as ns and taken as hundredths of a ps
(runs/bank-23-eco-hold.rst). The partition now repairs to 6 ps; at 15 ps it
reached the repair's buffer limit. The top keeps 0.02 until its next run.

The partition's tree is estimated and routed on M4 and M5. Runs 7 to 10 of
the partition (runs/bank-07-clock-tree.rst) compare the variants.

The top's registers lie only in the four strips around the partition array,
where no cell may stand, and the stock tree builder's H-tree over the die gave
insertion delays from 254 to 1,127 ps (runs/top-09-clock-tree.rst). The top
therefore has a trunk of its own (`trunk.tcl`). The clock port sits at the
middle of the north edge. A root buffer there feeds two chains of BUFx16f
buffers, 100 um apart, that run along the strips in opposite directions and
meet at the far side of the ring. Each strip is cut into regions of at most
60 um, and each region's driver hangs off the nearest trunk buffer, with a
tree of its own from the tree builder below it (`-clk_nets` lists the region
nets, so no buffer goes below a leaf clock gate). Each root clock gate of the
top gets a copy in every region that holds its loads, and the copies of a
region hang on a driver of their own, apart from the region's ungated leaf
gates and registers. On one driver the tree builder put both kinds of gate
on one tree, so the leaf gates' registers were clocked with the copies,
about 200 ps before the registers behind the copies (run top-23). Each partition's clock pin
has a BUFx24 driver in the north strip above its column. A row-0 partition's
pin lies 186 um away across the partition above it, so that branch gets a
wide, double-spaced non-default rule (0.288 um wide and 0.072 um apart on M6
and M7), and after global routing `bank_clock_guides.tcl` replaces the
router's guides of each such branch with one M7 column from the driver to
the channel above the pin. The global router keeps only clock nets without a
register pin to the clock layers, and in run top-38 it routed three of the
four branches down the channels on M3 (6 kohm, 613 ps of slew at
`u_bank2/clk`). The partition buffers its own clock pin (a BUFx12f beside
it, `HRB_CLOCK_PIN_BUFFER`), so the branch drives about 3 fF instead of the
23.5 fF of the partition's wire to its tree root, and its output ports are
driven by BUFx16f buffers (BUFx12f on the response pins,
`HRB_OUTPUT_DRIVER`), since the top's wires from them run up to 480 um with
no repeater. `make check-bank-clock` measures each pin against the
specification's window.

After the tree, `balance.tcl` pads each branch with BUFx4f buffers until it
arrives within one pad (about 17 ps) of the latest branch. A region counts by
the mean late arrival at its port registers where it holds any (registers on
a path from or to a top port), and otherwise at all its registers, behind
the leaf gates too. A partition counts by its pin's arrival plus its own
insertion delay, read from the slow view's `max_clock_tree_path` arc. Then
each port register that still stands more than 15 ps ahead of the port
registers' mean gets BUFx2 pads at its own clock pin. On run top-38 the
regions were balanced on all their registers, and the port registers spread
108 ps (against 50 ps), `u_miss_sampler/busy`, clocked straight from a root
gate, 106 ps early, and the response stations' valid registers, clocked
every cycle beside the payload's leaf gates, about 60 ps early. Leaf gates
take at most 16 registers (`HRB_GATE_FANOUT`), since at 24 a swap list gate
gave its registers 66.1 ps of clock slew at TT against 60 ps. The partitions are then clocked
`HRB_BANK_CLOCK_OFFSET` (120 ps) later still, so that the request row bus,
whose budget has the least slack, gains it, while the buses out of the
partitions keep hundreds of ps (see the Bus plan). The leaf gates' enables,
which now reach copies in more than one strip, are buffered by
`repair_design`. A second `repair_design` then estimates the signal wires on
M2 to M5, where the strips' nets run, with 20% margin on slew and load: the
M6 and M7 estimate that the buses need made the strips' nets look light, and
run top-38 had 3,342 pins over the slew limit after routing against 285
found at placement. Setup and hold are repaired after the constraints are
read again, hold with 12 ps of margin (run top-38's routed hold on the top's
own registers at FF fell by up to 37.7 ps from the placed estimate, and
with 12 ps only 4 of 23,636 endpoints would have missed), without gate cloning or pin swaps, since either one touched a
held bus net (dont_touch) and stopped the stage with ODB-0372 (run top-21).

Routing and finishing
---------------------

The partition routes on M2 to M5 with its clock on M4 and M5. Global routing
reserves a quarter of M2 and M3, which the cell pins crowd, and a tenth of M4
and M5; with a quarter everywhere, it overflowed between the remap SRAM's pins
and the spine. The tree's non-default rules are taken off before global
routing, since with them it stopped with GRT-0183 while repair rerouted a new
net. Detailed routing and the fill cells (a stage of their own, `make
fill-bank`) follow the ORFS stages. The ECO stage (`make eco-bank`) then
repairs the last misses on the routed partition: it extracts the wires in a
session of its own (`extract.tcl`), sizes up the driver of any net with a
pin over 300 ps of slew at SS on that extraction (the flow's
`repair_design` added buffers there, and its route did not settle), sizes
cells for setup with every other cell locked, adds delay cells for hold, moves a far clock
pin to a nearer leaf buffer, and routes only the changed nets. The flow's
repair times the nets on their global routes, so hold is not left to it: the
stage reads the last extraction again and puts one delay cell right ahead of
each endpoint under 5 ps of hold at any corner, the smallest that covers the
shortfall at FF, unless the endpoint's setup cannot take it. A delay cell
ahead of an SRAM input goes beside the input's driver, since at the pins
they crowded the SRAM's pin edge (runs/bank-23-eco-hold.rst), and ahead of
that driver when it is a buffer or inverter with no other load, so that
the driver still drives the wire to the pin (runs/bank-28-eco-drivers.rst). A delay cell
on a path that misses setup on the extraction is moved to the path's
endpoint: the flow's hold repair had put HB4 cells between input ports and
their port buffers, and legalized beside the row SRAMs, where the side
channels have no rows, they drove long wires (runs/bank-21-side-pins.rst). It repeats the repair on
wires extracted again after each round, up to four rounds, until no corner
misses setup or hold. Extraction runs apart because
`extract_parasitics` rewrites the wires of every net in the database it reads,
and a detailed route after it broke about 170 untouched nets. The session
reads the extracted SPEF into each corner with `read_spef -corner`, and then
agrees with sign-off to the last printed digit (runs/bank-20-eco.rst). The
final report and the GDS follow.

The top routes on M2 to M7, its clock on M6 and M7. It routes globally in a
session of its own (`make grt-top`, `global_route.tcl`), since the ORFS step
routes the changes of its power recovery again without `-allow_congestion`
and stopped there on the overflow that the first route had been allowed to
leave. The session reserves a quarter of M2 to M5 and nothing on M6 and M7
(the router takes a reserve from each routing cell and rounds down, which
took a quarter to a half of the cells that the via stacks narrow), gives M6
its whole capacity back over the partitions, raises the capacity of the
routing cells along the partitions' side edges on M4 (a side pin is reached
along its own M4 track from outside, but the cell that holds it lies inside
the partition's obstruction; runs/top-21-strips.rst), and takes the tree
builder's non-default rules off,
since the router otherwise spends another round of iterations for each one it
gives up. Slew and capacitance are then repaired on the global routes'
parasitics, to a 35% margin, and the changed nets routed again
incrementally (`grt_repair.tcl`): sign-off's extraction gave about a third
more slew than the global routes' estimate on run top-42, whose last slew
repair stood on placement estimates after the tree. Hold at FF is repaired
there too, with the delay cells that the rest of the flow keeps out and a
12 ps margin, on the strip registers whose nets are free. On release 1.0's
global routes the estimate read the miss merge's entries -36.7 ps at FF,
where sign-off read -31.1 ps. On run 42's it had read the swap list's
registers +38.4 ps where sign-off read -28.4 ps, so the routed result, not
the estimate, decides. The wide rule of the partition clock branches goes back on after
it (`global_route_post.tcl`), and the drivers that the global routes leave
short of setup are sized up in at most 200 passes, since the buses are held
unrepeated. The database is written before that repair as well. The ORFS detailed route follows, stopped after
40 iterations. A trim stage (`make trim-top`, `trim.tcl`) then extracts
the filled route in a session of its own and times the partition clock
pins at SS. While the latest pin stands more than 6 ps after the eight
pins' mean, the nearest LVT buffer on its own branch is swapped for its SLVT
twin, which has the same footprint and pins, so the routes stay valid. The
tree is balanced on placement estimates, and release 1.0's pins spread to
17.0 ps from their mean on the routed top, against 15 ps. Note that the
trim times OpenRCX's extraction, and on run top-47 sign-off's extraction
put the two branches that it sped up most 17.8 and 17.2 ps early, so the
stage must move to sign-off's parasitics before it can be relied on. The top's GDS
takes the partition's GDS.

The router treats M6 as a transition layer (its default via is 0.054 um wide
on a 0.064 um pitch) and halves it wherever M5 below is obstructed, which is
over every partition. A region adjustment cannot give that back: an
increase reaches only the router's per-layer view, not its two-dimensional
routing, and the router cuts the cells along a region's edge by the
adjustment's multiple, which left one track of M6 in the cells at each
partition's edge. The session therefore doubles M6 with a layer adjustment,
which reaches both views, and halves it again in the strips and channels,
1.2 um clear of the partitions (runs/top-28-bus-layers.rst).
Before its final report, M8 and M9 get the extraction rules' resistance,
which the platform leaves out.

The held bus nets cannot take a cell, so the flow's hold repair after the
tree cannot mend a hold miss at a partition input. The top's post-tree
step (`flow/hrb_top/launch_hold.tcl`) therefore delays the launch side in
the strip. For each partition-input endpoint under the hold margin at FF it
walks back along the path to the last cell input whose net is not held,
which on a row bus is the input of the held net's driver, and puts up to
three HB cells ahead of that input, each the smallest that covers what is
left. A cell is made smaller or left out where the pin's setup slack at SS
would fall below 10 ps. This replaced the by-hand ECO stage of the routed
top (run top-38's `make eco-top`), whose incremental route left 53
violations against the held nets. With the partition clock branches on
M7, the trial of run top-40 found one such pin after the tree.

The routed partition's views are written from `build/hrb_bank/final.odb`,
extracted with the platform's rules, one corner a session and from the SDC
without driving cells (`::hrb_port_drivers 0`), since the model would count
the clock port's driver into every arc and the fast view would carry the slow
clock-to-output if several corners were loaded.

Sign-off
--------

`make signoff` builds both levels to GDS, runs `signoff run` on the partition
and then on the top (the top's levels check reads the partition's run), each
with its own `--out` under `build/signoff`, then writes the hand-off views
from the parasitics that those runs extracted (`make views views-bad`), and
then runs the project's own checks and their bad inputs (`make checks
checks-bad`). It fails unless every level
gives SIGNOFF PASS and every check passes.

Checks
------

`make ci-flow` fails on any of these:

- `check_setup` reports an unconstrained endpoint or a register without a
  clock, or the SDC names an object that does not exist (inputs without an
  input delay are listed, but do not fail the check);
- a macro is not fixed, lies outside the core, is rotated or overlaps another;
- a supply pin is not on a supply net of its kind, or `check_power_grid`
  fails;
- `scripts/check_floorplan.py` finds a starting utilization outside 52 to
  55%, a partition shape outside 1.5:1 to 2:1, a macro within 2 um of a core
  edge that has pins beside the macro, a macro not oriented as planned, cells inside a macro's keep-out, a pin on
  the wrong edge, a signal layer above M5, a chain of more than 1,000 flops or
  two clock domains, or an unscanned flop.

Two targets show that the checks fail on bad input, and pass only when they
do. `make check-floorplan-bad` runs the floorplan check on
`tests/cases/floorplan_bad.json`. `make ci-checks-bad` places an SRAM over
another, turns a third and takes one flop off its ground net
(`tests/cases/ci_fault_layout.tcl`), then reads constraints that name missing
ports (`tests/cases/ci_fault_constraints.sdc`). Both run in `make ci-flow`.


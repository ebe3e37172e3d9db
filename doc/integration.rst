Integration notes
=================

`hrb_top` is one hard block of 418.01 by 383.79 um in ASAP7, with its eight
`hrb_bank` partitions and their 32 SRAM macros inside. The chip places it
once for each lookup cluster, sixteen times in all. Each instance takes a
1.0 GHz core clock and a 600 MHz fabric clock for its AHB-Lite port. It
takes eight lookup lanes on its west edge, returns hits on its south edge
next to the pooling engine, and talks to the HBM gather path on its east
edge. The behavior at the ports is given in the Ortalis-HRB interface
document, and the structure behind it in the Ortalis-HRB specification.

The figures below come from release 1.0, built from commit 1327fa3, unless
a sentence names another run. The block is not signed off yet (see Open
points), so the views and figures will change with the closing run.

Instancing the block
--------------------

Instance the module `hrb_top` by its netlist or as a black box with its
timing model. The sizing parameter `NUM_BANKS` is fixed at 8 in the
hardened block. The block has one supply pair and no analog or pad pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - module
     - `hrb_top`, with eight instances of `hrb_bank` (`u_bank0` to `u_bank5`,
       `gen_upper.u_bank6`, `gen_upper.u_bank7`)
   * - outline
     - 418.01 by 383.79 um, `CLASS BLOCK`
   * - signal pins
     - 3,257
   * - supply pins
     - `VDD` and `VSS` on M9
   * - layers used inside
     - M1 to M7 for signals, M8 and M9 for the supply mesh
   * - cells
     - 170,626 in the final netlists of both levels on run top-38, fill,
       decap and tap cells aside. Release 1.0 did not record this count.
       Its sign-off placed 14,427 cells in each partition and 63,703 at
       the top.

The views are written for the block placed R0. The pin edges follow the
data flow of the floorplan (see the specification, section Floorplans), so a
mirrored instance puts each edge's pins on the opposite side.

Ports
-----

Every port but `hclk`, the AHB-Lite port, the resets and the last scan
chain is on `clk`. Every output is driven by a register, apart from
`lane_ready` and `fill_ready`, which also fall as soon as `rst_n` is
asserted, and `ahb_hreadyout`, which is high while `hresetn` is asserted.
The meaning of each port is given in the interface document, section Top
ports.

The budgets are the specification's limits for the top's ports, as the
block's constraints set them and sign-off holds them. An input budget is the
time that your logic and wiring may take from the launching clock edge to
the pin. An output budget is the time that they may take from the pin to the
capturing edge. Both count from the mean clock arrival at the block's own
registers (see Clocks). Every minimum delay is 0, so the block holds its
own port paths without credit for your clock-to-output or wire. Inputs are
timed with a BUFx2_ASAP7_75t_L driving them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge, layer
     - Clock
     - Input budget
     - Output budget
     - Output load
   * - lookup lanes
     - `lane_valid`, `lane_key`, `lane_tag` in, `lane_ready` out
     - west, M4
     - `clk`
     - 400 ps
     - 400 ps
     - 5 fF
   * - responses
     - `rsp_valid`, `rsp_lane`, `rsp_tag`, `rsp_data` out
     - south, M5
     - `clk`
     -
     - 400 ps
     - 5 fF
   * - miss ports
     - `miss_ready` in, `miss_valid`, `miss_key`, `miss_lane`, `miss_tag` out
     - east, M4
     - `clk`
     - 550 ps
     - 550 ps
     - 5 fF
   * - fill port
     - `fill_req_ready`, `fill_valid`, `fill_id`, `fill_data` in,
       `fill_req_valid`, `fill_req_key`, `fill_req_id`, `fill_ready` out
     - east, M4
     - `clk`
     - 550 ps
     - 550 ps
     - 5 fF
   * - AHB-Lite
     - `ahb_*`
     - north, M5
     - `hclk`
     - 750 ps
     - 750 ps
     - 10 fF
   * - clocks and resets
     - `clk`, `hclk`, `rst_n`, `hresetn`
     - north, M5
     -
     -
     -
     -
   * - test
     - `scan_en`, `scan_mode`, `scan_in`, `scan_out`
     - north, M5
     - see Scan
     -
     -
     - 10 fF

Each pin is a shape of 0.024 by 0.1 um on the outline. The south edge
carries 2,176 response pins over its 418 um, so plan the pooling engine's
wiring to leave that edge on M5 and rise to your own layers close to it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Use
   * - `clk`
     - north edge, 207.9 um from the west corner
     - 1,000 ps (1.0 GHz)
     - lookups, misses, fill port, swap engine, register block
   * - `hclk`
     - north edge, 21.7 um from the west corner
     - 1,666 ps (600 MHz)
     - AHB-Lite slave only, asynchronous to `clk`

The specification's setup and hold uncertainties are 30 ps and 8 ps on both
clocks. The two clocks cross only inside the block, through its own
synchronizers and register handshake (see the specification, section
Clocks), so you need no phase relation between them.

The block distributes `clk` from its pin over a trunk of its own, and clocks
its partitions 120 ps after its strip registers by design. The port budgets
count from the mean arrival at the block's registers, so balance your
interface registers against that arrival and not against the pin. The
timing models carry the insertion delay as the clock pin's
`min_clock_tree_path` and `max_clock_tree_path` arcs. On release 1.0 the
models give `clk` 498.6 ps for the minimum and 356.8 ps for the maximum at
SS (rise, scalar tables), and 298.7 and 216.4 ps at FF. The maximum is
still below the minimum, which has not been explained. Until it is, take
the insertion from the netlist, the SPEF and the SDC rather than from these
two arcs. The SDC files name the register that stands at the mean arrival
as the reference pin of every port delay.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer in each place that uses them, so you need no timing on either
edge. The minimum lengths are the specification's, from the interface
document, section Resets, which also says what each reset clears. They
assume that both clocks run.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length (specification)
   * - `rst_n` alone
     - core, on `clk`
     - 16 `clk` cycles
   * - `hresetn` alone
     - fabric, on `hclk`
     - 8 `hclk` cycles
   * - both
     - both
     - the longer of the two

After `rst_n` is released, every bank sweeps its tables, and `lane_ready`
stays low until all are ready, which the interface document bounds at 80
cycles. After scan shift every register holds a random value, so you must
assert both resets for their minimum lengths before functional operation.

Scan
----

The block has 56 scan chains, each on its own `scan_in` and `scan_out` pin.
Chains 5b to 5b+4 run through partition b, for b from 0 to 7. Chains 40 to
54 hold the top's `clk` flops and chain 55 its `hclk` flops. The
specification limits a chain to 1,000 flops in one clock domain (section
Test). On release 1.0 the longest chain in a partition held 771 flops and
the longest at the top 982, and every chain flushed (`make check-scan`).
Every ASAP7 scan flop drives the chain from its inverting output, so a
chain inverts once for each flop. `make check-scan` prints each chain's
length, and whether the chain as a whole inverts, for your pattern
generator.

In functional mode hold `scan_en` and `scan_mode` low. In shift hold both
high, which also opens every clock gate and passes each reset pin straight
to its registers. The specification runs every clock at 10 ns in shift
(section Test), and its tester budget is 2,500 ps each way on every pin, as
the Timing budgets document gives (section Scan shift). Keep both resets
steady while you shift.

Supplies and the power mesh
---------------------------

The block's supply pins are its M9 straps, 69 straps of 2 um for `VDD` and
69 for `VSS`. Each runs the full height of the block. The straps of each
rail stand every 6 um, and those of `VSS` are set off by 3 um from those of
`VDD`. Below them, M8 straps run every 12 um across the block, and via
stacks take both rails down to the strips' M5 grid and the partitions' M5
straps (see the specification, section Floorplans, Top).

You must feed the mesh from above, onto the M9 straps, at least as densely
as the drop analysis assumed. It placed each rail's bumps 50 um apart, with
the `VSS` grid set off by half a pitch, and fed every M9 strap under a
bump's 16 um pad. `make bump-sources-top` prints those feed points, and
sign-off's drop check uses them. The specification shares its static drop
limit of 2.5% per rail out as 0.8% inside a partition and 1.7% at the top
(section Power), and the analysis takes each feed point as an ideal source.
The drop in your bumps, package and grid above M9 is therefore not covered
by that limit. On release 1.0 the partition dropped 0.29% on `VDD` and
0.48% on `VSS`, and the top 1.18% on `VDD` and 1.60% on `VSS`.

The SRAM power in that analysis is the specification's estimate: 5 mW for
each 256x128 macro, 4 mW for the 64x256 macro and 1.5 mW for the 64x64
register file, 15.5 mW for each partition and 124 mW for the block. The
partition's power under the sustained workload (37.6 mW on release 1.0)
includes them, so it is an estimate too.

Routing and keep-outs
---------------------

The partitions route M1 to M5. The top routes M1 to M7 and owns M6 and M7
over the partitions. M8 and M9 carry only the supply mesh. The abstract
therefore blocks M1 to M9 over the whole outline, and you must not route any
wire across the block or run your own M8 or M9 straps over it. Reach each
pin on its own layer from outside the outline (M4 on the west and east
edges, M5 on the north and south edges). The abstract defines no halo, and
the block's rows stop 1.08 um inside its outline.

Views
-----

`make views` writes the views of both levels from their final databases
into `build/views/hrb_top` and `build/views/hrb_bank`, and then reads every
view back. `make signoff` builds them after the two sign-off runs, because
the timing models and the SPEF come from the parasitics that sign-off
extracts. Nothing there is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files in `build/views/hrb_top`
     - How it is written
   * - layout
     - `hrb_top.gds`
     - the final GDS, with the partition's GDS merged in
   * - abstract
     - `hrb_top.lef`
     - `write_abstract_lef -bloat_occupied_layers`
   * - timing models
     - `hrb_top_SS.lib`, `hrb_top_TT.lib`, `hrb_top_FF.lib`
     - `write_timing_model`, one corner a session, from that corner's
       parasitics and the functional constraints without input drivers
   * - netlist
     - `hrb_top.v`
     - `write_verilog` without fill, decap and tap cells, checked equal to
       the flow's `build/hrb_top/final.v`
   * - physical netlist
     - `hrb_top_physical.v`
     - `write_verilog -include_pwr_gnd` with every cell
   * - parasitics
     - `hrb_top_SS.spef`, `hrb_top_TT.spef`, `hrb_top_FF.spef`
     - sign-off's extraction of each corner
   * - constraints
     - `hrb_top_func.sdc`, `hrb_top_shift.sdc`
     - `write_sdc` on the final database, with every port budget resolved
       against its reference pin

`build/views/hrb_bank` holds the same set for the partition. Its abstract
gives each supply strap as pieces 4.4 um long every 5 um, as the top was
built on it (see the specification, section Power). The straps stay whole
in its layout.

The corners are those of the ASAP7 libraries.

.. list-table::
   :header-rows: 1

   * - Corner
     - Process, voltage, temperature
     - Cell libraries
   * - SS
     - slow, 0.63 V, 100 C
     - LVT and SLVT `*_SS_nldm`
   * - TT
     - typical, 0.70 V, 25 C
     - LVT and SLVT `*_TT_nldm`
   * - FF
     - fast, 0.77 V, 0 C
     - LVT and SLVT `*_FF_nldm`

To time the block at a corner, read that corner's cell libraries, the
SRAMs' Liberty files from the platform, the partition's model of the same
corner (`hrb_bank_SS.lib` for SS) and either `hrb_top.v` with its SPEF and
SDC or the block's own model. The SDC files need neither this repository's
Tcl nor any sign-off file. They drive the inputs and load the outputs as
sign-off does, while the timing models leave the input drivers out, since a
model would count a driver into every arc. The reference pin of the port
delays was chosen on the SS parasitics. Sign-off chooses it again at each
corner, so at TT and FF its register can differ from the one in the file.
On run top-38 the functional SDC read at FF, with the FF libraries and
parasitics, still gave sign-off's worst hold of -109.6 ps. Release 1.0 did
not measure this, since its read-back times the SDC at SS only.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - `make views`
     - both levels, the partition first, since the top's models take its
       models
   * - `make views-bank`, `make views-top`
     - one level
   * - `make views-bad`
     - shows that the read-back checks reject a partition abstract that
       has lost a pin, a model with a renamed bus and constraints that name
       a missing port

The make variables `VIEWS_BANK_ODB`, `VIEWS_BANK_GDS`, `VIEWS_BANK_NETLIST`
and `VIEWS_BANK_SPEF` (a folder holding `SS.spef`, `TT.spef` and `FF.spef`),
and their `VIEWS_TOP_` twins, point the targets at other results. They
default to `build/hrb_bank/final.odb` and the files beside it, and to
`build/signoff/hrb_bank/parasitics`. A missing input stops the target with a
FAIL line. Each step prints its progress and keeps its log in
`build/views/logs`.

The read-back reads the abstract in OpenROAD and compares its pins with the
netlist's ports, links each timing model as a single instance in OpenSTA and
reports a path through it, and times the netlist with each mode's SDC and
the SS parasitics. It fails on any warning while a view is read. On
release 1.0 the functional SDC read back gave -307.2 ps of setup and
-46.1 ps of hold at SS, as sign-off did.

Open points
-----------

The block is not signed off. The partition passes sign-off, but the top
does not. Release 1.0 was made from the newest routed top with the
misses below listed, and the views that `make views` wrote from it carry
them. They will be written again from the closing run. `signoff/pending`
gives each figure with its cause.

.. list-table::
   :header-rows: 1

   * - Check of the top
     - Release 1.0
     - Limit
   * - setup, functional, SS
     - -307.2 ps at `u_lane_ingress/bank_wake[7]` from `lane_valid[2]`,
       105 endpoints and 4.55 ns in all, and -82.6 ps at the output
       `lane_ready[7]`
     - no negative slack
   * - hold, functional
     - -46.1 ps at SS, and -31.1 ps at FF on 115 endpoints, in the miss
       merge's stage into its entries' scan inputs
     - no negative slack
   * - hold, shift
     - -46.1 ps at SS, and -31.1 ps at FF on 120 endpoints, on the same
       registers (setup is met)
     - no negative slack
   * - data slew at SS
     - 496 pins over, the worst 1.73 ns
     - 320 ps
   * - capacitance
     - 1 pin, 25.1 fF
     - 23.0 fF at that pin
   * - partition clock pin arrival at SS
     - `u_bank0/clk` 17.0 ps before the eight pins' mean,
       `gen_upper.u_bank7/clk` 16.0 ps after it (slew 85.6 ps passes)
     - 15 ps from the mean
   * - port register skew, by the project's own measure
     - 59.1 ps in shift mode at SS, 52.6 ps at FF, within the limit in
       functional mode at SS (sign-off's own port skew item passes)
     - 50 ps from the mean
   * - flat timing across both levels
     - functional setup -358.2 ps at SS and -114.0 ps at FF, hold -46.1 ps
       at SS and -31.1 ps at FF (shift mode is met)
     - no negative slack
   * - idle standard-cell power
     - 21.16% of the workload's (7.28 mW against 34.40 mW)
     - 15%
   * - hit latency on the final netlists with SS delays (`make
       check-latency-sdf`)
     - banks 6 and 7 give lane 2 no response within 40 cycles, and the
       other 62 of 64 lookups take 7 cycles
     - equal in every bank

Without delays every bank answers every lane in 7 cycles (`make
check-latency-netlist`). The two missing responses most likely come from
the setup miss into the upper row's lane wake copies, which has not been
traced in the waveform.

- The SRAM macros have typical views only. Every corner's views time them
  with that view and a 10% derate each way, so every figure on a path
  through an SRAM is an estimate.
- The SRAM power figures are the specification's estimates, so the power
  and drop figures of the block are estimates too.
- The GDS names the three SRAM cells (`fakeram_256x128`, `fakeram7_64x256`
  and `fakeregfile_64x64`) but holds no layout for them, since the ASAP7
  platform ships none. You must supply those cells' layouts when you merge the
  chip.
- ASAP7 has one set of extraction rules, so the three SPEF files hold the
  same values and only the libraries differ between corners.
- The timing models cover functional mode only, and list `VDD` and `VSS` as
  inputs without arcs. The scan inputs keep their functional hold arcs,
  which are long because the partitions are clocked late, so keep `scan_in`
  steady in functional mode.

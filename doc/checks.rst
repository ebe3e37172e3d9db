Project checks
==============

The `signoff` command judges most targets of the specification. The checks
here cover the rest: a four-state reset run of the top, the SLVT share over
both levels, the partition's starting utilization, a scan shift through every
chain, skew at the port registers, flat timing across both levels, the idle
power and the hit latency of every bank on the final netlists, without delays
and with delays at SS. Each is a make target in `mk/checks.mk`. `make checks` runs them all.
They are meant to follow the sign-off runs of both levels, whose views they
read.

Every check prints its progress, a `FIGURE` line and one closing line that
starts with its name and says PASS or FAIL with the figure. It exits non-zero
on failure. A missing input, a tool that stops, a time-out or a report line
that is not found is a failure, never a pass.

Running the checks
------------------

By default every check reads the views that the sign-off runs write under
`build/signoff/NAME/`: the final netlist `layout/final.v` and the parasitics
`parasitics/SS.spef`, `TT.spef` and `FF.spef`. You can point a check at other
views with these make variables.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - `CHECK_TOP_NETLIST`
     - `build/signoff/hrb_top/layout/final.v`
   * - `CHECK_BANK_NETLIST`
     - `build/signoff/hrb_bank/layout/final.v`
   * - `CHECK_TOP_PARASITICS`
     - `build/signoff/hrb_top/parasitics`
   * - `CHECK_BANK_PARASITICS`
     - `build/signoff/hrb_bank/parasitics`
   * - `CHECK_TOP_ODB`, `CHECK_BANK_ODB`
     - `build/hrb_top/final.odb`, `build/hrb_bank/final.odb`
   * - `CHECK_FLOORPLAN_ODB`
     - the partition's `2_1_floorplan.odb` in its flow results
   * - `CHECK_PLACED_ODB`
     - `build/hrb_bank/placed.odb`
   * - `CHECK_THREADS`
     - 4

A netlist named `build/checks/netlists/LEVEL_placed.v` is written from
`build/LEVEL/placed.odb` when a check asks for it, so you can try a check on a
placed level before its final views exist. For example:

.. code-block:: text

   make check-scan-bank CHECK_BANK_NETLIST=build/checks/netlists/hrb_bank_placed.v
   make check-slvt CHECK_TOP_NETLIST=build/hrb_top/synth.v CHECK_BANK_NETLIST=build/hrb_bank/synth.v

Simulations take their cell models from the ASAP7 Liberty files of the LVT and
SLVT libraries. `scripts/cell_models.py` writes them into
`build/checks/cells/` at run time, adds the clock gates (which Liberty gives
only as a state table) and gives taps and fill an empty body. The macros use
the project's own models in `rtl/models/`.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Limit
     - Figure
   * - `check-xreset`
     - the RTL, then both final netlists
     - no unknown control output
     - `xreset_unknown_samples`
   * - `check-slvt`
     - both final netlists
     - at most 28%
     - `slvt_share_pct`
   * - `check-utilization`
     - the partition's floorplan database
     - 53%, held to 52 to 55%
     - `utilization_pct`
   * - `check-scan`
     - each level's final netlist
     - every chain flushes, at most 1,000 flops, one clock
     - `scan_chain_max_flops`
   * - `check-skew`
     - each level's final database and parasitics
     - 50 ps from the mean arrival
     - `port_skew_spread_ps`
   * - `check-flat`
     - both final netlists and parasitics
     - no negative setup or hold slack
     - `flat_setup_wns_ps`, `flat_hold_wns_ps`
   * - `check-idle-power`
     - both final netlists and parasitics, the bench
     - at most 15%
     - `idle_power_pct`
   * - `check-latency-netlist`
     - the RTL, then both final netlists without delays
     - 7 cycles for every bank and lane, as on the RTL
     - `hit_latency_netlist_min_cycles`, `hit_latency_netlist_max_cycles`
   * - `check-latency-sdf`
     - the RTL, then both final netlists with their SS parasitics
     - 7 cycles for every bank and lane, as on the RTL
     - `hit_latency_netlist_min_cycles`, `hit_latency_netlist_max_cycles`

Four-state reset
----------------

`check-xreset` simulates `hrb_top` in Icarus from a state in which every
register and macro word is unknown. Both clocks run (`clk` at 1.0 ns, `hclk`
at 1.666 ns), `rst_n` is held low for 16 ns and `hresetn` for 13.328 ns, their
minimum lengths, and then both are released. Every input is idle: no lane or
fill is valid, the ready inputs are high and the AHB bus is idle. From the
fourth edge of each clock onwards, every control output is sampled once a
cycle, in the middle of the cycle, for 500 `clk` cycles:

- on `clk`: `lane_ready`, `rsp_valid`, `miss_valid`, `fill_req_valid` and
  `fill_ready`
- on `hclk`: `ahb_hreadyout` and `ahb_hresp`

An X or Z on any of them is counted. The run also fails if `lane_ready` is not
all ones at the end, which shows that every partition finished its sweep, or
if `ahb_hreadyout` is low with the bus idle. Scan outputs are not checked,
because in a netlist they carry flops without a reset. The bench is
`tests/cases/checks_xreset_tb.sv`.

`check-xreset-rtl` runs it on the RTL, and `check-xreset-netlist` on the top's
netlist linked with the partition's, with cells from Liberty.

SLVT share
----------

`check-slvt` counts the standard cells of the partition netlist once for each
`hrb_bank` instance in the top netlist, adds the top's own cells, and divides
the cells whose name ends in `_SL` by all of them. Taps, fill and decap
(`TAPCELL*`, `FILLER*`, `DECAP*`) are left out, and the table shows how many
there were. Macros and partitions are not standard cells. Hierarchical
netlists are counted through every module.

Starting utilization
--------------------

`check-utilization` takes the measurement that `scripts/check_floorplan.py`
makes, which is the area of the standard cells and macros of the floorplan
database over its core area, and judges that figure alone. The floorplan check
holds it to 52 to 55% around the target of 53%, and this check uses the same
band.

Scan shift
----------

`check-scan` first traces every chain through the netlist from its
`scan_in[i]`, through buffers, inverters and the `SI` and `QN` pins of each
scan flop, to `scan_out[i]`. At the top, a chain that enters a partition's
`scan_in` continues through the partition's own chain of that index and comes
out at the matching `scan_out`. The trace gives each chain's length, the
number of inversions on it (every ASAP7 scan flop drives the chain from `QN`)
and the clock port that each of its flops reaches through buffers and clock
gates.

It then shifts all chains at once in Verilator, with `scan_en` and
`scan_mode` high, the resets inactive, the other inputs low and every clock
at the shift period of 10 ns. Each chain gets its own pattern, longer than
twice its longest chain plus 16 cycles: a walking one, an alternating run and
a random run. A chain passes when, from the cycle equal to its traced length
onwards, its `scan_out` equals the pattern sent that many cycles earlier,
inverted when the chain has an odd number of inversions. When it does not, the
check searches for the shift at which the chain does flush and prints it.

A chain fails if it does not flush, if it is longer than 1,000 flops, if its
flops reach more than one clock port or none, or if it branches, stops or
ends on another output.

Skew at the port registers
--------------------------

`check-skew` times each level in OpenROAD from its final database and
parasitics, in each mode (`func`, `shift`) at each corner (SS, FF), one
session each, with clocks propagated. It first requires a built clock tree,
which means that every clock port reaches its sinks through at least one
buffer or inverter. It then collects the registers that the paths of the
ports start or end at, leaving out clocks, resets and `scan_en` and
`scan_mode`, in functional mode also the scan pins, and clock gates, which
clock their registers early by design. For each clock it reports the number
of such registers, the mean arrival of the clock at them (the insertion
delay) and the largest distance of one arrival from that mean. That distance
must stay within the larger of 5% of the period and 30 ps, 50 ps at 1 GHz,
as the sign-off clock check sets it for ASAP7.

In shift mode the case analysis on `scan_en` is lifted, because OpenSTA passes
no rising edge through a clock gate whose test enable is held high. The clock
arrivals do not depend on it.

Flat timing
-----------

`check-flat` reads the top's final netlist and the partition's into OpenSTA,
links `hrb_top` with the partition linked once for each of its eight
instances, reads the top's parasitics and then the partition's under each
instance path (`read_spef -path`). It applies the top's constraints of the
mode, adds a 10% derate early and late on the macros, which have only a
typical view, and propagates the clocks. Each mode is timed at SS and FF in a
session of its own. It reports the worst and total negative setup and hold
slack, and the worst setup and hold path through the partition pins of each
long bus segment.

.. list-table::
   :header-rows: 1

   * - Segment
     - Partition pins
   * - request row bus
     - `req_*`
   * - lane credits
     - `credit*`
   * - responses
     - `rsp_*`
   * - maintenance
     - `maint_*` except `maint_done`
   * - return
     - `ret_*` and `maint_done`

The report is written to `build/checks/flat/report.txt`. The check passes when
no setup or hold slack is negative in any mode at any corner.

Idle power
----------

`check-idle-power` measures the standard-cell power of the whole design in two
windows of the bench's workload run: the sustained workload and the idle
period that follows it. It builds the bench (`tb/hrb_top_tb.sv`) on both final
netlists in Verilator, inside the wrapper `tests/cases/checks_power_dump.sv`,
and runs `+test=workload` once to read the windows from the bench's figures
`workload_start_ns`, `workload_end_ns`, `idle_start_ns` and `idle_end_ns`. It
then runs the bench twice more, and the wrapper writes a SAIF file of the
design's activity over one window in each run. OpenSTA reads both netlists with
their typical-corner parasitics, as for flat timing, annotates each SAIF file
in turn and reports power. The standard-cell power is the total less the macro
group. The idle power must be at most 15% of the workload's.

Both the simulation and the power session read copies of the netlists and
parasitics in which each flattened name is made plain, with `/` as `__` and
brackets as `_` (`gen_bank_0_.u_rsp_station___0547_`). OpenSTA's SAIF reader
takes no `/` in a name, and the final netlists name most cells unit/cell.

This check does not use the `signoff` power check, which measures one window
of the workload at a time.

Hit latency on the netlists
---------------------------

`check-latency-netlist` and `check-latency-sdf` show that the built design
keeps the hit latency of the RTL in every bank. Each runs one bench,
`tests/cases/checks_latency_tb.sv`, twice in Icarus: first on the RTL, then
on the top's final netlist linked with the partition's, with cells from
Liberty and the macros' models from `rtl/models/`. Neither run uses the top
bench's partition model. `check-latency-netlist` simulates the netlists
without delays, and `check-latency-sdf` with the delays of both levels at SS.

The bench holds `rst_n` and `hresetn` low for 20 `clk` cycles, longer than
either minimum, and waits for `lane_ready`. It then installs one row in each
bank the way software does: it writes an eight-entry swap list over AHB (one
entry per bank, each with its own bucket, way and slot), starts it, answers
each fill request on the fill port with a row made from the key, and polls
`STATUS` until the list is done and `SWAP_DONE` reads 8. A maintenance read
of each installed way must return the key, the slot and the valid bit.

It then sends 64 lookups one at a time, the key of each bank from each lane,
each after 10 idle cycles so that every queue is empty and the partition's
clock has stopped. The bench times the lanes, the fill port and its sampling
from the clock as the port registers see it, because the port budgets count
from the mean clock arrival at those registers. Lane inputs change 0.4 ns
after that edge and the fill inputs 0.55 ns after, their input delays.
Outputs are sampled 0.99 ns after it, where the receiver's next edge takes
them. The latency of a lookup is the number of the edge that samples
`rsp_valid` high on the bank's port, less the number of the edge at which
`lane_valid` and `lane_ready` were both high, less one. The response must
carry the lane, the tag and the row of the key. Any other `rsp_valid`, any
miss, an AHB ERROR or a lookup without a response within 40 cycles counts as
an error.

Each check fails unless both runs end with no error and all 64 lookups
measured, the RTL gives 7 cycles, the specification's hit latency, for every
bank and lane, and the netlists give the same figure as the RTL for every
bank and lane. It prints a table of bank by lane for each run.

Delays at SS
^^^^^^^^^^^^

OpenSTA's `write_sdf` writes an SDF file of both levels at SS (170,590 cells,
440,053 wire delays), but Icarus 13 cannot take it as written. The table
gives what Icarus does with each part of the file and how
`scripts/latency_sdf.py` rewrites it.

.. list-table::
   :header-rows: 1

   * - Item in the SDF file
     - Icarus 13
     - Rewrite
   * - flattened names with escaped dots, brackets and slashes
       (``gen_bank\[3\]\.u_rsp_station\/...``)
     - splits the path at the escaped dot and finds no instance
     - plain names in copies of both netlists and SPEF files, from which
       OpenSTA writes the SDF
   * - `(TIMESCALE 1ps)`
     - ignored, values are taken in the cell module's time unit
     - cell and macro models compiled at `timescale 1ps/1ps`
   * - triples without a typical value (`(49.4::50.7)`)
     - "Chosen value not defined" for the default choice
     - compile with `-Tmax`, the late delay
   * - conditional arcs (`(COND (~A1 & A2) (IOPATH B Y ...))`), 297,259
     - "Invalid/malformed COND", and after a few errors the whole file is
       dropped with no delay annotated
     - drop them, keeping the unconditional arc, or the largest conditional
       one where a pin pair has no other (5,922 pairs)
   * - macro outputs by bit (`(IOPATH clk rd_out[0] ...)`)
     - syntax error, the rest of the file is dropped
     - one path per output bus with the largest delay
   * - `INTERCONNECT` between a partition and the top
     - "Could not insert intermodpath", even with `-ginterconnect`
     - added to the arcs of the load pin, see below
   * - `INTERCONNECT` within a level
     - about 64,000 of 440,053 entries loaded in the first 3 minutes
     - added to the arcs of the load pin, see below
   * - `TIMINGCHECK`
     - not supported, warning only
     - dropped
   * - cell models without `specify` paths
     - nothing to annotate
     - one `specify` path per arc in the file

Each wire delay is added to every arc that starts at the wire's load pin, so
a signal reaches the output of the next gate, and a clock the output of the
register it clocks, as late as with the wire. The 150,262 wires that end at
a pin that starts no arc are left out: register data and scan pins, clock
gate enables, macro inputs and the top's output ports. Without them data
reaches those pins early, so the simulation can miss a setup failure there,
which the flat timing check covers, and can show a hold race that the
routed design does not have. The check also reports the mean late clock
arrival at the lane and response port registers (617.4 ps at SS on run
top-38), and the bench shifts its lane, fill and sampling times by it. It
fails if Icarus reports any SDF error, or if `rsp_valid` rises exactly at a
clock edge, which shows that no delay took effect. Setup and hold are not
checked in the simulation, since Icarus does not support timing checks, and
the flat timing check judges them.

A first timed run drove the lanes 0.4 ns after the edge at the clock port.
The lane ingress registers are clocked about 600 ps after that edge, so the
valid of lane 2 was taken one edge ahead of its key, the hash of an unknown
key reached the row bus, and from edge 1,787 every `rsp_valid` and
`miss_valid` was unknown. Timing the bench from the mean arrival removed it.

Icarus needs about 10 minutes to annotate the 170,590 cells, and the whole
`check-latency-sdf` takes 12 to 14 minutes. Both latency checks are in
`make checks`, and their three bad cases add about 14 minutes to
`make checks-bad`.

Bad inputs
----------

`make checks-bad` gives each check an input that it must reject, and fails if
any is accepted. The scan cases are made from the netlist of the placed
partition, and the latency cases by a `sed` edit of the top's final
netlist (`make checks-bad-latency` runs these alone). The first latency case
runs without delays and again with delays at SS.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Result
   * - `xreset_lost_reset`
     - `hrb_rsp_station` without the reset of `out_valid`
     - FAIL, 15 unknown samples of `rsp_valid` during reset
   * - `slvt_share`
     - `tests/cases/checks_slvt_bad.v`, 6 SLVT cells of 9
     - FAIL, 66.67%
   * - `utilization`
     - `tests/cases/checks_utilization_bad.json`, 64%
     - FAIL, 64.00%
   * - `scan_cut`
     - one scan flop's `SI` tied low
     - FAIL, chain 2 stops after 189 flops and does not flush
   * - `scan_enable`
     - one scan flop's `SE` tied low
     - FAIL, chain 2 does not flush
   * - `scan_clock`
     - one scan flop clocked from `wake`
     - FAIL, chain 4 reaches `clk` and `wake`
   * - `skew_unrouted`, `flat_unrouted`, `idle_power_unrouted`
     - a database or netlists without parasitics
     - FAIL, inputs missing
   * - `latency_extra_stage`
     - the top's final netlist with one more register on the station valid
       of bank 3 (`gen_bank[3].u_rsp_station/stage_valid`)
     - FAIL, bank 3 gives 8 cycles on all 8 lanes
   * - `latency_extra_stage_sdf`
     - the same netlist, with delays at SS
     - FAIL, bank 3 gives 8 cycles on all 8 lanes
   * - `latency_bypass`
     - the top's final netlist with the port register of bank 3's
       `rsp_valid` replaced by an inverter (`out_valid`)
     - FAIL, bank 3 gives 6 cycles, with the lane and tag of the lookup
       before (unknown on the first)

Results
-------

The final views of both levels do not exist yet, so the checks that need them
fail with the missing files named. The figures below come from runs on the
views that exist now.

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Result
   * - `check-xreset-rtl`
     - RTL
     - PASS, 0 unknown samples in 512 `clk` and 306 `hclk` cycles
   * - `check-xreset-netlist`
     - synthesized netlists of both levels
     - PASS, 0 unknown samples
   * - `check-slvt`
     - synthesized netlists of both levels
     - PASS, 16.91% (21,653 of 128,023 cells)
   * - `check-utilization`
     - partition floorplan
     - PASS, 53.11%
   * - `check-scan-bank`
     - placed partition
     - PASS, five chains of 771, 771, 771, 771 and 768 flops on `clk`
   * - `check-scan-top`
     - synthesized top with the placed partition
     - FAIL, the 40 partition chains flush, the top's 16 chains are not
       stitched
   * - `check-skew`, `check-flat`, `check-idle-power`
     - defaults
     - FAIL, no final database, netlist or parasitics
   * - `check-latency-netlist`
     - final netlists of runs bank-29 and top-38
     - PASS, 7 cycles for each of 8 banks from each of 8 lanes, as on the
       RTL, in 37 s
   * - `check-latency-sdf`
     - final netlists and SS parasitics of runs bank-29 and top-38
     - PASS, 7 cycles for each of 8 banks from each of 8 lanes, as on the
       RTL, with `rsp_valid` rising 0.687 to 0.757 ns after the clock
       port's edge, in 12 minutes

Some parts were tried by hand on the views that exist, outside the make
targets. The skew script, with its parasitics read left out, read the placed
partition and stopped at the tree test (`clk` reaches its sinks through no
buffer), as it should before clock tree synthesis. With the tree test left out
as well it found 1,171 port registers in functional mode and 1,178 in shift
mode, all with a clock arrival. The flat timing script, with its parasitics
reads left out, linked the synthesized top with eight copies of the
synthesized partition (`gen_upper.u_bank6` and `gen_upper.u_bank7` among
them) and reported all five bus segments at SS in functional mode. Its
figures mean nothing before the clock trees exist.

Not yet run:

- every check on the final views, and `check-scan-top` on a top whose own
  chains are stitched
- the idle power check beyond its input test. A build of the bench on the
  synthesized netlists with SAIF tracing was tried twice, the second time
  with `--output-split-cfuncs`. Each time the C++ compile of one generated
  source file of 74 to 80 MB had not finished after about ten minutes and was
  stopped, so the SAIF windows, the annotation scope (`checks_power_dump/bench/dut`) and the
  reading of `report_power` are untested

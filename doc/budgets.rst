Timing budgets
==============

Each `hrb_bank` partition is timed on its own against the budgets below, and
the top is timed against the budgets of the interface document. Both levels
use a 1,000 ps `clk` period, 30 ps setup and 8 ps hold uncertainty, and 5%
early and late derates on cells and nets. The SRAM macros have a typical view
only, so they take 10% each way. Port delays count from the mean clock
arrival at the registers.

Partition ports
---------------

Every partition pin but the clock, reset and scan pins is driven by a top
register, or captured by one, across one unrepeated wire over the partitions
(see Long buses in the specification). The partition constraints give that
wire and the top register 650 ps of the cycle and give the partition 350 ps.
Less the 30 ps uncertainty, the partition has 320 ps for an input buffer and
a register at the pin, or for a register and the output driver. You should
therefore keep every port register at its pin, as the floorplan places the
request and response registers.

The top's clock tree clocks the partitions late on purpose. Each partition's
pin is driven so that its arrival plus the partition's late insertion delay
from the slow view (`max_clock_tree_path`, 361 ps) lies 120 ps after the
mean arrival at the strips' registers (`HRB_BANK_CLOCK_OFFSET`, see the flow
guide). A partition's registers lie between 265 and 361 ps behind its pin at
SS, so they see each edge 24 to 120 ps after the strips' registers there, 72
ps at the partition's mean. At FF the offset at the partition's late registers
measured 83 to 128 ps on the top of run 12.

The partition's own budgets count from its own mean arrival and do not move,
but the top's share does. With the 5% derate on the clock paths that the two
levels do not share (about 57 ps at SS), a wire into a partition (requests,
maintenance, return credits, wake) has about 665 ps from the top register's
clock and a wire out of one (credits, responses, returns) about 520 ps, at
the mean offset. Hold moves the other way: an input into a partition needs up
to about 180 ps more hold slack at SS and 165 ps at FF than with ideal
clocks. The top's own timing sees both, since it times the
partition by its views with the clock latency at the pin, so the top's hold
repair after the tree pads those inputs, and flat timing across both levels
is the final check. At placement the request row bus had the least setup
slack (1.4 ps), and the outputs of the partitions had 565 ps (credits) and
702 ps (responses) or more; the return bus's worst path is its credit into
the partition (see the Bus plan).

The outside estimates below come from a timing run at the slow corner with
the late derate: a DFFHQNx2 register and a BUFx12f driver into a distributed
RC model of the wire, with the platform's resistance and capacitance per
layer, and a DFFHQNx1 at the far end. For an input the estimate runs from the
top register's clock pin to the partition pin. For an output it runs from the
partition pin to the top register's setup, because the partition's own driver
sees the wire as its load. The estimates are from before layout, and flat
timing across both levels decides.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Top register
     - Wire
     - Outside estimate
     - Budget
   * - request row bus
     - `req_*` in
     - launch register, west strip (E1)
     - M6, 330 um
     - 190 ps
     - 650 ps
   * - lane credits
     - `credit` out
     - credit counters, west strip
     - M6, 330 um
     - 135 ps
     - 650 ps
   * - responses
     - `rsp_*` out
     - response station, south strip (E6)
     - M7, 190 um
     - 50 ps
     - 650 ps
   * - maintenance and return credit
     - `maint_*`, `ret_credit` in
     - maintenance launch register and miss merge, east strip
     - M6, 340 um
     - 195 ps
     - 650 ps
   * - return bus and done
     - `ret_*`, `maint_done` out
     - miss merge and swap engine, east strip
     - M6, 340 um
     - 140 ps
     - 650 ps
   * - wake and ready
     - `wake` in, `bank_ready` out
     - wake registers and the ready register, in the strips
     - M6, at most 340 um
     - 195 ps in, 140 ps out
     - 650 ps

`bank_id` is tied at the top and has the budget of the north pins. Every
minimum delay is 0, so the partition holds its own pin paths with no credit
for the top's clock-to-output or the wire. Inputs are driven by a
BUFx2_ASAP7_75t_L. Outputs carry 60 fF, the capacitance of 340 um of M6 and
the far register, and the responses 30 fF for 190 um of M7.

Measured slack on each side of the boundary
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The table gives, for each pin group, the worst setup and hold slack inside
the partition against its budget, and outside it across the boundary in
flat timing of both levels. Inside: `make partition-pin-slack` on release
1.0's partition (commit 1327fa3, with its sign-off parasitics, the
partition's own constraints, func), which gives run bank-31's figures to
the digit. Outside: `make check-flat` on release 1.0 (the worst path through
the group's pins, func); both ran inside release 1.0's `make signoff`
(runs/release-1.0.rst).

.. list-table::
   :header-rows: 1

   * - Group
     - Budget inside
     - Inside, setup SS / hold SS / setup FF / hold FF
     - Outside, setup SS / hold SS / hold FF
   * - request row bus (in)
     - 350 ps
     - +16.3 / +18.5 / +138.9 / +11.9 ps
     - +147.1 / +21.3 / -17.9 ps
   * - lane credits (out)
     - 350 ps
     - +83.6 / +112.9 / +177.6 / +53.5 ps
     - -1.5 / +130.9 / +85.1 ps
   * - responses (out)
     - 350 ps
     - +161.1 / +93.9 / +246.0 / +39.1 ps
     - +137.5 / +58.9 / +3.2 ps
   * - maintenance and return credit (in)
     - 350 ps
     - +10.5 / +16.2 / +111.3 / +11.2 ps
     - +29.8 / +32.1 / +7.0 ps
   * - return bus and done (out)
     - 350 ps
     - +26.6 / +114.5 / +124.6 / +52.2 ps
     - +38.6 / +97.2 / +45.5 ps
   * - wake (in)
     - 350 ps
     - +128.4 / +50.2 / +198.3 / +35.5 ps
     - not among the flat check's segments; the top's sign-off misses
       upstream of it, at the lane wake copies' D pins (-307.2 ps at SS)
   * - ready (out)
     - 350 ps
     - +147.0 / +136.4 / +221.3 / +74.3 ps
     - met (not among the top's or the flat check's misses)

Inside, every group meets its budget at both corners. Outside, the lane
credits miss setup at SS by 1.5 ps and the request bus misses hold at FF
by 17.9 ps into `u_bank4`; the maintenance and return buses, which missed
by 125.9 and 285.9 ps on run top-40, now meet. The wake wires' worst
miss on release 1.0 lies before the wire, at the copies' inputs. The bus
plan gives the causes.

Maintenance valid
^^^^^^^^^^^^^^^^^

`maint_valid` is the one partition input that is not captured by a register
at its pin. It enables the clock gates of the maintenance capture registers,
which the flow clones into leaf gates at the registers, next to the east
pins. A clock gate is clocked ahead of its registers and has its own setup,
so this pin's share of the 350 ps inside is less than a register's. The
sign-off command times it as a clock-gating check, which the routed partition
meets (run bank-19); its worst setup is elsewhere.

Resets and crossings
--------------------

`rst_n` and `hresetn` are asynchronous, so their paths are bounded by
set_max_delay with no hold check. In functional mode a reset pin reaches the
timer only at the clear pins of the reset synchronizers, because the timer
does not trace through a clear. Each pin must reach the top's synchronizers
and every partition pin within 400 ps, and a partition has 600 ps from its
pin to its own synchronizer, so the assertion arrives within one `clk` cycle
everywhere. `lane_ready`, `fill_ready` and `ahb_hreadyout` then follow
through the synchronizer's clear. The rest of that path is the registered
path from the synchronizer to the pin, which meets the port budget.

In shift, `scan_mode` passes each reset pin straight to every register and
root clock gate enable of its domain. The tester changes the resets only
between shift sequences, so the bound is 4,000 ps at the top and inside a
partition, the scan pins' share of the 10 ns shift cycle, still with 400 ps
from `rst_n` to the partition pins. The top first had 1,000 ps, one core
cycle, which the strips' reset copies cannot meet: their bypass carries
`rst_n` round the die to the root gates (run top-35: 1,428 ps to
`u_station_gate`). Through the bypass, `lane_ready` and `fill_ready` follow
`rst_n` and `ahb_hreadyout` follows `hresetn` within one gate path, and
those ports keep 3,500 ps, the tester's 2,500 ps strobe plus 1,000 ps (run
top-21 missed a plain 1,000 ps by 2,164.5 ps at `lane_ready[5]`). The
functional 600 ps inside a partition was missed by 168 ps in shift on the
first routed partition (run bank-14), where the reset fans out to all 3,854
registers.

Every path between `clk` and `hclk` is bounded to 1,000 ps, the shorter
period, with clock latency ignored and no hold check, except the handshake
payload below. The request, the acknowledge and each domain's reset status
cross through `hrb_sync`, and the register handshake holds its address,
write data and read data while the synchronized request or acknowledge is
up.

The handshake payload (`xfer_addr`, `xfer_write` and `xfer_wdata` of
`u_ahb_slave`) is bounded to 1,700 ps instead. Every path from `hclk` into
`clk` other than the two synchronizers' inputs (`u_req_sync` and
`u_fabric_up_sync`) starts at the payload, so the constraint gives `hclk` to
`clk` 1,700 ps and those inputs 1,000 ps. It names the synchronizers rather
than the payload flops, because the flow's scan swap replaces every payload
flop, and an exception on their pins was lost at the floorplan stage (run
top-30). The slave loads it on the
`hclk` edge that raises the request. Every `clk` register that it reaches
(395 endpoints in run 28's synthesized top, clock gate enables included)
sees it only through the register block's `access` term
(`req_seen & ~ack & ~list_read & ~list_read_done & fabric_up`). Run 28's
top still drove the swap list's read port from that term. The port's index
is now a register of the swap engine (`read_index`), loaded from the payload
at the edge of `access`, and a list read is acknowledged two edges later.
At every other edge `req_seen` is low, or `ack`, `list_read` or
`list_read_done` is high, and all four are `clk` registers, so the payload
cannot reach a register there. `access` is high at
exactly one edge per transfer, the second edge after the first one at which
`u_req_sync`'s first flop can take the request. That flop takes the request
no sooner than its hold time before the request arrives, and the request
flop's clock-to-output is longer than that hold time, so this first edge
never comes before the payload leaves. The payload then holds until the
slave has seen the acknowledge. It therefore has two core cycles, 2,000 ps,
less what a bound without clock latency does not see:

.. list-table::
   :header-rows: 1

   * - Term
     - Margin
   * - `clk` setup uncertainty
     - 30 ps
   * - `u_req_sync`'s first flop clocked late against the earliest capturing
       clock pin (a leaf gate of `u_csr`), 5% derates each way
     - 178 ps
   * - the payload flops clocked late against the request flop on `hclk`,
       5% derates each way
     - 52 ps
   * - total, rounded up to 300 ps
     - 260 ps

The two skews were measured on the top of run 28 after global routing, and
no check times them, so you must measure them again whenever the top's
clock tree changes and lower the bound if the total passes 300 ps. On that
top the worst payload path runs from `xfer_addr[2]` through the miss
sampler's read select in the east strip into `u_csr/rdata[2]` and arrives at
1,242 ps, 257 ps over the old 1,000 ps and 443 ps inside the new bound.
`make top-test` checks the rule in simulation (see Verification, Unit
benches).

The read data follows the same rule in the other direction. `u_csr/rdata` is
loaded on the `clk` edge that raises the acknowledge, and the slave takes it
into `hrdata` at the second `hclk` edge after the first one at which
`u_ack_sync` can see the acknowledge, so a bound of two `hclk` cycles less a
margin would hold. It keeps 1,000 ps, since its worst path meets that with
583 ps to spare on the same top.

Scan shift
----------

In shift every clock runs at 10,000 ps with `scan_en` and `scan_mode` high.
The tester budget of 2,500 ps applies to every top pin. The top's last chain
(`scan_in[55]` and `scan_out[55]`) holds the `hclk` flops and is timed on
`hclk`, because the chain stitcher hands the larger domain the lower chain
numbers. The partition scan pins get 4,000 ps each way, which leaves the top
1,500 ps to route between its own scan pins and the partition. Functional
partition pins keep their 650 ps, since their wires and top registers are the
same in shift. Paths between `clk` and `hclk` keep their functional bounds,
because the two tester clocks have no fixed phase. Every register that takes
the handshake payload or the read data is a scan flop held on its scan input
in shift, so only the synchronizers' first flops have timed paths between
the clocks there.

In functional mode the scan pins carry nothing. Every chain that is
connected, to a partition or by the flow's stitching, is bounded to
1,000 ps there so that its ends stay timed.

Flow use
--------

The flow sources the same files. Set the global Tcl variable
`hrb_port_drivers` to 0 before you source a file to leave out the input
drivers, for example when you write the partition's timing views.

Top runs 32 to 35: GDS and sign-off on the current RTL, and the routed paths
============================================================================

Run 32 took the top of commit d3bbca4 (design review R19's root gates)
from synthesis to its GDS, on partition views written again from run
bank-28's finished database with the supply pin pieces of 4.4 um every
5 um (`make -o finish-bank abstract-bank FLOW_BANK_ABSTRACT=final`), in a
worktree of its own with eight threads (`make -o abstract-bank finish-top
FLOW_BANK_ABSTRACT=final NUM_CORES=8`, 124 minutes). Runs 33 to 35 rebuilt
the top on the RTL and flow changes that the routed paths of run 30 called
for (below). Slack is at SS: with ideal clocks after placement, with
propagated clocks after the tree, and on the global routes' parasitics
before the route stage sizes the long nets' drivers.

Run 32
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement, worst setup (ideal clocks)
     - -2.0 ps, -2.1 ps in all
   * - after the tree, worst setup and hold
     - -107.5 ps, +0.9 ps
   * - after the tree, idle clock power estimate
     - 3.52 mW (run 31: 3.51 mW)
   * - global route, overflow
     - 0
   * - global route, worst setup and hold
     - -293.0 ps, -31.4 ps
   * - detailed route
     - 0 violations after 13 iterations, 93 minutes
   * - finishing report
     - `All shapes on net VDD are connected`, and VSS

The detailed route's violations went 37,756, 7,264, 5,703, 597, 259, 212,
125, 97, 37, 23, 7, 7 and 0. The route stage first sized 3,915 drivers of
nets over 100 um. With the partition views' new supply pieces every
partition has its via stacks, and the finishing stage wrote the GDS.

`make bus-report-top` on the routed database:

.. code-block:: text

   bus: request nets 992 mean_um 301.1 longest_um 441.8 layers M2 2%, M3 1%, M4 3%, M5 2%, M6 90%, M7 2%
   bus: credits nets 64 mean_um 216.8 longest_um 424.0 layers M2 16%, M3 12%, M4 6%, M5 11%, M6 49%, M7 7%
   bus: responses nets 2176 mean_um 114.9 longest_um 567.0 layers M2 1%, M3 6%, M4 6%, M5 8%, M6 9%, M7 71%
   bus: maintenance nets 638 mean_um 294.8 longest_um 442.4 layers M2 1%, M3 1%, M4 3%, M5 1%, M6 92%, M7 2%
   bus: return nets 544 mean_um 174.1 longest_um 489.5 layers M2 4%, M3 6%, M4 13%, M5 7%, M6 67%, M7 3%

The row buses now run 92 to 94% of their length on M6 and M7 (run 21: 39
and 40%), and their longest net is 442 um (run 21: 1,294 um).

Sign-off of run 32
------------------

`make signoff-top SIGNOFF_THREADS=7` in the same worktree, on the
partition's run of bank-28, took 45 minutes:

.. code-block:: text

   SIGNOFF FAIL hrb_top (not signed off): 19 passed; failed: rtl, routing, drc, lvs;
   open: ir, slack, clocks, electrical, levels

Routing, DRC and LVS failed only on their pending rows from run 21
("nothing fails under the pending row"): the route is clean, the deck
found no marker in its judged rules on the 328 of the die's 1,638 windows
that it ran (186,552 markers lie in 17 rules that stock blocks break too,
which the check does not judge), and the GDS's metal traces to the
netlist's pins (the kit has no LVS deck).
Those rows are gone. The bench on the final netlist, equivalence, the
crossings and the power grid pass. What is open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - func at SS: setup -227.7 ps on 1,140 endpoints, 86.4 ns in all;
       output setup -309.0 ps at `lane_ready[5]` from `banks_ready_q`;
       hold -103.5 ps at FF on 995 endpoints of the request row bus
       (`u_lane_ingress/req_tag[24]` to `u_bank2`); shift: hold -119.3 ps
       at FF from `scan_in` to the partitions' scan inputs
   * - IR drop
     - VSS 1.74% against 1.7% (12.2 mV in the west strip); VDD passes
   * - clocks
     - port skew 130.3 ps against 50 ps at SS, 273 of 4,353 port
       registers, worst `u_miss_sampler/busy`, 130 ps early
   * - electrical
     - 4,373 pins over 320 ps of slew at SS, 1,801 of them `scan_en`
       pins, worst 1.45 ns at the return stage from `u_bank0/ret_data[59]`;
       8 pins over capacitance (56.0 fF against 46.1 fF)
   * - rtl
     - 65 registers' next states reported different from the RTL,
       `u_lane_ingress.credit_q[0]` to `[63]` and `west_hold`
   * - levels
     - the partition's report predates the top's RTL changes since run
       bank-28

Grouped by unit, the setup misses at SS in func are those of run 30 less
the core reset's: `miss_ready` into the miss merge's leaf gates (249
endpoints, 24.0 ns) and into its read pointers and entries (188, 12.6 ns),
the register handshake into the swap engine (215, 18.4 ns) and the register
block (32, 5.3 ns), `banks_ready_q` into the lane ingress's leaf gates
(106, 10.1 ns) and `fill_id` into the fill buffers' leaf gates (81,
7.2 ns). The wake pins missed by 11.3 ps at most. Only six of the misses
end on a scan input. The hold misses at FF lie on the request row bus
and the maintenance bus. The worst (`u_lane_ingress/req_tag[24]` into
`u_bank2`) arrives at 444.6 ps against 548.0 ps: the partition's clock
pin, on its north edge in the channel between the rows, hangs on one
51 fF branch wire from the trunk (`clk_bank_u_bank2`), which adds 203 ps
of wire delay and arrives with 614 ps of slew, and at that slew the
partition's fast view asks 150.5 ps of hold. The repair after the tree had
timed that wire on placement estimates. `west_hold[0]` loads `lane_rst` exactly as the registered
south copy `south_rst` does, and synthesis merges equal registers; the
credit registers' report is not explained yet. The run's RTL has since
changed in all of these places except the fill buffers.

The project's checks on the final netlists of run 32 and partition run
bank-28:

.. code-block:: text

   check-slvt: PASS, slvt_share_pct 11.54 (at most 28)
   check-scan hrb_top: PASS, 56 chains flush, longest 939 flops (scan_chain_max_flops)
   check-xreset: PASS, xreset_unknown_samples 0 in 512 clk and 306 hclk cycles
   check-skew hrb_top: FAIL, port_skew_spread_ps 141.6 (at most 50), 4 failures
   check-flat: FAIL, flat_setup_wns_ps -338.2, flat_hold_wns_ps -113.6
   power: workload standard cells 33.500 mW (total 68.800 mW, macros 35.300 mW)
   power: idle standard cells 6.480 mW (total 10.600 mW, macros 4.120 mW)
   check-idle-power: FAIL, idle_power_pct 19.34 (at most 15)

Idle standard-cell power went from 37.3% of the workload's (run 21,
before the root gates) to 19.3%, the first figure on a routed top with the
root gates of design reviews R15 to R19; 5.89 mW of the 6.48 mW idle is
clock network. Read by cell from the same idle window (`report_power
-instances` on the check's netlists and activity), the partitions draw
2.07 mW of standard-cell power and the top 4.39 mW, of which 1.71 mW are
the tree builder's buffers that still toggle (561 cells), 1.55 mW the
590 BUFx4f pad buffers that balance the trunk's branches, 0.33 mW the
trunk, 0.23 mW the partitions' branch drivers and 0.19 mW the region
drivers; the top's logic and registers draw 0.30 mW. The limit leaves the
top about 2.96 mW beside the partitions, so the padding is the first
place to look. Flat timing in func reads -259.5 ps of setup at SS and -113.6 ps of hold
at FF, and by bus at SS: request +112.9 ps, credits -99.0 ps, maintenance
-129.7 ps, return -34.6 ps, responses +99.5 ps. In shift it reads
-338.2 ps at SS from `rst_n` through each partition's scan-mode reset
bypass into the remap SRAM's address: the shift constraints bound `rst_n`
by 1,000 ps to every endpoint, which at the top ends at the partition pin
(400 ps there), while flat timing carries it into the partition.

The routed paths of run 30
--------------------------

Run 30's routed database (commit b7440ca, the RTL before R19) was timed at
SS in OpenSTA with the parasitics that its finishing report had extracted:
-440.7 ps and 113.8 ns of negative slack. The failing endpoints, grouped
by the units of their start and end points:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - In all
     - Worst
   * - `u_core_reset`
     - lane ingress, top registers, response stations
     - 265
     - -36.2 ns
     - -333.1 ps
   * - `miss_ready`
     - miss merge (leaf gate enables of the miss FIFO)
     - 395
     - -29.1 ns
     - -135.4 ps
   * - `u_req_sync`
     - swap engine, register block
     - 272
     - -22.8 ns
     - -242.4 ps
   * - lane ingress
     - lane ingress (leaf gate enables of the launch payload)
     - 148
     - -7.5 ns
     - -217.0 ps
   * - `fill_id`
     - swap engine (leaf gate enables of the fill buffers)
     - 81
     - -7.4 ns
     - -169.2 ps
   * - miss merge return stage
     - miss merge, register block
     - 25
     - -4.8 ns
     - -440.7 ps
   * - top registers (worst `banks_ready_q`)
     - `lane_ready`, lane ingress
     - 48
     - -3.0 ns
     - -260.8 ps
   * - `lane_wake`
     - partitions' `wake` pins
     - 2
     - -0.3 ns
     - -239.7 ps
   * - others (the lane skid's gates, scan inputs)
     -
     - 53
     - -2.7 ns
     - -178.5 ps

Most of them cross the die. The core reset's synchronizer stood in the east
strip, and its net ran to the west strip through the north strip and back
to the east strip's `east_wake`:

.. code-block:: text

   u_core_reset/stage2_n   (392.1 289.2)    628.4
   wire12417              (250.7 358.6)   1012.5
   place10833             ( 12.5 235.2)   1247.4
   wire12401              (193.8 358.6)   1460.2
   place9960              (402.2 241.7)   1725.5
   east_wake[2]/D                         1847.5   required 1514.4

The register block's synchronized request selected the swap list's one
read port (`list_read ? list_read_index : walk`), a 32-to-1 mux over 59
bits whose output also loads the swap engine's own slots and fill request,
in the cycle after the crossing. Leaf gates whose enables come from a port
with 550 ps of input delay, or through the lane hash and credit check, see
the clock about 100 ps before their registers and need about 60 ps of
setup. And the wake pins' OR gate, a NAND2x1 on a held net, drove 86 fF
with 1.1 ns of slew.

These RTL changes followed, each checked by the unit bench, the top-level
bench through `signoff` (design, bench, coverage, mutants), the lock-step
check of the root gates, the enable trace and the four-state reset check:

- The register block registers a list read and acknowledges it one edge
  later with its data (commit a114b2f).
- Every unit and top register takes the reset copy of its own strip, and
  the south strip gets a synchronizer of its own (design review R20,
  commit 7932f04).
- The miss FIFO's entries are written for every miss in the return stage,
  and only the write pointer waits for the grant, so `miss_ready` leaves
  their gate enables (commit 8a94d35).
- The launch payload and the held misses carry `no_clock_gate` and keep
  their enable muxes (commit fe48bed).

Runs 33 to 35
-------------

Run 33 (commit 0b2227a) took those changes to its global route, with one
flow change beside them: a BUFx16f behind each logic gate that drives a
partition input, which put a strong driver on each `wake` pin's held wire.
The placer put those drivers in the strips nearest the pins, across the
die from their OR gates, and the net between them ran 370 um below M6:
`u_bank1/wake` missed by 333 ps. With placement parasitics on its global
route the fill buffers' enable muxes, which `no_clock_gate` had put on
`fill_valid` and `fill_id`, missed on 976 endpoints, 38.9 ns in all, so
the fill buffers got their leaf gates back. Its detailed route was stopped.

Run 34 (commit 70716b0) moved each driver beside its gate after global
placement, but the placement's own repair had already strung buffers
along the gate's net toward the pin, so the driver was moved beside the
last of them, and `u_bank4/wake` missed by 445 ps. Its detailed route was
stopped in its first iteration. Run 35 (commit 1b24efe) holds that net as
well, so the driver stands beside its gate.

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 32
     - Run 33
     - Run 34
     - Run 35
   * - overflow
     - 0
     - 0
     - 0
     - 0
   * - worst setup at SS
     - -293.0 ps
     - -333.1 ps
     - -445.5 ps
     - -198.2 ps
   * - worst hold at SS
     - -31.4 ps
     - -22.7 ps
     - -35.2 ps
     - -25.6 ps
   * - worst setup after the tree
     - -107.5 ps
     - -63.0 ps
     - -71.4 ps
     - -69.3 ps

On run 35's global route, timed again with its parasitics, the top misses
by 206.7 ps and 26.2 ns in all. What is left: `miss_ready` into the miss
merge's held misses and read pointers (171 endpoints, 12.7 ns), `fill_id`
into the fill buffers' leaf gates (99, 5.9 ns), `banks_ready_q` into
`lane_ready` and the lane ingress's gates (32, 2.2 ns, -206.7 ps), the
south reset copy into the station and response gates (15, 1.3 ns,
-148.2 ps), the swap list's walk into the register block's read data (21,
1.2 ns), the request row bus into the partitions of column 3 (32, 1.4 ns,
-122.9 ps) and the `wake` pins of banks 0 and 6 (-121.3 and -75.0 ps).

Run 35's detailed route and sign-off
------------------------------------

Run 35's detailed route ended with no violation after eight iterations
(34,615, 5,738, 4,245, 226, 21, 7, 7 and 0; 82 minutes at eight threads),
after the route stage had sized 3,582 drivers of nets over 100 um. Every
supply shape is connected, and the row buses run 90 to 94% of their length
on M6 and M7 (`make bus-report-top`). `make signoff-top
SIGNOFF_THREADS=10` in its worktree (commit 1b24efe, whose pending rows
still held run 21's routing, DRC and LVS entries), on the partition's
sign-off run again on commit 316e511:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 32
     - Run 35
   * - setup, func SS (inside)
     - -227.7 ps, 1,140 endpoints, 86.4 ns
     - -282.8 ps, 535 endpoints, 37.7 ns
   * - output setup, func SS
     - -309.0 ps (`lane_ready`)
     - -246.4 ps (`lane_ready`)
   * - hold, func FF
     - -103.5 ps, 995 endpoints
     - -49.0 ps, 373 endpoints
   * - setup, shift SS
     - met
     - -427.7 ps, 37 endpoints (`rst_n` to the station gate's enable)
   * - IR drop, VSS
     - 1.74%
     - 1.72%
   * - port skew at SS
     - 130.3 ps, 273 registers
     - 110.5 ps, 49 registers
   * - register check
     - 65 registers reported
     - passes

.. code-block:: text

   SIGNOFF FAIL hrb_top (not signed off): 20 passed; failed: routing, drc, lvs, levels;
   open: ir, slack, clocks, electrical

Routing, DRC, LVS and levels failed only on the worktree's stale pending
rows, so the register check and the levels check now pass as well. The
run took 29 minutes at ten threads. Its setup misses in func at SS, by
unit: `miss_ready` into the miss merge's held misses, which now load
through their enable muxes (174 endpoints, 16.9 ns), `fill_id` into the
fill buffers' leaf gates (104, 10.2 ns), the lane hash into the launch
payload's muxes (131, 3.4 ns), `banks_ready_q` into the lane ingress's
leaf gates (46, 2.3 ns) and `lane_ready` (-246.4 ps), the swap list's walk
into the register block's read data (23, 1.5 ns), the south reset copy
into the station and response gates (15, 1.3 ns), three scan inputs
(-282.8 ps, a chain link from the south strip to the west strip) and the
`wake` pins of banks 0 and 6 (-260.1 and -138.4 ps). Bank 0's wake OR gate
stood in the east strip with its driver, so lane_wake crossed the die into
it and the driver's held wire crossed back, 80 fF with 832 ps of slew at
the pin; in run 32, without the driver, the worst wake pin missed by
11.3 ps. In shift mode `rst_n` now reaches the station gate's enable
through the scan-mode bypass of both the west and the south reset copies,
against the shift constraints' 1,000 ps bound (-427.7 ps).

The project's checks on run 35's final netlists:

.. code-block:: text

   check-slvt: PASS, slvt_share_pct 11.89 (at most 28)
   check-scan hrb_top: PASS, 56 chains flush, longest 939 flops (scan_chain_max_flops)
   check-xreset: PASS, xreset_unknown_samples 0 in 512 clk and 306 hclk cycles
   check-skew hrb_top: FAIL, port_skew_spread_ps 119.7 (at most 50), 4 failures
   check-flat: FAIL, flat_setup_wns_ps -427.7, flat_hold_wns_ps -54.2
   power: workload standard cells 33.600 mW (total 68.900 mW, macros 35.300 mW)
   power: idle standard cells 6.680 mW (total 10.800 mW, macros 4.120 mW)
   check-idle-power: FAIL, idle_power_pct 19.88 (at most 15)

Flat timing in func reads -392.5 ps of setup at SS (67.1 ns in all) and
-54.2 ps of hold at FF, and by bus at SS: request -103.9 ps (into bank 3),
credits -77.3 ps, maintenance +122.6 ps, return +26.8 ps, responses
+326.0 ps. Hold at FF is -52.2 ps on the request bus and -54.2 ps on the
maintenance bus.

Not checked
-----------

No top has passed sign-off, and no run here was built by `make signoff`
from a clean checkout: each top was built in a worktree of its own on the
partition's finished database of run bank-28, copied in, with
`make -o abstract-bank`. The partition's views were written from that
database in this session. The unit totals of runs 32 and 35 come from the
sign-off's own path tables. Those of runs 30 and 33 to 35 before sign-off
come from STA sessions of the project's own on the flow's parasitics: run
30's finishing extraction, placement estimates on runs 33 and 34's global
routes, and a fresh global route of run 35's database. Runs 33 and 34 were
not routed. The shift-mode bound from `rst_n` and the wake pins' structure
still need a decision, and the top's hold at FF needs the ECO stage that
the partition already has.

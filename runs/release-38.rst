Release runs bank-29 and top-38: make signoff from a clean checkout
===================================================================

Both levels were built from a fresh clone of the repository, with an empty
`build/`, by the targets that `make signoff` runs: `signoff-layouts` (the
partition to its GDS, the partition's placed database, the top to its GDS on
the partition's final views), `signoff-bank`, `signoff-top` and
`signoff-checks`, each at a fixed thread count. The targets were run one at
a time so that the partition's sign-off could run beside the top's flow.

The partition's stages ran on commit 39ca95b, whose partition inputs (RTL,
constraints, flow scripts and settings) are the same as the frozen commit's,
so make's content stamps reused them on every later commit. The top was
built from synthesis on commit 3f73ae2, the RTL freeze, on which the
partition's sign-off also ran. The top's finishing stage, its sign-off and
the checks ran on commit a85797f, which changes only documents, tests, CI,
the top's sign-off configuration (the root gate bench wrapper), the by-hand
ECO target and make's copy of the placed partition for the utilization
check. A first top run on commit 22812cc (run top-37) was stopped in its
detailed route, after its global route had shown the lane ingress's new
ready register missing setup by 267 ps (see below).

The clone stands outside the folder that holds the locked limits, so its
runs report the lock item as not applicable. `signoff run --only lock` in
the working checkout passes for both levels on the same files.

What changed since run 35
-------------------------

The RTL changes that run 35's routed paths called for went in before the
freeze, each checked by the bench, the lock-step check of the root gates
and the four-state check, and the last two also by a bad input of their own
(`make fill-stray-bad`, `make banks-ready-bad`):

- The miss ports got a two-entry buffer each, so that `miss_ready` moves
  only six flops and the grant, the port mux and the entry enables wait on
  registers alone (run 35: 174 endpoints and 16.9 ns from `miss_ready`).
- The fill port got a register stage on `fill_clk`, and a return is taken
  from the staged copy one edge later (run 35: 104 endpoints and 10.2 ns
  from `fill_id` into the fill buffers' leaf gates).
- `lane_ready` takes the AND of the partitions' ready flags from a register
  inside the lane ingress (run 35: -246.4 ps at `lane_ready[4]` from the
  top's copy in the east strip). Fed straight from the pins, that register
  missed by 267.3 ps at run 37's global route, so at the freeze it was fed
  from the per-bank `bank_ready_q` registers instead.

The flow changed in three places (commits d41af4c and fa16c73):

- The top's cells are sent to their strips before the scan chains are
  ordered. Run 35 had 197 chain links over 200 um, the worst up the middle
  channel to a launch register's scan input (-282.8 ps); the trial
  placement of run 36 had one.
- Each partition pin's driver and the gate behind it stand at the strip
  point nearest the pin, so the held wire stays short (run 35: the wake
  driver of `u_bank0` stood 380 um from its pin, -260 ps).
- In shift, the resets are bounded by 4,000 ps of the 10 ns cycle, as in the
  partition, instead of one core cycle (run 35: -427.7 ps through the reset
  copies' test bypass to the root gates).

Partition, run bank-29
----------------------

`make finish-bank NUM_CORES=8` took the partition from synthesis through
its ECO stage to the GDS in 43 minutes. It came out as run bank-28 had: the
sign-off figures below differ from bank-28's only in the wire length
(194,631 um against 194,615 um) and in the sixth digit of the setup slack.
`make signoff-bank SIGNOFF_THREADS=4` on the frozen RTL took 12 minutes:

.. code-block:: text

   SIGNOFF PASS hrb_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run bank-29
   * - setup at SS, hold at FF
     - +6.2 ps, +5.1 ps
   * - clock pin slew at TT, port skew
     - 39.1 ps, 43.5 ps
   * - IR drop
     - 0.48%
   * - cell area, power in the workload window
     - 2,523.4 um2, 37.3 mW
   * - coverage, mutants (all and control)
     - 100% of lines and branches, 27 of 30 and 16 of 20

Top, run top-38
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 44,351 cells, 14,584 flops, 8,953 SLVT (20.2%)
   * - placement, worst setup (ideal clocks)
     - -1.9 ps, -2.5 ps in all
   * - after the tree, worst setup and hold
     - +0.1 ps, +6.0 ps
   * - global route, overflow
     - 0
   * - global route, worst setup and hold
     - -248.8 ps, -30.9 ps
   * - detailed route
     - 0 violations after 9 iterations, 81 minutes at eight threads
   * - finishing
     - `All shapes on net VDD are connected`, and VSS; GDS in 7 minutes

The detailed route's violations went 25,284, 5,083, 3,864, 260, 13, 8, 6, 6
and 0. `make bus-report-top` on the routed database:

.. code-block:: text

   bus: request nets 992 mean_um 306.5 longest_um 455.6 layers M2 2%, M3 2%, M4 3%, M5 2%, M6 89%, M7 2% drivers 992 INVx13
   bus: credits nets 64 mean_um 204.1 longest_um 416.1 layers M2 26%, M3 13%, M4 12%, M5 11%, M6 36%, M7 2% drivers 64 hrb_bank
   bus: responses nets 2176 mean_um 112.8 longest_um 499.6 layers M2 1%, M3 7%, M4 6%, M5 8%, M6 7%, M7 71% drivers 2176 hrb_bank
   bus: maintenance nets 638 mean_um 294.5 longest_um 495.9 layers M2 1%, M3 1%, M4 3%, M5 1%, M6 91%, M7 2% drivers 2 INVx1, 636 INVx13
   bus: return nets 544 mean_um 174.4 longest_um 480.4 layers M2 7%, M3 5%, M4 12%, M5 9%, M6 64%, M7 2% drivers 3 INVx1, 5 INVx13, 536 hrb_bank
   bus: tracks M6 bus_um 525698 over_partitions_um 1638558 share_at_most 32.1%
   bus: tracks M7 bus_um 187728 over_partitions_um 1638558 share_at_most 11.5%

`make signoff-top SIGNOFF_THREADS=14` took 23 minutes, its DRC most of it:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 665 s
           fail pending/*: nothing fails under the pending row hrb_top:ir: remove the row
   OPEN  clocks       11 of 16 items passed, 892 s
   OPEN  electrical   0 of 13 items passed, 165 s
   OPEN  slack        30 of 39 items passed, 167 s
   PASS  drc          3 of 3 items passed, 1385 s
   SIGNOFF FAIL hrb_top (not signed off): 24 passed; failed: ir; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The drop now passes (VDD 1.16%, VSS 1.56% against 1.7%), and the IR item
failed only on the pending row that run 35's 1.72% had called for. That row
is removed. Routing, DRC, LVS, the bench on the final netlist, equivalence,
crossings, power, the register check and the levels check pass.

.. list-table::
   :header-rows: 1

   * - Figure at sign-off
     - Run 35
     - Run 38
   * - func setup at SS: worst, endpoints, total
     - -282.8 ps, 535, 37.7 ns
     - -553.1 ps, 468, 25.2 ns
   * - func hold at FF: worst, endpoints
     - -49.0 ps, 373
     - -109.6 ps, 1,449
   * - shift setup at SS
     - -427.7 ps
     - met
   * - shift hold, worst
     - -81.1 ps
     - -136.3 ps at FF, 1,470 endpoints
   * - IR drop VDD, VSS
     - within, 1.72%
     - 1.16%, 1.56%
   * - port skew at SS
     - 110.5 ps
     - 105.9 ps
   * - pins over 320 ps of slew at SS (scan_en)
     - 3,322 (1,089)
     - 3,342 (940)
   * - cell area, cells
     - 10,295.4 um2, 56,981
     - 10,248.6 um2, 56,346

The setup misses by unit (endpoint's unit, endpoints, total, worst):

.. code-block:: text

     223   -14.85 ns   -196 ps  u_lane_ingress/req_key
      32    -3.12 ns   -184 ps  u_csr/rdata
      69    -2.80 ns    -93 ps  u_swap_engine/slot_fields
      24    -1.40 ns   -137 ps  u_lane_ingress/req_tag
       1    -0.55 ns   -553 ps  u_lane_ingress/banks_ready_q
      29    -0.52 ns    -34 ps  u_lane_ingress/gen_lane.head_tag
      27    -0.33 ns    -25 ps  u_lane_ingress/gen_lane.head_key
       2    -0.25 ns   -167 ps  east_wake

Nothing from `miss_ready`, `fill_id`, the wake pins or the scan inputs is
left among them. The worst path is the freeze's own change: placement put
`bank_ready_q[1]` in the east strip, near the swap engine that also reads
the flags, and the AND of the flags reaches the west strip over
wires of 82 fF and 70 fF (2,009 ps arrival against 1,456 ps). A register of
the flags at each channel mouth, or a copy for the lane ingress beside the
west strip, is the next fix; it is an RTL change and so waits for an ECO.

Hold at FF grew on the request and maintenance buses into partitions 1, 2
and 3 of row 0. Their clock branches run down the channel between the rows
to pins on the partitions' north edges, and the branch to `u_bank2` now
carries 51 fF (run 35: 42 fF), so its clock arrives at 402 ps with 613 ps of
slew (run 35: 357 ps and 480 ps) and the partition's view asks 147 ps of
hold. In both runs the drivers of these branches stand in the north strip,
185 um above the pins, and the branch crosses a row 1 partition on M6 and
M7, so its load and slew follow the detailed route. In shift the same
branches make the hold misses from `scan_in` into the partitions' scan
inputs. The top's ECO stage (`make eco-top`), which
delays the launch side of these buses, is not yet in the chain, because its
incremental route left 53 violations against held nets on run 35's
database.

Own checks
----------

`make -k signoff-checks CHECK_THREADS=8` on the final views of both runs:

.. code-block:: text

   check-xreset: PASS, xreset_unknown_samples 0 in 512 clk and 306 hclk cycles
   check-slvt: PASS, slvt_share_pct 11.60 (at most 28)
   check-utilization: PASS, utilization_pct 53.08 (standard cells and macros over the core, target 53, held to 52 to 55)
   check-scan hrb_bank: PASS, 5 chains flush, longest 771 flops (scan_chain_max_flops)
   check-scan hrb_top: PASS, 56 chains flush, longest 965 flops (scan_chain_max_flops)
   check-skew hrb_bank: PASS, port_skew_spread_ps 21.6 (at most 50)
   check-skew hrb_top: FAIL, port_skew_spread_ps 108.1 (at most 50), 4 failures
   check-flat: FAIL, flat_setup_wns_ps -553.1, flat_hold_wns_ps -132.3, report in build/checks/flat/report.txt
   check-idle-power: FAIL, idle_power_pct 20.91 (at most 15)
   checks-bad: PASS, every bad input was rejected

The four-state check passed on the RTL and on the final netlists, and the
SLVT share is 11.6% of 170,626 cells (14,285 a partition, 56,346 at the
top). Flat timing, by mode and corner:

.. code-block:: text

   mode   corner check     WNS ps      TNS ps
   func   SS     setup     -553.1    -34809.4
   func   SS     hold      -127.7    -10922.8
   func   FF     setup     -300.0      -300.0
   func   FF     hold      -132.3    -76067.5
   shift  SS     setup      331.7         0.0
   shift  SS     hold         6.5         0.0
   shift  FF     setup      502.3         0.0
   shift  FF     hold       -53.7       -90.4

Flat timing misses hold at SS as well as at FF on the maintenance and
request buses, which the top's sign-off, timing the partitions by their
views, reads as -70.4 ps at SS. The slack by bus segment is in the bus plan.

Idle power is 20.9% of the workload's: 6.88 mW of standard-cell power idle
against 32.90 mW (run 35: 19.9%). The two-entry miss ports and the fill
port's stage add about 400 flops, but the figure has not been broken down by
unit on this run.

Not done
--------

- `make signoff` itself was not called as one command; its four targets
  were run one after another, as it runs them, with the partition's sign-off
  beside the top's flow. The top's stages ran on the frozen commit and their
  stamps were kept on the later commit, whose inputs to them are the same.
- The top's ECO stage is not in the chain, so the hold misses above have no
  repair yet.
- The idle figure, the slew misses and the port skew were not diagnosed
  further on this run.

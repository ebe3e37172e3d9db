Run top-47: the AHB-Lite slave's repair laid out, with four flow fixes
=====================================================================

Run top-47 builds both levels from an empty build folder on commit 7773ff9,
at eight threads: the partition (`make finish-bank`, identical inputs to
release 1.0's partition), then the top through global route, detailed route,
the new trim stage and the GDS, then `signoff run` on each level, the views
and the project's own checks. It carries one RTL change, commit 8ed9366: the
AHB-Lite slave keeps an address phase sampled while its reset synchronizer
still holds it after `hresetn` rises, and starts it at the first edge out of
reset. Before, such a transfer ended OKAY without being performed. The
bench's `fabric_reset` run now drives a read and a write with the address
phase sampled at the first, second and third `hclk` edge after a release:
on the previous slave it fails with 8 errors, on the repaired one it passes.

Flow changes
------------

Four changes from release 1.0's and trial top-46's reports went into the
same run (commit 7773ff9):

- The timing-driven placer's buffers next to cells that the homing step moves
  to their strip are removed, a chain at a time, since a buffer left where
  the placer put it made `u_lane_ingress/banks_ready_q` drive the north
  strip and back (trial top-46: -173 ps at global route).
- `scan_mode` gets the core reset's chain of buffers along the strips. Its
  repair tree, behind a held port buffer, left pins at up to 1.73 ns of slew
  in release 1.0.
- Hold at FF is repaired on the global routes with both corners loaded
  (`grt_repair.tcl`). Release 1.0 missed hold at FF by 31.1 ps on 115
  endpoints in sign-off, mostly the miss merge's entries behind its return
  stage, and its global routes' estimate of those paths was close (-36.7 ps).
- A trim stage after routing (`trim.tcl`) swaps the latest partition clock
  pin's branch buffers from LVT to SLVT until it is within 6 ps of the
  eight pins' mean at SS (release 1.0: 17.0 ps against 15 ps).

Placement, tree and global route
--------------------------------

.. code-block:: text

   Removed 336 placer buffers next to homed cells          (3_3_place_gp.log)
   rst_n tree: 7 repair buffers replaced by 9 chain buffers every 100 um for 20 sinks
   scan_mode tree: 0 repair buffers replaced by 11 chain buffers every 100 um for 14 sinks
   worst slack max -0.86                                    (3_5_place_dp.log)
   worst slack max 0.85 / worst slack min -91.52            (4_1_cts.log)
   Launch-side hold: 119 pins under the margin at FF, ... 28 without a free net
   Total overflow 0                                          (grt.log)
   grt-repair: 3068 pins over slew and 1628 over capacitance before
   [INFO RSZ-0038] Inserted 1339 buffers in 747 nets.
   grt-repair: hold before: worst slack min -84.2, tns min -1832.4
   [INFO RSZ-0032] Inserted 651 hold buffers.
   grt-repair: hold after: worst slack min -84.2, tns min -849.4

An OpenROAD session on `5_1_grt.odb` with both corners and parasitics from
the global routes, before the route stage sizes the held buses' drivers,
gives the figures below. Trial top-46's are from its record
(runs/top-43-trial.rst), whose total was taken after driver sizing, so the
totals do not compare.

.. list-table::
   :header-rows: 1

   * - At global route
     - Trial top-46
     - Run top-47
   * - wake pins of banks 0, 1, 3
     - -152.6, -168.8, -174.6 ps
     - -166.5, -188.2, -170.1 ps
   * - `u_lane_ingress/banks_ready_q/D`
     - -173.3 ps
     - not among the violators
   * - `u_lane_ingress/credit_q[24]/D`
     - -95.4 ps
     - -78.9 ps
   * - held row bus pins (`req_key`, `maint_*`), drivers not yet sized
     - not listed
     - -121.0 ps at `u_bank3/req_key[73]`, -2,865.5 ps in all with the above
   * - hold at FF on strip registers
     - not measured
     - none under 5.2 ps
   * - hold, worst
     - not measured
     - -77.9 ps at `gen_upper.u_bank7/scan_in[1]`, 12 partition scan inputs
       on held nets
   * - slew and capacitance pins after the repair
     - 2,460 and 1,628
     - 2,545 and 1,628

The wake pins of banks 0, 1 and 3 are nets that cross the plain middle
channel from the wake gates at the channel mouths. Release 1.0 routed the
same structure at +45 and +57 ps, so the global routes' estimate is
pessimistic there. The `req_key` endpoints are held row bus nets whose
drivers synthesis left at INVx1 (`u_lane_ingress/_08277_` drives
`row_req_key[73]`, 284 um and 141.5 fF). The route stage's driver sizing
(`size_drivers.tcl`) sizes them up, and most of the 2,545 slew pins left at
global route are on these held nets. The run went on to detailed routing.

Detailed route, trim and sign-off
---------------------------------

The detailed route ended with 0 violations after 9 iterations (30,889,
4,521, 3,507, 207, 13, 8, 7, 7, 0) in 87 minutes at eight threads, 21.1 GB
at peak. The trim stage then swapped 40 buffers, its cap, on the branches
of banks 6, 2, 7, 5, 1 and 3:

.. code-block:: text

   trim: mean 335.8 ps, latest gen_upper.u_bank6/clk +36.4 ps      (OpenRCX, SS, before)
   trim: mean 320.4 ps, latest u_bank5/clk +7.5 ps                 (after 40 swaps)
   trim: u_bank0/clk arrival 298.8 ps                              (21.3 ps early)

`signoff run` on the top:

.. code-block:: text

   SIGNOFF OPEN hrb_top (not signed off): 27 passed; open: slack, electrical
   fail setup/func/SS: -0.1024 ns, u_swap_engine/current[1]/QN to u_swap_engine/maint_key[11]/D; 8 of 37725 endpoints miss, by 0.1882 ns in all
   fail output_setup/func/SS: -0.00758 ns, u_bank0/scan_out[0] to scan_out[0]; 2 of 2430 endpoints miss
   fail hold/func/FF: -0.007794 ns, u_swap_engine/list_rdata[41]/QN to u_swap_engine/slot_fields[159]/D; 14 of 37585 endpoints miss, by 0.04522 ns in all
   fail hold/shift/FF: -0.012198 ns, scan_in[35] to gen_upper.u_bank7/scan_in[0]; 17 of 37634 endpoints miss
   fail slew/func/SS: 447 pins over; worst u_miss_merge/stage_data[55]/D 1.225 ns

.. list-table::
   :header-rows: 1

   * - Sign-off of the top
     - Release 1.0
     - Run top-47
   * - verdict
     - FAIL: 26 passed; failed clocks (its stale pending row); open slack, electrical
     - OPEN: 27 passed; open slack, electrical
   * - setup, func SS
     - -307.2 ps, 105 endpoints, 4.55 ns
     - -102.4 ps, 8 endpoints, 188.2 ps; scan_out[0] -7.6 ps
   * - hold, func FF
     - -31.1 ps, 115 endpoints
     - -7.8 ps, 14 endpoints, 45.2 ps
   * - hold, shift
     - -46.1 ps at SS
     - -12.2 ps at SS and FF, partition scan inputs only
   * - slew pins at SS, capacitance pins
     - 496, 1
     - 447, 0
   * - detailed route
     - 0 after 8 iterations, 68 min
     - 0 after 9 iterations, 87 min

The hold repair on the global routes removed the miss merge's misses; the
hold misses left are the swap engine's list read into its slot fields at FF
and the partition scan inputs behind held nets. The wake pins, which the
global routes' estimate read -166 to -188 ps, meet. The worst setup miss
is inside the swap engine (`current` into `maint_key`).

The project's own checks on run top-47 disagree with the trim. With sign-off's
parasitics, `make check-bank-clock` gives:

.. code-block:: text

   SS     gen_upper.u_bank6/clk         342.9     -17.8     12.4
   SS     u_bank2/clk                   343.5     -17.2     80.3
   SS     u_bank4/clk                   369.7      +9.0     12.2
   check-bank-clock: FAIL, slew 88.4 ps (at most 100), arrival within 17.8 ps of the mean (at most 15), 3 failures

The two branches that the trim sped up most, by 14 and 10 swaps, are now
the early ones, although OpenRCX had them the latest. The two extractions
disagree by about 40 ps in the mean and by more than the window between
branches, so the trim must time sign-off's parasitics (a Vt swap leaves
every wire as it is, so they stay valid after it). A version that went on
swapping on OpenRCX, to within 9.6 ps by that measure, was tried on this
run's filled route in a scratch folder and reverted (commits 18c2377 and
6e76bf9).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Run top-47
   * - four-state reset, SLVT, utilization, scan flush, partition skew
     - pass (SLVT 11.12%)
     - pass (SLVT 11.39%, longest chains 982 and 771 flops)
   * - partition clock pins
     - 17.0 ps from the mean (FAIL)
     - 17.8 ps, `gen_upper.u_bank6` and `u_bank2` early (FAIL)
   * - the top's port skew
     - 59.1 ps (FAIL)
     - 60.6 ps (FAIL)
   * - flat timing
     - setup -358.2 ps SS, hold -46.1 ps SS, -31.1 ps FF (FAIL)
     - setup -102.4 ps SS, hold -15.4 ps FF on the request bus into
       `u_bank0`, every bus segment met at SS, shift met (FAIL)
   * - idle power
     - 21.16% (FAIL)
     - 22.33%: 7.48 mW idle against 33.50 mW, the top's clock network
       5.12 mW of it (FAIL)
   * - netlist latency without delays
     - every bank in 7 cycles (PASS)
     - every bank in 7 cycles (PASS)

The views were written and read back, and every broken view was rejected.
Idle power rose by 0.2 mW idle and fell by 0.9 mW in the workload. The
breakdown was not read further in this run.

The hit latency bench on the final netlists with SS delays annotated
(`make check-latency-sdf`) passes on run top-47: every bank answers every
lane in 7 cycles. On release 1.0 banks 6 and 7 gave lane 2 no response,
with the lane wake copies' setup miss (-307.2 ps) standing on that path.

Every bad input of the own checks was rejected (`checks-bad: PASS`), and
the reports that the bus plan and the budgets quote were written
(`make signoff-reports`). The bus plan and the budgets still give release
1.0's figures, and say so.

Run top-42: closure pass 3 (lane wake copies, sampler read, scan input hold, port buffers fixed)
================================================================================================

Run top-42 is the top of the second clean-clone attempt at release 1.0
(commit d099556), taken on from its placement with the port buffer fix of
commit d8c2fba: that attempt was stopped in its detailed route once run
top-41's sign-off had shown the port buffer faults, and its build was moved
to a worktree (branch top42), where make's content stamps kept synthesis,
floorplan and placement and rebuilt the tree stage onward. The partition in
it is that clone's own build of the partition, run bank-32. Both sign-offs
ran in the worktree, outside the folder that holds the locked limits, so
the lock item reads not applicable.

What changed against run top-40
-------------------------------

From run 40's reports (each commit names its report line):

- RTL: one lane wake register for each partition's wake pin (commit
  1291a64), and a sampler entry read loaded one edge later (commit
  5008168), both through the bench, the lock-step check, the four-state
  check, coverage and mutants.
- Flow: the lane wake copies homed to the west strip after global
  placement (commit d099556); the scan chain inputs get shift mode's hold
  launch, 50 ps early, in the flow's SDC (commit d573d14); port buffers as
  in run 41, fixed (commit d8c2fba).

The tool's own lines
--------------------

.. code-block:: text

   SIGNOFF PASS hrb_bank: 27 passed (run bank-32, the clean clone's partition)
   Moved 7 lane wake copies to the west strip
   Port buffers added: 83
   Launch-side hold: 30 pins under the margin at FF, 29 of them strip
     registers at the end of a held net (under 50 ps), 31 without a free net
   size_drivers: 3127 drivers of nets over 100 um sized up
   detailed route: 34186, 5325, 3884, 168, 17, 4, 4, 2, 0 violations
     (9 iterations, 1 h 14 min at eight threads, 22.0 GB)

Run bank-32 came out as run bank-31 had, figure for figure (setup +6.5 ps,
hold +5.1 ps, cell area 2,590.06 um2, 37.57 mW): the partition's flow
repeats exactly at eight threads from a clean clone.

Results against run 40
----------------------

.. list-table::
   :header-rows: 1

   * - Figure (top sign-off)
     - Run 40
     - Run 42
   * - func setup at SS
     - -205.2 ps, 212 endpoints, 11.0 ns
     - -492.7 ps, 237 endpoints, 13.48 ns (`lane_wake_bank[2]/D`)
   * - func hold at FF
     - -49.0 ps, 509 endpoints, 6.7 ns
     - -37.8 ps, 74 endpoints, 0.42 ns
   * - shift hold at SS, FF
     - -95.3 ps, -50.2 ps (from `scan_in[51]`)
     - -33.1 ps (9 endpoints), -37.8 ps (77), on the miss merge's own
       scan links; none from a scan input
   * - recovery at SS
     - met
     - -47.4 ps, `u_lane_reset` into `u_south_reset/stage2_n/RESETN`
   * - port skew
     - 53.6 ps at SS on 5 registers
     - passes at SS and TT; 52.2 ps at FF on 1 register (`lane_wake`)
   * - pins over the slew limit at SS, over capacitance
     - 2,022, 5
     - 2,320, 0
   * - ports without a buffer
     - 82
     - 0
   * - IR drop, VSS
     - 1.69%
     - 1.74% against 1.7% (FAIL, at `wire11327`, 22.2 um from the west edge)
   * - netlist items (structure, equiv, rtl, grid, gatesim, power)
     - pass
     - pass (run 41 failed them)

Diagnosis
---------

The wake pin of `u_bank2` now meets setup with margin (+227.9 ps at global
route after driver sizing, against -205.2 ps signed off on run 40), but the
copies broke the lane side. Global placement saw the copies for `u_bank2`
and `u_bank3` in the east strip, beside their wake gates, and placed the
top's shared inverter of the lane reset (`_151_`) near the north strip's
east end to serve them. The homing step then moved the copies to the west
strip but left that inverter, so the lane reset went from the west strip to
the north-east corner and back (about 600 um, 800 ps of buffers) into the
copies' reset gates and the lane gate's enables: -382 ps at global route at
`lane_wake_bank[4]/D` and -327 ps at `u_lane_gate/u_icg_leaf32/ENA`. Signed
off, the worst path is -492.7 ps from the launch register's valid into
`lane_wake_bank[2]/D`, and the lane reset's recovery into the south strip's
synchronizer misses by 47.4 ps. The slew misses are led by the two reset
synchronizers' own gates (`u_south_reset/_6_/A` 1.83 ns,
`u_lane_reset/_6_/A` 1.73 ns), the resets that still have no planned tree.

The fix for the next run is in the RTL's structure, not in another move:
the copies belong inside the lane ingress, whose cells are all homed to the
west strip together with their reset logic, so that placement never sees
them apart from it. The scan input hold and the port buffer fix did what
they were meant to: no shift hold miss starts at a scan input, and the
netlist items pass.

Run 42 is not better than run 40 on setup, and worse on IR (VSS 1.74%), so
run 40 stays the best signed-off top.

The project's own checks on run 42
----------------------------------

`make -k checks` in the worktree, on run 42's final netlists with partition
run bank-32:

.. code-block:: text

   check-xreset: PASS, xreset_unknown_samples 0 in 512 clk and 306 hclk cycles
   check-slvt: PASS, slvt_share_pct 10.94 (at most 28)
   check-utilization: PASS, utilization_pct 53.08
   check-scan hrb_bank: PASS, 5 chains flush, longest 771 flops
   check-scan hrb_top: PASS, 56 chains flush, longest 982 flops
   check-skew hrb_bank: PASS, port_skew_spread_ps 24.5 (at most 50)
   check-skew hrb_top: FAIL, port_skew_spread_ps 61.5 (at most 50), 3 failures
   check-bank-clock: PASS, slew 89.8 ps (at most 100), arrival within 11.0 ps of the mean (at most 15)
   check-flat: FAIL, flat_setup_wns_ps -492.7, flat_hold_wns_ps -37.8
     (func: setup -492.7 ps at SS and -236.2 ps at FF, hold -33.1 ps at SS
     and -37.8 ps at FF; shift: hold -0.5 ps at FF)
   check-latency-netlist: PASS, every bank answers every lane in 7 cycles
   check-latency-sdf: PASS, every bank answers every lane in 7 cycles (SS delays)
   check-idle-power: FAIL, idle_power_pct 21.10 (at most 15)
     (7.280 mW idle against 34.500 mW; the power tool reports three
     significant figures, which is why run 40 gave the same two figures)

The partition clock pins now meet their window (run 40: 19.4 ps from the
mean): the branch trim that came with run 41 works once the port buffers
no longer disturb the netlist. Flat hold in shift mode misses by 0.5 ps
at FF (run 40: +2.6 ps).

With SS delays annotated, every bank now answers every lane in 7 cycles;
on run 40 bank 2 gave no response, and its wake pin then missed setup by
205.2 ps. The lane wake copies removed that miss.

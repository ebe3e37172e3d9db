Release 1.0
===========

Release 1.0 is commit 1327fa3. It was built as the issue asks: a clean
clone of the working checkout at /work/rel-1.0, next to it, so that the
lock item applies, with `build/` a link to an empty folder, and one
command, `make signoff SIGNOFF_THREADS=8`, from 23:32 UTC on 2026-12-28.
`signoff run --release` then ran on each level from the same clone, on the
databases that `make signoff` built.

**The design is not signed off.** The partition passes; the top fails
(below). The release goes ahead from this run, the newest routed top, as
the issue allows where a listed miss keeps a level from passing.

Commit
------

1327fa3 holds, against run top-42's commits: the lane wake copies as
registers of the lane ingress (1cb14dc, design review R31), the register
block's `banks_ready_q` on the north strip's reset copy (R32), each
partition pin gate's single-load input inverters taken to the pin, and a
slew and capacitance repair on the top's global routes at a 35% margin
(R33). The trials that judged them at global route are in
runs/top-43-trial.rst.

Times
-----

.. list-table::
   :header-rows: 1

   * - Stage (content stamps in the clone's build)
     - Finished (UTC)
   * - partition synthesis to routing, fill and ECO
     - 00:12, with its views 00:13
   * - top synthesis, floorplan, placement, tree
     - 00:15, 00:16, 00:24, 00:30
   * - top global route with the repair (1,325 buffers)
     - 00:46
   * - top detailed route: 32,483, 5,018, 3,550, 132, 5, 2, 2, 0 violations
     - 01:55 (4,084 s at eight threads, 21.2 GB peak)
   * - top fill, GDS, final report
     - 02:00
   * - `signoff run` on the partition, then the top
     - 02:06, 02:42
   * - hand-off views and their read-back checks
     - 02:48
   * - the project's own checks
     - 03:50:40 on 2026-12-29, with their bad inputs (`checks-bad: PASS,
       every bad input was rejected`) and the reports that the documents
       quote (bus slack and lengths, partition pin slack); `make signoff`
       took 4 h 18 min 25 s and ended `signoff: FAIL` (exit status 2)

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hrb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL hrb_top (not signed off): 26 passed; failed: clocks; open: slack, electrical;
     not applicable: frozen, antenna, rebuilt, faults, record
   signoff run --release, hrb_bank: SIGNOFF PASS hrb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run --release, hrb_top: SIGNOFF FAIL hrb_top (not signed off): 27 passed; failed: slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, faults

With `--release` the open items fail, as the release bars ask. The top's
`clocks` group fails only on its pending row: every clock item
passes (port skew, clock pin slew at TT), and the tool's line is
`fail pending/*: nothing fails under the pending row hrb_top:clocks:
remove the row`. The row stood for run 40's port skew miss. It is removed
from signoff/pending after this run; the release run itself carries it.

The tool's lines for the open items
-----------------------------------

.. code-block:: text

   fail output_setup/func/SS: -0.08256 ns, u_lane_reset/stage2_n/QN to lane_ready[7]; 8 of 2430 endpoints miss
   fail setup/func/SS: -0.30718 ns, lane_valid[2] to u_lane_ingress/bank_wake[7]/D; 105 of 37755 endpoints miss, by 4.551 ns in all
   fail hold/func/SS: -0.046111 ns, u_miss_merge/stage_data[215]/QN to u_miss_merge/gen_bank[3].entry[26]/SI; 13 of 37615 miss
   fail hold/func/FF: -0.031117 ns, the same path; 115 of 37615 endpoints miss, by 0.7355 ns in all
   fail hold/shift/FF: -0.031117 ns, the same path; 120 of 37664 endpoints miss
   fail slew/func/SS: 496 pins over; worst u_south_reset/_6_/A 1.732 ns, u_miss_merge/stage_data[307]/D 1.427 ns
   fail capacitance/func/SS: 1 pins over; worst u_miss_merge/_09819_/Y 25.06 fF (at most 23.04)

Figures against run top-40
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 40 (best signed-off top before)
     - Release 1.0
   * - func setup at SS
     - -205.2 ps, 212 endpoints, 11.0 ns
     - -307.2 ps, 105 endpoints, 4.55 ns (`bank_wake[7]/D`)
   * - func hold at FF
     - -49.0 ps, 509 endpoints
     - -31.1 ps, 115 endpoints
   * - shift hold
     - -95.3 ps at SS, -50.2 ps at FF
     - -46.1 ps at SS, -31.1 ps at FF (no scan input)
   * - port skew (sign-off)
     - 53.6 ps on 5 registers
     - passes
   * - pins over the slew limit at SS
     - 2,022
     - 496
   * - pins over capacitance
     - 5
     - 1
   * - ports without a buffer
     - 82
     - 0
   * - static IR drop
     - 1.69%
     - passes (run 42: 1.74%, failed)
   * - detailed route
     - 0 after 8 iterations, 79 min
     - 0 after 8 iterations, 68 min
   * - SLVT share, utilization
     - 10.7%, 53.08%
     - 11.12%, 53.08%

The partition came out as runs bank-31 and bank-32, figure for figure:
setup +6.5 ps at SS, hold +5.1 ps at FF, cell area 2,590.1 um2, 37.57 mW,
die 13,108 um2. The top: 45,707 cells after synthesis, cell area
11,302 um2, die 160,430 um2, hit latency 7 cycles from every bank on the
bench (spread 0).

The project's own checks
------------------------

.. code-block:: text

   check-xreset: PASS, xreset_unknown_samples 0 in 512 clk and 306 hclk cycles (RTL and netlists)
   check-slvt: PASS, slvt_share_pct 11.12 (at most 28)
   check-utilization: PASS, utilization_pct 53.08
   check-scan hrb_bank: PASS, 5 chains flush, longest 771 flops
   check-scan hrb_top: PASS, 56 chains flush, longest 982 flops
   check-skew hrb_bank: PASS, port_skew_spread_ps 24.5 (at most 50)
   check-skew hrb_top: FAIL, port_skew_spread_ps 59.1 (at most 50), 3 failures
     (func FF 52.6, shift SS 59.1, shift FF 52.6 ps; func SS within)
   check-bank-clock: FAIL, slew 85.6 ps (at most 100), arrival within 17.0 ps of the mean (at most 15)
     (SS: u_bank0/clk -17.0 ps, gen_upper.u_bank7/clk +16.0 ps)
   check-flat: FAIL, flat_setup_wns_ps -358.2, flat_hold_wns_ps -46.1
   check-idle-power: FAIL, idle_power_pct 21.16 (at most 15)
     (idle standard cells 7.280 mW against 34.400 mW; idle: top clock 4.985, partition logic 4.328,
      partition clock 1.735, top registers 0.159, partition registers 0.136, top logic 0.102 mW)
   check-latency-netlist: PASS, every bank answers every lane in 7 cycles, as the RTL does
   check-latency-sdf: FAIL, 2 of 64 lookups differ from the RTL's 7 cycles, in banks 6 7
     (no response from bank 6 and from bank 7 to lane 2 within 40 cycles; 62 lookups in 7 cycles)

The lookups that fail with SS delays are lane 2's into the upper row, whose
lane wake copies miss setup from `lane_valid[2]` (-307.2 ps); the waveform
was not read, so the link is likely, not shown.

Flat timing (make check-flat)
-----------------------------

.. code-block:: text

   mode   corner check     WNS ps      TNS ps
   func   SS     setup     -358.2     -8628.2
   func   SS     hold       -46.1      -180.0
   func   FF     setup     -114.0      -709.2
   func   FF     hold       -31.1     -1025.2
   shift  SS     setup      370.5         0.0
   shift  SS     hold        35.9         0.0
   shift  FF     setup      539.3         0.0
   shift  FF     hold         9.0         0.0

   func   SS     setup  credits           -1.5  u_bank3/u_ingress/credit[1] -> u_lane_ingress/credit_q[25]
   func   SS     setup  maintenance       29.8  u_swap_engine/maint_data[230] -> u_bank0/u_maint/row_data[230]
   func   SS     setup  return            38.6  u_bank0/u_maint/maint_done -> u_swap_engine/done_q[0]
   func   FF     hold   request          -17.9  u_lane_ingress/req_key[621] -> u_bank4/u_ingress/key_q[301]

Shift mode now meets in flat timing at both corners, and the return bus
(`maint_done` into `done_q`, -285.9 ps on run 40) meets at SS. The flat
report names the worst path of each bus segment, not the worst endpoint of
the whole: the func setup total of -358.2 ps is not placed on a path in
this record.

Bus lengths (make bus-report-top, in make signoff)
--------------------------------------------------

.. code-block:: text

   bus: request nets 992 mean_um 300.3 longest_um 405.8 layers M6 91%, M7 2% drivers 992 INVx13
   bus: credits nets 64 mean_um 205.1 longest_um 407.3 layers M6 30%, M7 1% drivers 64 hrb_bank
   bus: responses nets 2176 mean_um 114.0 longest_um 588.2 layers M6 7%, M7 71% drivers 2176 hrb_bank
   bus: maintenance nets 638 mean_um 299.3 longest_um 486.9 layers M6 91%, M7 3%
   bus: return nets 544 mean_um 182.5 longest_um 552.6 layers M6 61%, M7 4%
   bus: tracks M6 share_at_most 32.2%, M7 share_at_most 11.7%

What is open, and where it goes next
------------------------------------

- Setup: the lane wake copies' input net (`bank_wake[*]/D`). Trial top-45
  (commit 526f375) holds the copies in the west strip during global
  placement and meets them at global route; trial top-46 (commit f09970d)
  does the same for the east wake registers and ends at -792 ps in all on
  8 endpoints at global route (runs/top-43-trial.rst). Neither is in this
  release.
- Hold: the miss merge's stage into its entries' scan inputs at FF
  (-31.1 ps, 115 endpoints). The global routes' estimate does not see
  these (run 42: +38.4 ps there against -28.4 ps in sign-off on the same
  kind of path); a repair on the extracted, routed top is the next step.
- Electrical: 496 slew pins, most on held partition buses and on
  `scan_mode`, whose port buffer is held; the held buses carry no
  repeaters by plan.
- Port skew by the project's own measure, the partition clock pins'
  arrival window, flat timing and idle power (below).

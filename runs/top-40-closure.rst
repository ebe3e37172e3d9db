Runs bank-30, bank-31 and top-40: first closure pass
=====================================================

Run top-40 took the top from synthesis to sign-off with the fixes that run
top-38's reports called for, class by class. It was built on the working
checkout's commit c11d835 (the RTL changes of the closure merged), on the
partition of run bank-30. Run bank-30 failed its own sign-off on three
slew pins of its ECO's delay cells, and run bank-31 repaired that in the
partition's ECO stage. Bank-31 has the same LEF abstract as bank-30 (the
files compare equal) and differs only in delay cells inside the partition,
so the top's GDS, its sign-off and the checks below read the partition of
run bank-31 under a top placed and routed on bank-30's views.

Partition, runs bank-30 and bank-31
-----------------------------------

The partition changed in two places, both for the top's sake. A BUFx12f
stands at its clock pin (`HRB_CLOCK_PIN_BUFFER`), since the tree's root was
114 um from the pin and the top saw 23.5 fF there. Its output ports are
driven by BUFx16f buffers, BUFx12f on the response pins
(`HRB_OUTPUT_DRIVER`), since the top's wires from them run up to 480 um. The
clock pin's load in the partition's slow view went from 23.49 fF to 2.35 fF.

.. code-block:: text

   bank-30: FAIL  electrical   11 of 13 items passed
            slew/func/SS: 3 pins over; worst u_remap_table/eco_hold_2255388/Y 0.3943 ns (at most 0.32)
   bank-31: SIGNOFF PASS hrb_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

In bank-30 three HB cells of the ECO stage took the place of their SRAM
pins' drivers and drove 40 to 50 um of wire themselves. The ECO now puts a
BUFx4f after such a delay cell. Bank-31 ran in a worktree outside the
folder that holds the locked limits, so its lock item did not apply there.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-29
     - bank-31
   * - setup at SS, hold at FF
     - +6.2 ps, +5.1 ps
     - +6.5 ps, +5.1 ps
   * - clock pin slew at TT, port skew
     - 39.1 ps, 43.5 ps
     - 39.6 ps, 23.0 ps
   * - IR drop, cell area
     - 0.48%, 2,523.4 um2
     - 0.48%, 2,590.1 um2
   * - die area
     - 13,108.5 um2
     - 13,108.5 um2 (goal at most 13,200)

Top, run top-40
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 45,304 cells, 14,798 flops, 8,393 SLVT (18.5%)
   * - after the tree (placement estimate)
     - setup +1.2 ps, hold -24.6 ps at one scan input, 6,019 hold buffers, 119 port registers padded with 242 buffers
   * - global route
     - 0 overflow, setup -198.1 ps, hold -21.9 ps
   * - detailed route
     - 32,854, 5,512, 3,919, 244, 54, 51, 51 and 0 violations, 79 minutes at eight threads
   * - finishing
     - every supply connected, GDS

.. code-block:: text

   OPEN  electrical   0 of 13 items passed
   OPEN  slack        31 of 39 items passed
   PASS  ir           2 of 2 items passed
   OPEN  clocks       13 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF OPEN hrb_top (not signed off): 26 passed; open: slack, clocks, electrical

Lock, goals (the outline included), routing, DRC, LVS, IR (1.69% against
1.7%), the bench on the final netlist, equivalence, crossings, coverage,
mutants and the levels check pass.

What was fixed, by class
------------------------

Clock to the partitions. Three of the four row 0 branches of run 38 ran
down the channels on M3 (6 kohm), because the global router keeps only
clock nets without a register pin to the clock layers. The flow now
replaces each long branch's route guides with one M7 column
(`bank_clock_guides.tcl`), and the detailed router followed them: the
branch to `u_bank2` runs on M7 from y 188.1 to 369.4 um, 0.288 um wide.
`make check-bank-clock` is new and reads the window of the specification's
clocking section.

Port-register skew. The balance step balances a region on its port
registers where it holds any, and pads port registers that stand more than
15 ps early at their own clock pins. Leaf gates take 16 registers.

Hold. The hold margin after the tree is 12 ps, derived from run 38's
routed-against-placed change on the top's registers at FF (up to 37.7 ps,
4 of 23,636 endpoints under zero with 12 ps). Hold into the partitions is
repaired at the launch side after the tree (`launch_hold.tcl`), and the
by-hand ECO stage of the top is removed.

Setup. The lane ingress keeps its own copy of each partition's ready flag,
the key is hashed on its way into the skid, the swap list's read port is
registered, and `east_wake` comes from registers alone (RTL, with their
report lines in the commits). The flat check's -300.0 ps at FF on run 38
was the ready register's own path (required 1,253.66 ps, arrival 1,553.66
ps), not a constraint.

Electrical. A second `repair_design` after the tree estimates the strips'
wires on M2 to M5, and inserted 1,059 buffers on 653 nets that the M6 and
M7 estimate had passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 38
     - Run 40
   * - func setup at SS (sign-off)
     - -553.1 ps, 468 endpoints, 25.2 ns
     - -205.2 ps, 212 endpoints, 11.0 ns
   * - func hold at FF (sign-off)
     - -109.6 ps, 1,449 endpoints, 47.0 ns
     - -49.0 ps, 509 endpoints, 6.7 ns
   * - shift hold at FF (sign-off)
     - -136.3 ps, 1,470 endpoints
     - -50.2 ps, 517 endpoints
   * - partition clock pins (make check-bank-clock)
     - slew 612.7 ps, 108.4 ps from the mean
     - slew 88.3 ps (at most 100), 19.4 ps from the mean (at most 15)
   * - port skew at SS (sign-off; make check-skew-top at FF)
     - 105.9 ps (108.1, 79.3)
     - 53.6 ps on 5 of 3,754 registers (53.5, 58.4)
   * - clock pin slew at TT
     - 66.1 ps on 7 pins
     - 49.0 ps, passes
   * - pins over the slew limit at SS, over capacitance
     - 3,342, 11
     - 2,022, 5
   * - ports without a buffer
     - failed, not read
     - 82 (the partitions' scan ports, `scan_mode`)
   * - IR drop, top
     - 1.56%
     - 1.69%
   * - flat timing (make check-flat)
     - setup -553.1 ps, hold -132.3 ps
     - setup -285.9 ps at SS, hold -49.0 ps at FF; shift met
   * - idle power (make check-idle-power)
     - 20.91%
     - 21.10% (7.28 mW against 34.50 mW)
   * - hit latency on the final netlists (make check-latency-netlist)
     - not run
     - 7 cycles from every lane to every bank
   * - hit latency with SS delays (make check-latency-sdf)
     - not run
     - FAIL: 56 of 64 lookups 7 cycles; no response from bank 2 to any lane

What is left
------------

The setup misses are spread: `u_miss_sampler` into `u_csr/rdata` (-142.9
ps, 24 endpoints), `lane_wake` into `u_bank2/wake` (-205.2 ps), the launch
payload (`req_key`, -71.3 ps on 39), the swap list's new read register
(-98.0 ps on 7) and the miss merge's port entries. In the flat check the
worst is `maint_done` of `u_bank0` into `u_swap_engine/done_q[0]`, -285.9
ps at SS and -107.5 ps at FF: a held wire from the partition in the
south-west corner to the swap engine in the north strip's east end. That
needs the flag registered where the return bus reaches the east strip, an
RTL change not yet made.

Hold at FF is now mostly on the response stations behind `u_bank2` and
`u_bank3` (-36.7 ps in flat timing), at the end of held wires from the
partitions. After the tree the estimate gave them 12 ps or more, so no
cell was placed. The top's trunk is mostly wire and the partitions' trees
mostly cells, so at FF the partitions' registers gain on the strips'.

The slew misses are fewer but remain: `u_south_reset/_6_/A` (1.64 ns) and
`u_swap_engine/_18092_/B` (1.61 ns, the far end of the `maint_done` wire)
are the worst. The 82 ports without a buffer are the partitions' scan pins,
which the top's scan ports meet directly.

Idle power is unchanged. The idle window's clock network on run 38 was
2.30 mW of the top's tree buffers (the west strip's ungated trees, under
the skid's leaf gates, 1.0 mW of it), 1.73 mW in the partitions' trees
ahead of their clock gates, 1.51 mW in 577 balance pads, 0.30 mW in the
trunk, 0.23 mW in the partition branch drivers and 0.17 mW in the region
drivers. The pads are needed because the latest branches, the south
strip's root gate copies, arrive about 630 ps after the port. Putting the
pads of gated regions below their root gates would take back about 0.35
mW, not enough for 15%.

After the sign-off, on this database: `make checks-bad`, `make views` and
`make views-bad` passed. `make check-latency-sdf` (the latency bench on the
final netlists with the SS delays annotated) failed: 56 of the 64 lookups
took 7 cycles, and bank 2 gave no response to any lane within 40 cycles
(`latency: RESULT measured 56 of 64 min 7 max 7 errors 8`). The likely
cause is the setup miss at `u_bank2/wake` (-205.2 ps at SS): with the slow
delays the wake flag would reach the partition after its edge, so the bank
would stay asleep. This was reasoned from the timing report, not traced in
the waveform. It is listed as a miss and stays in `make signoff`.

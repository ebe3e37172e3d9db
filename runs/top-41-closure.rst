Run top-41: closure pass 2 (port buffers, hold at the capture side, branch trim)
==============================================================================

Run top-41 took run top-40's placement (commit 8eb9ee2, with the partition
views of run bank-31) through a new tree stage, global and detailed routing,
finishing and the top's sign-off, in a worktree outside the folder that holds
the locked limits (so the lock item reads not applicable). Its detailed
route first stopped at once on `ODB-0368` (the driver sizing before detailed
routing tried to swap a held port buffer); commit db93846 lifts the hold
around the swap, and the route was started again from the global route.

What changed against run top-40
-------------------------------

- A buffer at each port that met a partition pin or gate directly (83 added
  after the tree), for sign-off's port buffer item (82 ports on run 40).
- Strip registers at the end of a held net from a partition are held to 50
  ps at FF (`HRB_CAPTURE_HOLD_MARGIN`) by a delay cell at their own pin: 10
  pins under the margin, 9 of them such registers, 10 delay cells.
- Balance pads rounded down, and the partition clock branches trimmed to
  their latest with BUFx2 pads.

The tool's own lines
--------------------

.. code-block:: text

   size_drivers: 3115 drivers of nets over 100 um sized up
   detailed route: 32306, 5518, 4058, 151, 16, 16, 13, 1, ... 2, 1, 1, 0 violations
     (19 iterations, 1 h 24 min at eight threads, 25.7 GB)
   SIGNOFF FAIL hrb_top (not signed off): 17 passed; failed: gatesim, equiv,
     rtl, structure, grid, power, ir, levels; open: slack, clocks, electrical

The sign-off ran with `make signoff-top SIGNOFF_THREADS=7` in the worktree.
`levels` failed because no run of the partition's own had judged the
partition GDS copied into the worktree; the partition is run bank-31's,
which passed in its own worktree.

Diagnosis
---------

The port buffers broke the netlist. For an output port the stage moved the
port to the new net and left the old net, which kept the port's name, on
the partition's scan output. The written netlist then gave the partition's
scan output the port's name, so `scan_out[k]` fed the buffer that drove
`scan_out[k]`: 40 loops (`structure`, `equiv`, `rtl`), and the gate-level
bench and the activity bench did not build (`gatesim`, `power`, `ir`). The
buffers were also held (`dont_touch`) before `global_connect`, which then
left their 166 supply pins on no net (`grid`). Commit d8c2fba keeps each
port on its own net, moves the partition's driver to the new net, and holds
the buffers only after `global_connect`. Replayed on run 41's placement, the
stage added 83 buffers with 0 supply pins unconnected (166 with the old
order), and the netlist drives `scan_out[0]` from `port_buffer_41`.

Timing (sign-off of this run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 40
     - Run 41
   * - func setup at SS
     - -205.2 ps, 212 endpoints, 11.0 ns
     - -198.3 ps, 234 endpoints, 12.11 ns (`u_bank3/credit[0]` into
       `u_lane_ingress/credit_q[24]`)
   * - func hold at FF
     - -49.0 ps, 509 endpoints, 6.7 ns
     - -44.2 ps, 487 endpoints, 5.29 ns (response station scan inputs)
   * - shift hold at SS, FF
     - -95.3 ps, -50.2 ps
     - -100.5 ps (14 endpoints), -47.7 ps (492), from `scan_in[50]` and
       `scan_in[51]`
   * - port skew at SS
     - 53.6 ps on 5 registers
     - 64.9 ps on 145 registers (`gen_lane[5].head_key[0]` early)
   * - pins over the slew limit at SS, over capacitance
     - 2,022, 5
     - 2,177, 6
   * - ports without a buffer
     - 82
     - 0 (the item passes; the buffers break the netlist, above)

The worst setup path moved to the credit pulses from `u_bank3` into the
lane ingress: a held net from the partition in the south-east to a register
homed in the west strip, with up to 1.64 ns of slew at the lane ingress's
gates (`u_lane_ingress/_09080_/B`). The trim and the rounding of the pads
made the port registers' skew worse, not better. Hold at FF is now mostly
the response stations' own scan links (`out_data` into `stage_data/SI`).

Run 41 is not the best database: its netlist is broken at the ports. Run
top-40 stays the best signed-off top until a later run passes.

What went into the next attempt
-------------------------------

From run 40's reports (commits 1291a64 to d8c2fba): one lane wake register
per partition, homed in the west strip; the sampler entry read one edge
later; the scan inputs' hold launch in the flow's SDC; and the port buffer
fix above. A first attempt (commit d573d14, a clean clone) also sent the
swap engine's `done_q` registers to the strips nearest their `maint_done`
pins; at global route that fed the swap engine's root gate enable from
across the die (-313.7 ps at `u_swap_gate/u_icg_S5/ENA`) and left the lane
wake copies in the east strip (-618.8 ps), so it was stopped, the move
reverted (commit 9280a43) and the copies homed (commit d099556). A second
clean-clone attempt on d099556 was stopped in its detailed route when run
41's sign-off showed the port buffer faults, which it carried.

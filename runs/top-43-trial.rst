Trials top-43 and top-44: lane wake copies in the lane ingress, repair on the global routes
==========================================================================================

Both trials ran the top to global route in a worktree (branch top43), on the
partition views of run bank-32's build, which make's content stamps kept
(the partition's ECO stage ran again there, on unchanged inputs). Neither was
routed in detail: they judge the fixes at global route, as the flow's rule
asks, ahead of the release run. The figures are the worktree's
`make grt-top` log and an OpenROAD session on its `5_1_grt.odb` with the
drivers sized as the detailed-route stage sizes them (size_drivers.tcl) and
parasitics from the global routes, at SS.

Trial top-43 (commit 1cb14dc, eight threads)
--------------------------------------------

Commit 1cb14dc made the lane wake copies registers of the lane ingress
(`bank_wake`), so that the flow's rule for that unit keeps them and their
reset in the west strip (run top-42: -492.7 ps at SS at
`lane_wake_bank[2]/D`, through the top's shared lane reset inverter placed
near the north strip).

.. code-block:: text

   worst slack max -305.23   (global_route.tcl, before driver sizing)
   u_lane_gate/u_icg_leaf33/ENA   1521.70 1765.36 -243.66 (VIOLATED)
   u_bank2/wake (hrb_bank)        1485.94 1658.87 -172.93 (VIOLATED)
   u_south_reset/stage1_n/RESETN  1620.54 1723.41 -102.88 (VIOLATED)
   tns max -8401.45

Read from the paths and the cells' places:

- The lane gate's enables: the lane reset left its synchronizer in the west
  strip (22, 250 um), went along the north strip to the top's inverter of
  `lane_rst` (`_183_`) at (337, 358 um), and came back to the lane gate's
  enable OR at (20, 231 um). The inverter stood there beside the only other
  load of its net at that end, the reset gate of the register block's
  `banks_ready_q` (370, 358 um), a north strip register that took the west
  strip's reset copy. The same detour gave the recovery miss into the south
  synchronizer, which is cleared from `~lane_rst`.
- `u_bank2/wake`: the copy `bank_wake[2]` stood in the west strip at
  (22, 231 um), and the inverter ahead of the OR gate at the pin
  (`_131_`) in the east strip at (394, 231 um), where placement had put
  the copy before the unit was moved west. The net went from the west strip
  round the north and east strips to it, and on along the south strip to the
  pin at (218, 21 um).

Repair on the global routes, tried on run top-42's tree
--------------------------------------------------------

Run 42 missed the slew limit on 2,320 pins at SS in sign-off, and hold at FF
by up to 37.8 ps on 74 endpoints. Its last sizing repair stood after the
tree, on placement estimates. A global route of run 42's `4_cts.odb` with a
repair on the global routes' parasitics (`grt_repair.tcl`, six threads)
gave:

.. list-table::
   :header-rows: 1

   * - Repair on the global routes
     - Pins over 320 ps (estimate)
     - Buffers
     - Run 42 sign-off slew pins, unheld, over 200 ps on the global routes after it
   * - none
     - 3,110
     - -
     - 750 of them over 320 ps there
   * - slew margin 20%, hold margin 12 ps at FF
     - 2,488
     - 321 for slew, 667 for hold
     - (461 of the 750 fixed)
   * - slew margin 35%, no hold repair
     - 2,489
     - 1,400 (74 resized)
     - 51 of 1,854 (466 more pins are on held nets)

Only 750 of the 2,320 sign-off pins missed on the global routes: the rest
read 240 to 320 ps there, so sign-off's extraction gives these nets about a
third more slew than the estimate, and the repair's margin is set to 35%.
The hold repair inserted 667 buffers and moved the total from -1,119.8 to
-1,097.1 ps; its worst endpoint is a partition scan input on a held net
(`gen_upper.u_bank7/scan_in[1]`, -90.8 ps), which it cannot buffer. The
swap list's registers, which missed hold by 28.4 ps at FF in sign-off, read
+38.4 ps on the global routes, so the estimate does not see those misses and
the hold repair was left out. The held nets' slew (466 of the sign-off pins)
stays open: those buses carry no repeaters by plan.

The fixes, commit 1327fa3
-------------------------

- RTL: `banks_ready_q` takes `north_rst`, the copy of its own strip, which
  releases at the same edge (design review R32). Bench, gate equivalence,
  gate enables and four-state reset pass.
- Flow: each single-load inverter or buffer ahead of a partition pin's gate
  goes to the pin with the gate (`global_place_post.tcl`); slew and
  capacitance are repaired on the global routes at a 35% margin
  (`grt_repair.tcl`, design review R33).

Trial top-44 (commit 1327fa3, six threads)
------------------------------------------

Started beside the release run, on the same commit, to judge the fixes at
global route while the release's partition builds.

.. code-block:: text

   grt-repair: 3230 pins over slew and 1628 over capacitance before
   [INFO RSZ-0038] Inserted 1325 buffers in 751 nets.
   grt-repair: 2490 pins over slew and 1628 over capacitance after
   worst slack max -319.39   (before driver sizing)
   u_lane_ingress/bank_wake[7]/D        1512.91 1830.85 -317.94 (VIOLATED)
   u_lane_ingress/_13771__leaf3/ENA     1441.18 1595.04 -153.86 (VIOLATED)
   u_bank2/wake (hrb_bank)              1504.14 1242.82  261.32 (MET)
   u_south_reset/stage1_n/RESETN        1569.64 1321.41  248.23 (MET)
   tns max -6625.26

The three misses of trial 43 are gone: `u_bank2/wake` +261.3 ps, the lane
gate's enables met, the south synchronizer's recovery +248.2 ps. Seven of
the eight copies now miss at their D pins: the path from `lane_valid[0]`
through the activity OR reaches the copies' reset gate in the west strip at
(20, 216 um), then runs to (235, 358 um) on the north strip and back to the
copies at (22, 358 um). The placer had put the copies of the upper row
near the north strip's middle, beside their wake gates, and inserted the
buffers of their input net there; the copies were moved west after global
placement, the buffers were not. Commit 526f375 holds the copies in the
west strip at the mouth of the channel between the rows while the global
placer runs (`pre_global_place.tcl`), so that it places their nets from
there. The lane ingress's own root gate leaves (`_13767_`, `_13771_`)
miss by up to 153.9 ps at their enables.

The release run was started on commit 1327fa3 before this reading, and
carries the copies' miss.

Trial top-45 (commit 526f375, six threads)
------------------------------------------

.. code-block:: text

   Held 8 lane wake copies in the west strip at the channel mouth, y 189.908 um
   grt-repair: 3476 pins over slew and 1626 over capacitance before
   [INFO RSZ-0038] Inserted 1410 buffers in 778 nets.
   grt-repair: 2463 pins over slew and 1626 over capacitance after
   worst slack max -452.42   (before driver sizing)
   east_wake[1]/D                       1527.88 1976.55 -448.67 (VIOLATED)
   u_bank3/wake (hrb_bank)              1506.13 1670.84 -164.71 (VIOLATED)
   east_wake[0]/D                       1524.24 1677.65 -153.42 (VIOLATED)
   u_miss_merge/stage_data[55]/D        1325.88 1449.51 -123.63 (VIOLATED)
   u_bank2/wake (hrb_bank)              1504.98 1135.85  369.13 (MET)
   tns max -1131.07

The copies meet (none among the misses), and the total falls from
-6,625.3 to -1,131.1 ps on 15 endpoints. The worst miss is new: three of
the east strip's wake registers (`east_wake[0]`, `[1]`, `[4]`) stood in the
west strip, at x 15 to 21 um, beside the wake gates of the partitions whose
pins face west, 400 um from the swap engine and the miss merge that load
them; one global-route segment of that net reads 626 ps. Commit f09970d
holds the `east_wake` registers in the east strip during global placement
in the same way.

Trial top-46 (commit f09970d, six threads)
------------------------------------------

.. code-block:: text

   Held 8 cells (u_lane_ingress/bank_wake*) in the west strip at the channel mouth, y 189.908 um
   Held 8 cells (east_wake*) in the east strip at the channel mouth, y 189.908 um
   grt-repair: 3403 pins over slew and 1628 over capacitance before
   grt-repair: 2460 pins over slew and 1628 over capacitance after
   worst slack max -261.19   (before driver sizing)
   u_bank3/wake (hrb_bank)              1487.98 1662.56 -174.58 (VIOLATED)
   u_lane_ingress/banks_ready_q/D       1488.29 1661.62 -173.33 (VIOLATED)
   u_bank1/wake (hrb_bank)              1498.45 1667.28 -168.84 (VIOLATED)
   u_bank0/wake (hrb_bank)              1493.93 1646.53 -152.60 (VIOLATED)
   u_lane_ingress/credit_q[24]/D        1517.85 1613.25  -95.40 (VIOLATED)
   scan_out[2] (output)                 1000.00 1015.02  -15.02 (VIOLATED)
   u_bank2/wake (hrb_bank)              1502.58 1128.52  374.06 (MET)
   tns max -792.03

The east wake registers meet. The total at global route, after the
drivers are sized, went -8,401.5 (trial 43), -6,625.3 (44), -1,131.1 (45)
and -792.0 ps (46), on 8 endpoints in the last. The wake pins of
`u_bank0`, `u_bank1` and `u_bank3` (-152.6 to -174.6 ps) and the lane
ingress's `banks_ready_q` (-173.3 ps) miss; their paths have not been read
yet. Trial 46 was not routed in detail: it is the starting point of the
next closure pass, not a signed-off run.

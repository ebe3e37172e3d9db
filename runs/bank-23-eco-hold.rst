Partition run 23: the ECO's hold cells placed on the extracted wires
=====================================================================

Level `hrb_bank`, RTL of commit 078b77e, the floorplan of run bank-22 (side
pins spread, return pins among the maintenance pins and credit pins among the
request pins). Place, clock tree, global and detailed route are those of run
bank-22, unchanged; only the ECO stage (`flow/hrb_bank/eco.tcl`) was run
again, on `5_3_fillcell.odb` and its extraction.

Why run 22 stopped
------------------

The partition of run 22 routed clean, but its ECO's first detailed route did
not settle (641 violations after 25 iterations) and was stopped. Its state
before the ECO, with the three corners loaded:

.. code-block:: text

   ECO before: slow setup -7.9 hold -2.0, fast setup 100.6 hold -11.5, typical setup 73.3 hold -6.3 clock pin slew 57.1 ps

The flow's hold repair (`repair_timing -hold -hold_margin 5`) times every net
on its global routes. It found 547 endpoints under its margin and put in 446
delay cells. A session of the fast corner alone on the same extraction
counted 102 endpoints under 5 ps (40 of them scan inputs, 28 input ports, 9
SRAM data inputs); the rest are under 5 ps at the slow or typical corner.

Delay cells from the extraction
-------------------------------

The stage no longer calls the flow's hold repair. After its sizing repair it
reads the last extraction again and puts one delay cell right ahead of each
endpoint whose worst hold slack over the three corners is under 5 ps, the
smallest of HB1 to HB4 whose delay at FF covers the shortfall, unless the
endpoint's setup slack cannot take it. On run 22's database that gave 547
cells (533 HB1, 13 HB2, one HB3 for `key_q[93]` at -11.5 ps), 292 of them in
the lane queues of `u_ingress`.

The variants of the first round run on that database, each stopped or
failed in its first detailed route:

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells new or resized
     - First detailed route
   * - flow's hold repair and `repair_design` (run 22)
     - 461
     - 641 violations after 25 iterations, stopped
   * - own delay cells at the endpoints, with `repair_design`
     - 561
     - 260 after about 14 iterations, stopped
   * - own delay cells at the endpoints, without `repair_design`
     - 548
     - 8 violations after 40 iterations, stopped by the stage (FLW-0920)
   * - as the last, delay cells ahead of SRAM inputs beside their drivers,
       with `repair_design`
     - 561
     - 301 after 19 iterations, stopped; 226 of the 275 violations in the
       report of iteration 15 lay in the 5 um square at the remap SRAM's
       lower pin corner (30 to 35, 105 to 110 um), most on its read data
       wires (`bucket_data`)
   * - the same without `repair_design` (four threads)
     - 548
     - 27 violations after 40 iterations (FLW-0920), all at that corner
   * - the same, with `repair_design` replaced by sizing the drivers of
       slow pins, and delay cells kept 10 um from any SRAM
     - 548
     - 423 after 7 iterations, stopped (the cause below was found)

The reports of the variants that ran to the end name one place:

.. code-block:: text

   violation type: Short
     srcs: net:bucket_data\[20\] inst:u_remap_table/u_remap
     bbox = (32.8770, 109.7760) - (32.8910, 109.7820) on Layer M2
   violation type: Short
     srcs: net:bucket_data\[9\] net:VDD
     bbox = (32.8920, 110.2550) - (32.9740, 110.2680) on Layer M4

All lay on the remap SRAM's pin edge at its lower corner, between its read
data wires (`bucket_data`), its obstruction and its supply bars. 21 of the
delay cells went within 10 um of that corner, at the scan inputs of the
lane queues of lanes 6 and 7, and 34 ahead of the SRAM's own data inputs.

A variant that first routed the unchanged partition again in the ECO
session (four threads) found no violation in its first iteration: a session
of its own does not route every net again, and the 7,400 violations of each
variant's first iteration come from the 1,003 nets that the delay cells
changed.

The cause
---------

The flow's hold margin was written in ns, `HOLD_SLACK_MARGIN = 0.04`, but the
partition's SDC is in ps, and the repair takes the margin in the SDC's unit:

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 0.04 -repair_tns 100 -verbose
   [INFO RSZ-0046] Found 1030 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1335 hold buffers.

So hold was repaired to 0.04 ps after the tree and at the global route, and
the routed wires left 547 endpoints under 5 ps. The margin is now 15 ps
(`flow/hrb_bank/config.mk`), so that the flow's own route places and routes
the delay cells with every net free, and the ECO is left the last few. The
top's margin has the same fault (0.02, taken as 0.02 ps); its run 21 was
already routing and keeps it. The ECO stage keeps the changes above: its
own delay cells on the extraction, none within 10 um of an SRAM, and driver
sizing for slow pins in place of `repair_design`.

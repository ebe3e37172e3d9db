Top run 3: timing repair stops on the held buses
================================================

Level `hrb_top`, placement after the fix of run 2. Two attempts were made.

With each strip's units fenced to their strip by inclusive regions, global
placement ignored the regions (its log shows only the top-level region) and
detailed placement then dragged the fenced cells into their strips. The slack
after detailed placement, on the platform's wire model, fell to -0.746 ns
(TNS -231 ns), and the stock
placement repair stopped::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net row_req_valid\[5\]

Without the fences detailed placement succeeded within a 100 by 60 um window
(1,137 cells had been over a partition), but the same error stopped the
repair, now run by the top's own `place.tcl` with unbuffering and pin swaps.

Diagnosis
---------

Repair moves that add, remove or rewire a buffer try to connect to the held
bus nets. The stock step also reads the platform's wire model again, which
hides the M6 and M7 estimate.

Fix
---

The top skips the stock repair step. `place.tcl`, run after detailed
placement, restores the top's wire model and repairs setup by sizing and Vt
swaps only, then legalizes again. The fences were dropped.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, placement parasitics
     - Before repair
     - After repair
   * - violating endpoints
     - 319
     - 16
   * - endpoint TNS
     - -23.0 ns
     - -1.25 ns
   * - worst setup slack
     - -0.449 ns
     - -0.416 ns

The worst paths after repair are not placement faults:

- `hresetn` to `ahb_hreadyout`: -0.416 ns. The path is combinational, and the
  constraints give it a maximum delay of 400 ps and an output delay of 750 ps
  at once, which no layout can meet.
- `wake[b]` registers: -0.132 to -0.049 ns. Each wake flop ORs lane activity
  from the west strip with maintenance and credit requests from the east strip
  in one cycle, across the 380 um die.
- `u_miss_merge/priority_mask[]`: -0.056 to -0.020 ns, in the east strip.
- `rst_n` to `u_core_reset`: -0.007 ns against its 400 ps maximum delay, on
  a net that also feeds every partition.

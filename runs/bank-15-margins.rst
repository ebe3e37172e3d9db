Partition runs 15 to 17: scan enable, strap pitch, margins
==========================================================

Level `hrb_bank`, RTL of commit 078b77e. Each run took the fixes that the
sign-off run before it called for (see run 14), at 7 threads.

Run 15 left scan_en free in the flow, buffered the scan inputs, bounded the
test-mode reset by 4 ns in shift, moved each leaf clock gate to its
registers and set the M5 straps 2.7 um apart. Its global route ended with
an overflow of 3 above the west row SRAM, since the straps took 5% of M5, and
run 16 reserved a fifth of M2 and M3 and a twentieth of M4 and M5 instead.
Run 17 gave each SRAM clock pin a leaf buffer of its own and widened the hold
margin to 40 ps and the slew margin to 20%.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 14
     - Run 16
     - Run 17
   * - setup, func SS
     - -11.9 ps
     - +1.6 ps
     - -8.6 ps
   * - setup, shift SS
     - -168 ps
     - +3,221 ps
     - +3,228 ps
   * - hold, func FF (endpoints missing)
     - -13.7 ps (53)
     - -11.2 ps (101)
     - -6.3 ps (33)
   * - clock pin slew at TT (pins over 60 ps)
     - 283 ps (199)
     - 131 ps (25)
     - 104 ps (12)
   * - slew, SS (pins over 320 ps)
     - 89 ns (4,068)
     - 369 ps (8)
     - none
   * - static drop, worst rail
     - 1.34%
     - 0.34%
     - 0.50%
   * - skew at the port registers, SS
     - 38 ps
     - 31 ps
     - 31 ps
   * - router violations
     - 0
     - 0
     - 1 (M4 spacing at a counter RF pin)
   * - verdict
     - FAIL
     - FAIL (ir passed under an old row)
     - FAIL (routing)

Run 17's setup miss is the root clock gate's enable from the sweep register
(`u_maint/sweep_q` to `u_clock_gate/u_icg/ENA`), and its hold misses are the
SRAM data inputs at FF. The 12 clock pins over the slew limit were all behind
one leaf gate whose 16 registers spread over 41 by 34 um. The flow then
bounded each leaf group to 20 um and gained an ECO stage before the fill
cells (run 19).

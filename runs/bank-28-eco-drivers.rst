Partition run 28: delay cells ahead of the SRAM drivers, and sign-off
=====================================================================

Level `hrb_bank`, RTL of commit 078b77e, flow of commit 3d62919: run
bank-27's floorplan and stages up to the fill cells (reused, their stage
hashes unchanged), then `make eco-bank NUM_CORES=6` and `make finish-bank
NUM_CORES=6` in a worktree of that commit with its own build folder. The
synthesized netlist, final database, GDS and netlist were then copied into
the checkout's build folder, and `signoff run signoff/hrb_bank.toml -j 6
--record --out build/signoff/hrb_bank` ran there, so that the locked limits
were compared. A clean `make signoff` rebuilds the same stages from the
committed files.

Cause and fix
-------------

Run bank-27's ECO left 16 write data pins of the west row SRAM at 322 to
404 ps of slew at SS, over sign-off's 320 ps. Each had an HB1 delay cell
placed beside the pin's driver, a placement buffer or inverter 40 to 50 um
from the pin (the stage keeps delay cells off the SRAM's pin edge since run
bank-23), so the weak delay cell drove the whole wire. Each of those drivers
had no other load.

The ECO now puts such a delay cell ahead of the driver when the driver is a
buffer or inverter that drives only the SRAM pin (`flow/hrb_bank/eco.tcl`).
The driver keeps driving the wire, and the delay cell's delay still lands on
the same path.

ECO
---

.. code-block:: text

   ECO before: slow setup -3.2 hold -10.5, fast setup 110.8 hold -17.0, typical setup 75.4 hold -13.6 clock pin slew 56.3 ps
   ECO first: 113 cells new or resized, 226 nets to route again
   ECO first round: slow setup 2.9 hold 11.5, fast setup 121.1 hold 2.1, typical setup 79.7 hold 9.1 clock pin slew 56.7 ps
   ECO second: 12 cells new or resized, 24 nets to route again
   ECO second round: slow setup 6.7 hold 11.5, fast setup 123.1 hold 5.1, typical setup 87.1 hold 9.1 clock pin slew 56.7 ps
   ECO: worst input pin slew 292.4 ps

The first round's detailed route settled in eight iterations (6462, 1592,
1152, 97, 14, 8, 8, 0) and the second in six (416, 22, 12, 3, 3, 0). Two
rounds were enough, and the stage took 44 minutes.

Sign-off
--------

The first whole run, in the worktree, failed only on the two stale pending
rows (slack and clock pin slew): every check itself passed. With those rows
removed, the run in the checkout gave the partition's first pass:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 98 s
   PASS  slack        42 of 42 items passed, 98 s
   PASS  clocks       10 of 10 items passed, 510 s
   PASS  drc          3 of 3 items passed, 630 s
   PASS  mutants      2 of 2 items passed, 675 s
   SIGNOFF PASS hrb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup +6.2 ps at SS, hold +5.1 ps at FF, port skew 21.4 ps,
clock pin slew 39.1 ps, clock insertion 365 ps at SS and 221 ps at FF, IR
drop 0.48% (3.37 mV), power 37.3 mW (29.8 mW of it the SRAMs, by the
specification's estimates), 14,285 placed cells, no router or DRC
violation, lines 100% and branches 99.1%, mutants 86.7% (26 of 30) and 80%
(16 of 20), with the same survivors as run bank-26. The project's own
checks on its final netlist: `make check-scan-bank` flushes all five
chains (longest 771 flops) and `make check-skew-bank` reads 21.6 ps of
spread at the port registers (insertion 388 ps at SS, 236 ps at FF). The
partition's views were then written again from this database, one corner a
session (`make -o finish-bank abstract-bank FLOW_BANK_ABSTRACT=final`), with
the supply pins in pieces. No top has been built on them yet.

==================================  =====================  =====================
figure                              run bank-27            run bank-28
==================================  =====================  =====================
worst data pin slew at SS           404 ps (ECO's figure)  292.4 ps (ECO's figure)
setup at SS after the ECO           +5.6 ps                +6.7 ps (sign-off +6.2)
hold at FF after the ECO            +5.1 ps                +5.1 ps (sign-off +5.1)
clock pin slew, worst corner        56.8 ps                56.7 ps (sign-off 39.1)
ECO rounds, first route iterations  3, 17                  2, 8
sign-off verdict                    not run                PASS, 27 checks
==================================  =====================  =====================

Not checked here: flat timing across both levels and the top's own checks
on this partition, since no top has been built on its views.

The whole sign-off was run again on the same database after the bench
gained its test-mode reset step (commit 1eeba1e), with the current RTL and
bench at commit 4c8a1aa (`signoff run signoff/hrb_bank.toml -j 3
--record`, 17 minutes): `SIGNOFF PASS hrb_bank: 27 passed`, the same
figures, and mutants 27 of 30 and 16 of 20, since the test-mode reset step
catches mutant 9. Tops 28 and 30 are built on this partition's views.

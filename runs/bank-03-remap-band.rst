Partition run 3: the band around the remap macro
================================================

Level `hrb_bank`, placement with a trial global route, after the fix of run 2.
The remap and counter macros sat with half the height left above the row
macros below them and half above them.

Setup slack after placement repair was +0.4 ps (ORFS, both corners loaded).
The global route again ended with congestion. With its parasitics the worst
setup slack was -0.170 ns (TNS -2.05 ns), against -0.565 ns in run 2.

Diagnosis
---------

The overflow moved from the side strips into the band at the height of the
remap and counter macros (y = 100 to 130 um), 1,000 to 2,200 per 10 um bin
across the whole width. The logic there was split into three columns by the
two macros, and the logic above them had to cross their band on M5 alone.
Overflow in total: 36,008 vertical and 15,828 horizontal (51,836 against
53,450).

Fix
---

The remap and counter macros moved up to 3 um from the north edge, the counter
macro top-aligned with the remap macro, so the logic between the macro rows is
one band that every layer crosses. The north pins moved to the west part of
that edge, above the lane queues.

Partition run 4: remap and counter macros at the north edge
===========================================================

Level `hrb_bank`, placement with a trial global route, after the fix of run 3.
This is the floorplan now in the flow (picture `hrb_bank_placed.png`).

Placement at the slow corner, as ORFS reports it with both corners loaded::

    globalplace__timing__setup__ws         71.3461
    place_repair_timing__timing__setup__ws 36.9747
    place_repair_timing__timing__hold__ws  -0.159279

The hold figure is the fast corner with ideal clocks, before the clock tree.
The worst path after repair runs from `bank_id_q` through the bank match of the
ingress and the arbiter's grant to the remap macro's address, the lane
register E3 in the plan.

A trial global route on M2 to M5 still ends with congestion, but the overflow
fell from 51,836 to 32,339 (16,806 vertical, 15,533 horizontal). With its
parasitics the worst setup slack is -0.215 ns (TNS -2.24 ns), against -0.170
ns in run 3 at a higher overflow.

Open
----

The remaining overflow sits in the upper band, 700 to 1,600 per 10 um bin
from the lane queues (x = 0 to 30 um) across the remap macro. The placer packs
the queues and the arbiter into the north-west corner next to their pins and
leaves the lower spine half empty. The next step is a lower placement density
for that region. Detailed routing has not been run, so whether this overflow
routes is not known. The trial route took about 15 minutes.

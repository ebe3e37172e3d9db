Partition run 2: side pins behind the row macros
================================================

Level `hrb_bank`, placement with a trial global route. The west and east pins
were spread over the full height, the row macros stood 10% of the width in
from the side edges, and the remap macro sat at mid height with a 9 um east
strip.

Placement met timing at the slow corner (+70.6 ps after global placement,
+41 ps after detailed placement). A global route of the placed partition on M2
to M5 then took 13 minutes and ended::

    [WARNING GRT-0115] Global routing finished with congestion.

With global-route parasitics the worst setup slack fell to -0.565 ns (TNS
-60.3 ns) on the path from `bank_id_q` through the bank match and arbiter to
the remap address.

Diagnosis
---------

The macros block M1 to M4, so only M5, which runs vertically, crosses them.
The 504 west pins beside the left row macro could reach the logic only along
the 8 um strip between that macro and the edge, and the placer filled that
strip with cells. The overflow map (10 um bins) showed 940 to 1,350 per bin in
that strip and over the macro, and the same on the east side. Over the whole
partition the overflow was 28,343 vertical and 25,107 horizontal.

Fix
---

Side pins only above the row macros, where the lane queues and the
maintenance logic are and every layer crosses. Row macros moved to 3 um from
the side edges, so no logic is stranded beside them. Response pins only under
the spine.

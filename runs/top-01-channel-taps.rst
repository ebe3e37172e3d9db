Top run 1: cells in the channels and over the partitions
========================================================

Level `hrb_top`, placement with the partitions as hard macros (views of
partition run 4). The channels carried hard placement blockages and the rows
stopped 1 um from each partition.

Detailed placement stopped::

    [INFO DPL-0034] Detailed placement failed on the following 799 instances:
    [ERROR DPL-0033] detailed placement checks failed.

Global placement had reached a worst setup slack of -0.450 ns and
a TNS of -49.4 ns.

Diagnosis
---------

Tapcell cut the rows only around the eight partitions, not at the blockages,
so the channels kept rows with taps inside the blockages. Of the 799 cells,
553 were buffers from timing-driven global placement (`place*`) and 156 from
repair (`wire*`), on long nets across the partitions and channels, where no
legal row lies within the placer's 27 um reach.

Fix
---

The floorplan script now removes the rows inside the channels before tapcell,
and keeps the blockages. Every net between a partition pin and at most nine
other pins (the buses) is held unrepeated, so repair sizes its driver instead
of buffering it over a partition. The top estimates signal wires on M6 and M7,
where those buses are routed.

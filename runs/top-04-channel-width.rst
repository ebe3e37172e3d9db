Top run 4: channels a little under 12 um
========================================

Level `hrb_top`, the placement of run 3 held to the floorplan check
(`make check-floorplan-top`), which failed four times::

    FAIL  channel of 12.01 um between partitions (at most 12)

`place_macro` had moved each partition onto the track grid, by up to 14 nm,
so the planned 12.000 um channels came out between 11.959 and 12.014 um. The
channel is now set to 11.95 um, and the check passes all 129 items: die
408.57 x 364.35 um (1.12:1), channels of 11.91 to 11.97 um, pins on their
edges, supply wires on M1, M2, M3, M5, M6, M8 and M9, sixteen chains of at most
906 flops on one clock each.

Timing is as in run 3 (worst setup slack -0.416 ns, TNS -1.433 ns, slow
corner, placement parasitics, M6 and M7 wire model). Its worst paths are the
ones listed there.

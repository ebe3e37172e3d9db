Partition run 20: the ECO stage on the routed partition
=======================================================

Level `hrb_bank`, the filled routed database of run 19 (`5_3_fillcell.odb`)
as input, and `flow/hrb_bank/eco.tcl` with `flow/lib/extract.tcl` as the
stage (`make eco-bank`). The stage was run at 4 threads on copies outside the
flow's folders, then finished and streamed by the ORFS `do-finish do-gds`
targets on a variant copy, and judged with
`signoff run --only slack,clocks,electrical,routing,antenna,drc,lvs,equiv` on
a copy of `signoff/hrb_bank.toml` whose odb and gds point at the result.

What the session reads
----------------------

Timed as sign-off times it, the session must agree with sign-off before it
repairs anything. With the routed wires extracted in a session of their own,
read into each corner with `read_spef -corner`, and the functional SDC sourced
after them with propagated clocks, the session read exactly sign-off's figures
of run 19:

.. code-block:: text

   ECO before: slow setup -24.3 hold 2.3, fast setup 133.7 hold -9.5, typical setup 83.4 hold 0.1 clock pin slew 72.0 ps

Sign-off gave -24.309 ps setup at SS, -9.456 ps hold at FF and +0.144 ps
hold at TT, and a one-corner session on its SPEF gave the same to the last
digit that sign-off prints.

The earlier attempt, run in the ORFS fill-cell hook, read hold 38 ps worse at
the input ports. That session had two corners, and in a two-corner session
rebuilt the same way `extract_parasitics` with one process corner annotated
neither of them. `report_parasitic_annotation` then gave 15,549 unannotated
drivers, and the worst hold was -38.5 ps, timed without wires. The stage now
reads the SPEF into every corner.

Why the earlier route broke 172 nets
------------------------------------

The ECO's detailed route first broke the connectivity of 178 nets, all but
three of them the remap SRAM's read data (`bucket_data`), with `clk` among the
rest, and then crashed (signal 11). A second attempt broke 170, none of which
had been changed or had its wires destroyed:

.. code-block:: text

   Error: checkConnectivity break, net bucket_data\[9\]
   Objs not visited:
   frPathSeg: begin (51129 92457 ) end ( 51345 92457 ) layerNum 6

`extract_parasitics` rewrites the wires of every net that it reads. The
`dbWire` of each of the 15,504 routed nets came out of it with another length
and shape count. Extraction now runs in a separate session, on the input and
on the first round's result, and the ECO session only reads the SPEF. With that, no
net broke. The first fresh route then stopped with
`[ERROR DRT-1231] Pin u_ingress/g_lane\[7\].entry\[0\]\[54\]$_DFF_P_/SE does
not have access point`, on a flop that the ECO had not touched and with no
new cell beside it. Running `pin_access` before the global route cured it.

Repair
------

Setup was repaired by sizing only (`sizeup`, `swap` and `vt_swap` with a
5 ps margin). Ten cells were resized, one of them by a threshold swap, and
setup went from -24.3 ps to +6.7 ps in the session. Hold took 299 delay cells
at a 3 ps margin. Every unchanged cell was LOCKED during the repair and the
legalization, so only new and resized cells moved.

The one clock pin over the slew limit, `u_return/ret_kind`, sat 80 um from
its leaf buffer (`clknet_leaf_22_gclk_regs`, at 50, 74). It was moved to the
nearest leaf buffer behind the same root gate, `clknet_leaf_26_gclk`, 8.6 um
away. No clock pin is over 60 ps at TT now, and the worst is 41.2 ps.

A detailed route in a fresh session routes every net again: its first
iteration had 6,376 violations, like the original route's 6,180, and it took
24 minutes at 4 threads. That moved the worst hold at FF from +3 ps to
-3.5 ps. The stage therefore runs a second round in the same session on the
newly extracted wires. The router keeps its design there, and its first
iteration started from 363 violations. The second round added 31 delay
cells, rerouted 60 nets and left no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 19
     - Run 20
   * - setup, func SS
     - -24.3 ps (20 endpoints)
     - +10.0 ps
   * - output setup, func SS
     - -3.1 ps (1)
     - +8.8 ps
   * - hold, func FF
     - -9.5 ps (110)
     - -3.0 ps (1, `req_key[92]` to `u_ingress/key_q[92]`)
   * - hold, func TT / SS
     - +0.1 ps / +2.3 ps
     - +3.3 ps / +7.4 ps
   * - clock pin slew at TT (pins over 60 ps)
     - 68.3 ps (1)
     - 41.2 ps (0)
   * - skew at the port registers, FF
     - 32.3 ps
     - 32.6 ps
   * - data slew, SS (limit 320 ps)
     - 307.2 ps
     - 318.5 ps
   * - router violations, drc, lvs, equiv
     - 0, pass, pass, pass
     - 0, pass, pass, pass
   * - standard cells, area
     - 14,147, 2,518 um2
     - 14,519, 2,556 um2
   * - wire length, vias
     - 227,691 um, 185,303
     - 228,500 um, 188,420

The last hold miss is an input port path that the second round's
`repair_timing -hold` reported as repaired (final WNS +3.0 ps) but left
without a delay cell, while it gave the neighbouring `key_q[78]` one in front
of its port buffer. A repeat of the stage with a check after the repair, which
gave every endpoint below 0 ps a delay cell of its own with `insert_buffer`,
found no such endpoint in the session, so the session and sign-off disagree
on this path after the repair, and the cause is not known yet. On the result,
an HB1 put by hand in front of `key_q[92]` read +40 ps with placement
estimates, but it has not been routed or signed off.

Not checked
-----------

The stage ran twice from the same input and ended with the same figures
(`ECO after: slow setup 8.7 hold 6.5, fast setup 137.6 hold -3.1, typical
setup 91.0 hold 3.6`), so it is repeatable. The `make eco-bank` target itself
has not run, since the flow's folders were
left alone; its commands are those of the runs above. The whole sign-off run,
IR drop, power and the gate-level simulation have not run on the result. The
data slew at SS came within 1.5 ps of its limit, and the ECO runs no slew
repair. The `hrb_bank:clocks` row of `signoff/pending` now fails the clocks
check, since nothing fails under it.

In the flow
-----------

`make finish-bank NUM_CORES=4` then ran the stage in the flow's own folders
(one pass of the hold repair after the first round, 3 ps margin) and
streamed the GDS, and `make signoff-bank SIGNOFF_THREADS=8` judged it. The
whole run passed 25 checks and left:

.. code-block:: text

   fail hold/func/FF: -0.00304 ns (at least 0), req_key[92] to u_ingress/key_q[92]$_DFF_P_/D; 1 of 8622 endpoints miss, by 0.00304 ns in all
   fail hold/shift/FF: -0.00304 ns (at least 0), req_key[92] to u_ingress/key_q[92]$_DFF_P_/D; 1 of 8621 endpoints miss, by 0.00304 ns in all
   fail pending/*: nothing fails under the pending row hrb_bank:clocks: remove the row

The verdict was SIGNOFF FAIL only because the clock row of signoff/pending no
longer had a miss under it; it was removed. Sign-off's figures: setup
+8.8 ps, hold -3.0 ps (one endpoint), clock pin slew 41.2 ps at TT, port
skew 32.6 ps, insertion 384 ps, static drop 0.51%, 37.5 mW in the workload
window, 14,519 cells.

The stage's own report agreed on the path: after the second round, on
freshly extracted wires, it read `fast ... hold -3.1`. The second round had
repaired on the first round's wires and its own reroute moved that input.
The stage now repeats the round on new wires, up to four rounds, until no
corner misses.

More rounds
-----------

A second run of the stage (`make finish-bank NUM_CORES=4`) repeated the
round on freshly extracted wires up to four times. The same input stayed at
-3.1 ps in every round, and the hold repair added no cell on it, though the
path has 229 ps of setup slack at SS in sign-off:

.. code-block:: text

   ECO second round: slow setup 8.7 hold 6.5, fast setup 137.6 hold -3.1, typical setup 91.0 hold 3.6 clock pin slew 56.8 ps
   ECO third round: slow setup 8.7 hold 6.5, fast setup 137.6 hold -3.1, typical setup 91.0 hold 3.6 clock pin slew 56.8 ps
   ECO fourth round: slow setup 8.7 hold 6.5, fast setup 137.6 hold -3.1, typical setup 91.0 hold 3.6 clock pin slew 56.8 ps

The stage now puts a delay cell right ahead of each endpoint that the repair
leaves below zero.

A third run (`make finish-bank NUM_CORES=8`, with the delay-cell step) gave
the same figures round by round. The step never fired: after each round's
hold repair the session read no endpoint below zero, and only the round's
own reroute, timed on the next extraction, took the input back to -3.1 ps.
Why the repair's view of that path differs from the routed one by 6 ps is not
known. The stage's extra rounds cost about 8 minutes each and gained nothing
here.

The third run's whole sign-off (`make signoff-bank SIGNOFF_THREADS=12`, with
the clock row gone from signoff/pending) gave:

.. code-block:: text

   OPEN  slack        40 of 42 items passed, 38 s
   SIGNOFF OPEN hrb_bank (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

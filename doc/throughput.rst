Lookup rate study
=================

Each partition keeps a queue of `QUEUE_DEPTH` entries for every lane, and the
lane ingress holds the same number of credits for every lane and bank pair. A
lane stops when the bank of the key at the head of its skid buffer has no
credit left, and the keys behind it wait too. The depth therefore decides how
much of the peak rate of `NUM_BANKS` lookups a cycle survives random bank
conflicts.

You run the study with ``make study``, which calls
``python3 model/hrb_model.py study``. It takes about 90 seconds on one core,
prints every figure as it is measured, and exits non-zero when no depth meets
the rule below or when a bulk swap costs more than 10% of the rate. The
figures in this note come from that command.

The model
---------

The study (`model/hrb_rate.py`) moves keys through the registers of the
lookup pipeline one clock edge at a time. Every lane is valid in every cycle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - What the model does
   * - E0
     - skid buffer
     - accepts a new key while fewer than two entries are held, so ready is
       a function of registered state
   * - E1
     - launch register
     - launches the head key when its lane and bank pair has a credit, and
       takes the credit
   * - E2
     - request register
     - holds the request in the partition
   * - E3
     - probe register
     - round robin over the eight lane queues and the maintenance slot, one
       probe per bank; a lane with an empty queue competes with its request
       directly (bypass), and a request that is not chosen enters its queue;
       the credit pulse of the chosen lane is registered
   * - E4
     - west strip
     - registers the credit pulse
   * - E5
     - credit counter
     - adds the credit back

A credit taken at launch edge L is back in the counter at L+4 and can be taken
again at L+5, so the credit loop is 5 cycles. One pair with d credits launches
at most d keys in any 5 cycles.

The remap table is filled by placing random 40-bit keys by the hash until every
way of every bank is used (2,048 rows at 8 banks, 1,536 at 6). Each lane then
draws its keys uniformly from those rows, so every lookup hits. The rate is the
number of probes a cycle divided by `NUM_BANKS`, over 200,000 cycles after
2,000 cycles of warm-up, with seed 20240601. Twenty batch means give a 95%
interval of at most 0.2 points on the full table, and a run with seed 7 moved
no full-table figure by more than 0.2 points.

Rate against queue depth
------------------------

The second pair of columns lengthens the credit loop to 7 cycles, as if a
register stage had been added to both the request row bus and the lane credits.
The plan allows such a stage where placed timing needs it.

.. list-table:: Rate in percent of peak
   :header-rows: 1

   * - `QUEUE_DEPTH`
     - 8 banks
     - 6 banks
     - 8 banks, loop 7
     - 6 banks, loop 7
   * - 1
     - 49.47
     - 58.00
     - 38.45
     - 45.04
   * - 2
     - 79.18
     - 86.62
     - 71.25
     - 80.34
   * - 3
     - 87.97
     - 92.55
     - 85.60
     - 91.16
   * - 4
     - 91.31
     - 94.79
     - 90.39
     - 94.24
   * - 5
     - 93.14
     - 95.93
     - 92.64
     - 95.65
   * - 6
     - 94.28
     - 96.67
     - 93.98
     - 96.49
   * - 7
     - 95.12
     - 97.15
     - 94.88
     - 97.03
   * - 8
     - 95.73
     - 97.51
     - 95.60
     - 97.43

Six banks reach a higher share of their peak because eight lanes offer eight
keys a cycle to six banks.

Choosing the depth
------------------

The depth is the smallest one that gives at least 85% of peak (5 points above
the 80% target) with the 5-cycle loop, and at least 80% with the 7-cycle loop,
at both bank counts. Depth 2 fails at 8 banks (79.18%). Depth 3 is the
smallest that passes, with 87.97% and 92.55% at the planned loop and 85.60%
and 91.16% with the longer one.

The design is built with `QUEUE_DEPTH` = 4. That gains 3.3 points at 8 banks
and 2.2 at 6, and cuts the loss to the longer credit loop at 8 banks from 2.4
to 0.9 points, for one more entry in each lane queue (8 entries of key, tag
and bucket, 464 flops a partition). The margin is kept because a workload with
hot keys behaves like the unbalanced table below, where depth 3 loses another
1.7 points at 8 banks.

Rate during a bulk swap
-----------------------

The swap engine is modelled as the interface document describes it: entries
in list order, one operation outstanding, and at most one swap per bank every
64 cycles. An operation reaches the partition one edge after the engine
launches it and then waits for the arbiter's maintenance slot. The write of
INVALIDATE can be granted from the second edge after its read. The engine
launches the next operation 3, 4 and 5 edges after the slot of the INVALIDATE
write, the WRITE_ROW and the VALIDATE, which covers `maint_done` and its
return register. Fill rows are always ready, which is the worst case for
lookups. Lists of 32 entries run back to back for the whole measurement,
either with random banks or with every entry in bank 0, where `SWAP_PACE`
limits the bank to one swap every 64 cycles.

.. list-table:: Rate with a bulk swap running
   :header-rows: 1

   * - `QUEUE_DEPTH`
     - Banks
     - List
     - Cycles per swap
     - Rate (% of peak)
     - Share of the rate without a swap
   * - 3
     - 8
     - random banks
     - 32.8
     - 86.73
     - 98.59%
   * - 3
     - 8
     - bank 0 only
     - 64.0
     - 87.15
     - 99.07%
   * - 3
     - 6
     - random banks
     - 35.3
     - 90.65
     - 97.94%
   * - 3
     - 6
     - bank 0 only
     - 64.0
     - 90.92
     - 98.24%
   * - 4
     - 8
     - random banks
     - 33.7
     - 90.00
     - 98.57%
   * - 4
     - 8
     - bank 0 only
     - 64.0
     - 90.11
     - 98.69%
   * - 4
     - 6
     - random banks
     - 36.0
     - 92.86
     - 97.96%
   * - 4
     - 6
     - bank 0 only
     - 64.0
     - 92.59
     - 97.68%

The serial engine needs about 33 cycles an entry, so with random banks no bank
comes near its pacing limit and the swaps take under 2% of the arbiter slots.
The lowest share is 97.68%, against the 90% requirement.

Unbalanced tables
-----------------

A table that is only partly filled gives the banks different numbers of rows,
and keys drawn uniformly from those rows load the banks unevenly. The rate can
then never exceed the mean number of rows per bank over the largest, whatever
the depth. With half the ways filled by the hash at seed 20240601, the banks
hold 105 to 147 rows at 8 banks (limit 87.07%) and 110 to 153 rows at 6 banks
(limit 83.66%).

.. list-table:: Rate in percent of peak, half-full table
   :header-rows: 1

   * - `QUEUE_DEPTH`
     - 8 banks
     - 6 banks
   * - 2
     - 77.29
     - 80.63
   * - 3
     - 83.71
     - 82.55
   * - 4
     - 85.38
     - 82.93
   * - 8
     - 86.68
     - 83.21

A workload that measures `lookup_rate_pct` must therefore keep the same number
of resident rows in every bank, as a full table does. Otherwise the figure
depends on the placement more than on the design.

What the study leaves out
-------------------------

- Misses, the return FIFO and the miss ports. Every lookup hits, and a hit
  holds its miss-entry reservation only from E3 to E4, so four entries never
  block a probe.
- Maintenance reads, the fill port, AHB traffic, resets and the sweep after
  reset.
- Clock gating and `wake`, which add no cycles while lanes are busy.
- The response path after E3, which has no back-pressure and adds a fixed
  4 cycles.
- Correlated keys. Every draw is independent, and hot keys that crowd one bank
  behave like the unbalanced table above.

Reference model
---------------

`model/hrb_model.py` gives the transaction-level behaviour that the testbench
checks against: the hash, lookups and hit counts, the three swap operations,
maintenance reads, the sweep after a core reset and the miss sampler.
``python3 model/hrb_model.py hash KEY`` prints t, h, the bank and the bucket
of a key (add ``--banks 6`` for six banks). ``make model-test`` runs its tests.

The model follows the sampler rules of the interface document: a new
`SAMPLE_INTERVAL` takes effect at the next reload, the counter holds while
`SAMPLER_EN` is low, and `SAMPLER_CLEAR` or a core reset returns the
replacement pointer to entry 0. A list entry that names a bank at or above
`NUM_BANKS` sends no fill request.

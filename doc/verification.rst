Verification
============

The top-level testbench `tb/hrb_top_tb.sv` (module `hrb_top_tb`) drives
`hrb_top`, instanced as `dut`, through its ports alone. It was written from
the specification and the interface document, not from the RTL. It holds its
own reference of the design: the hash, bank and bucket exactly as the
interface gives them, every bank's remap table, the row in every slot and the
hit count of every slot, all kept from the swap lists that the bench itself
runs. The bench plays the lookup lanes, the pooling engine on the response
ports, the HBM gather path on the miss and fill ports, and an AHB-Lite master.

You run the bench in twelve runs, each selected by a plusarg. Every run starts
from a power-on reset of both domains and ends with `BENCH PASS` or
`BENCH FAIL`. A run stops at its tenth error, and a cycle watchdog of its own
ends it with `BENCH FAIL` if it hangs.

Running it
----------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - `make bench`
     - builds the bench with Verilator through `signoff` and runs all twelve
       runs on the RTL, logs under `build/signoff/bench/`
   * - `make bench-six`
     - builds the bench directly with `NUM_BANKS` = 6 (`-DHRB_SIX_BANKS`) and
       runs `+test=workload`, failing below 80% of peak
   * - `make bench-power`
     - builds the bench inside a wrapper that watches the partitions' root
       gates and the lanes' row launch registers, and runs `+test=basic`,
       `+test=core_reset`, `+test=miss_stall` and `+test=workload` (see Gate
       and launch checks)
   * - `make bench-power-bad`
     - the same wrapper on four broken copies of the RTL and on a run
       without lookups, each of which must fail
   * - `make gate-equivalence`
     - runs the top beside its RTL from before the root clock gates, at
       eight and six banks, and compares every output at every edge (see
       Lock-step check of the root gates)
   * - `make gate-equivalence-bad`
     - the same check on twelve broken tops, each of which must stop (see
       Lock-step check of the root gates)
   * - `make check-gate-enables`
     - traces the combinational input cone of every root gate's enable in
       the RTL, with the partition as a black box, and fails if it reaches
       a top input or a partition output
   * - `make check-gate-enables-bad`
     - the same trace with `ret_valid` and `lane_valid` put back into the
       miss merge's and the lane ingress's enables, and `rsp_valid` and
       `ret_valid` put into the response and return gates' enables, which
       must fail
   * - `python3 tests/cases/hash_vectors.py`
     - rewrites `tests/cases/hash_vectors.txt`, the keys with the bank and
       bucket that an independent Python copy of the hash gives them

A run is one of the plusargs below, followed by `+period_ns=1.0`. `hclk` runs
at 1.666 ns, started off the `clk` grid so that the two clocks slide past each
other. The bench reads only `tests/cases/hash_vectors.txt` and checks its own
hash against it at the start of every run.

What every run checks
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Every response matches one outstanding lookup by lane and tag, on the
       port of the key's bank, once.
     - Hit latency, Responses have no ready
   * - A settled key hits with exactly the row of its slot, or misses if it
       is not resident. A key that a running list touches hits with its old or
       its new row, or misses, and never with any other row.
     - Ordering where requests meet, last rule
   * - Every miss matches one outstanding lookup by lane, tag and key, and is
       held on its port until `miss_ready`.
     - Misses
   * - Hits of one lane and bank, and misses of one lane and bank, keep their
       acceptance order.
     - Hit latency, Misses
   * - Fill requests follow the list with ID = index modulo 4, at most four
       outstanding and no ID reused before its row returned, held until
       `fill_req_ready`, and none within 1,024 cycles of a core reset.
     - Fill port, Resets
   * - `lane_ready` and `fill_ready` are low at every edge in core reset and
       fall within 10 ps of its assertion. `rsp_valid`, `miss_valid` and
       `fill_req_valid` are low from the second edge in reset. `lane_ready`
       rises within 80 cycles of release. `fill_ready` stays low until the
       fourth edge after release has passed and is high from then on (R18).
       With `scan_mode` high the core leaves reset at the release, so
       `fill_ready` rises two edges sooner.
     - Resets
   * - `ahb_hreadyout` is high while `hresetn` is asserted, and `ahb_hresp`
       is OKAY from its first `hclk` edge. Every ERROR takes its two cycles.
     - AHB-Lite port, Resets
   * - Nothing is left outstanding at the end: every lookup answered, no list
       or maintenance read busy, no fill request expected.
     - all

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Drives
     - Checks and covers
   * - `+test=basic`
     - register reads and writes, each word of swap list entry 4 read right
       after its write and list reads of three entries back to back, two
       ERROR cases of size and five of address, a list of four rows per bank on slots 40 to 43 (one count
       word), a hit and a miss on every lane for every bank, 300 cycles of
       all lanes on those rows, maintenance reads of remap ways and count
       words, one lone hit per bank
     - reset values, field masks, `SWAP_COUNT` clamp at 32, read-only
       writes ignored, ERROR for every unlisted offset tried; exact counts
       after back-to-back hits on one word in every bank; exactly one
       `rsp_valid` pulse per bank in the 20 cycles after a lone hit (R3)
   * - `+test=latency`
     - one hit per bank from every lane in turn, queues empty
     - 7 cycles from handshake edge to the edge that samples `rsp_valid`,
       the same for all; prints `hit_latency_min_cycles` and
       `hit_latency_max_cycles`; the final netlists are held to the same
       figure by `make check-latency-netlist` (see Project checks)
   * - `+test=workload`
     - 16 rows per bank installed by swap lists, then all lanes valid every
       cycle on keys uniform over the resident rows for 3,000 cycles, then
       2,100 cycles idle
     - `lookup_rate_pct` of at least 80; prints the window and idle
       boundaries (`workload_start_ns`, `workload_end_ns`, `idle_start_ns`,
       `idle_end_ns`) for power
   * - `+test=swap_bulk`
     - the workload for 1,500 cycles, then again while a 32-entry list runs
       over every bank; writes to the list, `SWAP_COUNT` and `SWAP_START`
       while it runs, and reads of list entries 1 and 2 while the walk runs,
       `SWAP_START` again once eight entries are done
     - `swap_rate_ratio_pct` of at least 90; the writes are ignored,
       `SWAP_DONE` never falls and the list runs to its end
   * - `+test=swap_race`
     - lookups of the old and the new key on all lanes across a swap of one
       way and slot; an install into way 2 of a bucket whose other ways are
       full; two lanes on one key in one cycle; four lanes on one count word;
       a swap into one slot of a word whose other slots are being hit; six
       entries for one bank with rows back two cycles after each request;
       entry 1 taking key A's way to slot 20 while entry 2 puts key C into
       slot 10, C's row returned first; in every bank, a bucket filled with
       a key, its complement (which hashes to the same bucket) and a third
       key, and its last way installed while all eight lanes look up other
       buckets of that bank; every key one or two bits away from those four
       that shares their bucket; in every bank in turn, three resident keys
       replaced in their own slots and one install, with the lanes on the
       old and new keys and `MREAD_CMD` written for that bank all along
     - old key hits then misses, new key misses then hits, on every lane
       (Murphi case of WRITE_ROW before INVALIDATE); exact counts after
       VALIDATE over a nonzero old count (R6, Murphi back-to-back case); the
       new row after an old row of all ones reads back exactly (R9); four
       hits in the full bucket (R4), in every bank, with all four ways
       reading back; every near key misses, so each key bit is compared
       both as 0 and as 1 in every bank; entry 5 asks for its row at least
       64 cycles after entry 0 (Murphi fill buffer case); A never returns
       C's row; every maintenance read that a swap overlaps finishes, and
       the old keys never return the new rows
   * - `+test=miss_stall`
     - both miss ports held until every lane has been blocked for 30 cycles,
       a count read and an eight-entry list while blocked, then port 0 alone
       for 400 cycles, then both; every bank in turn taking half of all keys;
       misses to every bank at full lane load with both ports ready, counted
       over 800 cycles;
       for every bank, twice, seven keys from each lane with both ports held,
       then released; in eight rounds, twelve keys from each lane to a
       different bank, so that every lane meets every bank alone behind held
       ports; at the start and at the end of the run, all lanes sending
       misses to one bank at a time with both ports held until every lane
       has stalled for 40 cycles, then port 0 released alone; for every bank, six lone misses and a count
       read, each 20 cycles after the last traffic, so that each return
       meets an idle miss merge
     - the read finishes within the bound and the list finishes while the
       misses are held; every miss delivered once; the new rows hit; lane
       credits that all return while the lanes wait are never overspent;
       each lone miss leaves and the count read completes, more misses per
       bank than its return credits, so a lost return would stall it (R16);
       each bank takes in as many lookups behind held ports at the end of
       the run as at its start, so no lane or return credit has been lost
       or gained; port 0 moves at least six misses back to back after its
       release, the two in its buffer and the four in the bank's FIFO, which
       needs a grant in the cycle of each handshake; under misses to every
       bank both ports move at least 98% of two misses a cycle, and each bank
       sends at least half of an equal share
   * - `+test=core_reset`
     - `rst_n` for 16 cycles just after an edge, with all lanes valid, an
       AHB write in its data phase and four fills outstanding; lanes held on
       the old keys across the reset; the stale rows returned 200 cycles after
       release and at 999 cycles after their requests; a new list on the same
       ways and slots started inside `FILL_DRAIN`; six rounds of misses to
       one bank whose credits return while it is idle; one row installed in
       every bank, then `rst_n` with `scan_mode` high and `scan_en` low,
       and lookups of those rows once `scan_mode` is low again
     - no lane handshake in reset (R7); `fill_ready` low until the fourth
       edge after each release of a reset at its minimum length (R18); the
       write ends OKAY or ERROR and
       `SAMPLE_INTERVAL` reads its reset value twice after release; old keys
       miss; every new key hits its own row (R2, Murphi stale return case);
       misses to the idle bank never stall (R1); after the reset in test
       mode `STATUS` shows `FILL_DRAIN` and `BANKS_READY`, `fill_ready`
       rises at the second edge and every old key misses, so each
       partition's synchronizer passed the reset straight through
   * - `+test=fabric_reset`
     - `hresetn` for 8 `hclk` cycles with a write pending, lookups and a list
       running, then a read in the first `hclk` cycle after release
     - lookups and the list carry on; `CTRL`, `MREAD_CMD` and `SWAP_COUNT`
       keep their values; the pending write lands or not, and never later;
       the first access completes
   * - `+test=fabric_reset`, at its end
     - `hresetn` alone for 8 `hclk` cycles, released 0.1 ns and 1.3 ns after
       an `hclk` edge, each time followed by one read of `ID` and, after
       another such pulse, one write of a new `SAMPLE_INTERVAL`, with the
       address phase sampled at the first, second and third `hclk` edge
       after the release; a default slave keeps `ahb_hready` high outside
       this slave's data phases, so the address phase is taken while the
       slave's synchronizer still holds it
     - each transfer waits with `ahb_hreadyout` low and ends OKAY; the read
       returns 0x4852_4201 although the read before it left `SAMPLE_INTERVAL`
       on `ahb_hrdata`; the written value reads back
   * - `+test=both_resets`
     - no reset before the first; both resets for 16 cycles, a short check,
       then both again in mid-traffic and the check again
     - full function after each; gives R1 its run from the start state that
       the simulator gives (see below)
   * - `+test=reset_sweep`
     - a write to `SWAP_KEY[5]` with `rst_n`, then `hresetn`, asserted at
       every `clk` and every `hclk` offset over the whole transfer, and a
       write in the first `hclk` cycle after each release
     - OKAY means it took effect; ERROR after `hresetn` never happens; no
       value changes after release; the first write after release takes
       effect when it gets OKAY and does not when it gets ERROR
   * - `+test=sampler`
     - misses on repeating keys with intervals 3, 0 and 2 and random
       `miss_ready` on both ports, misses with the sampler off, 37 distinct
       keys one at a time with interval 1, clears; then one key missed on
       four lanes and one row hit on the other four, with interval 1, until
       both counts have stood at 65,535 for 300 cycles (about 115,000
       cycles); then a second key saturated into entry 15 next to the first,
       with port 1 held half the time
     - the bench's own model of the sampler, fed from the miss handshakes at
       the ports, matches all sixteen entries each time: interval, lowest
       port, counts, replacement from entry 0 after a clear; the sampler
       counts in entries 0 and 15 and the hit count all stop at 65,535
   * - `+test=random +seed=1`
     - ten rounds of random lane load and hit share, every other one sending
       half the keys to one bank, miss backpressure with
       bursts of both ports held, `fill_req_ready` and fill delays, random
       lists of installs and replacements, random register work and
       maintenance reads during each list
     - everything above; counts read during hits lie between the count at
       the command and the count when the data arrived

Run `+test=both_resets` with `+verilator+rand+reset+2` so that the design
starts from random values. Every run passes from zero, all-ones and random
start states, because the bench judges the ports only from the fourth edge of
the first reset.

Lock-step check of the root gates
---------------------------------

The root clock gates of the top must change nothing at the ports. The
testbench `tests/top/gate_equivalence_tb.sv` holds two tops, each with the
RTL partitions inside: `hrb_top` and `base_hrb_top`, which make rebuilds
from commit 044accb, the last RTL before those gates, with every module
renamed. It never lands as a copy. Make applies seven patches to that base
first. `tests/cases/gate_base_list_read.patch` gives its register block the
registered list read, since that moves the acknowledge of a list read by one
edge and would otherwise show at `ahb_hreadyout`.
`tests/cases/gate_base_fill_stage.patch` gives its swap engine the fill port
register, since that moves every fill buffer write by one edge and would
otherwise show in the timing of the maintenance operations.
`tests/cases/gate_base_miss_ports.patch` gives its miss merge the two-entry
port buffers, since they take a grant while a port waits for `miss_ready`
and so change which miss leaves when. `tests/cases/gate_base_ready_stage.patch`
feeds its lane ingress from the registered per-bank ready flags through a
second copy of them, as the lane ingress now does, which raises `lane_ready`
two edges later after reset. `tests/cases/gate_base_read_port.patch` gives
its swap engine the registered read port of the swap list and its register
block the list read that is acknowledged two edges after the request, since
the port moves that acknowledge by one more edge and makes the walk wait an
edge after each step. `tests/cases/gate_base_sample_read.patch` gives
its register block the sampler read that is acknowledged one edge later, and
`tests/cases/gate_base_ahb_release.patch` gives its AHB slave the address
phase held over the release of `hresetn`, since the base would otherwise
answer a transfer sampled in the synchronizer's window with OKAY and no
effect. Both tops get the same inputs. The
outputs on `clk` are compared at every falling edge of `clk`, and the AHB
outputs at every falling edge of `hclk`. The first difference stops the run
with the cycle, the signal and both values. The one allowed difference is
`fill_ready`, which the gated top holds low for two more cycles after each
core reset (R18). The check lets the first two cycles of the base's
`fill_ready` after a low stretch differ and counts them.

The stimulus starts from both resets at power-up. It then runs lone lookups,
a swap list started inside the fill drain, and lone hits, and then random
episodes until the cycle limit. The episodes are idle stretches, sparse and
saturating lane traffic with random `miss_ready`, sparse misses behind miss
ports that are mostly held, swap lists under traffic, lists on one bank each
started as soon as the last has finished, maintenance reads of installed ways
and count words with and without traffic, sampler settings and clears, core
resets in idle and in mid-traffic, and fabric and combined resets in
mid-traffic. Lanes held valid across a core reset are taken in the first
cycle that `lane_ready` allows, and an AHB transfer follows each release. Fill rows return after random delays, and now
and then a fill arrives that nothing asked for. Background AHB reads cover
the status, list, sampler and read-data registers, and offsets and sizes
that answer ERROR. Resets are asserted and released at random points of a
cycle, 50 ps clear of the edges, and `scan_en` stays low.

Each run prints its progress every 20,000 cycles, with the share of edges at
which each root gate was closed. At the end the lanes and the bus go quiet,
and every root gate must then close within 3,000 cycles and stay closed for
200. A run also fails if any gate never closed or the stimulus gave no hits,
misses, fills or transfers. `make gate-equivalence`
runs seeds 1 to 4 for 200,000 cycles at each bank count, in under two
minutes with the builds. All eight runs pass, with 40 to 58 core and 34
to 64 fabric resets in each run. The gates were closed at 19 to 22% of the
edges for the lane ingress, 24 to 28% for the row launch payload, 68 to 80%
for the stations, 21 to 28% for the miss merge, 28 to 36% for the sampler,
53 to 62% for the swap engine, 77 to 82% for the fill payload, 64 to 67%
for the registers, 18 to 21% for the response stage and 12 to 15% for the
return stage.

`make gate-equivalence-bad` runs seed 1 at eight banks on thirteen tops, each
with one file edited, and passes only if every one stops with the expected
message:

.. list-table::
   :header-rows: 1

   * - Case
     - Edit
     - Stops on
   * - `merge_stage_gated`
     - the return stage behind the miss merge's root gate
     - `miss_valid`
   * - `response_without_credits`
     - the lane credits left out of `response_wake` and its hold
     - `rsp_valid`
   * - `return_without_credits`
     - the lane credits left out of the return gate's trigger
     - `miss_valid`
   * - `return_hold_short`
     - `RETURN_HOLD` at 2, two edges short of a miss that waited for a
       return credit
     - `miss_key`
   * - `lane_skid_gated`
     - the lane skid behind the lane ingress's root gate
     - `miss_valid`
   * - `sampler_clear_gated`
     - `SAMPLER_CLEAR` left out of the enable of `u_clear_gate`
     - `ahb_hrdata`
   * - `launch_without_wake`
     - `u_launch_gate` opened by the launch valids instead of `lane_wake`
     - `miss_key`
   * - `fill_without_busy`
     - the busy flag left out of `fill_wake`
     - `fill_req_key`
   * - `fill_without_launch`
     - the second issue stage left out of `fill_wake`
     - `ahb_hrdata`
   * - `csr_without_read`
     - the read busy flag left out of the register block's busy term
     - `ahb_hrdata`
   * - `swap_without_request`
     - the synchronized register request left out of `u_swap_gate`'s
       enable, so that an idle swap engine misses the two edges of a list
       read
     - `ahb_hrdata`
   * - `fill_ready_through_drain`
     - `fill_ready` held low through `FILL_DRAIN`
     - `fill_ready`
   * - `lane_always_open`
     - the lane ingress's gate never closes
     - a gate still open when quiet

The lock-step check cannot show an enable that arrives late, since the
simulation has no delays. `make check-gate-enables` covers that rule in the
structure instead. `scan_mode` is left out of the trace, because it is held
low in functional mode, and so is the raw `rst_n`, which reaches an enable
only through the reset synchronizers' test-mode bypass. Every gate passes
with registers alone in its cone.

Gate and launch checks
----------------------

A partition's root gate and a lane's row launch registers change power and
nothing at the ports, so the top-level bench cannot judge them. The wrapper
`tests/top/hrb_top_power_tb.sv` (module `hrb_top_power_tb`) holds that bench
unchanged as `bench` and adds the checks below. A failure goes into the
bench's own error count, so the run ends with `BENCH FAIL` like any other.
Every check samples at the falling edge of `clk`, where the enable that a
gate latches for the next rising edge has settled. At the rising edge a reset
asserted at that instant would race the sample.

The wrapper binds `tests/top/gate_probe.sv` into every instance of the clock
gate cell (`ICGx1_ASAP7_75t_L`). A probe whose instance path holds
`u_bank<N>` and then `u_clock_gate` passes that partition's enable to the
wrapper. Sign-off flattens the top before it inserts a mutant and keeps only
the names of cells and memories, so the cell is the one place at which the
RTL and the mutated netlist can both be watched. Sign-off runs the wrapper
as an extra bench in its bench, coverage and mutants checks, with
`+test=basic`, `+test=core_reset`, `+test=miss_stall` and `+test=workload`.
The captured inputs and row launch checks need the RTL's hierarchy, so they
are compiled only with `HRB_RTL_PROBES` defined, as `make bench-power` does.

The ports are active at an edge when `rst_n` or `hresetn` is asserted, any
`lane_valid`, `rsp_valid` or `miss_valid` is high, `fill_req_valid` or
`fill_valid` is high, or an AHB transfer is in its address phase or
`ahb_hreadyout` is low. The 66 edges after every release of `rst_n` count as
active too, because each partition then sweeps its 64 buckets behind its two
synchronizer stages with nothing at the ports.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule
   * - Quiet partition
     - Once the ports have been quiet for 16 edges, the enable of every
       partition's root gate must be low.
   * - Captured inputs (RTL)
     - At every edge at which a partition's `req_valid`, `maint_valid` or
       `ret_credit` is high, its root gate's enable must be high.
   * - Row launch (RTL)
     - A lane's launch register of a row (`row_launch`) loads exactly when
       the lane launches and the head's bank lies in that row, banks 0 to 3
       in row 0 and 4 to 7 in row 1.
   * - Reach
     - A run fails unless exactly one root gate was found in each
       partition and each was judged quiet at least once. With the RTL
       checks, every lane must also have loaded a launch register of each
       row.

A partition may stay busy for a few edges after the ports go quiet, while
a maintenance operation or the last lookup leaves its pipeline. Outside the
sweeps the longest seen in all twelve runs is 7 edges, and the bound of 16
edges is more than twice that. Each of the four runs has a quiet stretch
of 16 edges for every partition, and `make bench-power` prints the first.
Of the other eight runs, `+test=latency`, `+test=swap_bulk` and
`+test=random` never keep the ports quiet for 16 edges, and
`+test=reset_sweep` sends no lookups, so those four fail the reach check
alone. The other four pass every check.

`make bench-power-bad` builds the wrapper on four copies of the RTL, each with
one file edited in the build folder, and runs `+test=basic` on each. It
passes only if every run fails with the expected message. It also runs
`+test=reset_sweep`, which sends no lookups, on the RTL, and that run must
fail the reach check.

.. list-table::
   :header-rows: 1

   * - Case
     - Edit
     - Fails with
   * - `wake-held-bad`
     - the registered `wake` of partition 0 held high
     - `partition 0 gate open 16 edges after the last activity`
   * - `arb-busy-bad`
     - the read count term of the arbiter's busy inverted, in every
       partition
     - `partition 2 gate open 16 edges after the last activity`, and the
       same for every other partition
   * - `row-launch-bad`
     - lane 4's launch register of row 0 loaded on launches to row 1 too
     - `lane 4 launch register of row 0 load 1 with the lane's head for
       bank 4`
   * - `wake-dropped-bad`
     - the registered `wake` left out of the partitions' enable
     - `partition 0 gate closed at an edge that captures its inputs`
   * - `no-launch-bad`
     - none, `+test=reset_sweep` on the RTL
     - `launches to row 0 seen from 0 lanes, to row 1 from 0`

The first three are the mutants that survived the top-level bench alone
(see Survivors). On the RTL all four runs of `make bench-power` pass.

Unit benches
------------

Two smaller benches reach signals that the ports of `hrb_top` do not show.
Unlike the top-level bench, they may look inside the design.

.. list-table::
   :header-rows: 1

   * - Command
     - Bench
     - Checks
   * - `make bank-test`
     - `tests/bank/hrb_bank_tb.sv` drives one partition (bank 5) at its
       pins as the top's launch registers do, with requests for other
       banks on the row bus, seeds 1 to 3
     - every hit, miss, read and `maint_done` against its own reference;
       the partition's gated clock gives no edge in 50 idle cycles and none
       between return credits; codes 0, 6 and 7 with `maint_valid` are
       ignored; `bank_ready` rises exactly 66 edges after a release between
       edges (two for the synchronizer, one for each of the 64 buckets) and
       64 edges after one with `scan_mode` high, and old keys miss after
       both
   * - `make top-test`
     - `tests/top/top_unit_tb.sv` drives the top with a partition model
       (`tests/top/bank_model.sv`) in place of `hrb_bank`, at eight and six
       banks, seeds 1 to 3
     - registers, lookups, misses, sampler, swap lists and both resets; each
       partition model checks the `wake` lead of every request, operation
       and credit, the order and pace of swap operations, and that its row
       bus carries only requests for partitions of its own row; at every
       `clk` edge at which the register block takes the AHB payload
       (`u_csr.access` high), the payload has held the same value at the two
       edges before; `rdata` never changes while the acknowledge is up;
       swap list words read right after their writes, back to back and
       while a list runs;
       five late-copy runs, each a core reset in which one of
       the top's reset copies (west, south, east, north, core) is forced
       high for one more edge after its release, with lookups waiting on
       every lane and a fill return at every edge around the release, then
       lookups and a four-entry swap list; at no edge does a lane or fill
       handshake happen while the lane ingress or the swap engine is in
       reset; the partition models finish their sweeps one cycle apart, bank 0
       last, and no lane handshake happens at an edge unless every
       `bank_ready` was high at the edge before; in about 3% of the cycles
       without a due fill return the bench offers a return with a wrong row
       for an ID with no request outstanding, which must be dropped (about
       300 a run), since the partition models check every WRITE_ROW's data;
       no miss reaches the miss merge's return stage while its
       bank's FIFO is full, since the entry at the write pointer is written
       for every miss in the stage
   * - `make ahb-hold-bad`
     - the bench of `make top-test` at eight banks, seed 1, on a copy of
       the top whose `u_req_sync` is a single flop, and on a copy of the
       register block that acknowledges a list read at the edge at which the
       swap engine loads the entry, one edge before the read data
     - must fail the payload check, since the register block then takes
       the payload one edge sooner, and the read data check, since `rdata`
       then changes one edge after the acknowledge rises
   * - `make fill-reset-bad`
     - the bench of `make top-test` at eight banks, seed 1, on a copy of
       the top whose `fill_ready` follows the east strip's reset copy alone
     - must fail the reset handshake check in the run with the north copy
       late, since a fill return is then taken while the swap engine is
       still in reset
   * - `make miss-fifo-bad`
     - the bench of `make top-test` at eight banks, seed 1, on a copy of
       the top whose miss FIFOs hold two entries (`RET_CREDITS` of 2)
       behind partition models with four return credits
     - must fail the miss FIFO check
   * - `make banks-ready-bad`
     - the bench of `make top-test` at eight banks, seed 1, on a copy of
       the lane ingress that registers the OR of the `bank_ready` flags
       instead of their AND
     - must fail the lane ready check, since lanes are then taken while the
       last partition model still sweeps
   * - `make fill-stray-bad`
     - the bench of `make top-test` at eight banks, seed 1, on a copy of
       the swap engine that takes every staged fill return, whether its
       buffer is outstanding or not
     - must fail the partition models' WRITE_ROW data check

The payload check stands behind the 1,700 ps bound of the payload paths
(see Timing budgets, Resets and crossings). Each run of `make top-test`
checks 732 to 783 captures and finds none whose payload changed within the
two edges before. It also sees 575 to 626 read acknowledges, 22 of them
list reads, and no `rdata` that changed while the acknowledge was up. With
the one-flop synchronizer, `make ahb-hold-bad` fails 256 of 966 captures.
The others repeat the payload of the transfer before, as the status polls
do. With the early acknowledge it fails all 22 list reads. CI runs it,
and `make fill-reset-bad`, `make miss-fifo-bad`, `make banks-ready-bad`
and `make fill-stray-bad` as well. In every run
of `make top-test` a bank holds up to four misses, one in the return stage
and three in its FIFO, and none arrives while the FIFO is full.

The late-copy runs force the copy's net inside `dut`, which Verilator
supports, so they stay in the unit bench. In every run `fill_ready` rises
four edges after the release of `rst_n`, five with the east copy late, and
`lane_ready` after 76 edges. The forced edge is a logical edge only, since
the simulation has no delays.

Not covered
-----------

- The sampler rule for a read in the cycle of an update needs the read's
  crossing cycle, which the ports do not show.
- Unaligned transfers, `ahb_hburst` and `ahb_hprot` other than single and
  data access, and scan.
- Swap entries naming a bank at or above `NUM_BANKS` exist only with six
  banks, where only the workload runs.

Results
-------

On the RTL every run passes, from zero, all-ones and random start states.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - `hit_latency_min_cycles`, `hit_latency_max_cycles`
     - 7, 7
     - equal, at most 14
   * - `lookup_rate_pct`
     - 92
     - at least 80
   * - `lookup_rate_pct` with six banks (`make bench-six`)
     - 94
     - at least 80
   * - `swap_rate_ratio_pct`
     - 98: 90% of peak over a list of 1,111 cycles against 91% without
       (100 before the swap list's read port was registered, when the same
       list took 1,150 cycles)
     - at least 90
   * - simulation time of all twelve runs
     - 3.0 s, of which the sampler run takes 1.1 to 1.5 s
     - 40 s

Coverage and mutants
--------------------

The top's figures come from
`signoff run signoff/hrb_top.toml --only design,bench,coverage,mutants -j 4`
on commit e64fee5, the RTL with the closure changes after run top-38, with
the gate probe wrapper run as an extra bench. The lock item was left out of
that run, because it compares against a folder outside the checkout. The
frozen RTL (commit 8d631ec) gave the same mutant verdicts, with 824 of 824
lines and 381 of 382 branches. The partition's come from the same command on
`signoff/hrb_bank.toml`, which gives the same figures on commit 4253b84 as
on commit 5f2890c, whose RTL is that of the review fixes R16 to R18. Each partition mutant is made in the `hrb_bank` module, so
all eight partitions carry it, and this bench judges it through the top.
Sign-off counts an extra bench in coverage and mutants, but at a release
only the design's own bench counts, so the top has a row for each.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - General mutants caught
     - Control mutants caught
   * - `hrb_top`, with the wrapper
     - 100% (847 of 847)
     - 99.7% (384 of 385)
     - 30 of 30, one more proved equivalent
     - 19 of 20, one more proved equivalent
   * - `hrb_top`, this bench alone
     - 100%
     - 99.7%
     - 29 of 30
     - 18 of 20
   * - `hrb_bank`, through this bench
     - 100% (263 of 263)
     - 100% (112 of 112)
     - 27 of 30
     - 16 of 20

The bars are 90% of lines and of branches, and 26 of 30 and 14 of 20
mutants. The one verdict that changed is the partition's synchronizer with
its `scan_mode` bypass stuck off, which survived at 26 of 30 and is now
caught by the test-mode reset of `+test=core_reset`. The RTL of the strip
reset copies changed the top's draw again. It no longer holds the
`return_wake` and synchronizer survivors of the draw before, and the
arbiter and launch register survivors are now numbers 100 and 104, and the
registered list read left the draw and its verdicts as they were. The
uncovered branch of the top is the sample countdown holding its value,
which is never clocked, because `u_clear_gate` opens only for a reset, a
clear or a registered handshake. The default of the register block's read
decode counts as covered only because a list address passes through it.
The value that it gives is never loaded, and no read of an unlisted offset
reaches the register block, since the AHB slave answers it with ERROR.

The full buckets of `+test=swap_race` catch a stuck key bit in one bank's
tag compare and an arbiter that marks every slot as the read of INVALIDATE.
The maintenance reads during swaps catch a swap engine that mistakes which
bank has a read outstanding. In `+test=miss_stall` the rounds of one lane
against each bank catch a lane credit counter that gains credits, and the
repeated count of lookups taken behind held ports catches a partition that
loses a return credit when a miss leaves in the cycle a credit comes back.
In `+test=swap_bulk`, `SWAP_START` is written again once eight entries of
the running list are done. `SWAP_DONE` must not fall and the list must run
to its end, which catches a swap engine that restarts a running list. In
`+test=sampler` one key is missed into entry 0 and another into entry 15,
with port 1 held half the time so that port 0 carries both, until both
counts and one hit count have stood at 65,535 for 300 cycles. This catches
the compare against 65,535 lost in entry 15, which the earlier run, with
only entry 0 saturated, missed. It costs about 17,000 cycles.

Survivors
^^^^^^^^^

The design's own bench may not reach inside `dut`, because sign-off also
runs it on netlists. A mutant that only keeps a partition's clock running
survives that bench, because a partition whose clock runs while it is idle
answers every pin as it would with the clock stopped. In sign-off the gate
probe wrapper catches those (see Gate and launch checks). The unit benches
look inside as well, so each survivor was also applied by hand to a scratch
copy of the RTL and run through them. The table gives what catches each
one, or why no test that sign-off runs can.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Level, number
     - Mutant
     - Caught by, or the reason it cannot be
   * - `hrb_top` 11
     - the registered `wake` of partition 0 stuck high
     - sign-off's runs of the wrapper, where the partition's gate stays
       open in every quiet stretch. Also
       `wake-held-bad` of `make bench-power-bad`, and `make bank-test`
       with the partition's `wake` register stuck high, where the gated
       clock runs 50 edges in 50 idle cycles
   * - `hrb_top` 100
     - the read-count term of partition 2's arbiter busy inverted
     - sign-off's runs of the wrapper, in the same way. Also
       `arb-busy-bad` of `make bench-power-bad`, and `make bank-test`,
       where the gated clock runs while idle
   * - `hrb_top` 104
     - lane 4's launch register of row 0 loaded on launches to row 1 too
     - not in sign-off. `row-launch-bad` of `make bench-power-bad` fails
       the row launch check, and `make top-test` fails because the
       partition models of row 0 report lane 4's requests for banks of
       row 1 on their bus (552 errors at seed 1). No port changes, because
       the partitions of row 0 drop a request whose bank is none of theirs.
       Sign-off flattens the top for its mutants and keeps the names of
       cells and memories alone, and no cell or memory lies on that path,
       so no bench that it runs can see the extra load
   * - `hrb_bank` 0
     - the pending and done terms of the maintenance unit's busy stuck high
     - `make bank-test`: the gated clock runs while idle
   * - `hrb_bank` 15
     - operation codes 6 and 7 taken as known operations
     - `make bank-test`, which sends codes 0, 6 and 7 with `maint_valid`,
       each beside a timed lookup right after a grant of lane 7: the hit
       latency is 4 edges instead of 3. The top never sends those codes
   * - `hrb_bank` 16
     - the arbiter's busy term inverted for probes, INVALIDATE reads,
       WRITE_ROW and VALIDATE
     - `make bank-test`: the gated clock runs while idle
   * - `hrb_bank` 92
     - the response register loaded on every probe, hit or not
     - nothing. It changes `rsp_lane`, `rsp_tag` and `rsp_data` only while
       `rsp_valid` is low, where the interface gives them no value, and
       the top's station takes them only with a valid. `make bank-test` and
       this bench pass with it
   * - `hrb_bank` 98
     - the ingress's request match left out of its busy term
     - nothing. The top holds `wake` high in the cycle in which a request
       is at the pins, so the registered `wake` enables every edge at which
       a request register holds a match. Only a request without `wake`,
       which the partition boundary rules out, could show it. The partition
       bench gives `wake` exactly that lead and passes with it
   * - `hrb_bank` 101
     - `ret_valid` stuck high in the return path's busy term
     - `make bank-test`: the gated clock runs while idle
   * - `hrb_bank` 104
     - the reset hold of the clock enable loaded with 2'b10, one cycle
       instead of two
     - nothing. The sweep starts with the release and keeps the clock
       running for 64 cycles, so the second hold cycle never decides an
       edge. `make bank-test` and this bench pass with it

The partition bench catches the changed synchronizers in both modes because
it times `bank_ready` exactly: 66 edges after a release between edges, and
64 with `scan_mode` high. Its idle test counts the edges of the partition's
gated clock in 50 cycles with no work and between return credits, and the
gate must pass none.

Ortalis-HRB specification
=========================

Ortalis-HRB is the hot embedding-row buffer of the recommendation inference
accelerator. The chip carries sixteen instances, one per lookup cluster.
Software profiles embedding traffic and pins the hottest rows here, so that a
hit never touches HBM. Eight lookup lanes each present one 40-bit key a cycle.
A hit returns the 256-bit row at a fixed latency of 7 cycles on the response
port of the bank that holds it. A miss leaves on one of two miss ports toward
the HBM gather path. A swap engine installs new rows from a list that software
writes, while lookups continue.

The block is built in ASAP7 at 1.0 GHz as eight identical hardened partitions
(`hrb_bank`) and a shared top (`hrb_top`). What is seen at the ports and
registers is given in the Ortalis-HRB interface document. This document gives
the structure behind it, the clocks and resets, and the floorplans.

The RTL was frozen at commit 3f73ae2, the first pass of both levels through
layout and sign-off. During timing closure the RTL changes in place where a
sign-off timing report calls for it, and each such commit names the report
line. Any other change to the RTL goes in as an ECO: a patch in `eco/` that
make applies to a copy, with a script on the routed database and a sign-off
configuration of its own, so that make still rebuilds the frozen design.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - top level
     - `hrb_top`
     - shared logic in edge strips, partitions `u_bank0` to `u_bank7`
   * - partition
     - `hrb_bank`
     - one hardened block, built once and placed eight times
   * - core clock
     - `clk`
     - 1.0 ns
   * - fabric clock
     - `hclk`
     - 1.666 ns, asynchronous to `clk`, AHB-Lite only
   * - resets
     - `rst_n`, `hresetn`
     - active low, asserted asynchronously, released through a synchronizer
   * - modes
     - `func`, `shift`
     - `shift` runs every clock at 10 ns with `scan_en` high
   * - banks
     - `NUM_BANKS`
     - 8
   * - lane queue depth
     - `QUEUE_DEPTH`
     - 4, from the lookup rate study (91.3% of peak at 8 banks)
   * - return credits
     - `RET_CREDITS`
     - 4 miss entries a bank at the top
   * - swap pacing
     - `SWAP_PACE`
     - 64 cycles between swaps of one bank
   * - fill drain
     - `FILL_DRAIN`
     - 1,024 cycles after a core reset

Units
-----

The top's units sit in strips along the die's edges, next to the ports they
serve.

.. list-table::
   :header-rows: 1

   * - Unit
     - Strip
     - Function
   * - `hrb_lane_ingress`
     - west
     - a two-entry skid buffer per lane with a registered ready, the hash, a
       credit counter per lane and bank, and one launch register per row of
       partitions driving that row's request bus
   * - `hrb_rsp_station`
     - south
     - two register stages per bank between the partition and the port,
       the first behind the response gate and the second behind the
       stations' root gate, each stage's payload behind a clock gate enabled
       by the valid that it takes
   * - `hrb_miss_merge`
     - east
     - a return stage per bank, a miss FIFO per bank with credits back to
       the bank, round robin onto the two miss ports, a two-entry buffer at
       each port, and the read result of maintenance reads, of which one is
       outstanding at a time
   * - `hrb_miss_sampler`
     - east
     - 16 sampled miss keys with a count each
   * - `hrb_swap_engine`
     - east
     - the 32-entry swap list, four 256-bit fill buffers, the maintenance
       launch register of each row, and the per-bank operation handshake
   * - `hrb_ahb_slave`
     - north
     - AHB-Lite slave on `hclk`, request side of the register handshake
   * - `hrb_csr`
     - north
     - registers on `clk`, acknowledge side of the register handshake
   * - `hrb_sync`, `hrb_reset_sync`, `hrb_clock_gate`
     - all
     - two-flop synchronizer, reset synchronizer, ASAP7 integrated clock gate

Each partition holds the units below and four macros: two `fakeram_256x128`
for the row store, one `fakeram7_64x256` for the remap table and one
`fakeregfile_64x64` for the hit counts. Thirty-two macros in all.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - `hrb_bank_ingress`
     - request registers at the west edge, bank match, eight lane queues of
       `QUEUE_DEPTH`, credit pulses
   * - `hrb_probe_arb`
     - round robin over the eight lanes and the maintenance slot, with bypass
       of an empty queue; admits a probe only with a free miss entry
   * - `hrb_remap_table`
     - wrapper of the 64x256 macro: 64 buckets of four 64-bit ways
   * - `hrb_tag_match`
     - compares the four ways and selects the slot
   * - `hrb_row_store`
     - wrapper of the two 256x128 macros, low and high halves of each row,
       always written together
   * - `hrb_hit_counter`
     - read, increment and masked write of the hit-count words, with
       forwarding between back-to-back updates of one word
   * - `hrb_bank_maint`
     - executes maintenance operations, keeps the bucket image from
       INVALIDATE to VALIDATE, runs the clearing sweep after reset
   * - `hrb_bank_return`
     - the miss FIFO (four entries, reserved at admission), the read-data
       register, and the return bus

A way is stored as {15'b0, valid, slot[7:0], key[39:0]}, way w in bits
[64w +: 64] of the bucket.

Lookup pipeline
---------------

Edge E0 is the edge that accepts a key on a lane. Every bank's path holds the
same registers, so the hit latency of 7 cycles holds by construction for every
bank.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - What is registered
   * - E0
     - west strip
     - skid buffer entry, with the bank and bucket hashed from the key
   * - E1
     - west strip
     - launch register, after the credit check
   * - E2
     - partition, west edge
     - request register, all lanes, in every partition of the row
   * - E3
     - partition
     - probe register after bank match, bypass or queue, and arbitration;
       the remap macro samples the bucket
   * - E4
     - partition
     - tag compare and slot select done; the row macros sample the slot and
       the counter macro samples its word
   * - E5
     - partition, south edge
     - response register; the counter word is written back
   * - E6
     - south strip
     - response station
   * - E7
     - south strip
     - output register at the port

The key is hashed on its way into the skid buffer, and each entry keeps the
bank and bucket beside the key and tag. Between E0 and E1 only the credit
check then stands before the launch registers' enable. On run top-38, with
the hash of the head key in the same cycle, the payload missed setup at SS
by up to 196 ps on 223 endpoints, most of it in cells: three levels of XNOR
in the hash, the credit check, and the buffering of an enable that loads 61
flops a row.

Tag compare and slot select have the one cycle between E3 and E4. The path is
the remap macro's clock-to-output (218 ps in its typical view, 10% derated),
four 40-bit compares and a four-way select of 8 bits, into the row macros'
address setup. A hit's miss-or-hit result is known at E4, where a miss is
pushed into the return FIFO.

The arbiter admits a probe only while the return FIFO has a free entry not
reserved by a probe already in the pipeline, so a miss always has a place.
Maintenance operations take the ninth round-robin slot and need no miss entry.
Each arbiter slot is one of: a probe, the read or the write of INVALIDATE, a
WRITE_ROW, a VALIDATE, a READ_REMAP or a READ_COUNT.

Hit counts
^^^^^^^^^^

The counter macro is read at E4 with the slot's word and written at E5 with a
bit mask over the slot's 16-bit field. A hit adds one, saturating. VALIDATE
writes zero. A READ_COUNT returns the word. The write of one slot and the read
of the next meet on one edge, so the unit keeps the last written word and its
address, and a read of the same word in the next cycle takes the kept word.
VALIDATE's zero write goes through the same comparison, so the first hit on a
new row counts 1.

Swap protocol
-------------

For each list entry the swap engine fetches the row into a fill buffer, then
sends the bank INVALIDATE, WRITE_ROW and VALIDATE, each after the previous
one's `maint_done`. INVALIDATE takes two arbiter slots: the read, which loads
the bucket image into the bank, and the write, which writes the image back
with the way cleared. The remap macro has no write mask, so VALIDATE writes
the same image with the new way merged. WRITE_ROW writes the row macros at
E4 of its slot, the stage at which probes read them, so every probe chosen
before it has read the old row. A swap costs its bank four slots, and a bank
gets at most one swap every 64 cycles, so lookups lose at most about 6% of a
bank's slots while a list runs.

The fill port has one register stage at the east edge. `fill_valid`,
`fill_id` and `fill_data` are registered on the fill gate's clock, and the
engine takes a return from that copy one edge later. The buffer write,
`slot_filled`, `fill_outstanding` and the drain all act on the staged valid
and ID, so the 550 ps of input delay reaches one register each instead of
the enables of the 1,024 buffer flops. The staged valid is cleared by the
swap engine's reset and the staged payload loads at every edge, since it is
read only with the staged valid. A return whose buffer is not outstanding is
dropped one edge after it arrives. A return staged in the cycle in which
the reset asserts is dropped too, because the buffer states are cleared at
that edge and the buffer is not marked filled.

The engine runs the list in order, one entry at a time, while fill requests
run up to four entries ahead. Running in list order keeps the rule that an
entry's slot must be free, the way's own, or freed by an earlier entry. The
per-bank handshake on `maint_done` keeps at most one operation outstanding in
each bank, whatever the miss ports do, and enforces one swap per bank at a
time.

These rules were model-checked in Murphi before the bank's RTL was written.
The models and what they leave out are described in the section Protocol
models.

Clocks
------

`clk` runs all lookup, miss, fill and swap logic. `hclk` runs only the AHB
slave and the request side of the register handshake. The two are
asynchronous. Single signals cross through `hrb_sync`. The register handshake
is a four-phase request and acknowledge, with the address, write data and
read data held stable while the request or acknowledge is up.

The register block takes a request at the edge that ends the first cycle of
the synchronized request. For a write, and for a read of any register outside
the swap list and the sampler's entries, it raises the acknowledge and loads
the read data at that edge. A read of a sampler entry (`SAMPLE_KEY`,
`SAMPLE_INFO`) takes the entry into a register of the register block at that
edge, and loads it into the read data and raises the acknowledge one edge
later, because the sampler's entry mux stands in the east strip and the read
data register in the north strip, and in one cycle the path missed setup at
SS by up to 142.9 ps on 24 read data endpoints (run top-40). A read of `SWAP_KEY` or `SWAP_ENTRY` instead loads a read flag
(`list_read`) there, and the swap engine loads the entry's index into the
read port's index register at the same edge. The list's read port is a
32-to-1 mux over 59 bits in the swap engine that also feeds the walk's slot
fields and fill request, and its output register (`list_rdata`) loads the
entry at the next edge. The register block loads the read data and raises
the acknowledge one edge after that, two edges after it took the request.
Both ends of the mux are registers, because on run top-38 the mux ran from
the register block's `list_read` through the index select into the read data
and the slot fields, and missed setup at SS by up to 184 ps on 32 read data
endpoints and by up to 93 ps on 69 slot field endpoints. Otherwise the
index register follows the walk, and the walk steps only on data read with
its current index, so it waits at least one edge after each step, start or
register read. In both cases the read data is loaded at the edge that raises
the acknowledge and holds until the acknowledge falls.

Each partition gates its own tree with one clock gate right after its clock
pin. The reset synchronizer and the enable logic sit on the ungated clock,
ahead of the gate. The enable is the OR of the registered `wake`, the
partition's own busy signal (any valid bit, queue entry, pending operation,
credit pulse or miss entry) and its reset, held for two cycles after release.
The top raises a bank's `wake` from any lane activity, from a maintenance
operation for that bank, and from a return credit for that bank, in each case
at least two edges before the edge that captures the signal in the
partition. The east strip's `wake` registers are loaded from registers
alone: the miss merge's two return credit stages and the swap engine's two
issue stages, which stand between the decision and the launch. On run top-38 they also
took the miss ports' grant and the swap engine's issue decision, which
raised `wake` one edge earlier than needed, and missed setup at SS by up to
167 ps, because placement puts those registers near the partitions' pins,
far from the units. The lane activity register has one copy for each
partition (`lane_wake_bank`, the lane ingress's `bank_wake` output), so
that each copy drives only its own partition's wake gate. The copies stand
in the lane ingress, with its reset, since as registers of the top they
took the top's shared lane reset gate, which placement put near the north
strip (run top-42: -492.7 ps at SS at the copy for `u_bank2`). Shared with the launch gate, one register drove all
eight gates, and its buffered net ran about 1,100 um to the gate of
`u_bank2` in the south strip (run top-40: -205.2 ps at SS at
`u_bank2/wake`). `lane_wake` itself stays for the launch gate.

The top gates each of its strip units on `clk` in the same way, with one
`hrb_clock_gate` at the root of the unit's part of the tree. Synthesis gates
the wide enable registers, and the flow clones each of those gates into leaf
gates beside their registers, but with leaf gates alone the trunk, the region
drivers, the leaf buffers and the leaf gates' clock pins toggle in every
cycle. In run top-21 the standard cells drew 14.9 mW idle against 39.9 mW
under the workload (37.3%, against the limit of 15%), and 13.4 mW of the idle
figure was clock network, nearly all of it the top's, since each partition's
root gate closes in idle. The root gates stop that tree when the lanes are
quiet and no swap runs.

A root gate must pass every edge at which a register behind it can change.
Its enable is the OR of the unit's own busy term, which is high while any of
the unit's registers is away from its idle value, the registers of other
units that can move one of its registers out of idle, and the reset of the gate's own strip,
held for two cycles after release. A root gate's copies see the clock about
240 ps before the registers do, and the gate's enable setup is about 83 ps
at the slow corner, so an enable must settle about 320 ps before the
registers' edge. Every term is therefore a register in the gate's own strip,
and no top input or partition output reaches an enable. The registers that
take such an input run on the ungated clock, or behind a gate that a
register opens ahead of the input (see below). Every gate
takes `scan_en` on its test enable.

Each root gate and every term of its enable stay in one strip, because the
flow gives a gate a copy in every region that holds its loads, and a copy in
another strip waits for its enable across the die. In run top-22 such
enables missed setup by up to 548 ps. Each strip therefore has a reset
synchronizer of its own, whose copy resets the strip's units and registers
(see Resets) and gives its gates their reset term:

.. list-table::
   :header-rows: 1

   * - Strip
     - Reset copy
     - Gates with a reset term
   * - west
     - `u_lane_reset`
     - `u_lane_gate`
   * - south
     - `u_south_reset`, cleared by the west copy
     - `u_station_gate`, `u_response_gate`
   * - east
     - `u_fill_reset`
     - `u_merge_gate`, `u_sampler_gate`, `u_return_gate`
   * - north
     - `u_north_reset`
     - `u_swap_gate`, `u_csr_gate`

Since a gate's reset term is the copy that resets its registers, the gate
passes every edge in reset and the two edges after it, whichever edge its
strip's copy releases on.

The flop counts below are those of the RTL at eight banks.

.. list-table::
   :header-rows: 1

   * - Gate
     - Strip
     - Registers
     - Flops
     - Enable terms besides the reset term
   * - `u_lane_gate`
     - west
     - the lane ingress's credit pulses and counts, the launch valids
     - 272
     - a skid entry, a skid `ready` low, a launch valid, a registered
       credit pulse, a credit count below `QUEUE_DEPTH`
   * - `u_launch_gate`
     - west, along the row buses
     - the payload of both rows' launch registers (`req_key`, `req_tag`,
       `req_bank`, `req_bucket`)
     - 976
     - `lane_wake` alone, no reset term
   * - `u_station_gate`
     - south
     - every station's port stage, its payload behind a gate enabled by the
       station valid
     - 2,176
     - a station or port valid
   * - `u_merge_gate`
     - east
     - the miss FIFOs and pointers, return credits, round robin, miss port
       buffers
     - 2,100
     - a miss in a return stage or FIFO, a return credit in its three
       stages, a miss port valid
   * - `u_sampler_gate`
     - east
     - the sampler's handshake register, keys and counts
     - 937
     - a registered miss handshake, `miss_valid`
   * - `u_fill_gate`
     - east
     - the fill port register, the fill request payload, the four fill
       buffers, the payload of both rows' maintenance launch registers
     - 1,955
     - the east reset hold, `fill_wake`
   * - `u_swap_gate`
     - north
     - the swap list and the rest of the swap engine
     - 2,331
     - a list running, the fill drain, a pace counter running, a fill
       request or fill outstanding, a swap operation pending, a maintenance
       read waiting or outstanding, a registered `maint_done`, an issue
       stage or `maint_valid`, the list write, count write, start and
       maintenance read commands of `hrb_csr`, and the synchronized register
       request, which covers the two edges of a list read
   * - `u_csr_gate`
     - north
     - the register block
     - 158
     - the acknowledge, a list read, a command pulse, a maintenance read
       awaited, the synchronized register request
   * - `u_response_gate`
     - south
     - every station's first stage, its payload behind a gate enabled by
       `rsp_valid`
     - 2,176
     - `response_wake` alone
   * - `u_return_gate`
     - east
     - the miss merge's return stage (valid, kind and data of each bank)
     - 528
     - `return_wake` alone

With the skid on the ungated clock, `u_lane_gate` drives registers alone and
no leaf gates, so the flow clones it into leaf gates beside its registers
like any other gate of that kind, and it gets no copies at the root. Its
enable then has most of the cycle.

`u_launch_gate` and `u_fill_gate` hold payload, which has no reset, apart
from the fill port's staged valid. Each is opened by one register that is
high in the cycle before every edge at which the payload loads, so the
enable has no logic after its register and a copy of the gate anywhere
along the strips has the cycle less about 320 ps to receive it. `lane_wake`
is the registered lane activity, which also wakes the partitions. A row
launch needs a skid entry, which was present or pushed in the cycle before.
`fill_wake` is the swap engine's busy flag, its start command and its second
issue stage, registered at the top. A walk step needs busy, and so do a fill
return and its buffer write one edge later, since a list waits for every row
that it requests. A maintenance launch follows the second issue stage. The
fill gate also opens with the east strip's reset and its two-edge hold, so
that the staged valid is cleared in every core reset.

A return that arrives outside a list can be staged at the fill gate's last
open edge and stay in the stage while the gate is shut. It is dropped,
because no buffer is outstanding while the engine is idle, and busy opens the
gate again by the edge at which the next fill request is taken.

Three inputs need no term of their own. A partition sends a lane credit only
for a request that it holds, and the pair's count stays below `QUEUE_DEPTH`
from that request's launch until the edge after the credit is taken. A
partition raises `maint_done` only for an operation that the swap engine still
marks pending or outstanding. A staged fill return is taken only into a
buffer marked outstanding. This keeps the fill port's 550 ps of input delay and the
long credit wires out of the enables. The register block takes a maintenance
read's result only while its read busy flag, a term of its own gate, is
high. The response stations' port stages share one gate, since they sit in
one strip and every bank answers under the workload. The port stage's valid
runs on that gate's clock, which is open while any station valid is high, so
a lone hit still gives exactly one cycle of `rsp_valid`.

The lane skid takes `lane_valid`, which comes from outside with no warning,
so it runs on the ungated clock. Its payload sits behind leaf gates beside
it, which see the clock with their registers and so leave the late input
most of the cycle. The sampler's clear-driven registers are gated the same
way, since `SAMPLER_CLEAR` comes from the north strip.

.. list-table::
   :header-rows: 1

   * - Unit
     - On the ungated clock
     - Behind leaf gates
     - Late input
   * - `hrb_lane_ingress`
     - each lane's skid entry valids and registered `ready`, the copies of
       the partitions' ready flags and `banks_ready_q` (33 flops)
     - the skid payload with its hashed bank and bucket (976 flops),
       enabled by a push or a launch
     - `lane_valid` (400 ps of input delay)
   * - `hrb_miss_sampler`
     - (none)
     - the sample countdown, the replacement pointer and the entries' valid
       bits (28 flops), behind `u_clear_gate`, enabled by the east copy of the reset,
       `SAMPLER_CLEAR` or a registered handshake
     - `SAMPLER_CLEAR`, from the north strip

A leaf gate sees the clock about 100 ps before its registers and needs about
60 ps of enable setup, so an enable costs about 160 ps more at a leaf gate
than the same logic costs at a flop's D pin. Registers whose enable arrives
late in the cycle, and whose root gate already stops them in idle, are
therefore kept off leaf gates. They carry the attribute `no_clock_gate`,
and synthesis leaves their enable muxes in place. In run top-30 their leaf
gates missed setup at SS by the amounts below.

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Enable
     - Root gate
     - Leaf gate slack (run top-30)
   * - the lane ingress's launch payload (`req_key`, `req_tag`, `req_bank`,
       `req_bucket`)
     - 976
     - the row launch, through the credit check (on run top-30 also
       through the hash of the head key)
     - `u_launch_gate`
     - -217 ps

The miss FIFO entries and the miss port buffers keep their leaf gates,
because their enables no longer wait for `miss_ready` (see below). The swap
engine's fill buffers keep
theirs as well. Without them, the enable muxes of all 1,024 flops hung on
`fill_valid` and `fill_id`, and 976 of those flops missed setup by up to
64 ps on run top-33's global route, 38.9 ns in all, where the gates'
enables had missed by 0.6 ns in all on run top-32's. On run top-35 the
gates' enables, which still took `fill_valid` and `fill_id` from the ports,
missed setup at SS at 104 endpoints, 10.2 ns in all. The fill port
therefore has a register stage of its own (see Swap protocol), and the
gates' enables now start there.

A partition answers only what the top has sent it, so the top knows ahead
when `rsp_valid` or `ret_valid` can rise. The response stations' first stage
and the miss merge's return stage therefore sit behind root gates of their
own, `u_response_gate` and `u_return_gate`, each opened by one register in
its strip that is high in every cycle before an edge at which a response or
a return can arrive. The stations' payload keeps its leaf gates, enabled by
`rsp_valid`, because under the workload they hold each bank's 264 flops
still while that bank is silent. The return stage's kind and data have no
leaf gates and load at every edge that `u_return_gate` passes, because
`ret_valid` reached their gates across 300 um of wire and missed setup by
109 ps after the tree (run top-30), and nothing reads them while the
stage's valid bit is low. `u_return_gate` therefore drives registers only,
and the flow names it in `HRB_ROOT_GATES` so that it gets copies at the
root like the gates above leaf gates.

The enables come from counts that the top keeps. Below, G is the edge at
which a partition registers a probe (E3), and edges are counted at the top.

- A lane credit is out from the launch (E1) until the lane ingress counts
  it back at G+2, the edge after it takes the partition's credit pulse, so
  `lookups_outstanding` (any count below `QUEUE_DEPTH`, or a registered
  credit pulse) is high after every edge from E1 to G+1.
- A hit is registered at the partition's south edge at G+2 (E5). The
  station stage takes it at G+3 (E6) and clears its valid at G+4.
- A miss goes out on the return bus at G+2 if its bank holds a return
  credit, one edge later if a maintenance read's data goes first. The
  return stage takes it at G+3 or G+4 and clears it one edge later.
- A bank that holds a miss for want of a return credit sends it at c+3,
  where c is the edge that registers `ret_credit` at the top (the bank
  registers the credit at c+1 and counts it at c+2), or at c+4 behind a
  maintenance read. The return stage clears it at c+5 or c+6. The miss
  merge's `credit_returning` (its two credit stages and `ret_credit`) is
  high after c-2 to c.
- A maintenance read (READ_REMAP, READ_COUNT) returns its data on the
  return bus at least six edges after the swap engine sets `mread_out`,
  which falls two edges after the data, when the engine has taken
  `maint_done`. INVALIDATE, WRITE_ROW and VALIDATE answer on `maint_done`
  only.

.. list-table::
   :header-rows: 1

   * - Register
     - Strip
     - Set from
   * - `lookup_pending`
     - west
     - `lookups_outstanding`
   * - `lookup_pending_relay`
     - between the west and east strips
     - `lookup_pending`
   * - `read_pending`
     - east
     - `mread_out`
   * - `response_hold`, `response_wake`
     - south
     - `lookup_pending`
   * - `return_hold`, `return_wake`
     - east
     - `lookup_pending_relay`, `credit_returning`, `read_pending`

A wake register is set at the edge after its trigger is high and stays set
for K more edges through its hold counter, so a trigger that is high after
edge t opens the gate for edges t+2 to t+2+K. The response gate passes every
edge from E4, two edges before the earliest response at E6, to G+4+K. It
needs K of 0, and `RESPONSE_HOLD` is 2. The relay puts the return gate one
edge later, from E5 to G+5+K for a lookup, and up to c+2+K for a held miss,
which needs K of 4. `RETURN_HOLD` is 6. A maintenance read opens the return
gate at least four edges before its data and holds it past the clear. The
extra edges keep each gate open a little longer after traffic, which costs
nothing in idle.

The return stage stands as the newest entry of its bank's miss FIFO. A miss
in the stage can leave at the next edge when the FIFO is empty, and moves
into the FIFO otherwise, so misses leave on the same cycles as they did when
the FIFO took the bus, and the return credit loop keeps its length. Together
the stage and the FIFO hold at most `RET_CREDITS` misses of a bank, because
a partition sends a miss only on a return credit and gets the credit back
only after the miss has left. A miss in the stage is therefore written into
the slot at the write pointer in every case, which is free, and only the
pointer waits for the grant. This keeps `miss_ready` out of the enables of
the FIFO entries' leaf gates. A read result is handed from the stage to the
register block in the cycle after its return, as before.

Each miss port has a buffer of two entries. A grant writes the entry at the
port's write slot, and the port shows the entry at its read slot, which a
handshake advances. The merge grants a port while its buffer is not full at
the start of the cycle, and never looks at `miss_ready`. A port with one
entry can therefore take a grant in the cycle in which that entry leaves, and
moves one miss every cycle while `miss_ready` stays high. A miss still shows
on the port at the edge after it leaves the return stage or the FIFO.
`miss_ready` reaches only six flops, the valid, full and read slot of each
port, through two gates. On run top-35 it reached the 110 flops of the
single held miss of each port through the grants and missed setup at SS on
174 endpoints, 16.9 ns in all. A bank is kept out of one port while the
other port holds one of its misses in either entry, so misses of one bank
keep the order that the interface document gives under Misses. With both
ports held, the top holds up to six misses of one bank, four in its return
stage and FIFO and two in one port buffer.

The reset synchronizers, the synchronizers of both resets' status and of the
register request, the reset holds, the `wake` registers, `fill_wake`, the
registers that open the response and return gates, the registered
`bank_ready` and the lane ingress's copies of it stay on the ungated clock.
With the skid's flops these are about 83 single flops that still see every
edge in idle, beside the clock pins of
the skid's leaf gates and `u_clear_gate`. The AHB slave runs on `hclk` and
has no root gate. `make gate-equivalence` runs the top against its RTL from
before the root gates, cycle for cycle with the same stimulus, and compares
every output at every edge, except that `fill_ready` may stay low for two
more cycles after each core reset. `make check-gate-enables` traces each root
gate's enable back through its logic and fails if it reaches a top input or a
partition output. The idle power with the root gates has not been measured
yet. It needs a routed top.

At the top, `clk` enters at the middle of the north edge. A buffered trunk
carries it both ways along the strips to a local tree in each region of a
strip, and a driver in the north strip feeds each partition's clock pin.
Every branch is padded to the same latency, and each partition's pin gets the
clock early by the partition's own insertion delay less 120 ps, so the
partitions' registers see each edge 120 ps after the strips' registers. The
request row bus, whose budget is the tightest, gains that time (see Timing
budgets).

The branches to the partitions' clock pins are planned wires. Each pin's
driver, a BUFx24, stands in the north strip straight above the pin. A row 1
pin lies beside that strip. A row 0 pin lies on the channel between the
rows, 186 um below it, and its branch is one M7 column over the row 1
partition, drawn wide and double spaced (0.288 um wide, 0.072 um apart) and
held there by route guides that the flow writes after global routing. The
global router keeps only clock nets without a register pin to the clock
layers, and in run top-38 it took three of the four row 0 branches down a
channel on M3, whose 6 kohm gave `u_bank2/clk` 613 ps of slew. The partition
buffers its own clock pin with a BUFx12f beside the pin, so a branch sees
about 3 fF instead of the 23.5 fF of the partition's wire to its tree.

Every partition clock pin must meet this window on the routed top, at SS, TT
and FF, in func mode:

.. list-table::
   :header-rows: 1

   * - Figure at each partition clock pin
     - Limit
   * - rising slew
     - at most 100 ps
   * - rising arrival
     - within 15 ps of the mean of the eight pins

The partition is built and signed off with its clock pin driven by a small
buffer, about 20 ps of slew. Between 20 and 100 ps of input slew, the pin
buffer's delay at SS grows by about 10 ps (the library's BUFx12f table at
23 fF), so at 100 ps the partition's registers see the clock at most 10 ps
later than its views give, which the top's balance cannot see. The balance
step pads all eight branches to one latency on placement estimates, and a
pin that the routed wires make late by d takes d from the hold slack of
every bus into that partition. The launch-side hold repair keeps 12 ps, and
the partition's own inputs keep 6 ps, so a pin may stand 15 ps from the
mean. `make check-bank-clock` reads the slew and arrival at every partition
clock pin from the routed top with its extracted wires, at each corner, and
fails outside the window.

Each root gate gets a copy in every region of its strip that holds its
loads, on a driver of the region that serves only the copies, so that the
balance step pads the copies' branch and the ungated branch of the region
apart. In run top-23, after the tree, the enables of four gates met setup at
SS on placement parasitics. The miss merge's gate missed by up to 29 ps on
`ret_valid`, and the lane ingress's by up to 13 ps on `lane_valid`. Both
terms have since left the enables, and the enables of `u_launch_gate`,
`u_fill_gate`, `u_response_gate` and `u_return_gate` have not been timed
after a tree yet.

Resets
------

Flip-flops have synchronous resets, since the ASAP7 scan flops have none. The
raw `rst_n` and `hresetn` each pass through their own `hrb_reset_sync` in
every place that uses them: one for `rst_n` in each partition, and at the
top four for `rst_n`, one for the south strip cleared by the west copy, and
one for `hresetn`. The synchronizer asserts its output asynchronously and
releases it on the second edge. In `scan_mode` it passes the raw reset
straight through.

At the top, `rst_n` has a synchronizer for each strip, and every unit and
register on `clk` takes the copy of the strip that it stands in or serves,
so that no reset has to cross the die within a cycle. In run top-30 the
single core reset, placed in the east strip and shared by every unit, missed
setup at SS by up to 333 ps at the wake registers and by up to 215 ps at the
lane ingress.

.. list-table::
   :header-rows: 1

   * - Copy
     - Strip
     - Resets
   * - `u_lane_reset` (`lane_rst`)
     - west
     - the lane ingress with `lane_ready`, its copies of `bank_ready_q` and
       its `banks_ready_q`, the
       register block's copy of `banks_ready_q`, `lane_wake`,
       `lookup_pending`, the west gate hold
   * - `u_south_reset` (`south_rst`)
     - south
     - the response stations, `response_hold`, `response_wake`, the south
       gate hold
   * - `u_fill_reset` (`fill_rst`)
     - east
     - the miss merge, the miss sampler, `east_wake`, `fill_wake`,
       `read_pending`, `return_hold`, `return_wake`, the east gate hold,
       `fill_ready`
   * - `u_north_reset` (`north_rst`)
     - north
     - the swap engine, the register block, `u_req_sync`,
       `u_fabric_up_sync`, `bank_ready_q`, the north gate hold
   * - `u_core_reset` (`rst`)
     - (none)
     - only the core status that the fabric domain sees, through
       `u_core_up_sync` on `hclk`

`rst_n` reaches no synchronizer in the south strip within its 400 ps bound,
so `u_south_reset` is cleared by the west copy instead. It asserts with the
west copy and releases two edges after it. A south copy that only took the
west copy through a register would assert one edge late, and a station
holding a response would then drive `rsp_valid` after the first edge in
reset, against the interface (with such a copy, `+test=core_reset` and
`+test=both_resets` of the top-level testbench fail on it).
`lookup_pending_relay` has no reset, because it stands between the west and
east strips. It copies `lookup_pending`, so it is low from the second edge
in reset, and the east strip's gate hold keeps the return gate open until
then.

Each copy asserts as soon as `rst_n` falls. The copies sample the same
`rst_n` on the same edges, so in simulation they release together, but a
release of `rst_n` close to an edge can reach one copy's first stage before
the edge and another's after it. Any two copies on `rst_n` can therefore
release one edge apart, in either order, and the south copy follows the west
copy by two edges. This is harmless, because every unit leaves
reset idle and, for the first cycles after release, nothing that reaches it
from another strip or a partition can move it:

- Every signal between the strips and to the partitions starts at a
  register that its own strip's copy clears, so a unit released one edge
  early sees idle values for that edge. This covers the launch valids,
  `lane_wake`, `east_wake`, `ret_credit` and `maint_valid` to the
  partitions, `lookup_pending` to the response and return gates, the swap
  engine's wake, fill and read terms to the east strip, and the register
  block's commands and sampler settings.
- No lookup is taken before every partition has swept its tables and
  `banks_ready_q` has risen, at least 68 edges after release, so no
  response, miss, lane credit or return reaches a strip in those cycles.
- A swap list, maintenance read or sampler command needs a register write.
  A transfer reaches the register block only through `u_req_sync` on the
  north copy, after the fabric domain has seen `core_up`. If `core_up` rises
  an edge before the north copy releases, the request waits in its
  four-phase handshake.
- `fill_ready` rises two edges after the east copy releases, so at least
  one edge after the north copy has let the swap engine out of reset, and
  the drain drops every fill return for `FILL_DRAIN` cycles in any case.
- `miss_ready` is used only with `miss_valid`, which the east copy holds low.

The unit bench of the top releases each copy in turn one edge after the
others, with lookups waiting on every lane and a fill return offered at
every edge, and then runs lookups and a swap list (see Verification, Unit
benches).

Each domain also sees the other's reset through an `hrb_sync`, because both
ends of the register handshake are cleared on either reset. The minimum reset
lengths in the interface document come from these paths:

- `rst_n`: the core-side reset lasts the pulse plus two `clk` cycles. The
  fabric side sees it after at most three `hclk` cycles (5.0 ns), drops its
  request at the next `hclk` edge (6.7 ns), and the core side sees the request
  low after three more `clk` cycles (9.7 ns). A pulse of 16 `clk` cycles keeps
  the core side in reset past that with 6 ns to spare, so a write that was
  waiting can never land after release. It also gives every clock gate of the
  partitions and of the top, which open on reset, more than ten edges to
  clear their flops.
- `hresetn`: the fabric side's reset lasts the pulse plus two `hclk` cycles.
  The core side sees it within three `clk` cycles and drops its acknowledge,
  and the fabric side sees the acknowledge low within three more `hclk`
  cycles (8 ns in all). A pulse of 8 `hclk` cycles (13.3 ns) covers that.

After a core reset each partition sweeps its remap table and hit counts to
zero, since the macros keep their contents, and only then raises `bank_ready`.
`lane_ready` is the AND of each lane's registered skid state, the
asynchronously asserted reset status and the registered AND of every
`bank_ready`, so no lane handshake happens while any part of the path is in
reset or sweeping. Each `bank_ready` is registered at the top
(`bank_ready_q`), copied again inside the lane ingress on the ungated clock,
and the AND of those copies is registered there, so that `lane_ready` starts
in the west strip. On run top-35 the top's own copy of the AND, placed in the
east strip beside the partitions' ready pins, missed the output budget of
`lane_ready[4]` at SS by 246 ps. Taken straight from the pins into the west
strip, the AND missed by 267 ps at global route (run top-37), since a row 0
pin reaches the strip only over a held wire of up to 350 um. Taken from
`bank_ready_q` it missed by 553 ps (run top-38), because placement put those
registers in the east strip beside the swap engine, which reads them too,
and the AND's inputs then crossed the die in the same cycle as the AND. The
lane ingress's own copies give that wire a cycle to itself, and the flow
keeps every cell of the lane ingress in the west strip. Because of the
copies, `lane_ready` rises one edge later after reset. The register block
keeps the top's copy for `BANKS_READY`.

Test
----

Scan chains hold at most 1,000 flops, each within one clock domain: five in
each partition and sixteen at the top (fifteen on `clk`, and the last one,
`scan_in[55]` to `scan_out[55]`, on `hclk`), each on its own `scan_in` and
`scan_out` port. Clock gates take `scan_en` on their
test enable. No chain ends on a synchronizer's first stage. In `shift` mode
every clock runs at 10 ns.

Floorplans
----------

Partition
^^^^^^^^^

The partition's core is sized for 53% starting utilization, counting
standard cells and macros over the core: 6,696 um2 for 4,599 um2 of macros
and the scan-inserted cells, so a core of 79.43 by 158.76 um and a die of
81.64 by 161.12 um (1.97:1). The plan's 85 by 170 um assumed the larger cell
estimate. Requests enter and lane credits leave on the west edge, responses
leave on the south edge, maintenance enters and the return bus leaves on the
east edge, and the clock, reset, wake, strap, ready and scan pins use the
west part of the north edge, above the lane queues.

The two row macros stand side by side in the lower half, 4 um in from the
west and east edges of the core and 4 um above the south edge, the left one
mirrored, so that both pin edges face a central spine that holds the tag
compare, the slot select and the response register. The response pins sit under the spine. The
remap macro sits 3 um below the north edge with its pins facing the top of
the spine, and the counter macro, mirrored, beside it and top-aligned with it,
so that the logic between the two rows of macros is one band that every layer
crosses. The lane queues and the arbiter fill the upper west region. West and
east pins are spread over the upper 60% of the side edges, from 64 um up, so
that the top's row buses have room for their wires at the pins (see Long
buses). The return and credit pins are spread evenly among the maintenance
and request pins, since their wires run on past the row's other partitions,
each at its own pin's height. The 4 um channel between each row macro and its side edge has no
rows, and carries the wires of the pins beside the macro up to the logic
above it on M2 to M5. A cell there could reach the spine only across the
macro, where only the vertical M5 is free. The partition routes M1 to M5,
with M1 and M2 rails and M5 straps of 0.12 um every 5.4 um, which are also
its power pins. The placement density target is 0.50: at 0.62 the queues
packed into the north-west corner and global routing overflowed. A 2.5 um
band along each macro's pin edge is kept free of cells, so that every pin has
a track to leave on. Round the remap macro's lower pin corner, where its read
and write data wires turn toward the spine, cells are held to at most about a
quarter of the area.

Top
^^^

Four columns of two partitions, all placed R0, with channels of 11.95 um
(the macro placer moves each partition onto the track grid by up to 14 nm,
so the channels measure 11.91 to 11.97 um). The strips are 24 um on the west,
22 um on the south, 26 um on the north and 30 um on the east, where the miss,
sampler and swap units sit. The west and south strips are wider than the
planned 12 um to hold the lane ingress and the response stations, and the
west and north strips also to give the wires into the partitions' west pins
and row 1's north pins room: at 14 and 12 um, global routing overflowed
there. The south and north strips grew from 16 and 18 um in run top-21, when
the response stations under column 0 and the swap engine above columns 2 and
3 overflowed. That gives a die of 418.01 by 383.79 um (1.09:1). The top routes M1 to M7 and owns M6 and
M7 over the partitions, where it places no cell. M8 and M9 carry a mesh of
2 um straps, every 12 um on M8 and every 6 um on M9, dropped by via stacks
of two rows of cuts onto the partitions' M5 straps, and of four onto the
strips' own grid, whose M5 straps run every 2.7 um.

Long buses
^^^^^^^^^^

Every segment over a partition is one unrepeated wire from a register in a
strip, or at a partition's edge, to a register at its far end.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Path
     - Layer
     - Longest segment
   * - request row bus
     - 496 a row
     - west strip to the west edge of each partition in the row
     - M6
     - about 330 um
   * - lane credits
     - 8 a bank
     - partition west edge to west strip
     - M6
     - about 330 um
   * - responses
     - 272 a bank
     - partition south edge to south strip, row 1 across row 0
     - M7
     - about 190 um
   * - maintenance
     - 319 a row
     - east strip to the east edge of each partition in the row
     - M6
     - about 340 um
   * - return bus and credit, done
     - 66 + 1 + 1 a bank
     - partition east edge to east strip
     - M6
     - about 340 um

The row buses are laid on every other track to keep their far-end slew near
200 ps, within the library's 320 ps. The first global route of the top shows
that the side buses of a row do not fit the band of side pins above the row
SRAMs, even on every track; the Bus plan document gives the figures.

Partition budgets
^^^^^^^^^^^^^^^^^

Every partition pin but the clock, reset and scan pins is launched or
captured by a top register across one of these wires. The partition's
constraints give the wire and the top register 650 ps of the cycle and the
partition 350 ps, so every port register stands at its pin. The derivation,
with the estimated outside delay of each bus, is in the Timing budgets
document.

Power
-----

The static IR drop limit of 2.5% of each rail is shared out as 0.8% inside a
partition and 1.7% at the top, since the drops add. SRAM power for IR uses the
estimates of 5 mW per 256x128 macro, 4 mW per 64x256 macro and 1.5 mW per
64x64 register file, 15.5 mW a partition. At the top, each partition is
counted with its own measured power (its cells at the sustained workload plus
those estimates), drawn at its M5 pins. The partition's abstract gives those
pins as pieces 4.4 um long every 5 um along each strap, because the top's
drop check draws a block's current at the middle of each of its pin shapes.
The pitch does not divide the 12 um of the top's M8 straps, so that about
half of those straps meet a piece wholly and drop a via stack in either row
of partitions; at 3 um the four partitions of row 0 got none (run top-30).
With whole straps as pins, each partition's 37.5 mW reached the top's grid
through the two rows of via stacks nearest its middle, which put the top's
drop at 8.2% (run top-21). The straps stay whole in the layout. SLVT is held
under 28% of cells over all levels.

Protocol models
---------------

Two Murphi models check the swap and lookup ordering, as the Protocol models
document describes: one of the messages between the swap engine, the fill
port and a bank, and one of the bank pipeline edge by edge. `make model` runs
both, and a broken variant of each, in under two minutes. Both pass, at one
bank with a bucket of one or two ways, two or three slots and keys, and a list
of three entries. Each counterexample of the broken variants is a directed
case in tests/cases/. The models settled the following rules, which the RTL
follows:

- The fill request of entry i waits until entry i-4 has finished. Limiting
  only the number of requests outstanding would let a returned row be
  overwritten in its buffer before its WRITE_ROW.
- The write slot of INVALIDATE comes at least two cycles after its read slot,
  since the image is registered at E4 of the read.
- `maint_done` rises after INVALIDATE's write, WRITE_ROW's row write at E4,
  VALIDATE's counter write at E5, and with the read data of READ_REMAP and
  READ_COUNT. A maintenance read may fall between two operations of one swap.
- The kept word of the hit counter is the whole word as written: the word read
  at E4, with forwarding applied and the slot's field changed. VALIDATE reads
  the word at E4 like a hit and writes it back with the field zeroed, and
  READ_COUNT takes the forwarding too. A VALIDATE that wrote a zero word
  without reading it would drop the counts of the word's other three slots
  from the kept word.
- A probe holds its miss reservation from arbitration to E4, so probes in
  consecutive cycles need two free miss entries.
- A core reset clears `SWAP_COUNT`. A list that a reset cut short is not
  resumed.

The models leave out more than one bank, `wake` and clock gating,
`SWAP_PACE`, lane arbitration order, the miss port order, the sampler, the
fabric reset and the register handshake. The bench covers those.

Sizing
------

The first synthesis of each level, at the slow corner with LVT and SLVT cells,
gave the counts below (`make synth-bank` and `make synth-top`, first full
netlists of the RTL as it landed).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Buffers and inverters
     - SLVT
   * - `hrb_bank`, each
     - 10,965
     - 3,854
     - 2,238
     - 19.3%
   * - `hrb_top`, own logic
     - 40,303
     - 13,694
     - 11,296
     - 11.7%
   * - all levels, eight banks
     - 128,023
     - 44,526
     -
     - 16.9%

Eight banks give 128,023 cells and six would give about 102,000, so
`NUM_BANKS` stays at 8, the nearer of the two to the planned 210,000. The
design is still well under that figure with every unit in: the planned
partition estimate of 24,000 cells was high by a factor of two, while the
top's own logic is more than twice its estimate of 17,000, mostly because of
its storage (response stations 4,352 flops, swap list 1,888, miss FIFOs
1,760, fill buffers 1,024, launch registers 992). The planned size of the
block is therefore corrected to about 130,000 cells. Placement, repair and
the clock trees add to these counts.

Ortalis-HRB interface
=====================

This document gives everything that is seen at the ports and registers of
`hrb_top` and at the boundary of each `hrb_bank` partition. You can verify
the block from it alone. Times are in cycles of `clk` unless a unit is given.
The sizing parameter `NUM_BANKS` is 8. With 6, every list that has one entry
per bank shrinks to six entries.

Lookups
-------

A lookup is one 40-bit key presented on a lane. The key holds the table ID in
bits [39:32] and the row index in bits [31:0]. The lane's handshake is
standard valid/ready: a lookup is accepted at a rising edge of `clk` at which
`lane_valid[i]` and `lane_ready[i]` are both high. Once `lane_valid[i]` is
high, it must stay high, with the key and tag held, until the lookup is
accepted.

The block hashes the key to a bank and a bucket. Software computes the same
function when it places rows:

.. code-block:: text

   t      = key[31:0] ^ {key[39:32], key[39:32], key[39:32], key[39:32]}
   h      = t ^ rotl32(t, 11) ^ rotl32(t, 23)
   bank   = (h[15:0] * NUM_BANKS) >> 16
   bucket = h[21:16]

Each bank holds 64 buckets of four ways, and 256 row slots. A way holds a key,
a slot number and a valid bit. The lookup hits when a valid way of its bucket
in its bank holds its key. If more than one valid way holds the key, the
lowest-numbered way is used. Software never installs a key twice, and after
every core reset the table is empty, so that case needs a software fault.

A hit returns the 256-bit row of the way's slot on the response port of the
key's bank, with the lane number and the lane's tag. It also adds one to the
slot's 16-bit hit count, which saturates at 65535. A miss leaves on one of the
two miss ports with its key, lane and tag.

Hit latency
^^^^^^^^^^^

A hit accepted at edge n, with every queue of its bank empty, is on its
response port in the cycle that begins at edge n+7. The receiver samples
`rsp_valid` high at edge n+8. The hit latency is therefore 7 cycles, the same
for every lane and every bank. Contention for a bank delays a lookup by the
cycles it waits in its lane queue, and never reorders two lookups of one lane
to one bank.

Responses have no ready. Each hit gives exactly one cycle of `rsp_valid` on
its bank's port. Responses of one bank leave in the order in which the bank's
arbiter chose them. The order between lanes, and between banks, is free.

Misses
^^^^^^

Each miss is offered exactly once, on port 0 or port 1, held until
`miss_ready` of that port is high. Misses of one bank leave in the order in
which its arbiter chose them. The order between banks is free. When
`miss_ready` stays low, misses back up into the banks, and lanes whose bank
queues fill see `lane_ready` low.

Throughput
^^^^^^^^^^

Peak is `NUM_BANKS` lookups a cycle. With all eight lanes always valid and
keys drawn uniformly from resident rows, the same number of them in every
bank, the sustained rate is at least 80% of peak. A table that holds more rows
in one bank than in another caps the rate at the share of the fullest bank. During a bulk swap it is at least 90% of the rate without one. The
testbench measures both (figures `lookup_rate_pct` and `swap_rate_ratio_pct`).

Top ports
---------

All signals are active high unless named `_n`. Every port but `hclk`, the AHB
port and the resets is on `clk`.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - `clk`
     - in
     - 1
     - north
     - core clock, 1.0 GHz
   * - `rst_n`
     - in
     - 1
     - north
     - core reset, asserted asynchronously
   * - `hclk`
     - in
     - 1
     - north
     - fabric clock, 600 MHz, asynchronous to `clk`
   * - `hresetn`
     - in
     - 1
     - north
     - fabric reset, asserted asynchronously
   * - `lane_valid`
     - in
     - 8
     - west
     - lane i offers a key
   * - `lane_ready`
     - out
     - 8
     - west
     - lane i can accept
   * - `lane_key`
     - in
     - 320
     - west
     - lane i at [40*i +: 40]
   * - `lane_tag`
     - in
     - 96
     - west
     - lane i at [12*i +: 12], returned with the hit or miss
   * - `rsp_valid`
     - out
     - `NUM_BANKS`
     - south
     - bank b returns a hit this cycle
   * - `rsp_lane`
     - out
     - 3 x `NUM_BANKS`
     - south
     - bank b at [3*b +: 3]
   * - `rsp_tag`
     - out
     - 12 x `NUM_BANKS`
     - south
     - bank b at [12*b +: 12]
   * - `rsp_data`
     - out
     - 256 x `NUM_BANKS`
     - south
     - bank b at [256*b +: 256]
   * - `miss_valid`
     - out
     - 2
     - east
     - port p offers a miss
   * - `miss_ready`
     - in
     - 2
     - east
     - port p can accept
   * - `miss_key`
     - out
     - 80
     - east
     - port p at [40*p +: 40]
   * - `miss_lane`
     - out
     - 6
     - east
     - port p at [3*p +: 3]
   * - `miss_tag`
     - out
     - 24
     - east
     - port p at [12*p +: 12]
   * - `fill_req_valid`
     - out
     - 1
     - east
     - the swap engine asks for a row
   * - `fill_req_ready`
     - in
     - 1
     - east
     - the gather path accepts the request
   * - `fill_req_key`
     - out
     - 40
     - east
     - key of the wanted row
   * - `fill_req_id`
     - out
     - 2
     - east
     - fill buffer that will take the row
   * - `fill_valid`
     - in
     - 1
     - east
     - a row returns
   * - `fill_ready`
     - out
     - 1
     - east
     - high outside core reset, from two edges after the core domain's
       release (see Resets)
   * - `fill_id`
     - in
     - 2
     - east
     - the request's `fill_req_id`
   * - `fill_data`
     - in
     - 256
     - east
     - the row
   * - `ahb_*`
     - 
     - 
     - north
     - AHB-Lite slave on `hclk`, see below
   * - `scan_en`
     - in
     - 1
     - north
     - scan shift enable, also the clock gates' test enable
   * - `scan_mode`
     - in
     - 1
     - north
     - test mode: reset synchronizers pass their reset straight through
   * - `scan_in`
     - in
     - `SCAN_CHAINS`
     - north
     - one per chain, 5 x `NUM_BANKS` + 16 (56)
   * - `scan_out`
     - out
     - `SCAN_CHAINS`
     - north
     - one per chain

Every output is driven by a register, apart from `lane_ready` and
`fill_ready`, which also fall as soon as the core reset is asserted, and
`ahb_hreadyout`, which is high while `hresetn` is asserted. In functional
mode, hold `scan_en` and `scan_mode` low. In shift mode, hold both high.
Shift leaves random values in every register, including the launch registers
of the row buses, so after leaving shift mode you must assert `rst_n` and
`hresetn` for their minimum lengths before functional operation.

Fill port
^^^^^^^^^

The swap engine asks for rows by key, in the order of its swap list, at most
four entries ahead of the entry it is executing: the request of entry i waits
until entry i-4 has finished, which frees its buffer. `fill_req_id` names the
fill buffer and is the entry's index in the list modulo 4. Outside core
reset, `fill_req_valid`, `fill_req_key` and `fill_req_id` hold until
`fill_req_ready` is high. The gather path returns each row once, with the
request's ID, in any order, within 1,000 cycles of the request's handshake.
That bound is part of this interface: the engine relies on it after a core
reset (see Resets). `fill_ready` is high outside core reset and low
around it as the Resets section gives. A return whose ID has no request
outstanding is accepted and dropped.

AHB-Lite port
^^^^^^^^^^^^^

The slave decodes `ahb_haddr[11:0]` when `ahb_hsel` is high. It accepts only
32-bit transfers (`ahb_hsize` = 2) aligned to a word (`ahb_haddr[1:0]` = 0). `ahb_hburst` and `ahb_hprot` are
ignored, and bursts are taken as single transfers. Every transfer waits in
its data phase while its request crosses to `clk` and back, and a transfer
that closely follows another also waits for the previous handshake to return
to idle. `ahb_hreadyout` is low for at most 11 `hclk` cycles of a data phase,
or 12 for a read of `SWAP_KEY` or `SWAP_ENTRY`, which spends two `clk` cycles
more in the core domain. A transfer of another size, to an unmapped address,
or while the core domain is in reset, gets the two-cycle ERROR response and
has no effect. A write to a read-only register, or a write that the register's
rules ignore, completes with OKAY and no effect. No read has a side effect.

Registers
---------

Offsets are byte addresses in `ahb_haddr[11:0]`. Reset values hold after
`rst_n`. `hresetn` alone leaves every register as it is.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - `ID`
     - RO
     - 0x4852_4201
     - constant
   * - 0x004
     - `CONFIG`
     - RO
     - 0x1020_0048
     - [3:0] `NUM_BANKS`, [7:4] `QUEUE_DEPTH`, [15:8] reserved, [23:16] swap list length 32, [31:24] sampler entries 16
   * - 0x008
     - `CTRL`
     - RW
     - 0
     - [0] `SWAP_START` (write 1 to start the list, reads 0), [1] `SAMPLER_CLEAR` (write 1 to empty the sampler, reads 0), [8] `SAMPLER_EN`
   * - 0x00C
     - `STATUS`
     - RO
     - see text
     - [0] `SWAP_BUSY`, [1] `FILL_DRAIN`, [2] `MREAD_BUSY`, [3] `BANKS_READY`, [13:8] `SWAP_DONE` (entries finished in the current or last list)
   * - 0x010
     - `SWAP_COUNT`
     - RW
     - 0
     - [5:0] entries in the list, 0 to 32; a field value above 32 is stored as 32, and bits [31:6] are ignored
   * - 0x014
     - `SAMPLE_INTERVAL`
     - RW
     - 16
     - [7:0] sample one cycle with misses in every N; 0 acts as 1
   * - 0x018
     - `MREAD_CMD`
     - RW
     - 0
     - [2:0] bank, [4] kind (0 remap way, 1 hit-count word), [13:8] bucket or word, [17:16] way; a write starts the read
   * - 0x01C
     - `MREAD_LO`
     - RO
     - 0
     - read data [31:0]
   * - 0x020
     - `MREAD_HI`
     - RO
     - 0
     - read data [63:32]
   * - 0x100 + 8i
     - `SWAP_KEY[i]`
     - RW
     - none
     - key [31:0] of list entry i, i = 0 to 31
   * - 0x104 + 8i
     - `SWAP_ENTRY[i]`
     - RW
     - none
     - [7:0] key [39:32], [15:8] slot, [21:16] bucket, [25:24] way, [30:28] bank
   * - 0x200 + 8j
     - `SAMPLE_KEY[j]`
     - RO
     - 0
     - sampled miss key [31:0] of entry j, j = 0 to 15
   * - 0x204 + 8j
     - `SAMPLE_INFO[j]`
     - RO
     - 0
     - [7:0] key [39:32], [8] valid, [31:16] count

Unused fields of a listed register read as zero. Every offset that the table
does not list gives ERROR. The swap list entries are not cleared by reset and
read back whatever was last written. A write to them that ends in ERROR
because a core reset arrived during its data phase may or may not have taken
effect. `STATUS` after `rst_n` reads `SWAP_DONE` = 0, `FILL_DRAIN` = 1 for
1,024 cycles and `BANKS_READY` = 0 until every bank has swept its tables.

Swap list
^^^^^^^^^

Software writes the entries and `SWAP_COUNT`, then writes `CTRL.SWAP_START`.
`SWAP_BUSY` rises at once and falls when every entry has finished. While
`SWAP_BUSY` is high, writes to `SWAP_KEY`, `SWAP_ENTRY`, `SWAP_COUNT` and
`SWAP_START` are ignored (the other fields of `CTRL` still take the write).
An entry names a bank, a bucket, a way, a slot and the new key. The engine
fetches the row over the fill port, then sends the bank three operations:

1. INVALIDATE: read the bucket, keep its image in the bank, and write it back
   with the way's valid bit cleared.
2. WRITE_ROW: write the fetched row into the slot, both halves in one cycle.
3. VALIDATE: write the kept image with the new key and slot in the way, valid
   set, and set the slot's hit count to zero.

Entries run in list order, one at a time. The fill requests run ahead in list
order, up to four. A bank starts at most one swap every 64 cycles
(`SWAP_PACE`). An entry that names a bank at or above `NUM_BANKS` is skipped,
with no fill request, and counts as finished. Installing a row into an empty way runs the same three
operations, so the other ways of the bucket are kept.

The first fill request follows within three cycles of the write of
`SWAP_START` taking effect in the core domain, which is before that write's
data phase ends. A list started while `FILL_DRAIN` is high raises it one
cycle after `FILL_DRAIN` falls, or within three cycles of the write if that
is later. Each skipped entry ahead of it adds two cycles.

The slot of an entry must be free, or the current slot of the entry's own way,
or freed by an earlier entry of the same list. A slot is free when no valid
way other than the entry's own holds it once the earlier entries have run. An
entry's key must not already be resident, not even in the entry's own way.
Software that breaks these rules can make a resident key return another key's
row.

Maintenance reads
^^^^^^^^^^^^^^^^^

A write to `MREAD_CMD` while `MREAD_BUSY` is low, naming a bank below
`NUM_BANKS`, sets `MREAD_BUSY` and sends the bank a read. Other writes to it
are ignored and leave the register as it was. Kind 0 returns way `way` of bucket `bucket` as
{15'b0, valid, slot[7:0], key[39:0]}. Kind 1 returns the hit-count word
`word`, which holds the counts of slots 4*word to 4*word+3, slot 4*word+f in
bits [16f +: 16]. When the data has arrived, `MREAD_LO` and `MREAD_HI` hold
it and `MREAD_BUSY` falls. A read finishes within 200 cycles of the end of
the write's data phase, or of `BANKS_READY` rising if that is later, whatever
the miss ports do: read data has its own place in the bank's return path and
at the top, and never waits behind a miss.

Miss sampler
^^^^^^^^^^^^

With `SAMPLER_EN` set, the sampler watches the miss ports. A cycle with a
miss handshake on either port is a miss cycle. A counter loaded with
`SAMPLE_INTERVAL` - 1 counts miss cycles down. In the miss cycle in which it
is zero, the key of the lowest-numbered port with a handshake is sampled and
the counter reloads. A sampled key that a valid entry holds adds one to that
entry's count, saturating at 65535. Otherwise it takes the lowest-numbered
invalid entry, or, with none free, the entry at a replacement pointer that
then advances by one, modulo 16. A new entry starts with count 1.
`CTRL.SAMPLER_CLEAR` empties the table, sets the replacement pointer to
entry 0 and reloads the counter. An invalid entry reads as zero. A new
`SAMPLE_INTERVAL` takes effect at the next reload. While `SAMPLER_EN` is low
the counter holds and nothing is sampled.

A miss sampled at edge n is in the table after edge n+1. A read returns the
table as it stood at one `clk` edge inside the read's data phase, before any
update at that edge.

Resets
------

`rst_n` resets the core domain and `hresetn` the fabric domain. Each is
asserted asynchronously and released through a two-flop synchronizer in each
place that uses it (one in each partition and one at the top for each
domain). The minimum lengths below assume both clocks run.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves alone
   * - `rst_n` alone
     - 16 `clk` cycles
     - every bank (queues, pipeline, return path, and after release the
       remap table and hit counts), lane ingress, response stations, miss
       merge, sampler, swap engine, registers, and the core end of the
       register handshake
     - the fabric domain, the swap list contents
   * - `hresetn` alone
     - 8 `hclk` cycles
     - the AHB slave and both ends of the register handshake
     - every register and all core-domain state
   * - both
     - the longer of the two
     - everything
     -

While `rst_n` is asserted:

- `lane_ready` and `fill_ready` are low from the moment it is asserted,
  before the next edge.
- `rsp_valid`, `miss_valid` and `fill_req_valid` are low from the first edge
  of `clk` at which it is asserted.
- The AHB slave answers every transfer with ERROR and passes nothing to the
  core. A transfer already in its data phase ends with OKAY if the core had
  completed it, and otherwise with ERROR and no effect.

After `rst_n` is released:

- Every bank writes zero to its 64 remap buckets and 64 hit-count words, one
  of each a cycle. Its `bank_ready` rises when the sweep is done. `lane_ready`
  stays low until every bank is ready: 80 cycles after release at most.
- For 1,024 cycles (`FILL_DRAIN`) the swap engine raises no fill request and
  accepts and drops every fill return. The engine registers each return at
  the port and acts on it one edge later. `FILL_DRAIN` still exceeds the
  1,000-cycle fill bound plus that edge, so a row requested before the reset
  never lands in a new buffer.
- `fill_ready` rises at the fourth edge of `clk` after the release, two
  edges after the core domain leaves reset (one edge later if the release
  falls close to an edge). No fill return is accepted while the swap engine
  may still be in reset.
- The AHB slave answers ERROR until it has seen the release through its
  synchronizer, which takes at most 4 `hclk` cycles after the core domain's
  own release. A transfer that starts in that window may get ERROR or OKAY,
  and when it gets OKAY it has taken effect.

While `hresetn` is asserted, `ahb_hreadyout` is high, and `ahb_hresp` is OKAY
from the first `hclk` edge. A write whose request had already reached the
core when `hresetn` was asserted may or may not take effect. Any other
transfer whose data phase ends while `hresetn` is asserted has no effect.
After `hresetn` rises, `ahb_hreadyout` is low at the first three `hclk` edges
(four if the rise falls close to an edge) while the slave leaves reset. IDLE
and BUSY transfers see those edges low too, and then OKAY. A transfer whose
data phase is open when `hresetn` rises, or whose address phase is sampled at
any edge after that, is served like any other transfer, with OKAY and its
effect or with the two-cycle ERROR. Lookups, swaps and maintenance reads in
progress carry on.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lanes look up the same key in one cycle
     - Both hit or both miss. The bank serves them in arbiter order, which is
       free. Each gets its own response with its own lane and tag. The hit
       count rises by two.
   * - One lane looks up one key twice in a row
     - Responses of one lane and bank keep their order.
   * - Back-to-back hits on slots of one hit-count word
     - Every hit is counted. A count never loses an increment and never
       exceeds 65535.
   * - A lookup of the old key overlaps INVALIDATE
     - Hit with the old row or miss. Once INVALIDATE has finished, a miss.
   * - A lookup of the old key overlaps WRITE_ROW
     - Miss. No lookup that hits the old entry can read the slot after
       WRITE_ROW has written it.
   * - A lookup of the new key overlaps VALIDATE
     - Miss or hit with the new row. Once VALIDATE has finished, a hit.
   * - The first hit on a new row right after VALIDATE
     - Its hit count reads 1, never the evicted row's count plus one.
   * - A maintenance read of a hit-count word during hits on it
     - Returns the count after every hit that the bank's arbiter chose before
       the read, and none after.
   * - A swap entry and a maintenance read for one bank
     - Served one at a time, in either order.
   * - A fill return and a core reset
     - A row requested before the reset is dropped, whenever it returns within
       the fill bound.
   * - A lookup and a core reset
     - A lookup accepted before the reset may return, miss or vanish. None is
       reported twice, and no response or miss leaves after the first edge in
       reset.
   * - An AHB write and a core reset
     - Takes effect before the reset (OKAY) or not at all (ERROR), except
       that a swap list write that ends in ERROR may have taken effect. It
       never lands after the release.

No lookup ever returns a row that mixes two rows, or a row of another key
than its own.

Partition boundary
------------------

Each `hrb_bank` has the ports below, all on `clk`. The top drives each
partition from registers and takes each of its outputs into registers. The
one exception is `wake`, the OR of a lane activity register in the west
strip and the partition's own register in the east strip.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - `clk`, `rst_n`
     - in
     - 1
     - north
     - ungated core clock, raw core reset
   * - `wake`
     - in
     - 1
     - north
     - a request, maintenance operation or return credit is coming
   * - `bank_id`
     - in
     - 3
     - north
     - strap, tied at the top
   * - `bank_ready`
     - out
     - 1
     - north
     - out of reset and swept
   * - `scan_en`, `scan_mode`
     - in
     - 1
     - north
     - test
   * - `scan_in`, `scan_out`
     - in, out
     - 5
     - north
     - five chains
   * - `req_valid`
     - in
     - 8
     - west
     - lane i carries a request
   * - `req_key`, `req_tag`
     - in
     - 320, 96
     - west
     - lane i at [40*i +: 40] and [12*i +: 12]
   * - `req_bank`, `req_bucket`
     - in
     - 24, 48
     - west
     - lane i at [3*i +: 3] and [6*i +: 6]
   * - `credit`
     - out
     - 8
     - west
     - a queue entry of lane i was freed
   * - `rsp_valid`, `rsp_lane`, `rsp_tag`, `rsp_data`
     - out
     - 1, 3, 12, 256
     - south
     - a hit
   * - `maint_valid`
     - in
     - 1
     - east
     - a maintenance operation for this partition
   * - `maint_op`, `maint_bucket`, `maint_way`, `maint_slot`
     - in
     - 3, 6, 2, 8
     - east
     - its fields
   * - `maint_key`, `maint_data`
     - in
     - 40, 256
     - east
     - new key, new row
   * - `maint_done`
     - out
     - 1
     - east
     - the operation has taken effect
   * - `ret_valid`, `ret_kind`, `ret_data`
     - out
     - 1, 1, 64
     - east
     - a miss (kind 0) or read data (kind 1)
   * - `ret_credit`
     - in
     - 1
     - east
     - the top freed a miss entry

Request row bus
^^^^^^^^^^^^^^^

The top's launch register of each row drives `req_*` of all partitions in the
row. A partition registers all eight lanes at every enabled edge and acts on
lane i when `req_valid[i]` is high and `req_bank[i]` equals `bank_id`. The top
sends lane i to bank b only while it holds a credit for the pair. Each pair
starts with `QUEUE_DEPTH` (4) credits after reset. The partition pulses
`credit[i]` for one cycle when a request of lane i leaves its queue, or
bypasses it, into the probe pipeline.

Maintenance bus and return bus
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's maintenance launch register of each row drives the operation's
fields to the row's partitions for one cycle per operation, and raises the
`maint_valid` of the addressed partition alone. The partition acts when its
`maint_valid` is high and ignores the fields otherwise. The valid is decoded
in the launch register because it is the enable of the partition's capture
registers, whose clock gates leave little of the cycle after the pins. The top
sends a partition a new operation only
after `maint_done` for its previous one and while `bank_ready` is high, so at
most one is outstanding.

.. list-table::
   :header-rows: 1

   * - `maint_op`
     - Operation
     - Fields used
     - `maint_done`
   * - 1
     - INVALIDATE
     - bucket, way
     - after the bucket is written back
   * - 2
     - WRITE_ROW
     - slot, data
     - after the row is written
   * - 3
     - VALIDATE
     - bucket, way, slot, key
     - after the bucket is written and the hit count set to zero
   * - 4
     - READ_REMAP
     - bucket, way
     - with the read data on the return bus
   * - 5
     - READ_COUNT
     - slot (word = slot[7:2])
     - with the read data on the return bus

Other values of `maint_op` are ignored: they take no slot and give no
`maint_done`.

On the return bus, a miss carries {9'b0, tag[11:0], lane[2:0], key[39:0]}
and read data carries the 64-bit result. The partition sends a miss only with
a return credit. It starts with 4 after reset and gets one back with each
`ret_credit` pulse. Read data needs no credit and goes ahead of any waiting
miss.

Wake
^^^^

The partition stops its own clock when it is idle. A request, maintenance
operation or return credit that is at the partition's pins in cycle c is
captured at the edge that ends it. The top holds `wake` high at the pins in
cycle c-1 and in cycle c, so `wake` rises at least two edges ahead of the
capturing edge. The partition registers `wake` at the edge that ends cycle
c-1, and its clock gate passes the next edge. It keeps its clock running while
the registered `wake` is high, while it holds any work, and during reset and
two cycles after it. For a lookup this lead comes from `lane_valid` itself:
the key is at the ports in the cycle before E0, and its request reaches the
partition in the cycle after E1.

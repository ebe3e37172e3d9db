Protocol models
===============

The swap protocol and the lookup pipeline meet in the bank, and their ordering
is checked in two Murphi models under `model/murphi`. The message model
(`hrb_swap_msgs.m`) holds the swap engine, the fill port, the maintenance bus
with `maint_done`, the return bus and the credits, and treats each bank slot
as one atomic step. The pipeline model (`hrb_bank_pipe.m`) holds one bank
clock edge by clock edge, from the arbiter slot at E3 to the response and the
counter write at E5. Both are checked with rumur at the smallest sizes at
which requests collide.

Running the models
------------------

Run `make model` from the top of the checkout. It installs rumur with apt-get
if it is missing, then generates, compiles (`cc -O2 -mcx16`) and runs each
model with 2 threads, once as specified and once for each fault setting. The
target fails when a model as specified reports an error, when a fault setting
gives no counterexample, or when a run takes longer than 5 minutes. The logs
and traces are left in `build/model`. The target is not run in CI.

Each model has a constant `FAULT` near its top. The value 0 is the design as
specified, and every other value breaks one rule on purpose.

Message model
-------------

The model holds one bank with one bucket of one way, two row slots, two keys
and a swap list of three entries sharing two fill buffers, so that the third
entry reuses the first entry's buffer and fill ID. Software writes the list
one entry at a time, with any way, slot and key that keep the slot rule, and
starts it. The engine sends fill requests up to two entries ahead, takes the
returns in any order, and sends INVALIDATE, WRITE_ROW and VALIDATE, each after
the previous one's `maint_done`. Maintenance reads of a remap way or of the
hit-count word go between any two operations. One lane with one credit sends
lookups, a probe needs a free miss entry, and misses return through one return
credit to the miss merge, whose port may stall forever. The key of a lookup
is chosen at its probe, since a queued key matters only there.

A core reset can come at any point. It clears the core state, keeps the remap
and row macros, and turns every fill in flight into a stale one. The bank then
sweeps its tables, and `FILL_DRAIN` ends only once no stale fill is left,
which is how the model states the 1,000-cycle fill bound against the
1,024-cycle drain.

The checks are:

- A hit returns the row of its own key, with both halves from one write.
- WRITE_ROW never writes a slot that a valid way maps.
- The bank sees INVALIDATE, WRITE_ROW and VALIDATE of one entry in that
  order, entries in list order, and never two operations at once.
- An operation while the bank is not ready, a `maint_done` or read data with
  nothing outstanding, a credit above its count, and a push into a full queue
  are each an error. Fill returns with no request waiting, or during the
  drain, are dropped as the interface says.
- Credits are conserved on the lane and on the return path.
- From every state, a state can be reached in which every lookup, fill,
  operation, swap list and maintenance read has finished. With the miss port
  stalled, the lookups are exempt, and swaps and reads must still finish.

Rumur's deadlock check (a state with no move but to itself) is on in both
models. Its liveness property only says that such a state can be reached. A reset
would always reach one, so every start state has a twin with no reset left,
and stalls are chosen at the start, so that each state is also checked without
either.

Pipeline model
--------------

The model holds one bank with one bucket of two ways, three row slots, three
keys, hit counts saturating at 2 in one counter word of three fields, and a
return FIFO of two miss entries. Each rule of the clock is one edge, at which
the arbiter chooses a probe, the maintenance slot or nothing. A probe is
admitted only while a miss entry is free of misses and of the reservation of
the probe in E3.

.. list-table::
   :header-rows: 1

   * - Edge
     - Probe
     - Maintenance slot
   * - E3
     - remap read and tag compare
     - INVALIDATE read or write, VALIDATE write, READ_REMAP read
   * - E4
     - row read, counter read, miss pushed
     - WRITE_ROW row write, INVALIDATE image registered, VALIDATE and
       READ_COUNT counter read
   * - E5
     - response, counter write
     - VALIDATE zero write, READ_COUNT data

The macros are sampled before the writes of the same edge, so a read and a
write of one counter word on one edge return the old word, and the kept word
of the last counter write is taken instead. The engine sends each swap and
read one operation at a time and may send the next one in the cycle after
`maint_done`, which is sooner than the real path allows.

The checks are:

- A hit returns the row of its own key, with both halves from one write.
- A probe hits exactly when its key is installed at its E3, and with the
  installed slot. A key is installed from the E3 of its VALIDATE to the E3 of
  the INVALIDATE write that removes it. This holds the other ways of the
  bucket through the kept image.
- The counts equal the hits chosen since each slot's VALIDATE whenever the
  pipeline is empty, and READ_COUNT returns the counts of every hit chosen
  before it and none after.
- A miss always finds a free entry, and an operation is never sent while
  another is outstanding.
- From every state, a state can be reached with the pipeline and the miss FIFO
  empty and every operation finished.

Results
-------

The runs below were made with `make model` on 2 threads. A fault run stops at
its first error, so its state count varies a little from run to run with the
threads' timing.

.. list-table::
   :header-rows: 1

   * - Model
     - Fault
     - Result
     - States
     - Time
   * - `hrb_swap_msgs`
     - none
     - no error
     - 1,140,906
     - 20 s
   * - `hrb_swap_msgs`
     - 1, drain ends with a stale fill in flight
     - hit returns the row of another key
     - 320,124
     - 1 s
   * - `hrb_swap_msgs`
     - 2, fill requests limited only by the requests outstanding
     - WRITE_ROW from a fill buffer that is not full
     - 40,647
     - under 1 s
   * - `hrb_bank_pipe`
     - none
     - no error
     - 3,835,077
     - 80 s
   * - `hrb_bank_pipe`
     - 1, INVALIDATE signals `maint_done` before its write
     - hit returns the row of another key
     - 17,451
     - under 1 s
   * - `hrb_bank_pipe`
     - 2, hit counter without forwarding
     - counts differ from the hits
     - 620
     - under 1 s

Each counterexample is written up as a directed case for the top-level
testbench:

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Case
   * - stale fill lands in the next list's buffer
     - `tests/cases/murphi_fill_drain_stale_return.rst`
   * - later fill request takes a buffer before its WRITE_ROW
     - `tests/cases/murphi_fill_buffer_reuse.rst`
   * - probe of the old key after WRITE_ROW, before the INVALIDATE write
     - `tests/cases/murphi_write_row_before_invalidate.rst`
   * - second of two back-to-back hits after VALIDATE loses its increment
     - `tests/cases/murphi_counter_back_to_back.rst`

No counterexample was found against the design as specified.

What the models leave out
-------------------------

The first message model had two ways, three keys, its own request and return
buses and the hit counts. It passed 74 million states in 10 minutes without
finishing. A later version with two ways and three keys reached about
19 million states and was still proving liveness when it was stopped at
280 s on one thread. The model was cut to one way and two keys, the buses were folded into the
queues at their ends, and the counts were left to the pipeline model, where
their timing lives. The slot rule across two ways is therefore checked only in
the pipeline model.

Neither model holds more than one bank, the wake input and clock gate,
`SWAP_PACE`, the round robin of the lanes, the lane order of responses, the
miss ports' order, the miss sampler, `hresetn` and the register handshake, or
an entry naming an absent bank. The pipeline model has no reset. Timing
bounds are replaced by order: the fill bound by the drain's end condition,
and the length of the sweep by a single step.

A slot rule violation is software's fault. Both models let software list only
an entry whose slot is held by no valid way other than its own once the
earlier entries of the list have run, and whose key no valid way holds.

Decisions the specification does not state
------------------------------------------

The models rest on the choices below. Each should be stated in the
specification, or the RTL checked against it.

1. A slot is free for an entry when no valid way other than the entry's own
   holds it once the earlier entries of the list have run. A key that a valid
   way already holds is not listed again, not even for its own way.
2. The fill request of entry i is sent only after entry i - 4 has finished
   (its VALIDATE has returned `maint_done`), which is what frees its buffer.
   "At most four requests outstanding" is not enough, as fault 2 of the
   message model shows.
3. `SWAP_COUNT` is cleared by `rst_n`, so after a reset software writes and
   starts a new list. The model does not restart a list that a reset cut
   short.
4. Read data returns together with `maint_done`, in its own register, and a
   maintenance read may go between two operations of one swap entry.
5. The write slot of INVALIDATE comes at least two cycles after its read slot,
   since the image is registered at E4 of the read.
6. `maint_done` is raised by INVALIDATE at its write, by WRITE_ROW at E4, by
   VALIDATE at E5 after its counter write, by READ_REMAP at E4 and by
   READ_COUNT at E5.
7. The kept word of the hit counter is the whole word as written, that is the
   word read at E4 with forwarding applied and the slot's field changed, and
   every counter write loads it. VALIDATE therefore reads the word at E4 like a
   hit and writes it back with the field zeroed. A VALIDATE that wrote a zero
   word without reading it would load zeros for the other three slots into the
   kept word, and the next hit on one of them would lose its count. READ_COUNT
   takes the forwarding too. Forwarding one field by slot number would serve
   equally.
8. A probe holds its miss reservation from arbitration until E4, so two
   probes in consecutive cycles need two free miss entries.

Faults found in the specification
---------------------------------

The specification says both "fill requests run up to four entries ahead" and
"at most four requests outstanding". Only the first is safe, and only when
"ahead" is counted from the entry being executed (decision 2). The second,
read alone, lets a returned row be overwritten before its WRITE_ROW. The
forwarding rule of the hit counter ("keeps the last written word") is correct
only with decision 7, which the specification does not state. No other fault
was found.

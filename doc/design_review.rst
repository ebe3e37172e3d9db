Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the requirements and the
specification. R10 and R11 come from a review of the change to one
`maint_valid` per partition, from the requirements, the plan and the
interface, and R12 to R14 from a review of the top's clock offset between the
strips and the partitions, from the requirements and the specification. R15
comes from the idle power check of runs top-21 and bank-26, not from a
review, and R16 to R18 from a review of R15's root clock gates, from the
requirements, the specification and the interface. The RTL fixes of R16 to
R18 are in.
R19 comes from an estimate of idle power on run top-28's clock tree, not
from a review. Its RTL fix is in. The idle power check on routed top run
32, with the root gates of R15 to R19, reads 19.3% against 15% (37.3% on
run 21 before them). R20 comes from the timing of run top-30's routed
top, and R21 from that of run top-35, not from a review. R22 to R27 come
from reading the sign-off reports of runs bank-29 and top-38, and R28 to
R30 from those of run top-40, R31 from run top-42 and R32 and R33 from trial top-43 and run top-42, not from a review.
Each finding below was worked through a concrete case, and the specification
was fixed where it held. The last column names the bench run
(`+test=NAME` of the top-level testbench) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The partition's reset synchronizer and synchronous resets sat behind
       its own clock gate, enabled by wake OR busy. After power-up with busy
       low the partition saw no edge in reset, kept random credit counts and
       lost the first key after reset. Return credits sent while it was gated
       were lost.
     - high
     - Reset synchronizer and enable logic on the ungated clock. The enable
       is wake OR busy OR reset, held two cycles after release. The top
       raises wake ahead of requests, operations and return credits.
       `lane_ready` waits for every `bank_ready`.
     - `core_reset` (lanes held valid across the reset, each key answered
       once after `lane_ready` rises; return credits to an idle bank),
       `both_resets` (no earlier reset), gate-level runs from random starts
   * - R2
     - `fill_id` is 2 bits and the fill return had no ready. Four fills
       outstanding across a core reset returned into buffers reallocated to
       new keys, so VALIDATE mapped a new key to another key's row.
     - high
     - `fill_ready` is low in reset. For `FILL_DRAIN` (1,024) cycles after
       release the engine requests nothing and drops every return. The
       interface bounds the fill latency at 1,000 cycles, and the fill port
       register adds one edge to it inside the drain.
     - `core_reset` (four fills outstanding, returned 200 cycles after
       release, then a new list: every hit returns its own row)
   * - R3
     - Response stations gated by valid kept `rsp_valid` high after a lone
       hit, so the pooling engine would add the row every cycle.
     - high
     - Valid flops are clocked in every cycle in which a station or an
       incoming valid is high (the stations' root gate, R15), so each valid
       clears after its one cycle. Only the payload is gated by valid.
     - `basic` (a lone hit per bank, then 20 idle cycles: one pulse each);
       every run counts responses against hits
   * - R4
     - The remap macro has no write mask. VALIDATE wrote a whole bucket with
       no source for the other ways, so an install into an empty way erased
       three resident rows.
     - high
     - INVALIDATE runs on every swap, install included, and the bank keeps
       the bucket image until VALIDATE merges the new way into it.
     - `swap_race` (ways 0, 1 and 3 full, install into way 2, four hits)
   * - R5
     - The north strip would carry the maintenance trunk and the returns of
       eight banks: about 1,050 wires at its busiest cut against 728 tracks.
     - high
     - Maintenance and a 66-bit return bus per bank use the partitions' east
       edges and M6 to a 30 um east strip. The north strip keeps only AHB.
     - global route of the top with every bus pin placed (run top-10): it
       overflows by 16,642, mostly over the partitions' side-pin bands, not
       in the north strip; the Bus plan document gives the track count
   * - R6
     - The hit count cleared in VALIDATE raced the first hit on the new row,
       which wrote the evicted row's count plus one.
     - medium
     - The clear is a zero write in VALIDATE's own counter slot and goes
       through the forwarding compare like an increment.
     - `swap_race` (old count nonzero, hit right after VALIDATE, count 1)
   * - R7
     - `lane_ready` stayed high in the cycle after an asynchronous core reset,
       and an AHB write pending across a core reset could land after release.
     - medium
     - `lane_ready` includes the asynchronously asserted reset status. During
       a core reset the slave answers ERROR and raises no request. Both ends
       of the handshake are cleared on either reset. The minimum reset
       lengths are derived in the specification.
     - `core_reset`, `reset_sweep` (a reset at every offset of a transfer)
   * - R8
     - With six banks an XOR bank field sent two banks a quarter of the keys
       each, and 2:1 partitions in three columns gave a 1.27:1 die.
     - medium
     - Bank = (h[15:0] x `NUM_BANKS`) >> 16, bucket from other hash bits;
       six banks use partitions near 1.6:1.
     - `make bench-six` (sustained rate at six banks), the floorplan check at
       both bank counts
   * - R9
     - The kit's macro models do not serve: the 256x128 model ORs each write,
       the 64x256 model is empty, the register file's has other pins.
     - medium
     - The project's own model of each macro, to its Liberty pins, replacing
       on write and honouring the mask.
     - `swap_race` (a new row that clears bits of the old returns exactly the
       fill data)
   * - S1
     - Nothing cleared the remap table's valid bits after power-up or a core
       reset. A key installed before a reset and installed again after it
       was valid twice, and random power-up contents could hit on rows that
       were never written.
     - high
     - After every core reset each partition writes zero to its 64 buckets
       and 64 hit-count words and only then raises `bank_ready`.
     - `core_reset` (keys installed before the reset miss after it),
       `both_resets`
   * - S2
     - Swaps run in fill-return order could write a slot that a resident key
       still maps to, when an earlier entry of the list was to free it.
     - high
     - The engine runs each list in order, one entry at a time. The
       interface states the slot rule for software.
     - `swap_race` (entry 2's fill returned first; the resident key returns
       its own row or a miss)
   * - S3
     - The engine could not tell whether a bank had taken a maintenance
       operation, so with the return path stalled operations could be
       overwritten and one swap per bank was not enforced.
     - high
     - Each partition pulses `maint_done` when an operation has taken
       effect, and the engine sends the next one only after it.
     - `miss_stall` (a list runs while misses are stalled; no operation lost)
   * - S4
     - Maintenance read data queued behind stalled misses, so a register read
       had no time bound and no reset length could clear the handshake.
     - medium
     - Read data has its own register in each partition and at the top and
       goes ahead of misses. The register interface reads by command and
       status, so no AHB transfer waits on a bank.
     - `miss_stall` (a hit-count read completes with `miss_ready` low)
   * - S5
     - The top's IR run had no power figure for the partitions, so it could
       pass with most of the current missing.
     - medium
     - The partition counts at the top with its own run's measured power,
       SRAM estimates included, drawn at its M5 pins (the sign-off command's
       default for a hardened block).
     - the top's IR check in sign-off (run top-32: VDD within the limit,
       VSS 1.74% against 1.7%)
   * - R10
     - After the change to one `maint_valid` per partition, that pin enables
       the clock gates of about 315 capture registers instead of feeding a
       register at the pin. The budgets gave every pin 350 ps for a register
       at the pin, and stated nothing for a clock gate's earlier clock and
       its setup.
     - low
     - The Timing budgets document states the pin's clock-gating check, and
       the flow puts the leaf gates at their registers by the east pins.
     - partition sign-off of run bank-19 (clock-gating setup met)
   * - R11
     - Scan shift leaves random values in the top's launch registers, so
       several partitions of a row could see `maint_valid` high together,
       and act on random operations, if functional operation resumed without
       a core reset. Nothing required that reset.
     - low
     - The interface requires `rst_n` and `hresetn` for their minimum
       lengths after leaving shift mode.
     - no bench run: the bench does not leave shift mode
   * - R12
     - With the partitions clocked 120 ps late, every wire into a partition
       (requests, maintenance, `ret_credit`, `wake`) needs up to about 180 ps
       more hold slack at SS and 165 ps at FF, with the 5% derate on the
       clock paths that the levels do not share. The budgets gave only the
       setup gain, and the return bus's one hold figure (+133 ps) was that
       of `ret_credit`, an input, so it could fail by about 50 ps.
     - high
     - The Timing budgets document gives both sides of the offset. The top
       times each partition by its views with the clock latency at its pin,
       so its hold repair after the tree pads those inputs, and flat timing
       across both levels checks them.
     - top run 14 (hold +0.03 ps after the tree's repair, placement
       parasitics); flat timing of run top-32 (request bus hold -113.6 ps
       at FF, behind the late, slow clock branch to the row 0 partitions)
   * - R13
     - The offset was stated against "the partition's insertion delay",
       which spans 265 to 361 ps at SS, so it could mean anything from 72 to
       168 ps at a port register, the difference between +17 and +108 ps of
       request setup.
     - medium
     - The offset is defined at the slow view's late insertion delay (361
       ps), and the budgets give the resulting 24 to 120 ps at the
       registers and the FF figure.
     - top runs 12 and 14 (partition pins 299 to 312 ps at SS)
   * - R14
     - The stated shares (770 ps into a partition, 530 ps out) left out the
       derate, which takes about 57 ps from each at SS.
     - medium
     - The budgets give 665 ps and 520 ps at the mean offset.
     - flat timing of run top-32 (request +112.9 ps at SS, maintenance
       -129.7 ps, credits -99.0 ps, return -34.6 ps)
   * - R15
     - Idle standard-cell power, with lanes quiet and no swap, was 37.3% of
       the sustained workload's against 15% (`make check-idle-power` on runs
       top-21 and bank-26), 13.4 mW of the 14.9 mW idle in the clock
       network. The top gated its registers only at the leaves, so its
       trunk, region drivers, leaf buffers and leaf gates' clock pins toggled
       in every cycle.
     - medium
     - A root clock gate for each strip unit on `clk` (lane ingress, response
       stations, miss merge, miss sampler, swap engine, registers), with an
       enable that is open in every cycle in which a register behind it can
       change: the unit's busy term, the inputs that can move it out of idle,
       and the reset of the gate's own strip held two cycles after release.
       Each gate and the terms of its enable stay in one strip, and the
       registers placed in other strips run on the ungated clock under their
       own enables: in run top-22, with the core reset and those registers
       shared across strips, the enables missed setup by up to 548 ps.
     - `make gate-equivalence` (the top against its RTL before the root
       gates, every output compared at every edge); the enables' timing
       after the tree (run top-23: four gates met, the miss merge's and the
       lane ingress's missed by up to 29 ps on their late input terms); the
       idle power check on routed top run 32 (19.3% against 15%)
   * - R16
     - The root gates' copies see the clock about 240 ps ahead of the
       registers, and two enables take late input terms: the miss merge's
       `ret_valid` and the lane ingress's `lane_valid` (run top-23: -29.1 ps
       and -12.5 ps at SS after the tree). With the enable late at an idle
       miss merge, the edge that should load a return is skipped: the miss
       never leaves and its credit never returns, and after four such
       losses the bank admits no probe and its lanes stall; a late
       maintenance read leaves `read_data` loaded but `read_valid` low, so
       the register block refuses every later read until a core reset. A
       late `lane_valid` drops a key that the port has accepted.
     - high
     - No root gate enable has a combinational path from a top input or a
       partition output. The miss merge takes the return bus into a stage
       on the ungated clock, which stands as the newest entry of its bank's
       FIFO, so a miss still leaves in the cycle after its return and the
       return credit loop keeps its length. The read result is taken from
       the stage. The lane skid runs on the ungated clock, with its payload
       behind leaf gates enabled by a push or a launch. No port changes
       timing.
     - `make check-gate-enables` (registers alone in every enable's cone;
       its bad input with the two late terms fails); `make
       gate-equivalence` (no difference at any output); its bad inputs
       `merge_stage_gated` and `lane_skid_gated` (the stage or the skid
       behind the root gate) stop on a difference; `+test=miss_stall`
       (six lone misses per bank and a count read, each into an idle miss
       merge); the enables' timing on the next placed top
   * - R17
     - Idle power cannot meet 15% with R15's registers outside their strips
       on the ungated clock: 15% of 39.9 mW is 5.99 mW, the partitions'
       standard cells take about 2.1 mW of run top-21's idle figure, and run
       top-23 estimates 5.94 mW for the top's idle clock alone (at SS on
       placement parasitics), about 20% in all. The ungated tree gained
       about 500 buffers for 511 leaf gates, 168 of them for the lane
       ingress's row launch payload.
     - high
     - Each group has a gate of its own. The row launch payload (976 flops)
       is behind `u_launch_gate`, enabled by `lane_wake`. The fill request
       payload, fill buffers and maintenance launch payload (1,696 flops)
       are behind `u_fill_gate`, enabled by `fill_wake`, which the top
       registers from the swap engine's busy flag, start command and second
       issue stage. The read result returns behind the register block's
       root gate, whose busy term takes the read busy flag. The sampler's
       clear-driven registers (28 flops) have a gate beside them. In idle
       only about 80 single flops and the leaf gates of the skid, the
       return stage and the station stage still see the clock.
     - `make gate-equivalence`; its bad inputs `launch_without_wake`,
       `fill_without_busy`, `fill_without_launch`, `csr_without_read` and
       `sampler_clear_gated` stop on a difference; `make check-idle-power`
       on routed top run 32 (19.3% against 15%)
   * - R18
     - `fill_ready` is the inverse of the east strip's reset copy, which may
       release one edge before the core reset. A fill return in that cycle
       is accepted while the swap engine is still in reset, against the
       rule that no port accepts a transfer while the logic behind it is in
       reset. No data is harmed, since the drain drops the return anyway.
     - low
     - `fill_ready` is the inverse of the east strip's reset copy OR the
       second stage of its reset hold, so it rises two edges after that
       copy releases, at the fourth edge after `rst_n` is released. The
       lock-step check allows `fill_ready` to stay low for two more cycles
       after each core reset.
     - every bench run (`fill_ready` low up to the fourth edge after each
       release and high after it; `+test=core_reset` at the minimum
       length); `make gate-equivalence-bad` input
       `fill_ready_through_drain` stops on `fill_ready`; the late-copy runs
       of `make top-test`, with the swap engine on the north copy released
       one edge after the east copy and a fill return offered at every
       edge, take none while the swap engine is in reset, and `make
       fill-reset-bad` (`fill_ready` on the east copy alone) fails them
   * - R19
     - The registers that take a late input (the lane skid, the return
       stage and the response stations' first stage, about 3,500 flops)
       hang on the ungated clock behind leaf gates. Their leaf gates' clock
       pins and the tree that reaches them run in every idle cycle: the
       estimate of the top's idle clock power at SS on placement
       parasitics is 5.22 mW on run top-28's clock tree (5.94 mW before
       R17's fix), against about 3.9 mW that the 15% limit leaves the top
       beside the partitions' 2.1 mW. The estimate is at another corner
       than the check and only shows the direction.
     - high
     - The station stage and the return stage each sit behind a root gate
       of their own (`u_response_gate` in the south strip,
       `u_return_gate` in the east strip), opened by one wake register in
       that strip. The response gate's register is set from the lane
       ingress's credit counts, which stay below `QUEUE_DEPTH` from a
       launch until two edges after the partition's grant, and holds for 2
       more edges. The return gate's register takes the same counts one
       edge later, the miss merge's return credits (a bank that holds a
       miss sends it three edges after `ret_credit`) and the swap engine's
       outstanding maintenance read, and holds for 6 edges where 4 are
       needed. Each enable also has its strip's reset term. The stations'
       payload keeps its leaf gates on `rsp_valid`. The return stage's
       kind and data lose theirs and load at every edge that the gate
       passes, which takes `ret_valid` out of every gate enable (run
       top-30: -109 ps). The skid keeps its leaf gates.
     - `make gate-equivalence` (both gates closed at 12 to 22% of the
       edges, no output difference); its bad inputs
       `response_without_credits`, `return_without_credits` and
       `return_hold_short` stop on a difference; `make check-gate-enables`
       and its bad input with `rsp_valid` and `ret_valid` in the new
       enables; `make check-idle-power` on routed top run 32 (19.3%
       against 15%)
   * - R20
     - One core reset synchronizer in the east strip reset every unit of
       the top through one net that crossed the die within a cycle. On
       the routed top of run top-30 its paths missed setup at SS on 265
       endpoints, by up to 333 ps (`u_core_reset` to `east_wake`, the net
       running from the east strip to the west and back), 36 ns in all.
       The top's other synchronizers of `rst_n` (one in the west, east and
       north strips) release at the same edge only when `rst_n` rises
       clear of the clock, and can release one edge apart.
     - medium
     - Every unit and top register takes the reset copy of its own strip,
       and the south strip gets a synchronizer of its own, cleared by the
       west copy. The specification's reset section works through every
       signal between strips and shows that a one-edge difference in
       either direction moves no transfer, credit or wake.
     - the late-copy runs of `make top-test` (each copy released one edge
       after the others with lookups waiting and a fill return at every
       edge, then lookups and a swap list); `make fill-reset-bad`;
       `+test=core_reset`, `+test=both_resets`, `make check-xreset-rtl`;
       timing of the routed top (run top-35, not yet signed off)
   * - R21
     - Each miss port held one miss, and a port loaded a new one only when
       empty or when `miss_ready` was high. `miss_ready` (550 ps of input
       delay) therefore decided the grants, the round robin, the FIFO
       pops and the enables of the 110 held-miss flops. On the routed top
       of run top-35 those paths missed setup at SS on 174 endpoints, 16.9 ns
       in all.
     - medium
     - Each port has a two-entry buffer, and the merge grants a port while
       its buffer is not full as registered, so `miss_ready` reaches only
       the valid, full and read slot flops of the ports. Throughput, latency
       and the order per bank are unchanged, and the entries are behind
       leaf gates.
     - `+test=miss_stall` (six misses back to back after a release);
       `make gate-equivalence`; `make check-gate-enables`; timing of a
       routed top not yet run with the change
   * - R22
     - Every partition clock pin had its driver in the north strip, so row
       0's branches ran 186 um down over a row 1 partition. The global
       router keeps only clock nets without a register pin to the clock
       layers, and took three of them down the channels on M3. At
       `u_bank2/clk` the branch carried 51 fF and arrived with 613 ps of
       slew, and hold at FF missed on 1,449 endpoints of the buses into row
       0 (run top-38).
     - high
     - Each long branch is one M7 column, wide and double spaced, held by
       route guides after global routing. The partition buffers its clock
       pin, so a branch sees about 3 fF. The specification's clocking
       section gives the pins' slew and arrival window, and `make
       check-bank-clock` measures it on the routed top.
     - `make check-bank-clock` and its bad input; run top-40 (slew 88.3
       ps, arrival 19.4 ps from the mean against 15 ps: open)
   * - R23
     - Regions were balanced on all their registers, while sign-off holds
       the port registers to 50 ps of their mean. `u_miss_sampler/busy`,
       on a root gate's output, came 106 ps early, the response stations'
       valid registers about 60 ps early, and the port registers spread
       108 ps at SS. Leaf gates of 24 registers gave 66.1 ps of clock pin
       slew at TT against 60 ps (run top-38).
     - medium
     - Regions are balanced on their port registers, early port registers
       get pads at their own clock pins, and leaf gates take 16 registers.
     - `make check-skew-top`, sign-off's clocks check; run top-40 (53.6
       ps on 5 registers: open; clock pin slew 49.0 ps: passes)
   * - R24
     - The held bus nets cannot take a hold cell, and the top's hold
       margin of 6 ps left 41 of its own registers under zero once routed.
       The ECO stage on the routed top could not route its cells among the
       held nets (53 violations left).
     - medium
     - The hold margin after the tree is 12 ps, derived from run 38's
       routed change. Hold into the partitions gets delay cells at the
       launch side after the tree, strip registers at the end of a held
       net from a partition get them at their own pin with 50 ps, and the
       by-hand ECO stage is removed.
     - sign-off's slack check; run top-40 (hold -49.0 ps at FF on 509
       endpoints: open)
   * - R25
     - The lane ingress's ready register took the AND of per-bank flags
       that placement put in the east strip (-553.1 ps). The lane hash,
       the swap list's read port and `east_wake` were logic depth (-196.2,
       -184.3 and -167.4 ps, run top-38).
     - high
     - A copy of each flag in the west strip before the AND, the hash
       ahead of the skid, a registered list read port (one more core cycle
       per list read) and `east_wake` from registers alone, each with its
       report line in the commit.
     - `make top-test`, `make banks-ready-bad`, `make ahb-hold-bad`, `make
       gate-equivalence`; run top-40 (setup -205.2 ps on 212 endpoints:
       open)
   * - R26
     - The strips' resets and `scan_en` had no planned tree, and the
       repair after placement saw the strips' nets through the buses' M6
       and M7 estimate: 285 slew misses at placement, 3,342 after routing
       (run top-38).
     - medium
     - A second slew repair after the tree estimates the strips' nets on
       M2 to M5 with 20% margin. The reset and `scan_en` trees along the
       strips are not yet built.
     - sign-off's electrical check; run top-40 (2,022 pins: open)
   * - R27
     - Idle power was 20.9% against 15%. The trunk's balance pads, the
       ungated trees of the west strip and the partitions' trees ahead of
       their clock gates toggle in idle (run top-38).
     - medium
     - Not fixed. The breakdown of run top-40's record shows what each
       part costs, and `make check-idle-power` now prints the power by unit
       and kind.
     - `make check-idle-power`; run top-40 (21.1%: open)
   * - R28
     - One register of lane activity drove the eight partitions' wake gates
       and the launch gate over one net. Its buffered tree reached the gate
       of `u_bank2` in the south strip over about 1,100 um, by way of the
       north and east strips (run top-40: -205.2 ps at SS at
       `u_bank2/wake`); with SS delays in simulation, bank 2 gave no
       response (`make check-latency-sdf`).
     - high
     - One copy of the register for each partition's wake pin
       (`lane_wake_bank`), each driving only its own gate; `lane_wake`
       stays for the launch gate.
     - `make top-test`, `make gate-equivalence`, bench, coverage and
       mutants on commit 1291a64; release run 1.0
   * - R29
     - The swap engine's `done_q` registers stood with their unit in the
       north strip's east end, so `maint_done` from `u_bank0` crossed the
       die as one held wire of about 580 um (run top-40, flat timing:
       -285.9 ps at SS, 1.61 ns of slew at the reset gate ahead of
       `done_q[0]`). The sampler's entry mux in the east strip fed the
       register block's read data in the north strip in one cycle (-142.9
       ps at SS on 24 endpoints).
     - medium
     - A sampler entry read is loaded into the read data one edge later,
       from a register of its own, like a list read. For `maint_done`, the
       flow sent each `done_q` register to the strip point nearest its pin
       on a first release attempt (commit beda26e), but those registers
       feed the swap engine's root gate enable, whose south strip copies
       then missed setup by up to 313.7 ps at global route; the move was
       reverted and the `maint_done` miss stays open.
     - `make check-flat`; `make ahb-hold-bad` (an early sampler
       acknowledge is rejected); release run 1.0
   * - R30
     - The flow's functional SDC bounded the scan inputs by a one-cycle
       maximum only, so hold repair never saw them, and shift hold missed
       by 95.3 ps at SS from `scan_in[51]` (run top-40).
     - medium
     - In the flow only, the chain inputs get shift mode's hold launch at
       the mean clock arrival, 50 ps early to cover the 45 ps by which run
       40's placed estimate was better than sign-off.
     - sign-off's slack check in shift mode; release run 1.0
   * - R31
     - The lane wake copies of R28 were registers of the top, reset through
       the top's shared lane reset inverter. Placement put the copies beside
       their wake gates at the partitions' pins and that inverter near the
       north strip; the flow then moved the copies to the west strip, and
       the lane reset reached them over the die and back (run top-42:
       -492.7 ps at SS at `lane_wake_bank[2]/D`, 237 endpoints).
     - high
     - The copies are registers of the lane ingress (`bank_wake`), with
       the unit's own reset gate, and the flow's rule for the lane ingress
       keeps them and their reset in the west strip.
     - `make top-test`, `make gate-equivalence`, CI; release run 1.0
   * - R32
     - The register block's `banks_ready_q` in the north strip took the
       west strip's reset copy (`lane_rst`), against the plan's rule that
       each strip's units take their own copy. Placement put the top's lane
       reset gate beside it at the north strip's east end, and the lane
       reset reached the lane gate's enables and the south synchronizer
       from there (trial top-43 at global route: -243.7 ps at
       `u_lane_gate/u_icg_leaf33/ENA`, -102.9 ps recovery at
       `u_south_reset`).
     - high
     - `banks_ready_q` takes `north_rst`, which releases at the same edge.
     - `make top-test`, `make gate-equivalence`, `make check-xreset-rtl`;
       release run 1.0
   * - R33
     - The inverter ahead of the OR gate of `u_bank2/wake` stood where
       placement had put the lane wake copy before the copies were moved
       to the west strip, in the east strip, so the copy's net went round
       the north and east strips (trial top-43 at global route: -172.9 ps).
       Slew was last repaired on placement estimates: on run top-42, 2,320
       pins missed the slew limit after routing, 1,570 of them under it on
       the global routes.
     - high
     - The flow takes each single-load inverter or buffer ahead of a
       partition pin's gate to the pin with the gate, and repairs slew and
       capacitance on the global routes to a 35% margin
       (`flow/hrb_top/grt_repair.tcl`); on run 42's global routes that left
       17 of the 1,854 unheld sign-off slew pins over 200 ps.
     - release run 1.0

# Ortalis-HRB

Ortalis-HRB is the hot embedding-row buffer of a recommendation inference
accelerator, in ASAP7 at 1.0 GHz. Software pins the hottest embedding rows in
it. Eight lookup lanes each present a 40-bit key a cycle, and a hit returns
its 256-bit row on the bank's response port exactly 7 cycles later. Misses
leave on two miss ports toward the HBM gather path, and a swap engine
installs new rows from a list while lookups continue. The block is eight
identical hardened partitions (`hrb_bank`, four SRAM macros each) and a shared
top (`hrb_top`), controlled over AHB-Lite.

![The routed partition of run bank-28, signal metals M2 to M5 only: the two row SRAMs 4 um in from the side edges, the remap SRAM and the counter register file above the spine, with the channel between them widened in run bank-27](runs/hrb_bank_routed.png)

**Status: not signed off.** Both levels were rebuilt from a clean checkout
to their GDS by the targets of `make signoff`, on the frozen RTL, and signed
off in both modes at SS, TT and FF (runs bank-29 and top-38,
runs/release-38.rst).

The partition `hrb_bank` passes: `SIGNOFF PASS hrb_bank: 26 passed` (run
bank-29; the clone cannot reach the locked limits, which pass in the working
checkout). It came out as run bank-28 had: setup +6.2 ps at SS, hold +5.1
ps at FF, clock pin slew 39.1 ps, IR drop 0.48%, DRC and LVS clean, the
bench on its final netlist, equivalence, coverage and mutants.

The top `hrb_top` routed with no violation after 9 iterations and every
supply connected: `SIGNOFF FAIL hrb_top: 24 passed; failed: ir; open:
slack, clocks, electrical` (run top-38). The IR item failed only on the
pending row that run 35 had called for; the drop now passes (VDD 1.16%,
VSS 1.56% against 1.7%), and the row is removed. Routing, DRC, LVS, the
bench on the final netlist, equivalence, crossings, power, the register
check and the levels check pass. The freeze's RTL changes removed every
setup miss from `miss_ready`, `fill_id` and the wake pins, and the flow's
changes those on the scan inputs and in shift: setup misses at SS fell from
535 endpoints and 37.7 ns (run 35) to 468 and 25.2 ns. The worst setup
path, -553.1 ps, is the freeze's own ready register in the west strip, fed
from per-bank registers that placement put in the east strip; the rest miss
by up to 196.2 ps, most on the lane hash into the launch payload. Hold at FF
grew to -109.6 ps on 1,449 endpoints of the row buses into partitions 1 to
3 of row 0, whose clock branches reach their pins with up to 613 ps of
slew. Port skew (105.9 ps), 3,342 pins over the slew limit and 7 clock pins
at 66 ps against 60 ps at TT stay open, with the idle power and flat
timing figures below. Every open item stands in `signoff/pending` with its
figure.

**RTL freeze: commit 3f73ae2.** It adds the changes that run 35's routed
paths called for: two-entry buffers at the miss ports, so that `miss_ready`
moves only pointers, a register stage at the fill port, and the AND of the
partitions' ready flags registered in the west strip beside `lane_ready`
(fed from the top's per-bank ready registers, after the global route of
run 37 on commit 22812cc missed by 267 ps with the pins themselves). During
closure the RTL changes in place where a sign-off timing report calls for
it, and other RTL changes go in as ECOs (see the specification's
introduction). The changes after run top-38 (lane ingress ready copies and
hash ahead of the skid, registered swap list read port, east wake from
registers alone) have not yet been through layout.

![The routed top of run top-38, M6 (orange) and M7 (blue) only: the response bus runs down M7 over the columns, the row buses cross on M6](runs/hrb_top_routed.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit latency, every bank | at most 14 cycles, equal | 7 min, 7 max, spread 0; on the final netlists 7 cycles for each of 8 banks from each of 8 lanes, as on the RTL, without delays and with SS delays (wires into register data pins left out) | bench `+test=latency`; sign-off of runs bank-29 and top-38; `make check-latency-netlist` and `make check-latency-sdf` on runs bank-29 and top-38 |
| Bench quality | 90% lines and branches, mutant bars | partition 100% lines, 100% branches, mutants 27 of 30 and 16 of 20; top 100% lines, 99.7% branches, mutants 30 of 30 and 19 of 20 with the root gate wrapper (29 of 30 and 18 of 20 by the bench alone, commit 22812cc) | sign-off of runs bank-29 and top-38 |
| Sustained lookup rate | at least 80% of peak | 92% (8 banks), 94% (6 banks) | bench `+test=workload`; `make bench-six` |
| Rate during a bulk swap | at least 90% of the rate without | 98% (100% on the frozen RTL) | bench `+test=swap_bulk` |
| Starting utilization, partition | 53% | 53.08% | `make check-utilization` on run bank-29 |
| SLVT share, all levels | at most 28% | 11.6% of 170,626 cells (final netlists) | `make check-slvt` on runs bank-29 and top-38 |
| Setup and hold, partition, SS and FF, both modes, extracted | no negative slack | setup +6.2 ps at SS, hold +5.1 ps at FF | partition sign-off of run bank-29 (PASS) |
| Clock pin slew at TT | at most 60 ps | partition 39.1 ps; top 66.1 ps on 7 of 14,584 pins | sign-off of runs bank-29 and top-38 |
| Data slew | at most 320 ps | partition met; top 3,342 pins over at SS, 940 of them `scan_en` pins, worst 1.55 ns | sign-off of runs bank-29 and top-38 |
| Skew at the port registers | within 50 ps of the mean | partition 21.6 ps, insertion 388 ps at SS and 236 ps at FF; top 108.1 ps at SS and 79.3 ps at FF, insertion 647 ps at SS (sign-off: 105.9 ps; run 35: 119.7 ps) | `make check-skew-bank` on run bank-29, `make check-skew-top` on run top-38; sign-off of both |
| Static IR drop | 0.8% partition, 1.7% top | partition 0.48%; top VDD 1.16%, VSS 1.56% (run 35: 1.72%) | sign-off of runs bank-29 and top-38 |
| DRC, LVS, routing | clean | both levels clean: no router violation, no marker in the judged rules, the GDS traced to the netlist | sign-off of runs bank-29 and top-38 |
| Scan flush | every chain flushes | 56 chains flush on the final netlists: 40 in the partitions (at most 771 flops), 16 at the top (at most 965) | `make check-scan` on runs bank-29 and top-38 |
| Four-state reset | no control output unknown after reset | 0 unknown samples on the RTL and on the final netlists | `make check-xreset` on the frozen RTL and runs bank-29 and top-38 |
| Setup and hold at placement, top (ideal clocks) | no negative slack | +1 ps setup, +12 ps hold; every bus segment within its budget | runs/top-11-final-views.rst |
| Setup and hold, top, extracted | no negative slack | func: setup -553.1 ps at SS at the lane ingress's ready register, -196.2 ps on every other path (468 endpoints, 25.2 ns in all), hold -109.6 ps at FF (1,449 endpoints); shift: setup met, hold -136.3 ps at FF; run 35: setup -282.8 ps (535 endpoints, 37.7 ns), hold -49.0 ps, shift setup -427.7 ps | sign-off of run top-38 with partition run bank-29 |
| Clock insertion at the top's registers | balanced | 476 to 550 ps at SS (mean 529 ps), 284 to 350 ps at FF (run 14); branch drivers within 17 ps of 543 ps at SS (run 17); partitions 120 ps later by design | runs/top-13-route.rst, runs/top-17-side-pins.rst |
| Global route, top | no overflow | 0 after 20 iterations (runs 28 and 30 to 38); 1,318 in run 27 and 164 in run 21 | runs/release-38.rst, runs/top-32-full-pass.rst |
| Detailed route, top | no violation | 0 after 9 iterations (run 38, 81 minutes at eight threads), after 8 (run 35) and after 13 (run 32); 2,015 after three in run 21 | runs/release-38.rst, runs/top-32-full-pass.rst |
| Cells | 210,000 planned | 170,626 in the final netlists: 14,285 a partition (eight copies) and 56,346 at the top | `make check-slvt` on runs bank-29 and top-38 |
| Idle standard-cell power | at most 15% of the workload's | 20.9%: 6.88 mW idle against 32.90 mW (run 35: 19.9%); on run 32, 1.55 mW of the top's idle in the trunk's pad buffers; 37.3% on run 21 before the root clock gates | `make check-idle-power` on runs top-38 and bank-29 |
| Flat timing across both levels | no negative slack | func: setup -553.1 ps at SS, hold -127.7 ps at SS and -132.3 ps at FF; shift: setup met, hold -53.7 ps at FF (run 35: -392.5, -54.2 and -427.7 ps) | `make check-flat` on runs top-38 and bank-29 |

The constraints (period, uncertainty, port budgets, OCV, corners) are held to
the specification's limits by `signoff`; the early check passes on the placed
partition and the synthesized top. The partition's power in the workload
window is 37.5 mW, of which about 30 mW are the SRAMs by the specification's
estimates, so its power and drop are estimates.

## What you need

- `signoff`, the machine's sign-off command. Only its SIGNOFF PASS signs the
  design off. The project never wraps or copies its checks.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.
- `rumur` (Debian package) for `make model`, which runs outside CI.

## Running it

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's tests, the lock-step check of the top's root clock gates and the
trace of their enables, the unit bench's broken tops (AHB handshake, strip
reset copies, miss FIFO, lane ready order, stray fill returns), the root
gate and row launch checks from inside the top with their bad inputs, the
function checks of both levels through `signoff` (lock, design, bench,
coverage and mutants), the partition through placement with its
constraint, macro, supply and floorplan checks, the top's synthesis, and
the early constraint checks of both levels. On commit 9647885 it passed 15
steps of 15 in 17 minutes at eight jobs, from a clean clone with an empty
HOME (16be5c6: 22 minutes at five jobs).

| Command | What it does |
|---|---|
| `make bench` | the top-level testbench through `signoff` |
| `make bench-six` | the sustained workload at six banks |
| `make gate-equivalence` | the top beside its RTL from before the root clock gates, every output compared at every edge |
| `make model` | the Murphi protocol models and their fault variants |
| `make model-test`, `make study` | the reference model's tests and the lookup rate study |
| `make place-bank`, `make place-top` | synthesis, floorplan and placement of each level |
| `make finish-bank`, `make finish-top` | each level through the clock tree and routing to its GDS; the partition's ECO stage (`make eco-bank`) and the top's global route (`make grt-top`) are steps of these |
| `make signoff` | both levels to GDS, `signoff run` on each, the hand-off views, and the project's own checks (hours, outside CI) |
| `make views` | the hand-off views of both levels in `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode), each read back in OpenROAD or OpenSTA |
| `make checks` | the project's own checks (four-state reset, SLVT, utilization, scan flush, skew, partition clock pins, flat timing, idle power, hit latency on the netlists) |
| `make bus-slack-top`, `make bus-report-top` | the long buses' slack on the placed top, and their routed lengths and layers |

Keep `build/` as a link to a folder outside the checkout if you want results
to survive a fresh checkout. Every stage is redone when the content of its
inputs changes.

## Documents

- `doc/plan.rst`, the specification: units, pipeline, swap protocol, clocks,
  resets, floorplans and sizing.
- `doc/interface.rst`: ports, registers and ordering rules, enough to verify
  from.
- `doc/design_review.rst`: findings of the design reviews and their tests.
- `doc/integration.rst`: instancing, ports and budgets, clocks, resets,
  scan, power and the hand-off views, for the chip team.
- `doc/budgets.rst`, `doc/bus_plan.rst`, `doc/throughput.rst`,
  `doc/protocol_models.rst`, `doc/verification.rst`, `doc/flow.rst`,
  `doc/checks.rst`.
- `runs/`: the table of runs and a record of each run that decided something.

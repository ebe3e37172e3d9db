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

**Status: not signed off.** The partition `hrb_bank` passes sign-off (run
bank-28, `SIGNOFF PASS hrb_bank: 27 passed`, run again on commit 316e511
with the current bench and RTL): setup +6.2 ps at SS, hold
+5.1 ps at FF, clock pin slew 39.1 ps, IR drop 0.48%, DRC and LVS clean,
the bench on its final netlist, equivalence, coverage and mutants.

The top `hrb_top` reached its GDS and a whole sign-off run in runs top-32
(RTL of commit d3bbca4) and top-35 (commit 1b24efe), for the first time
since run top-21. Both detailed routes ended with no violation, every
partition's supply pins have their via stacks, and routing, DRC, LVS, the
bench on the final netlist, equivalence, crossings and power pass; in run
35 the register check and the levels check pass too. The row buses run 90
to 94% of their length on M6 and M7 (run 21: 39 and 40%).

Between the two runs the RTL was changed where run 30's routed paths
called for it: every strip unit resets from its own strip's reset copy
(design review R20), the register block's reads of the swap list start
from registers, the miss FIFO's writes no longer wait for `miss_ready`, and
registers with late enables keep their enable muxes instead of leaf gates.
Setup misses at SS in func fell from 1,140 endpoints and 86.4 ns to 535
and 37.7 ns, hold at FF from -103.5 to -49.0 ps, and port skew from 130 to
110 ps. Run 35 still misses setup by up to 282.8 ps (246.4 ps at
`lane_ready`), mostly on `miss_ready` and `fill_id` into the miss merge
and the swap engine, the VSS drop by 0.02 points (1.72% against 1.7%),
port skew and the slew limit on 3,322 pins (runs/top-32-full-pass.rst).
The top's idle power is 19.9% of the workload's against 15% (37.3% before
the root gates); on run 32, 1.55 mW of the top's 4.39 mW idle was in the
pad buffers that balance its clock trunk. Every open item stands in
`signoff/pending` with its figure.

**RTL freeze: commit 3f73ae2.** It adds the changes that run 35's routed
paths called for: two-entry buffers at the miss ports, so that `miss_ready`
moves only pointers, a register stage at the fill port, and the AND of the
partitions' ready flags registered in the west strip beside `lane_ready`
(from the per-bank registers at the pins, after the global route of run 37
on commit 22812cc missed by 267 ps with the pins themselves). Later RTL
changes go in as ECOs (see the specification's introduction).

![The routed top of run top-35, M6 (orange) and M7 (blue) only: the response bus runs down M7 over the columns, the row buses cross on M6](runs/hrb_top_routed.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit latency, every bank | at most 14 cycles, equal | 7 min, 7 max, spread 0 | bench `+test=latency`; sign-off of runs bank-28 and top-35 |
| Bench quality | 90% lines and branches, mutant bars | partition 100% lines, 100% branches, mutants 27 of 30 and 16 of 20; top 100% lines, 99.7% branches, mutants 29 of 30 and 18 of 20 | partition sign-off of run bank-28 with the bench of commit 4c8a1aa; `signoff run signoff/hrb_top.toml --only lock,design,bench,coverage,mutants` on commit 918e43d |
| Sustained lookup rate | at least 80% of peak | 92% (8 banks), 94% (6 banks) | bench `+test=workload`; `make bench-six` |
| Rate during a bulk swap | at least 90% of the rate without | 100% | bench `+test=swap_bulk` |
| Starting utilization, partition | 53% | 53.08% | `make check-utilization` on the floorplan of run bank-19 |
| SLVT share, all levels | at most 28% | 11.9% of 171,261 cells (final netlists) | `make check-slvt` on runs bank-28 and top-35 |
| Setup and hold, partition, SS and FF, both modes, extracted | no negative slack | setup +6.2 ps at SS, hold +5.1 ps at FF | partition sign-off of run bank-28 (PASS) |
| Clock pin slew at TT, partition | at most 60 ps | 39.1 ps | partition sign-off of run bank-28 |
| Data slew, partition | at most 320 ps | met (292.4 ps worst at SS by the ECO stage's own extraction) | partition sign-off of run bank-28 |
| Skew at the port registers | within 50 ps of the mean | partition 21.6 ps, insertion 388 ps at SS and 236 ps at FF (sign-off: 21.4 ps); top 119.7 ps at SS and 85.0 ps at FF, insertion 661 ps at SS (sign-off: 110.5 ps; run 32: 141.6 ps) | `make check-skew-bank` on run bank-28, `make check-skew-top` on runs top-32 and top-35; sign-off of runs bank-28 and top-35 |
| Static IR drop | 0.8% partition, 1.7% top | partition 0.48%; top VDD within its limit, VSS 1.72% (run 32: 1.74%) | sign-off of runs bank-28, top-32 and top-35 |
| DRC, LVS, routing | clean | partition clean; top clean in runs 32 and 35: no router violation, no marker in the judged rules on the 328 windows the deck ran, the GDS traced to the netlist | sign-off of runs bank-28, top-32 and top-35 |
| Scan flush | every chain flushes | 56 chains flush on the final netlists: 40 in the partitions (at most 771 flops), 16 at the top (at most 939) | `make check-scan-bank` on run bank-28, `make check-scan-top` on runs top-32 and top-35 |
| Four-state reset | no control output unknown after reset | 0 unknown samples on the RTL and on the final netlists | `make check-xreset-rtl` on commit 918e43d, `make check-xreset-netlist` on runs top-32 and top-35 |
| Setup and hold at placement, top (ideal clocks) | no negative slack | +1 ps setup, +12 ps hold; every bus segment within its budget | runs/top-11-final-views.rst |
| Setup and hold, top, extracted | no negative slack | func: setup -282.8 ps at SS (535 endpoints, 37.7 ns), output setup -246.4 ps at `lane_ready`, hold -49.0 ps at FF (373 endpoints); shift: setup -427.7 ps from `rst_n` through the reset copies' scan-mode bypass, hold -81.1 ps; run 32: -227.7 ps (1,140 endpoints, 86.4 ns), hold -103.5 ps | sign-off of runs top-32 and top-35 with partition run bank-28 |
| Clock insertion at the top's registers | balanced | 476 to 550 ps at SS (mean 529 ps), 284 to 350 ps at FF (run 14); branch drivers within 17 ps of 543 ps at SS (run 17); partitions 120 ps later by design | runs/top-13-route.rst, runs/top-17-side-pins.rst |
| Global route, top | no overflow | 0 after 20 iterations (runs 28 and 30 to 35); 1,318 in run 27 and 164 in run 21 | runs/top-32-full-pass.rst |
| Detailed route, top | no violation | 0 after 8 iterations (run 35, 82 minutes at eight threads) and after 13 (run 32); 2,015 after three in run 21 | runs/top-32-full-pass.rst |
| Cells | 210,000 planned | 171,261 in the final netlists: 14,285 a partition (eight copies) and 56,981 at the top | `make check-slvt` on runs bank-28 and top-35 |
| Idle standard-cell power | at most 15% of the workload's | 19.9%: 6.68 mW idle against 33.60 mW (run 32: 19.3%), 1.55 mW of the top's idle in the trunk's pad buffers; 37.3% on run 21 before the root clock gates | `make check-idle-power` on runs top-32 and top-35 with bank-28 |
| Flat timing across both levels | no negative slack | func: setup -392.5 ps at SS, hold -54.2 ps at FF; shift: setup -427.7 ps at SS from `rst_n` through the scan-mode reset bypasses (run 32: -259.5, -113.6 and -338.2 ps) | `make check-flat` on runs top-32 and top-35 with bank-28 |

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
the early constraint checks of both levels. On commit 16be5c6 it passed 15
steps of 15 in 22 minutes at five jobs, from a clean clone with an empty
HOME.

| Command | What it does |
|---|---|
| `make bench` | the top-level testbench through `signoff` |
| `make bench-six` | the sustained workload at six banks |
| `make gate-equivalence` | the top beside its RTL from before the root clock gates, every output compared at every edge |
| `make model` | the Murphi protocol models and their fault variants |
| `make model-test`, `make study` | the reference model's tests and the lookup rate study |
| `make place-bank`, `make place-top` | synthesis, floorplan and placement of each level |
| `make finish-bank`, `make finish-top` | each level through the clock tree and routing to its GDS; the partition's ECO stage (`make eco-bank`) and the top's global route (`make grt-top`) are steps of these |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own checks (hours, outside CI) |
| `make checks` | the project's own checks (four-state reset, SLVT, utilization, scan flush, skew, flat timing, idle power) |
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
- `doc/budgets.rst`, `doc/bus_plan.rst`, `doc/throughput.rst`,
  `doc/protocol_models.rst`, `doc/verification.rst`, `doc/flow.rst`,
  `doc/checks.rst`.
- `runs/`: the table of runs and a record of each run that decided something.

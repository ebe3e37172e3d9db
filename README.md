# Ortalis-HRB

Ortalis-HRB is the hot embedding-row buffer of a recommendation inference
accelerator, in ASAP7 at 1.0 GHz. Software pins the hottest embedding rows in
it. Eight lookup lanes each present a 40-bit key a cycle, and a hit returns
its 256-bit row on the bank's response port exactly 7 cycles later. Misses
leave on two miss ports toward the HBM gather path, and a swap engine
installs new rows from a list while lookups continue. The block is eight
identical hardened partitions (`hrb_bank`, four SRAM macros each) and a shared
top (`hrb_top`), controlled over AHB-Lite.

![The routed partition of release 1.0 (as run bank-31), signal metals M2 to M5 only: the two row SRAMs 4 um in from the side edges, the remap SRAM and the counter register file above the spine](runs/hrb_bank_routed.png)

**Status: not signed off.** The newest layout is run top-47
(runs/top-47-closure.rst): both levels built from an empty build folder on
commit 7773ff9, which carries the AHB-Lite slave's repair, then `signoff
run` on each level. Release 1.0 (commit 1327fa3, runs/release-1.0.rst) is
the last release made from a clean clone.

The partition `hrb_bank` passes: `SIGNOFF PASS hrb_bank: 28 passed` on run
top-47, and 29 with `--release` on release 1.0 (setup +6.5 ps at SS, hold
+5.1 ps at FF, IR drop 0.48%, DRC and LVS clean, outline 13,108.5 um2
against the 13,200 um2 goal), figure for figure as runs bank-31 and
bank-32.

The top `hrb_top` gives `SIGNOFF OPEN hrb_top (not signed off): 27 passed;
open: slack, electrical` on run top-47. Every clock item, the lock, the
outline goal, routing (0 violations after 9 iterations), DRC, LVS, IR, the
bench on the final netlist, equivalence, crossings, coverage, mutants and
the levels check pass. Against release 1.0, setup at SS went from -307.2 ps
on 105 endpoints to -102.4 ps on 8 (inside the swap engine), hold at FF
from -31.1 ps on 115 endpoints to -7.8 ps on 14, shift hold from -46.1 ps to
-12.2 ps (the partition scan inputs behind held nets), and pins over the
slew limit from 496 to 447, with no capacitance pin left. Of the project's
own checks, flat timing, the partition clock pin window, the port skew
measure and idle power still fail (the table below). Every open item stands
in `signoff/pending` with its figure.

**RTL: frozen at commit 3f73ae2, with the closure's changes since.** The
freeze added two-entry buffers at the miss ports, a register stage at the
fill port, and the AND of the partitions' ready flags registered in the
west strip. During closure the RTL changes in place where a sign-off timing
report calls for it (see the specification's introduction). The changes
since the freeze, each with its report line from run top-38 in its commit,
are: a copy of each partition's ready flag in the west strip before the
AND, the lane hash ahead of the skid buffer, a registered swap list read
port, and `east_wake` from registers alone (through layout in run top-40),
then, from run top-40's reports, one lane wake register for each
partition's wake pin (commit 1291a64) and a sampler entry read loaded one
edge later (commit 5008168), then, from run top-42 and trial top-43, the
wake copies as registers of the lane ingress (commit 1cb14dc) and the
register block's ready flag on the north strip's reset copy (commit
1327fa3). After release 1.0 the AHB-Lite slave keeps an address phase that
it samples while its reset synchronizer still holds it after `hresetn`
rises, and serves it at the first edge out of reset (commit 8ed9366); the
bench's `fabric_reset` run drives such transfers at the first three `hclk`
edges after a release.

![The routed top of run top-47, M6 (orange) and M7 (blue) only: the response bus runs down M7 over the columns, the row buses cross on M6](runs/hrb_top_routed.png)

![The top's clock nets alone, run top-47: the trunk and its trees in the four strips, and the four row 0 partition branches, each one M7 column down to the channel between the rows](runs/hrb_top_clock.png)

## Targets and results

The figures below are run top-47's (commit 7773ff9, an empty build folder)
where a row names it, and release 1.0's (commit 1327fa3, a clean clone, one
`make signoff`) where a row names that. Earlier runs named in the
documents were built on: run bank-31 on 9fe58a1, run top-40 on c11d835,
run top-42 on d099556 and d8c2fba.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit latency, every bank | at most 14 cycles, equal | 7 min, 7 max, spread 0 on the bench; 7 cycles from every lane to every bank on the final netlists, without delays and with SS delays annotated (both PASS; release 1.0 failed the second, banks 6 and 7 giving lane 2 no response) | bench `+test=latency`; `make check-latency-netlist` and `make check-latency-sdf` on run top-47 |
| Bench quality | 90% lines and branches, mutant bars | partition 100% lines and branches, mutants 27 of 30 and 16 of 20 (run bank-31; the release's partition passes both items again); top 100% of lines and 99.7% of branches, mutants 96.7% (all) and 90.0% (control) by the bench alone | sign-off of release 1.0 |
| Sustained lookup rate | at least 80% of peak | 92% (8 banks), 94% (6 banks) | bench `+test=workload`; `make bench-six` |
| Rate during a bulk swap | at least 90% of the rate without | 98% | bench `+test=swap_bulk` |
| Outline | at most 13,200 um2 partition, 161,000 um2 top | 13,108.5 um2 and 160,428 um2 | sign-off goals of release 1.0 |
| Starting utilization, partition | 53% | 53.08% | `make check-utilization` on release 1.0 |
| SLVT share, all levels | at most 28% | 11.39% (release 1.0: 11.12%) | `make check-slvt` on run top-47 |
| Setup and hold, partition, SS and FF, both modes, extracted | no negative slack | setup +6.5 ps at SS, hold +5.1 ps at FF | sign-off of release 1.0 (PASS) |
| Setup and hold, top, extracted | no negative slack | func: setup -102.4 ps at SS (8 endpoints, 188.2 ps; the swap engine's `current` into `maint_key`), `scan_out[0]` -7.6 ps, hold -7.8 ps at FF (14 endpoints; the swap list read into the slot fields); shift: setup met, hold -12.2 ps at SS and FF (the partition scan inputs behind held nets); release 1.0: setup -307.2 ps on 105, hold -31.1 ps on 115, shift hold -46.1 ps | sign-off of run top-47 |
| Flat timing across both levels | no negative slack | func: setup -102.4 ps at SS (inside the swap engine) and met at FF, hold met at SS and -15.4 ps at FF (the request bus into a partition); shift met at both corners; every bus segment meets setup at SS; release 1.0: setup -358.2 ps, hold -46.1 ps at SS and -31.1 ps at FF | `make check-flat` on run top-47 |
| Clock pin slew at TT | at most 60 ps | passes at both levels (run 38: 66.1 ps at the top) | sign-off of run top-47 |
| Partition clock pins, SS, TT and FF | slew at most 100 ps, arrival within 15 ps of the eight pins' mean | slew 88.4 ps, arrival within 17.8 ps at SS (`gen_upper.u_bank6/clk` -17.8, `u_bank2/clk` -17.2, the branches that the trim stage sped up most on OpenRCX's extraction); release 1.0: 17.0 ps; run 42 passed (11.0 ps) | `make check-bank-clock` on run top-47 |
| Skew at the port registers | within 50 ps of the mean | partition 24.5 ps; top: sign-off's port skew passes; the project's measure 60.6 ps (release 1.0: 59.1 ps in shift mode at SS) | `make check-skew` on run top-47, sign-off |
| Data slew, capacitance, port buffers | at most 320 ps, Liberty's capacitance, a buffer at each port | partition met; top 447 pins over the slew limit at SS (release 1.0: 496), worst 1.225 ns on a held partition output into the miss merge; capacitance met; every port buffered | sign-off of run top-47 |
| Static IR drop | 0.8% partition, 1.7% top | both pass (partition 0.48%) | sign-off of run top-47 |
| DRC, LVS, routing | clean | both levels clean | sign-off of run top-47 |
| Detailed route, top | no violation | 0 after 9 iterations, 87 minutes at eight threads | run top-47 |
| Scan flush | every chain flushes | 56 chains on the final netlists, the longest 982 flops at the top and 771 in a partition | `make check-scan` on run top-47 |
| Four-state reset | no control output unknown after reset | 0 unknown samples on the RTL and on the final netlists | `make check-xreset` on run top-47 |
| Cells | 210,000 planned | 177,856 leaf cells in the final netlists: 14,427 placed in a partition and 62,408 at the top (run 40; release 1.0 has 45,707 top cells after synthesis) | sign-off of runs bank-31 and top-40 |
| Idle standard-cell power | at most 15% of the workload's | 22.33%: 7.48 mW idle against 33.50 mW, of which the top's clock network 5.12 mW idle (release 1.0: 21.16%; run 38: 20.9%) | `make check-idle-power` on run top-47 |

The constraints (period, uncertainty, port budgets, OCV, corners) are held to
the specification's limits by `signoff`; the early check passes on the placed
partition and the synthesized top. The partition's power in the workload
window is 37.6 mW on release 1.0, of which about 30 mW are the SRAMs by the specification's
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
the early constraint checks of both levels. On commit f3652f9 it passed 15
steps of 15 in 19 minutes at six jobs, from a clean clone with an empty
HOME (9647885: 17 minutes at eight jobs).

| Command | What it does |
|---|---|
| `make bench` | the top-level testbench through `signoff` |
| `make bench-six` | the sustained workload at six banks |
| `make gate-equivalence` | the top beside its RTL from before the root clock gates, every output compared at every edge |
| `make model` | the Murphi protocol models and their fault variants |
| `make model-test`, `make study` | the reference model's tests and the lookup rate study |
| `make place-bank`, `make place-top` | synthesis, floorplan and placement of each level |
| `make finish-bank`, `make finish-top` | each level through the clock tree and routing to its GDS; the partition's ECO stage (`make eco-bank`) and the top's global route (`make grt-top`) and clock pin trim (`make trim-top`) are steps of these |
| `make signoff` | both levels to GDS, `signoff run` on each, the hand-off views, and the project's own checks (hours, outside CI) |
| `make views` | the hand-off views of both levels in `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode), each read back in OpenROAD or OpenSTA |
| `make checks` | the project's own checks (four-state reset, SLVT, utilization, scan flush, skew, partition clock pins, flat timing, idle power, hit latency on the netlists) |
| `make bus-slack-top`, `make bus-report-top` | the long buses' slack on the placed top, and their routed lengths and layers |
| `make partition-pin-slack` | the partition's worst setup and hold slack per pin group at SS and FF, inside its boundary (for the timing budgets) |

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

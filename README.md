# Ortalis-HRB

Ortalis-HRB is the hot embedding-row buffer of a recommendation inference
accelerator, in ASAP7 at 1.0 GHz. Software pins the hottest embedding rows in
it. Eight lookup lanes each present a 40-bit key a cycle, and a hit returns
its 256-bit row on the bank's response port exactly 7 cycles later. Misses
leave on two miss ports toward the HBM gather path, and a swap engine
installs new rows from a list while lookups continue. The block is eight
identical hardened partitions (`hrb_bank`, four SRAM macros each) and a shared
top (`hrb_top`), controlled over AHB-Lite.

![The routed partition of run bank-20, signal metals M2 to M7 only: the two row SRAMs at the side edges, the remap SRAM and the counter register file above the spine](runs/hrb_bank_routed.png)

**Status: not signed off.** The partition `hrb_bank` is routed, repaired by
an ECO stage on its routed database and has its GDS. Its whole sign-off run
gives SIGNOFF OPEN: 26 checks pass, and one input is left at -3.0 ps of hold
at FF. The top `hrb_top` has a clock tree of its own design (a
trunk along the strips, balanced to 476 to 550 ps at SS) and meets timing
after the tree except for -47 ps on one clock gate's enable, but its global
route still overflows by about 4,900 where the side buses of a row meet the
partitions' side pins (see the Bus plan document), and on the detoured global
routes an unrepeated bus wire misses setup by 3.5 ns. It has no detailed route,
no GDS and no whole sign-off run yet, so flat timing, the idle power figure
and the top's own checks have not run. The RTL is not frozen, since the bus
congestion may call for fewer wires in the row buses. Every open item stands
in `signoff/pending` with its figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit latency, every bank | at most 14 cycles, equal | 7 min, 7 max | bench `+test=latency`, partition sign-off of run bank-20 |
| Bench quality | 90% lines and branches, mutant bars | 100% lines, 99.1% branches; mutants 28 of 30 and 18 of 20 (top), 26 of 30 and 16 of 20 (partition) | partition sign-off of run bank-19; top mutants by signoff `--only mutants` of 2026-12-26 |
| Sustained lookup rate | at least 80% of peak | 92% (8 banks), 94% (6 banks) | bench `+test=workload`; `make bench-six` |
| Rate during a bulk swap | at least 90% of the rate without | 100% | bench `+test=swap_bulk` |
| Starting utilization, partition | 53% | 53.08% | `make check-utilization` on the floorplan of run bank-19 |
| SLVT share, all levels | at most 28% | 16.9% (synthesized netlists) | `make check-slvt` |
| Setup and hold, partition, SS and FF, both modes, extracted | no negative slack | setup +8.8 ps; hold -3.0 ps at FF (1 endpoint of 8,622) | partition sign-off of run bank-20 |
| Clock pin slew at TT, partition | at most 60 ps | 41.2 ps | partition sign-off of run bank-20 |
| Skew at the port registers, partition | within 50 ps of the mean | 32.6 ps, insertion 384 ps (sign-off); 41.0 ps, insertion 414 ps at SS and 254 ps at FF (own script, clock gates left out) | partition sign-off and `make check-skew-bank` of run bank-20 |
| Static IR drop | 0.8% partition, 1.7% top | 0.51% partition; top not run | partition sign-off of run bank-20 |
| DRC, LVS, routing, partition | clean | clean, no router violation | partition sign-off of run bank-20 |
| Scan flush | every chain flushes | partition: 5 chains of at most 771 flops flush; top not routed | `make check-scan-bank` on run bank-20 |
| Four-state reset | no control output unknown after reset | 0 unknown samples on the RTL; netlists not run (the top is not routed) | `make check-xreset-rtl` |
| Setup and hold at placement, top (ideal clocks) | no negative slack | +1 ps setup, +12 ps hold; every bus segment within its budget | runs/top-11-final-views.rst |
| Setup and hold after the tree, top | no negative slack | -47 ps setup (one clock gate enable), +0.03 ps hold, after repair, placement parasitics | runs/top-13-route.rst (run 14) |
| Clock insertion at the top's registers | balanced | 476 to 550 ps at SS (mean 529 ps), 284 to 350 ps at FF; partitions 120 ps later by design | runs/top-13-route.rst (run 14) |
| Global route, top | no overflow | 4,931 after 20 iterations (run 16); 4,116 in a trial with wider west and north strips | runs/top-13-route.rst |
| Cells | 210,000 planned | about 164,000: 14,519 a partition (after the ECO, eight copies) and about 48,000 at the top (after the tree and repair, taps aside) | runs bank-20 and top-12 |
| Idle standard-cell power | at most 15% of the workload's | not run (the top is not routed) | |
| Flat timing across both levels | no negative slack | not run (the top is not routed) | |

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
model's tests, the function checks of both levels through `signoff` (lock,
design, bench and mutants), the partition through placement with its
constraint, macro, supply and floorplan checks, and the early constraint
checks of both levels.

| Command | What it does |
|---|---|
| `make bench` | the top-level testbench through `signoff` |
| `make bench-six` | the sustained workload at six banks |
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

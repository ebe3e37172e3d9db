# Ortalis-HRB

Ortalis-HRB is the hot embedding-row buffer of a recommendation inference
accelerator, in ASAP7 at 1.0 GHz. Software pins the hottest embedding rows in
it. Eight lookup lanes each present a 40-bit key a cycle, and a hit returns
its 256-bit row on the bank's response port exactly 7 cycles later. Misses
leave on two miss ports toward the HBM gather path, and a swap engine
installs new rows from a list while lookups continue. The block is eight
identical hardened partitions (`hrb_bank`, four SRAM macros each) and a shared
top (`hrb_top`), controlled over AHB-Lite.

![The top level after placement (run top-05): eight partitions in four columns with the strips around them](runs/hrb_top_placed.png)

**Status: not signed off.** Both levels are synthesized and placed on their
floorplans. Clock trees, routing, GDS and the whole sign-off run are the next
milestone. Every open item stands in `signoff/pending` with its figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit latency, every bank | at most 14 cycles, equal | 7 min, 7 max | bench `+test=latency`, signoff `--only bench` of 2026-12-25 |
| Bench quality | 90% lines and branches, mutant bars | 99.9% lines, 99.1% branches; mutants 28 of 30 and 18 of 20 (top), 26 of 30 and 16 of 20 (partition) | signoff `--only coverage,mutants` of 2026-12-25, mutants again on 2026-12-26 |
| Sustained lookup rate | at least 80% of peak | 92% (8 banks), 94% (6 banks) | bench `+test=workload`; `make bench-six` |
| Rate during a bulk swap | at least 90% of the rate without | 100% | bench `+test=swap_bulk` |
| Starting utilization, partition | 53% | 53.11% | `make check-utilization` on the partition floorplan |
| SLVT share, all levels | at most 28% | 16.9% (synthesized netlists) | `make check-slvt` |
| Setup slack at placement, partition | no worse than -0.05 ns | +0.014 ns | runs/bank-05-density.rst |
| Setup slack at placement, top | no worse than -0.05 ns | -0.036 ns (clocked paths -0.002 ns) | runs/top-06-strip-wake.rst, run 8 |
| Cells | 210,000 planned | 128,023 at first synthesis | runs/synthesis-cell-count.rst |
| Setup and hold, SS and FF, both modes, extracted | no negative slack | not run (no routed level) | |
| Static IR drop | 0.8% partition, 1.7% top | not run | |
| Idle standard-cell power | at most 15% of the workload's | not run | |
| Flat timing across both levels | no negative slack | not run | |

The constraints (period, uncertainty, port budgets, OCV, corners) are held to
the specification's limits by `signoff`; the early check passes on the placed
partition and the synthesized top.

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
| `make checks` | the project's own checks (four-state reset, SLVT, utilization, scan flush, skew, flat timing, idle power) |

Keep `build/` as a link to a folder outside the checkout if you want results
to survive a fresh checkout. Every stage is redone when the content of its
inputs changes.

## Documents

- `doc/plan.rst`, the specification: units, pipeline, swap protocol, clocks,
  resets, floorplans and sizing.
- `doc/interface.rst`: ports, registers and ordering rules, enough to verify
  from.
- `doc/design_review.rst`: findings of the design reviews and their tests.
- `doc/budgets.rst`, `doc/throughput.rst`, `doc/protocol_models.rst`,
  `doc/verification.rst`, `doc/flow.rst`, `doc/checks.rst`.
- `runs/`: the table of runs and a record of each run that decided something.

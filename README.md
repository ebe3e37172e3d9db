# Ortalis-HRB

Ortalis-HRB is the hot embedding-row buffer of a recommendation inference
accelerator, in ASAP7 at 1.0 GHz. Software pins the hottest embedding rows in
it. Eight lookup lanes each present a 40-bit key a cycle, and a hit returns
its 256-bit row on the bank's response port exactly 7 cycles later. Misses
leave on two miss ports toward the HBM gather path, and a swap engine
installs new rows from a list while lookups continue. The block is eight
identical hardened partitions (`hrb_bank`, four SRAM macros each) and a shared
top (`hrb_top`), controlled over AHB-Lite.

![The routed partition of run bank-21, signal metals M2 to M7 only: the two row SRAMs 4 um in from the side edges, the remap SRAM and the counter register file above the spine](runs/hrb_bank_routed.png)

**Status: not signed off.** The last whole sign-off run of the partition
`hrb_bank` is run bank-21: SIGNOFF FAIL, 25 checks pass, hold is met, one
input misses setup by 7.1 ps at SS, and 15 scan-enable pins have 341 ps of
slew against 320 ps. Since then its side pins were interleaved for the
top's buses (run bank-22), and the ECO's delay cells for that layout never
routed clean (run bank-23): the flow's hold margin had been written in ns
and taken as hundredths of a ps, so 547 endpoints were left for the ECO.
The margin is now 6 ps, and the partition is being rebuilt from its clock
tree (run bank-24); its route settled slowly at the remap SRAM's lower pin
corner, where the lane ingress and the SRAM's read data meet, and was
stopped with 3 violations after 41 iterations. The top
`hrb_top` now routes globally with an overflow of 164 (2,945 before), all in
the routing cells that hold the partitions' side pins, after changes to the
global router's model of M6 and wider south and north strips (run top-21).
Its detailed route, stopped after three iterations by design, left 2,015
violations, most in the strips' dense logic at the height of the channel
between the rows; it has no GDS and no whole sign-off run yet, since the
partition with these pins has no GDS, and flat timing, the idle
power figure and the top's own checks have not run. On its global routes
the top misses setup by 2.4 ns on request wires of about 1,100 um that an
INVx1 drove; such drivers are now sized up before the detailed route. The
RTL is not frozen. Every open item stands in `signoff/pending` with its
figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit latency, every bank | at most 14 cycles, equal | 7 min, 7 max | bench `+test=latency`, partition sign-off of run bank-21 |
| Bench quality | 90% lines and branches, mutant bars | 100% lines, 99.1% branches; mutants 28 of 30 and 18 of 20 (top), 26 of 30 and 16 of 20 (partition) | partition sign-off of run bank-19; top mutants by signoff `--only mutants` of 2026-12-26 |
| Sustained lookup rate | at least 80% of peak | 92% (8 banks), 94% (6 banks) | bench `+test=workload`; `make bench-six` |
| Rate during a bulk swap | at least 90% of the rate without | 100% | bench `+test=swap_bulk` |
| Starting utilization, partition | 53% | 53.08% | `make check-utilization` on the floorplan of run bank-19 |
| SLVT share, all levels | at most 28% | 16.9% (synthesized netlists) | `make check-slvt` |
| Setup and hold, partition, SS and FF, both modes, extracted | no negative slack | setup -7.1 ps at SS (1 endpoint of 8,630); hold +1.8 ps | partition sign-off of run bank-21 |
| Clock pin slew at TT, partition | at most 60 ps | 42.4 ps | partition sign-off of run bank-21 |
| Data slew, partition | at most 320 ps | 341 ps at SS on 15 scan-enable pins | partition sign-off of run bank-21 |
| Skew at the port registers, partition | within 50 ps of the mean | 26.3 ps (sign-off); 31.5 ps, insertion 407 ps at SS and 252 ps at FF (own script, clock gates left out) | partition sign-off and `make check-skew-bank` of run bank-21 |
| Static IR drop | 0.8% partition, 1.7% top | 0.51% partition; top not run | partition sign-off of run bank-21 |
| DRC, LVS, routing, partition | clean | clean, no router violation | partition sign-off of run bank-21 |
| Scan flush | every chain flushes | partition: 5 chains of at most 771 flops flush; top not routed | `make check-scan-bank` on run bank-21 |
| Four-state reset | no control output unknown after reset | 0 unknown samples on the RTL; netlists not run (the top is not routed) | `make check-xreset-rtl` |
| Setup and hold at placement, top (ideal clocks) | no negative slack | +1 ps setup, +12 ps hold; every bus segment within its budget | runs/top-11-final-views.rst |
| Setup and hold after the tree, top | no negative slack | -87.9 ps setup, +0.03 ps hold with 1,999 hold buffers, after repair, placement parasitics | runs/top-21-strips.rst |
| Clock insertion at the top's registers | balanced | 476 to 550 ps at SS (mean 529 ps), 284 to 350 ps at FF (run 14); branch drivers within 17 ps of 543 ps at SS (run 17); partitions 120 ps later by design | runs/top-13-route.rst, runs/top-17-side-pins.rst |
| Global route, top | no overflow | 164 after 20 iterations (run 21), all at the partitions' side pins; 2,945 in run 17 | runs/top-21-strips.rst |
| Detailed route, top | no violation | 2,015 after three iterations (run 21) | runs/top-21-strips.rst |
| Cells | 210,000 planned | about 176,000: 15,051 a partition (after the ECO of run bank-21, eight copies) and 55,395 at the top (after the tree and repair, taps included, run top-21) | runs bank-21 and top-21 |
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

# Ortalis-HRB

Ortalis-HRB is the hot embedding-row buffer of a recommendation inference
accelerator, in ASAP7 at 1.0 GHz. Software pins the hottest embedding rows in
it. Eight lookup lanes each present a 40-bit key a cycle, and a hit returns
its 256-bit row on the bank's response port exactly 7 cycles later. Misses
leave on two miss ports toward the HBM gather path, and a swap engine
installs new rows from a list while lookups continue. The block is eight
identical hardened partitions (`hrb_bank`, four SRAM macros each) and a shared
top (`hrb_top`), controlled over AHB-Lite.

![The routed partition of run bank-31, signal metals M2 to M5 only: the two row SRAMs 4 um in from the side edges, the remap SRAM and the counter register file above the spine](runs/hrb_bank_routed.png)

**Status: not signed off.** The closure's first pass (run top-40 on
partition run bank-31, runs/top-40-closure.rst) rebuilt the top from
synthesis with the fixes that run top-38's reports called for, routed it
with no violation and signed it off in both modes at SS, TT and FF.

The partition `hrb_bank` passes: `SIGNOFF PASS hrb_bank: 27 passed` (run
bank-31, setup +6.5 ps at SS, hold +5.1 ps at FF, clock pin slew 39.6 ps,
IR drop 0.48%, DRC and LVS clean, outline 13,108.5 um2 against the 13,200
um2 goal). It now buffers its clock pin and drives its outputs with strong
buffers, for the top's long wires.

The top `hrb_top` gives `SIGNOFF OPEN hrb_top: 26 passed; open: slack,
clocks, electrical` (run top-40). The lock, the outline goal, routing,
DRC, LVS, IR (1.69% against 1.7%), the bench on the final netlist,
equivalence, crossings, coverage, mutants and the levels check pass, and
the clock pin slew at TT now passes (49.0 ps). Against run 38, setup at SS
went from -553.1 ps on 468 endpoints to -205.2 ps on 212, hold at FF from
-109.6 ps on 1,449 endpoints to -49.0 ps on 509, port skew from 105.9 ps to
53.6 ps, and pins over the slew limit from 3,342 to 2,022. The partitions'
clock branches now run on one M7 column each, and their pins see at most
88 ps of slew (613 ps before). Flat timing, port skew, the partition clock
pins' arrival window and idle power (21.1%) still fail. Every open item
stands in `signoff/pending` with its figure.

Run top-41 (runs/top-41-closure.rst) added a buffer at every bare port and
hold cells at the capture side. Its port buffers broke the netlist at the
scan outputs and left their supplies unconnected, so its sign-off failed
(fixed in commit d8c2fba); run 40 stays the best signed-off top. Two
clean-clone attempts at release 1.0 were stopped (a register move that fed
a root gate enable from across the die, then run 41's port buffer faults),
and **release 1.0 has not been made**: a clean `make signoff` takes about
four hours, and the closure is not done.

Run top-42 (runs/top-42-closure.rst), the second attempt's placement taken
on with the port buffer fix, gives `SIGNOFF FAIL hrb_top: 24 passed;
failed: ir; open: slack, clocks, electrical`, and its partition (run
bank-32, rebuilt in the clean clone) passes as run bank-31 did, figure for
figure. Hold at FF fell to -37.8 ps on 74 endpoints, no shift hold miss
starts at a scan input any more, capacitance and the port buffers pass, and
port skew misses only at FF on one register (52.2 ps). But the lane wake
copies made setup worse (-492.7 ps, through the lane reset's detour to an
inverter that placement had put beside them before they were homed), and
the drop on VSS rose to 1.74% against 1.7%. Run 40 therefore stays the best
signed-off top, and the tables below are run 40's.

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
edge later (commit 5008168).

![The routed top of run top-42, the newest routed run, M6 (orange) and M7 (blue) only: the response bus runs down M7 over the columns, the row buses cross on M6](runs/hrb_top_routed.png)

![The top's clock nets alone, run top-42: the trunk and its trees in the four strips, and the four row 0 partition branches, each one M7 column down to the channel between the rows](runs/hrb_top_clock.png)

## Targets and results

The figures below name their runs. The runs were built on these commits:
run bank-31 on 9fe58a1 (branch bank41), run top-40 on c11d835, run top-41
on 0adb636 (branch top41: 8eb9ee2 with the driver sizing fix), run bank-32
and run top-42's placement on d099556 (the second clean-clone attempt) and
run top-42's tree stage onward on d8c2fba (branch top42).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit latency, every bank | at most 14 cycles, equal | 7 min, 7 max, spread 0 on the bench; 7 cycles from every lane to every bank on the final netlists (zero delay); with SS delays annotated, on run 40 bank 2 does not answer (FAIL, likely its `wake` setup miss), and on run 42, with one wake register a partition, every bank answers every lane in 7 cycles (PASS) | bench `+test=latency`; `make check-latency-netlist` and `make check-latency-sdf` on runs top-40 with bank-31 and top-42 with bank-32 |
| Bench quality | 90% lines and branches, mutant bars | partition 100% lines and branches, mutants 27 of 30 and 16 of 20; top 847 of 847 lines, 384 of 385 branches, mutants 30 of 30 and 19 of 20 with the root gate wrapper (29 of 30 and 18 of 20 by the bench alone) | sign-off of runs bank-31 and top-40 |
| Sustained lookup rate | at least 80% of peak | 92% (8 banks), 94% (6 banks) | bench `+test=workload`; `make bench-six` |
| Rate during a bulk swap | at least 90% of the rate without | 98% | bench `+test=swap_bulk` |
| Outline | at most 13,200 um2 partition, 161,000 um2 top | 13,108.5 um2 and 160,428 um2 | sign-off goals of runs bank-31 and top-40 |
| Starting utilization, partition | 53% | 53.08% | `make check-utilization` on run bank-31 |
| SLVT share, all levels | at most 28% | 10.7% | `make check-slvt` on runs bank-31 and top-40 |
| Setup and hold, partition, SS and FF, both modes, extracted | no negative slack | setup +6.5 ps at SS, hold +5.1 ps at FF | sign-off of run bank-31 (PASS) |
| Setup and hold, top, extracted | no negative slack | func: setup -205.2 ps at SS (212 endpoints, 11.0 ns), hold -49.0 ps at FF (509 endpoints); shift: setup met, hold -95.3 ps at SS and -50.2 ps at FF; run 38: setup -553.1 ps on 468, hold -109.6 ps on 1,449 | sign-off of run top-40 |
| Flat timing across both levels | no negative slack | func: setup -285.9 ps at SS and -107.5 ps at FF (`maint_done` of `u_bank0`), hold -49.0 ps at FF; shift met (run 38: setup -553.1 ps, hold -132.3 ps) | `make check-flat` on runs top-40 and bank-31 |
| Clock pin slew at TT | at most 60 ps | partition 39.6 ps; top 49.0 ps (run 38: 66.1 ps) | sign-off of runs bank-31 and top-40 |
| Partition clock pins, SS, TT and FF | slew at most 100 ps, arrival within 15 ps of the eight pins' mean | slew 88.3 ps, arrival within 19.4 ps (run 38: 612.7 ps and 108.4 ps); run 42: slew 89.8 ps, within 11.0 ps, passes | `make check-bank-clock` on runs top-40 and top-42 |
| Skew at the port registers | within 50 ps of the mean | partition 24.5 ps; top 53.5 ps at SS and 58.4 ps at FF (sign-off: 53.6 ps on 5 of 3,754 registers; run 38: 108.1 ps) | `make check-skew` on runs bank-31 and top-40; sign-off of both |
| Data slew, capacitance, port buffers | at most 320 ps, Liberty's capacitance, a buffer at each port | partition met; top 2,022 pins over the slew limit at SS (run 38: 3,342), 5 over capacitance, 82 ports without a buffer | sign-off of runs bank-31 and top-40 |
| Static IR drop | 0.8% partition, 1.7% top | partition 0.48%; top 1.69% | sign-off of runs bank-31 and top-40 |
| DRC, LVS, routing | clean | both levels clean | sign-off of runs bank-31 and top-40 |
| Detailed route, top | no violation | 0 after 8 iterations, 79 minutes at eight threads | run top-40 |
| Scan flush | every chain flushes | 56 chains on the final netlists, the longest 980 flops at the top and 771 in a partition | `make check-scan` on runs bank-31 and top-40 |
| Four-state reset | no control output unknown after reset | 0 unknown samples on the RTL and on the final netlists | `make check-xreset` on runs bank-31 and top-40 |
| Cells | 210,000 planned | 177,856 leaf cells in the final netlists: 14,427 placed in a partition and 62,408 at the top | sign-off of runs bank-31 and top-40 |
| Idle standard-cell power | at most 15% of the workload's | 21.1%: 7.28 mW idle against 34.50 mW (run 38: 20.9%) | `make check-idle-power` on runs top-40 and bank-31 |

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

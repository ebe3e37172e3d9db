run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
bank-01-blockages,2026-12-25,hrb_bank,detailed placement failed (DPL-0033),0.000,0.000,-0.020,-,-,-,-
bank-02-side-pins,2026-12-25,hrb_bank,placement and trial global route,0.000,0.000,-,53450,-,2246.1,12396
bank-03-remap-band,2026-12-25,hrb_bank,placement and trial global route,0.000,0.000,0.000,51836,-,2255.9,12484
bank-04-north-remap,2026-12-25,hrb_bank,placement and trial global route,0.000,0.000,-0.000,32339,-,2201.2,12033
top-01-channel-taps,2026-12-25,hrb_top,detailed placement failed (DPL-0033),-0.450,-49.413,0.001,-,-,-,-
top-02-scan-order,2026-12-25,hrb_top,detailed placement stopped after 10 minutes,-0.449,-31.126,0.001,-,-,-,-
top-03-sizing-repair,2026-12-25,hrb_top,placement with sizing repair,-0.416,-1.286,0.012,-,-,7601.3,43882
bank-05-density,2026-12-25,hrb_bank,placement and trial global route,0.000,0.000,-0.000,2715,-,2229.6,12273
top-04-channel-width,2026-12-25,hrb_top,placement with sizing repair,-0.416,-1.433,0.012,-,-,7605.8,43882
top-05-stragglers,2026-12-25,hrb_top,placement with sizing repair,-0.195,-0.641,0.011,-,-,7635.9,43986
top-06-strip-wake,2026-12-25,hrb_top,placement with sizing repair,-0.053,-0.248,0.012,-,-,7621.4,43887
top-07-miss-pointer,2026-12-25,hrb_top,placement with sizing repair,-0.111,-0.860,0.012,-,-,7622.4,44044
top-08-lane-reset,2026-12-25,hrb_top,placement with sizing repair,-0.036,-0.059,0.012,-,-,7543.7,43206
bank-06-flush-rows,2026-12-26,hrb_bank,placement and trial global route,-0.006,-0.006,0.011,100,-,2234.0,12273
bank-07-clock-tree,2026-12-26,hrb_bank,clock tree and repair (stock tree),-0.070,-,-0.022,-,-,-,-
bank-08-maint-valid,2026-12-26,hrb_bank,clock tree stopped in hold repair (RSZ-0060),-0.077,-,-0.077,-,-,-,-
bank-10-leaf-gates,2026-12-26,hrb_bank,clock tree and repair,0.001,0.000,0.000,-,-,-,-
bank-11-pin-bands,2026-12-26,hrb_bank,global route stopped on overflow (GRT-0116),0.007,0.000,0.000,17,-,-,-
bank-12-route-layers,2026-12-26,hrb_bank,detailed route (0 violations),-,-,-,0,0,-,-
bank-13-tree-rules,2026-12-26,hrb_bank,global route stopped (GRT-0183),-,-,-,-,-,-,-
bank-14-first-signoff,2026-12-26,hrb_bank,GDS and whole sign-off (FAIL),-0.168,-12.52,-0.014,0,0,2555.1,14720
bank-15-scan-free,2026-12-26,hrb_bank,global route stopped on overflow (GRT-0116),-,-,-,3,-,-,-
bank-16-strap-pitch,2026-12-26,hrb_bank,GDS and whole sign-off (FAIL),0.002,0.000,-0.011,0,0,2511.3,14241
bank-17-margins,2026-12-26,hrb_bank,GDS and whole sign-off (FAIL),-0.009,-0.009,-0.006,0,1,2502.3,14074
top-10-first-route,2026-12-26,hrb_top,global route stopped (overflow 16642 at iteration 10),-0.539,-,-0.567,16642,-,7987.6,44513
bank-19-span,2026-12-26,hrb_bank,GDS and whole sign-off (OPEN),-0.024,-0.201,-0.009,0,0,2518.1,14147
top-11-final-views,2026-12-26,hrb_top,placement with sizing repair,0.000,0.000,0.012,-,-,7594.9,43563
top-12-trunk,2026-12-26,hrb_top,clock tree and repair; trial global routes on the run-11 placement,-0.092,-28.360,0.031,5188,-,8759.1,54779
top-13-scan-bound,2026-12-26,hrb_top,clock tree and repair,-0.086,-28.241,0.031,-,-,-,-
top-14-region-trees,2026-12-26,hrb_top,clock tree and repair; global route lost (GRT-0116 after power recovery; overflow 4333),-0.047,-27.895,0.031,4333,-,-,-
top-15-grt,2026-12-26,hrb_top,global route stopped (EST-0005 after the incremental call; overflow 9403),-,-,-,9403,-,-,-
bank-20-eco,2026-12-26,hrb_bank,ECO stage and whole sign-off (FAIL on a stale pending row; hold open),0.009,0.000,-0.003,0,0,2556.3,14519
top-16-grt,2026-12-26,hrb_top,global route in its own session; detailed route stopped,-3.510,-,-0.142,4931,-,-,-
bank-20-eco-rounds,2026-12-26,hrb_bank,ECO stage with repeated rounds and whole sign-off (OPEN),0.009,0.000,-0.003,0,0,-,-
bank-21-pins-no-channel,2026-12-26,hrb_bank,global route stopped on overflow (GRT-0116),-,-,-,5729,-,-,-
top-17-trial,2026-12-26,hrb_top,trial global route of the placed top (15 iterations),-,-,-,2402,-,-,-
top-17-grt,2026-12-26,hrb_top,clock tree and global route (20 iterations); repair after it stopped,-2.941,-,0.030,2945,-,-,48168
top-18-trial,2026-12-26,hrb_top,trial global route of the placed top with spread return pins (15 iterations),-,-,-,2042,-,-,-
bank-21-side-pins,2026-12-26,hrb_bank,ECO stage and whole sign-off (FAIL: electrical; OPEN: slack),-0.007,-0.007,0.002,0,0,2599.6,15051
top-19-trial,2026-12-26,hrb_top,trial global route with side-bus registers pulled to the strips' inner edges (15 iterations),-,-,-,21884,-,-,-
bank-22-interleave,2026-12-26,hrb_bank,ECO first round's detailed route not settling (641 violations); stopped,-,-,-,0,-,-,-
top-20-trial,2026-12-26,hrb_top,trial global route with side-bus registers moved level with their pins (15 iterations),-,-,-,21295,-,-,-
top-21-trial,2026-12-26,hrb_top,trial global route of trial 18's placement without the M6 and M7 reserve (15 iterations),-,-,-,744,-,-,-
top-22-trial,2026-12-26,hrb_top,trial global route with south and north strips of 22 and 26 um (15 iterations),-,-,-,568,-,-,-
top-23-trial,2026-12-26,hrb_top,trial global route with via stacks of two rows down to the partitions (15 iterations),-,-,-,740,-,-,-
top-24-trial,2026-12-26,hrb_top,trial global route with the partitions' pin edges given capacity (15 iterations),-,-,-,107,-,-,-
top-21-grt,2026-12-26,hrb_top,clock tree and global route (20 iterations); detailed route stopped after one of twenty iterations (40101 violations) and started again with three,-2.403,-,0.000,164,-,-,55395
bank-23-eco,2026-12-26,hrb_bank,ECO variants on run 22's database; none of their first detailed routes settled (8 to 641 violations),-,-,-,0,-,-,-
bank-24-hold-margin,2026-12-27,hrb_bank,clock tree with a 6 ps hold margin; detailed route stopped at 3 violations after 41 iterations,-,-,-,0,-,-,-
top-21-route,2026-12-27,hrb_top,detailed route stopped after three iterations by design,-,-,-,164,2015,-,-
bank-25-pin-bands,2026-12-27,hrb_bank,GDS and whole sign-off without the ECO stage (FAIL: a leaf clock gate left without a clock by the tree stage); ECO stopped unsettled,-0.020,-0.147,-0.017,0,0,2551.0,-
top-21-signoff,2026-12-27,hrb_top,GDS from the route with 2015 violations; whole sign-off with partition run bank-25 (FAIL on stale pending rows; OPEN: routing drc lvs ir slack clocks electrical),-2.165,-,-0.044,164,2015,8977.2,48032
bank-26-clock-gate,2026-12-27,hrb_bank,GDS and whole sign-off without the ECO stage (FAIL: clock pin slew; OPEN: slack); ECO at 2 ps stopped unsettled,-0.027,-0.139,-0.014,0,0,2546.8,14473
bank-27-remap-room,2026-12-27,hrb_bank,GDS with the ECO stage (its first detailed route settled at iteration 17); sign-off not run; 16 row SRAM write data pins over 320 ps of slew,0.006,0.000,0.005,0,0,2524.5,14303
bank-28-eco-drivers,2026-12-27,hrb_bank,ECO with delay cells ahead of the SRAM drivers; GDS and whole sign-off: SIGNOFF PASS (27 checks),0.006,0.000,0.005,0,0,2523.4,14285
top-25-trial,2026-12-27,hrb_top,trial global route of run 21's clock tree with the bus nets typed as clock nets (M6 and M7 only); rejected,-2.497,-,-0.017,685035,-,-,-
top-26-trial,2026-12-27,hrb_top,trial global route of run 21's clock tree with resistance-aware layer assignment (30% critical nets); rejected,-2.702,-1715.277,-0.004,236,-,-,-
top-22-root-gates,2026-12-27,hrb_top,root clock gates (copies per region); clock tree and global route (20 iterations); detailed route stopped after its first iteration (37960 violations),-2.864,-,-0.037,364,-,-,-
top-23-enables,2026-12-27,hrb_top,clock tree (synthesis to the tree stage; timed at SS on placement parasitics; four root gates' enables met and two missed by up to 29 ps),-0.127,-7.022,-,-,-,-,-
top-27-grt,2026-12-27,hrb_top,global route with one row a row bus (20 iterations); M6 capacity over the partitions still halved in the router's two-dimensional view,-1.789,-,-,1318,-,-,-
top-27b-trial,2026-12-27,hrb_top,trial global route of run 27's clock tree with M6 doubled for the die and halved in the strips and channels,-0.650,-,-,356,-,-,-
top-27c-trial,2026-12-27,hrb_top,trial global route as 27b with the strip and channel regions 1.2 um clear of the partitions,-0.710,-,-,0,-,-,-
top-28-grt,2026-12-27,hrb_top,review fixes R16 to R18; clock tree and global route as 27c (20 iterations); detailed route started,-0.608,-,-0.010,0,-,-,-
top-28-route,2026-12-27,hrb_top,detailed route of run 28's global route (eleven iterations; 94 minutes at eight threads); not taken to a GDS,-,-,-,0,297,-,-
top-29-place,2026-12-27,hrb_top,placement with the read result from the return stage; stage registers and reset buffers pulled out of their strips; stopped at the tree,-0.251,-,-,-,-,-,-
top-30-grt,2026-12-27,hrb_top,units kept in their strips and a core reset chain; clock tree and global route (20 iterations); detailed route started,-0.559,-76.257,-0.034,0,-,-,-
top-30-route,2026-12-27,hrb_top,detailed route of run 30 (22 iterations; 79 minutes at ten threads); no violation; the finishing report stopped on row 0's supply connectivity (PSM-0069) before the GDS; no sign-off,-,-,-,0,0,-,-
top-31-cts,2026-12-27,hrb_top,design review R19's root gates; stations kept in the south strip; clock tree (idle clock estimate 3.51 mW at SS),-0.082,-16.191,0.006,-,-,-,-
top-32-signoff,2026-12-27,hrb_top,GDS and whole sign-off on commit d3bbca4 (R19's root gates): SIGNOFF FAIL with routing DRC and LVS clean; open slack IR clocks electrical levels and the register check,-0.309,-86.390,-0.119,0,0,10525.9,57334
top-33-grt,2026-12-27,hrb_top,strip reset copies and the other RTL changes from run 30's routed paths; strong drivers on the wake pins placed by the placer; global route; detailed route stopped,-0.333,-,-0.023,0,-,-,-
top-34-grt,2026-12-27,hrb_top,wake pin drivers moved beside their gates after placement's repair had buffered the gate nets; global route; detailed route stopped,-0.445,-,-0.035,0,-,-,-
top-35-signoff,2026-12-28,hrb_top,pin drivers beside their gates; detailed route 0 violations after 8 iterations; GDS and whole sign-off: SIGNOFF FAIL with routing DRC LVS levels and the register check clean; open slack IR clocks electrical,-0.428,-37.680,-0.081,0,0,10295.4,56981
top-36-trial,2026-12-28,hrb_top,flow trial on the RTL of run 35: cells homed to their strips before the scan chains are ordered (chain links over 200 um from 197 to 1) and wake drivers with their gates at the strip nearest each pin; global route 0 overflow; worst setup -189.9 ps at lane_ready,-0.190,-,0.012,0,-,-,-
top-37-grt,2026-12-28,hrb_top,release clone on commit 22812cc (RTL changes from run 35); global route 0 overflow; worst setup -267.3 ps at u_lane_ingress/banks_ready_q from u_bank3/bank_ready over a held wire; detailed route stopped,-0.267,-,-0.030,0,-,-,-
rtl-freeze,2026-12-28,both,RTL frozen at commit 3f73ae2 (miss port buffers; fill port register; banks_ready register beside lane_ready fed from the per-bank registers); bench 16 of 16,-,-,-,-,-,-,-
bank-29-release,2026-12-28,hrb_bank,make signoff's targets from a clean checkout (partition inputs as at the freeze); GDS with the ECO stage in 43 minutes; whole sign-off: SIGNOFF PASS (26 checks),0.006,0.000,0.005,0,0,2523.4,14285
top-38-signoff,2026-12-28,hrb_top,make signoff's targets from a clean checkout on the frozen RTL (3f73ae2); detailed route 0 violations after 9 iterations; GDS and whole sign-off: SIGNOFF FAIL (ir only on a stale pending row: the drop passes); open slack clocks electrical,-0.553,-25.210,-0.136,0,0,10248.6,56346
bank-30-signoff,2026-12-28,hrb_bank,clock pin buffer and strong output drivers; GDS with the ECO stage; sign-off FAIL on electrical only (3 ECO delay cells over 320 ps of slew ahead of remap SRAM pins),0.006,0.000,0.004,0,0,2589.9,-
bank-31-signoff,2026-12-28,hrb_bank,ECO puts a buffer after a delay cell that drives an SRAM pin's wire; SIGNOFF PASS (27 checks; lock not applicable in the worktree),0.006,0.000,0.005,0,0,2590.1,14427
top-40-signoff,2026-12-28,hrb_top,closure pass 1: partition clock branches on M7; port registers balanced as a group; hold margin 12 ps and launch-side delay cells; strip slew repair; RTL changes of the closure; detailed route 0 violations after 8 iterations; SIGNOFF OPEN on slack clocks electrical,-0.205,-11.042,-0.095,0,0,11081.1,62408
top-41-signoff,2026-12-28,hrb_top,run 40's placement with port buffers and capture-side hold cells; detailed route 0 violations after 19 iterations; SIGNOFF FAIL: the port buffers broke the netlist at scan_out (40 loops) and left 166 supply pins unconnected; open slack clocks electrical,-0.198,-12.110,-0.100,0,0,-,-
release-attempt-1,2026-12-28,hrb_top,clean clone on d573d14 (lane wake copies; sampler read; scan input hold; maint_done capture moved); stopped at detailed route: global route -618.8 ps at lane_wake_bank[2]/D and -313.7 ps at the swap gate's south strip copies,-0.619,-,-0.120,0,-,-,-
release-attempt-2,2026-12-28,hrb_top,clean clone on d099556 (capture move reverted; wake copies homed west); global route -316.9 ps setup before driver sizing and -84.5 ps hold; stopped in detailed route since it carried run 41's port buffer faults,-0.317,-,-0.084,0,-,-,-
bank-32-signoff,2026-12-28,hrb_bank,the partition of the second clean-clone attempt (commit d099556); came out as run bank-31 figure for figure; SIGNOFF PASS (27 checks; lock not applicable in the worktree),0.006,0.000,0.005,0,0,2590.1,-
top-42-signoff,2026-12-28,hrb_top,closure pass 3: lane wake copies homed west; sampler read one edge later; scan input hold launch in the flow; port buffers fixed; detailed route 0 violations after 9 iterations; SIGNOFF FAIL on ir (VSS 1.74%); open slack clocks electrical; setup -492.7 ps at lane_wake_bank[2] from the lane reset's detour,-0.493,-13.480,-0.038,0,0,-,-
top-43-trial,2026-12-28,hrb_top,global route only (worktree; commit 1cb14dc: lane wake copies in the lane ingress); -243.7 ps at the lane gate's enables through the lane reset's detour to a north strip register; u_bank2/wake -172.9 ps; recovery -102.9 ps,-0.244,-8.401,-0.091,0,-,-,-
top-44-trial,2026-12-29,hrb_top,global route only (commit 1327fa3 as the release; six threads gave the release's eight-thread figures exactly); trial 43's three misses met; lane wake copies' D pins -317.9 ps,-0.318,-6.625,-0.089,0,-,-,-
top-45-trial,2026-12-29,hrb_top,global route only (commit 526f375: copies held in the west strip during global placement); copies met; east_wake[1] -448.7 ps from the west strip,-0.449,-1.131,-0.090,0,-,-,-
top-46-trial,2026-12-29,hrb_top,global route only (commit f09970d: east wake registers held in the east strip); 8 endpoints miss; wake pins of banks 0 1 3 and banks_ready_q open,-0.175,-0.792,-0.088,0,-,-,-
release-1.0-bank,2026-12-29,hrb_bank,release 1.0: clean clone on 1327fa3 next to the checkout; SIGNOFF PASS (28 checks with the lock; --release 29 PASS),0.006,0.000,0.005,0,0,2590.1,10721
release-1.0-top,2026-12-29,hrb_top,release 1.0: clean clone on 1327fa3; detailed route 0 violations after 8 iterations (68 min); SIGNOFF FAIL: clocks only on its stale pending row; open slack electrical; 496 slew pins; IR passes,-0.307,-4.551,-0.046,0,0,11302.2,45707
top-42-grt-repair-a,2026-12-28,hrb_top,global route of run 42's tree with slew repair at a 20% margin and hold repair at 12 ps at FF (experiment; record runs/top-43-trial.rst); 321 slew and 667 hold buffers; hold total -1119.8 to -1097.1 ps; hold repair left out,-0.382,-,-0.091,0,-,-,-
top-42-grt-repair-b,2026-12-28,hrb_top,global route of run 42's tree with slew repair at a 35% margin and no hold repair (experiment; record runs/top-43-trial.rst); 1400 buffers; 1803 of 1854 unheld sign-off slew pins under 200 ps; adopted in commit 1327fa3,-0.365,-,-0.090,0,-,-,-
bank-47,2026-12-30,hrb_bank,the partition of run top-47 (commit 7773ff9; empty build folder; same inputs as release 1.0); SIGNOFF PASS (28 checks),0.006,0.000,0.005,0,0,2590.1,10721
top-47-grt,2026-12-30,hrb_top,global route of run top-47 (commit 7773ff9; placer buffers next to homed cells removed; scan_mode chain; hold repair at FF on the global routes: 651 buffers); before driver sizing; wake pins of banks 0 1 3 -166 to -188 ps; strip hold met; 12 partition scan inputs on held nets,-0.188,-2.866,-0.078,0,-,-,-
top-47,2026-12-30,hrb_top,run top-47 (commit 7773ff9 with the AHB slave repair 8ed9366; empty build folder); detailed route 0 violations after 9 iterations (87 min); trim 40 swaps; SIGNOFF OPEN: 27 passed; open slack electrical; 447 slew pins; check-bank-clock 17.8 ps and own port skew 60.6 ps fail,-0.102,-0.188,-0.012,0,0,11091,45608
top-47-trim-trial,2026-12-30,hrb_top,trim stage that speeds the latest pin with an LVT buffer up to 400 steps and undoes the swaps after the narrowest spread (commit 18c2377) on run top-47's filled route in a scratch folder; 72 swaps kept; every pin within 9.6 ps by OpenRCX; reverted in 6e76bf9 since sign-off's extraction disagrees with OpenRCX (record runs/top-47-closure.rst),-,-,-,-,-,-,-

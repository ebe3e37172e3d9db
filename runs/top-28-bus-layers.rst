Top runs 27 and 28: the row buses on M6
=======================================

Run 27 built the top from synthesis to its global route in the main build
folder (`make -o abstract-bank grt-top FLOW_BANK_ABSTRACT=final
NUM_CORES=8`) on the RTL of commit 4f4521b with the floorplan of commit
5e9efd6, on views written from partition run bank-28. Two trial global
routes of run 27's clock tree followed (27b and 27c, six threads, 20
iterations). Run 28 built the top in a worktree of its own on commit
56ca311 (the root gates' review fixes R16 to R18, with the read result
taken from the return bus), global-routed it twice and went on to the
detailed route. Slack is at SS on the global routes' parasitics, before the
drivers of the long nets are sized for the detailed route.

Cause
-----

Run 22's row buses ran 233 mm of their length up the column channels on M3
and M5. A bus net of run 22 showed why:

.. code-block:: text

   NET row_req_key[103]
     pin u_lane_ingress/_6808_/Y (21.3 193.3) OUTPUT
     pin u_bank3/req_key[103] (118.6 281.6) INPUT
     pin u_bank2/req_key[103] (118.6 108.8) INPUT
     pin u_bank1/req_key[103] (25.1 281.6) INPUT
     pin u_bank0/req_key[103] (25.1 108.8) INPUT

The RTL gives the first half of the banks one request and one maintenance
row bus, and the floorplan put banks 2c and 2c+1 in column c, so each row
bus net reached both rows. The floorplan now puts bank c in row 0 and bank
c+4 in row 1 (commit 5e9efd6). Run 27's nets then reached one row at one
height, but its global route still took them round the partitions:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:row_req_tag\[31\] net:row_req_tag\[32\] net:row_req_tag\[33\]
     comment: capacity:1 usage:3 overflow:2
     bbox = (25.0800, 156.1800) - (25.6500, 156.7500) on Layer -

The global router takes M6 for a transition layer, because its default via
is 0.054 um wide on a 0.064 um pitch, and halves its capacity wherever M5
below is obstructed, which is over every partition. The flow gave that
back with a negative region adjustment. The router applies such an increase
to its per-layer view only, so the two-dimensional routing still saw half,
and it cuts the cells along a region's edge by the adjustment's multiple,
so the cells just inside each partition's edge kept one track. The flow
now doubles M6 for the die with a layer adjustment, which reaches both
views, and halves it again in the strips and channels, 1.2 um clear of
the partitions (commit e851df1).

Results
-------

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
     - Wirelength (all nets)
     - Bus guides in the column channels on M3 and M5
     - Bus guides over the partitions on M6
     - Setup WNS
     - Runtime
   * - run 22 (banks 2c, 2c+1 in column c)
     - 364
     - (not read)
     - 233 mm
     - 109 mm
     - -2,864 ps
     - (not read)
   * - run 27 (one row a bus)
     - 1,318
     - 2,390 mm
     - 219 mm
     - 77 mm
     - -1,789 ps
     - 32 min
   * - trial 27b, M6 doubled and halved in the strips
     - 356
     - 1,934 mm
     - 96 mm
     - 380 mm
     - -650 ps
     - 10 min
   * - trial 27c, the same 1.2 um clear of the partitions
     - 0
     - 1,787 mm
     - 38 mm
     - 490 mm
     - -710 ps
     - (not read)
   * - run 28, first route (as 27b)
     - 285
     - 2,036 mm
     - (not read)
     - (not read)
     - -496 ps
     - (not read)
   * - run 28, second route (as 27c)
     - 0
     - 1,867 mm
     - (not read)
     - (not read)
     - -608 ps
     - (not read)

On run 28's second global route the request and maintenance row buses run
88 to 96% of their guides on M6 and M7, the return bus 56% and the
responses 52%.

What is left
------------

Run 28's worst path ran from a partition's return bus through the read
select into the miss merge's read data register:

.. code-block:: text

   843.1 v u_bank4/ret_kind (hrb_bank)            96.8 fF
  1215.4 v u_miss_merge/_08502_/A                 slew 1118.4
  2110.0 v u_miss_merge/read_data[60]$_DFF_P_/D   required 1501.7, slack -608.3

Commit 56ca311 had put the read data register back on the return bus to
keep its select short, but the select then loaded every partition's return
wire and shared the wire's 650 ps. Commit a2f57c3 takes the read result
from the return stage again, as the review's fix had it, so each return
wire drives only its stage. That RTL is run 29.

The path from the AHB slave's held address through the miss sampler's read
select into the register block's read data missed its 1,000 ps bound by
257 ps on run 28's second route. The payload is held while the request
crosses a two-flop synchronizer, which allows about two core cycles; that
bound is being worked out with a bench assertion.

Hold was -9.9 ps at SS on the global route, before the detailed route.
Driver sizing sized 3,458 drivers of nets over 100 um. Run 28's detailed
route was started with up to ten iterations.

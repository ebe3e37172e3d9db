Partition run 14: first routed partition and its whole sign-off run
===================================================================

Level `hrb_bank`, RTL of commit 078b77e, flow of commit 8426140 with the
tree's non-default rules taken off before global routing. Built with
`make finish-bank NUM_CORES=8` (33 minutes, 20 of them in detailed routing)
and judged with `signoff run signoff/hrb_bank.toml -j 6` (8 minutes).

Detailed routing ended with no violation after 64 iterations at most.
Global routing had no overflow with a tenth of M4 and M5 reserved (run 12
had stopped with GRT-0183 until the non-default rules were removed).

Verdict: SIGNOFF FAIL. Eleven of the failed checks failed only because their
rows in signoff/pending still said that the partition was not routed: their
items all passed (gatesim, equiv, rtl, structure, crossings, routing,
antenna, power, drc, lvs, parasitics). These were the real misses:

.. code-block:: text

   fail setup/func/SS: -0.011371 ns, bank_id_q[2]$_DFF_P_/QN to u_arb/e3_tag[10]$_DFF_P_/D; 5 of 8597 endpoints miss
   fail hold/func/FF: -0.013741 ns, u_ingress/g_lane[5].entry[3][42]$_DFF_P_/QN to u_ingress/g_lane[5].entry[2][42]$_DFF_P_/SI; 53 of 8596 endpoints miss
   fail setup/shift/SS: -0.16817 ns, rst_n to u_arb/e3_tag[8]$_DFF_P_/D; 237 of 8596 endpoints miss
   fail slew/func/SS: 4068 pins over; worst u_row_store/rsp_data[246]$_DFF_P_/SE 79.36 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[2]
   fail slew/func/TT: 283.14 ps (at most 60), u_ingress/g_lane[5].entry[2][29]$_DFF_P_/CLK; 199 of 3854 pins over
   fail drop/VSS: 1.3371 % (at most 0.8), 9.36 mV at clkbuf_leaf_18_gclk_regs (25.326, 152.28)

Causes, each fixed in the flow for run 15:

- `scan_en` reached its 4,062 scan flops and clock gates without a buffer.
  The flow's SDC held it at 0 by case analysis, which hides a net from
  repair. The flow now leaves it free.
- The scan inputs had no port buffer because ORFS buffers the ports before
  the chains are stitched. The stitch now adds one.
- In shift mode the reset bypass hands `rst_n` to every register, and the
  shift SDC kept the functional 600 ps bound. It is now bounded by the scan
  pins' 4 ns of the 10 ns shift cycle.
- A leaf clock gate that kept the first group of a split gate stayed where
  synthesis' gate had been placed, up to 105 um from its registers, and its
  clock pins reached 283 ps of slew at the typical corner. Every leaf gate is
  now moved to its registers before the tree is built.
- The drop ran along the 0.018 um rails between M5 straps 5.4 um apart,
  under a cluster of clock buffers. The straps now stand 2.7 um apart.
- The functional setup and hold misses of 11 and 14 ps were left for an ECO
  on the routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
   * - standard cells placed, cell area
     - 14,720, 2,555 um2 (57.4% of the core with the macros)
   * - wire length, vias
     - 217.8 mm, 178,443
   * - register insertion delay, SS (mean)
     - 401 ps
   * - skew at the port registers, SS
     - 38 ps
   * - power in the workload window (SRAMs by the specification's estimates)
     - 37.3 mW, of which 29.7 mW macros
   * - worst slack, func SS / FF
     - -11.9 ps setup / -13.7 ps hold
   * - static drop, VSS
     - 1.34%

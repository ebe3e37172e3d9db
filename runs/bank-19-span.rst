Partition run 19: leaf groups within 20 um, and the first ECO attempt
=====================================================================

Level `hrb_bank`, RTL of commit 078b77e, flow of commit 5c0a357 onwards
(leaf clock gate groups bounded to 20 um), built at 7 threads through
detailed routing and at 8 threads from the fill cells on. Judged with
`make signoff-bank` (`signoff run signoff/hrb_bank.toml -j 12 --record`).

The first sign-off run failed only on a row of signoff/pending that no
longer had a miss under it (electrical); with the row removed, the second
gave the verdict below.

Verdict: SIGNOFF OPEN. Twenty-five checks pass, among them routing (no
router violation), drc, lvs, equiv, gatesim, ir (0.50%), power, crossings,
coverage and mutants. Open:

.. code-block:: text

   fail setup/func/SS: -0.024309 ns (at least 0), bank_id_q[1]$_DFF_P_/QN to u_arb/e3_key[20]$_DFF_P_/D; 20 of 8623 endpoints miss, by 0.201 ns in all
   fail output_setup/func/SS: -0.003094 ns (at least 0), u_ingress/g_lane[0].entry[2][35]$_DFF_P_/QN to scan_out[0]; 1 of 353 endpoints miss
   fail hold/func/FF: -0.009456 ns (at least 0), u_ingress/tag_q[18]$_DFF_P_/QN to u_hit_counter/kept_word[19]$_DFF_P_/SI; 110 of 8622 endpoints miss, by 0.2175 ns in all
   fail slew/func/TT: 68.348 ps (at most 60), u_return/ret_kind$_SDFF_PP0_/CLK; 1 of 3854 pins over

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 17
     - Run 19
   * - setup, func SS
     - -8.6 ps (1 endpoint)
     - -24.3 ps (20)
   * - hold, func FF
     - -6.3 ps (33)
     - -9.5 ps (110)
   * - clock pin slew at TT (pins over 60 ps)
     - 104 ps (12)
     - 68 ps (1)
   * - skew at the port registers, SS
     - 31 ps
     - 32 ps
   * - register insertion delay, SS
     - 392 ps
     - 385 ps
   * - router violations
     - 1
     - 0
   * - static drop, worst rail
     - 0.50%
     - 0.50%
   * - standard cells, area
     - 14,074, 2,502 um2
     - 14,147, 2,518 um2
   * - power in the workload window
     - 37.3 mW
     - 37.5 mW

The worst setup paths start at the registered bank strap (`bank_id_q`) and
end in the arbiter's E3 registers. The hold misses at FF are scan-in paths
between neighbouring flops and the SRAM data inputs.

An ECO stage was tried on the routed database of this run, in the ORFS
fill-cell hook: extraction, setup sizing, hold repair with delay cells, and a
second incremental global and detailed route of the changed nets. It read
hold 38 ps worse at the input ports than sign-off (570 misses, where sign-off
finds none), whether or not the SDC was read again in the session, and with
hold repair left out and no net changed, its detailed route still broke the
connectivity of 172 nets (checkConnectivity break, clk among them). It was
taken out of the flow, and the fill cells became a stage of their own. The
results above are from the flow without it.

Partition runs 7 to 10: the first clock trees
=============================================

Level `hrb_bank`, placed as in run 6, through the clock tree and the timing
repair that follows it. The tree is built behind the root clock gate, and
the SRAM clock pins are taken off before the tree and hung on the nearest
leaf net of the register tree after it.

Run 7, stock tree
-----------------

Setup failed at two clock gates in the maintenance unit, after repair:

.. code-block:: text

   Startpoint: maint_op[1] (input port clocked by clk)
   Endpoint: u_maint/_2898_ (rising clock gating-check end-point clocked by clk)
                         281.0 1281.0   clock network delay (propagated)
                               -67.2   slack (VIOLATED)

The gate is clocked at 281 ps, 200 ps ahead of the registers' mean of 483 ps,
because the tree builder balances the two-level tree below it. Its enable
came from `maint_valid` and a compare of `maint_bank` with `bank_id`, which
leaves 350 ps of the cycle minus those 200 ps. Cloning each synthesized gate
into gates of at most 32 registers moved the gate only to 343 ps (-57 ps).
The fix was in the RTL: the top now decodes the partition in its launch
register and drives one `maint_valid` per partition, and the partition
enables its capture registers with that valid alone (see the interface
specification, Maintenance bus and return bus).

Run 8, after the RTL change
---------------------------

The timing repair stopped with RSZ-0060 after 3,004 hold buffers. Before
repair, 1,784 endpoints missed hold by up to 113 ps, nearly all of them input
registers (`u_ingress/key_q`, `bucket_q`, `tag_q`, `u_maint/row_data`). An
input's hold is measured from the register nearest the mean arrival with the
early derate against the capturing register with the late one, and no
common path is credited, so about a tenth of the 467 ps insertion delay and
the register's offset from the mean both count:

.. code-block:: text

   394.7  394.7   clock network delay (propagated)     reference register, early
   483.1  483.1   clock network delay (propagated)     u_ingress/bucket_q[38], late
                  -70.1   slack (VIOLATED)

Run 10, leaf gates
------------------

Four trial trees on the same placement compared the stock tree, gates left
whole, `-balance_levels`, a BUFx12 tree and leaf gates without a tree below
them. The last one won, and the flow now builds it: every synthesized gate
is cloned into leaf gates of at most 24 registers, sized to ICGx4, the
wrappers' gates are sized to ICGx5, trees are started only at the clock port
and the root gate's output, and hold repair after the tree may use the HB
delay cells.

.. list-table::
   :header-rows: 1

   * - Figure, before repair unless noted
     - Run 8
     - Run 10
   * - mean register insertion, slow
     - 467 ps
     - 408 ps
   * - register insertion range, slow
     - 441 to 518 ps
     - 376 to 454 ps
   * - worst setup
     - -22 ps
     - +32 ps
   * - worst hold (slow, fast)
     - -113 ps, -78 ps
     - -76 ps, -51 ps
   * - hold cells added by repair
     - 3,004, stopped
     - 505
   * - after repair: setup, hold
     - not reached
     - +0.5 ps, +0.04 ps

The port registers lie within -31 and +46 ps of the mean at the slow corner
in the trial of run 10. Skew at the port registers on the routed partition
is measured by `make check-skew`.

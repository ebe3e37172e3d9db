Top run 9: first clock trees
============================

Level `hrb_top`, placed on the views of the placed partition, through the
clock tree only. The tree was built with the project's leaf clock gates (as
in partition run 10) and trees only from `clk` and `hclk`. Each variant
below was a trial on the same placement in a separate session, judged before
any timing repair, at the slow corner.

The first attempt stopped in the tree builder with ODB-0373: it cloned the
response stations' clock gates and connected the copies to the partitions'
`rsp_valid` nets, which placement holds unrepeated. Those gates drive only
registers, so they are now split into leaf gates like the synthesized ones,
with the hold on the net lifted while the copies are connected.

.. list-table::
   :header-rows: 1

   * - Variant
     - Core-clock register insertion (mean, range)
     - Partition clock pins
     - Setup, hold before repair
   * - stock estimate on M5
     - 721 ps, 531 to 1,038 ps
     - 640 to 853 ps
     - -414 ps, -413 ps
   * - buffers kept off the partitions, estimate on M7
     - 724 ps, 531 to 1,038 ps
     - 640 to 853 ps
     - -294 ps, -413 ps
   * - as above, without clock-net repair
     - 1,038 ps, up to 1,461 ps
     - 862 to 1,240 ps
     - -639 ps, -719 ps
   * - as above, wider sink clusters
     - 690 ps, up to 963 ps
     - 537 to 785 ps
     - -373 ps, -408 ps
   * - one tap buffer a strip and one for the partitions
     - 673 ps, up to 1,205 ps
     - 734 to 955 ps
     - -423 ps, -564 ps
   * - tighter macro and sink clusters (25 um)
     - about 700 ps, up to 958 ps
     - 566 to 823 ps
     - -428 ps, -385 ps

The tree is the top's main open problem. The registers lie in four thin
strips around a die whose middle is all partitions, where no buffer may
stand, so every branch that crosses the die is a long wire. The stock tree
builder starts from an H-tree over the whole die: its buffers land over the
partitions and are moved to the strips, and long branches are driven through
clock-net repair buffers of 100 to 200 ps each:

.. code-block:: text

   132.6  259.9 ^ wire9163/Y (BUFx12f_ASAP7_75t_SL)
    99.7 1564.3 ^ wire9188/Y (BUFx12f_ASAP7_75t_SL)
   115.5 1679.8 ^ wire9187/Y (BUFx16f_ASAP7_75t_SL)

The spread within one strip (a standard deviation of 15 to 100 ps) is as
large as the spread between strips, so per-strip delay padding alone will not
close it. The first full pass takes the second variant (buffers off the
partitions, M7 estimate, clock routing on M6 and M7) to GDS without repair
after the tree, which would not converge at these figures. A tree designed
for the strips, with its trunks on M7 over the partitions and the partitions'
own insertion delay taken into account, is the next milestone's work.

Stock clock tree
================

We ran the flow's own tree builder on the first placed database as a baseline, with
``CTS_CLUSTER_SIZE = 8`` and ``CTS_BUF_DISTANCE = 100`` and no timing repair after it. Insertion
and skew were read with ``flow/clock_report.tcl`` at the slow corner, placement parasitics, over
all 8,785 ``tx_clk`` sinks (the six SRAM ``A_CLK`` pins included).

.. code-block:: text

   [INFO CTS-0011]  Clock net "tx_clk" for macros has 35 sinks.
   [INFO CTS-0011]  Clock net "tx_clk_regs" for registers has 1483 sinks.
   [INFO CTS-0036]  inserted 106 delay buffers
   clock tx_clk slow: 8785 sinks (6 macro), insertion worst 4.130 mean 3.578 ns, skew 0.906 ns

The builder's path from the southwest pin runs 17 to 27 cells deep. Its H-tree from the sink
centroid east of the die centre puts a buffer every 100 um and at every branch point, and the
sixteen B2 clock gates each drive 384 registers spread over 1.5 x 1.4 mm, which the builder
balances with 106 delay buffers. The SRAM pins arrive with the registers (3.42 to 3.73 ns), not
ahead of them.

=========================  =========  =====================
figure (slow)              stock      specification limit
=========================  =========  =====================
insertion, worst           4.130 ns   2.7 ns
insertion, mean            3.578 ns
skew                       0.906 ns   0.6 ns
clock buffers              3,088
=========================  =========  =====================

This confirms the plan's estimate of about 3.8 ns for the stock builder, so the trunk is ours.
Hold and setup after the tree were not read in this run.

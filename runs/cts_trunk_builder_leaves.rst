Own trunk with the builder's leaves
===================================

We placed our own ``sg13g2_buf_16`` trunk (``flow/cts_trunk.tcl`` as ``PRE_CTS_TCL``) from the
southwest pin through the gap between the macro columns to a root in strip 1 below the die
centre, with one branch a region (three strips, three bands of the main region), and let the
tree builder build below the taps with ``-clk_nets`` (tap nets and every gated net). All figures
are at the slow corner with placement parasitics, on the first placed database.

First run
---------

.. code-block:: text

   clock tx_clk slow: 8785 sinks (6 macro), insertion worst 4.028 mean 3.313 ns, skew 2.364 ns
   region:west2:gated    2495   2.805   3.587   4.028
   region:west1:macro       2   1.664   1.679   1.694

The trunk itself was quick (root at 1.05 ns, taps at 1.6 to 2.1 ns), but the gated registers
arrived 1.3 to 2 ns after their taps. The placer had spread each B2 group's 384 registers over
1.5 x 1.4 mm, from the west strips into the main region, so one clock gate had to reach all of
them and the builder needed 10 to 11 levels under it.

Gate copies
-----------

Each clock gate was then copied for every cluster (a region cut into columns no wider than
800 um) that holds 16 or more of its registers. A copy has the same inputs as its gate.

.. code-block:: text

   clock trunk: 115 gate copies
   clock tx_clk slow: 8785 sinks (6 macro), insertion worst 3.072 mean 2.747 ns, skew 1.350 ns

The gated trees came down to 1 ns, and now the builder's own leaves were the largest part. Its
H-tree halves the sinks at each branch point, so a tap of 54 registers got 4 levels and one of
454 got 6, about 0.6 ns. A buffer distance of 400 um and a cluster diameter of 200 um removed
levels but hung 32 buffers on one net (``clknet_0_clock_trunk_main1_1_registers_clock``), over
the kit's fanout of 8. ``-sink_clustering_levels 2`` and ``3`` changed nothing.

=======================  ==========  ==========  ==========  ==============
run                      worst, ns   mean, ns    skew, ns    widest net
=======================  ==========  ==========  ==========  ==============
trunk, builder leaves    4.028       3.313       2.364       8
with gate copies         3.072       2.747       1.350       8
distance 400, dia. 200   3.195       2.627       1.473       32
=======================  ==========  ==========  ==========  ==============

So the leaves are built by our own script too, in groups of eight, and the builder is left to
``ohp_clk``. That run is recorded in the next note. Nothing in this note was repaired or routed.

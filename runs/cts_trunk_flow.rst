Own tree in the flow
====================

We ran the ORFS tree step with ``flow/cts_trunk.tcl`` as ``PRE_CTS_TCL``, ``flow/post_cts.tcl``
as ``POST_CTS_TCL`` and ``SKIP_CTS_REPAIR_TIMING = 1``, on copies of the placed databases. The
post-tree hook reads ``constraints/func.sdc`` again with the tree built, repairs the design and
the timing (hold margin 0.03 ns) and legalizes. Insertion and skew come from
``flow/clock_report.tcl``, one session a corner, with placement parasitics unless noted. Slack
is the flow's own at slow and fast together, with placement parasitics.

The flow's inverter repair
--------------------------

The first flow run of the inverter trunk lost 0.1 to 0.2 ns against the same tree in a plain
session. ORFS runs ``repair_clock_inverters`` between the hook and the tree builder, and it
replaced every trunk inverter by a copy placed next to its load, so the port's own driver took
the first 430 um of wire and the copies' nets had no wire rule:

.. code-block:: text

   clock_trunk_input_0_17092   sg13g2_inv_16  (  429,   23)   was (221, 20)
   clock_trunk_root_1_17098    sg13g2_inv_16  ( 1295,  828)   was (1055, 822)

The hook now marks the trunk inverters ``dont_touch``, which the repair respects. The chains
also end on a buffer, so that no inverter drives more than one load.

Fanout after the gate copies
----------------------------

The copies share their gate's enable and scan enable nets, which then drove up to ten pins.
``repair_design`` in the post-tree hook fixes them before the timing:

.. code-block:: text

   [INFO RSZ-0035] Found 21 fanout violations.
   [INFO RSZ-0038] Inserted 83 buffers in 25 nets.

Results
-------

``place 1`` is the first placed database, ``place 2`` the one after the B2 copy register was
added to the RTL (9,174 sinks).

=============================  ========  ===========  ==========  ===========  ============
run                            database  slow worst   slow mean   slow skew    fast worst
=============================  ========  ===========  ==========  ===========  ============
inverters copied by the flow   place 1   2.521        2.405       0.431        1.462
inverters copied, final shape  place 2   2.762        2.524       0.560        1.652
inverters kept (final)         place 2   2.551        2.376       0.414        1.425
=============================  ========  ===========  ==========  ===========  ============

The final run's fast corner gives a mean of 1.273 ns and a skew of 0.338 ns. The six SRAM clock
pins arrive at 2.14 to 2.22 ns at slow, 0.03 to 0.11 ns before the earliest registers.

============================  =========  =========
post-tree timing (final run)  before     after
============================  =========  =========
setup WNS                     -2.670     +0.069
setup TNS                                0.000
hold WNS                      -0.643     +0.022
hold buffers                             517
utilization                   53.2%      55.0%
============================  =========  =========

The setup loss before repair is the placement's (the B2 copy into the template write
registers), not the tree's.

Routing layers
--------------

A global route of the final run in a plain session (``flow/fastroute.tcl``, five congestion
iterations, finished with congestion) puts most trunk segments on Metal2 and Metal3, and drops
the wire rule of three trunk nets (``GRT-0273``). The same route with the clock nets held to
Metal4 and Metal5 (``set_routing_layers -clock Metal4-Metal5``):

==================================  ==========  ==========  ==========
global route estimate, slow         worst, ns   mean, ns    skew, ns
==================================  ==========  ==========  ==========
flow's layers                       2.625       2.479       0.419
clock nets on Metal4 and Metal5     2.278       2.037       0.508
==================================  ==========  ==========  ==========

The upper layers meet the routed aim of 2.4 ns, but skew grows there, since the tree was
balanced at the platform's clock RC, which is that of Metal2. With ``CTS_CLOCK_LAYER = Metal4``
the hook balances at Metal4's RC instead. That run (place 2, post-tree setup +0.027 ns, hold
+0.028 ns) reads 2.485 ns worst and 0.538 ns skew at the platform's RC, and on the upper-layer
route:

==================================  ==========  ==========  ==========
Metal4 balance, upper-layer route   worst, ns   mean, ns    skew, ns
==================================  ==========  ==========  ==========
slow                                2.045       1.925       0.394
fast                                0.936       0.871       0.190
==================================  ==========  ==========  ==========

Not run
-------

Detailed routing, extraction and sign-off timing of the tree. The congestion of the upper-layer
clock route was not measured, and the leaves then run on Metal4 and Metal5 too.

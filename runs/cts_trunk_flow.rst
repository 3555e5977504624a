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

The hook now marks the trunk inverters ``dont_touch``, which the repair respects.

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

===============================  ========  ===========  ==========  ===========  ============
run                              database  slow worst   slow mean   slow skew    fast worst
===============================  ========  ===========  ==========  ===========  ============
inverters copied by the flow     place 1   2.521        2.405       0.431        1.462
inverters copied, later shape    place 2   2.762        2.524       0.560        1.652
inverters kept                   place 2   2.551        2.376       0.414        1.425
last three steps of the tree     place 2   2.423        2.261       0.457        1.349
legalized before balance         place 2   2.389        2.227       0.414        1.349
head on the crossing (final)     place 2   2.454        2.320       0.388        1.386
===============================  ========  ===========  ==========  ===========  ============

The last three steps are the lowest band fed from the gap entry, the shared region hub and
copies from four registers (previous note). Legalization after the balance had cost 0.1 ns and
0.08 ns of skew, because every padding and leaf buffer started on top of its neighbours, so the
hook now legalizes the tree before it pads. The crossing head is explained under the global
route below.

The final run's fast corner gives a mean of 1.225 ns and a skew of 0.363 ns. The six SRAM
clock pins arrive at the early edge of the window at slow. The worst rising slew at a sink is
0.118 ns at slow, and no net of the tree drives more than eight pins.

============================  =========  =========
post-tree timing (final run)  before     after
============================  =========  =========
setup WNS                     -2.662     +0.005
setup TNS                                0.000
hold WNS                      -0.679     +0.026
hold buffers                             618
utilization                   53.2%      55.1%
============================  =========  =========

The setup loss before repair is the placement's (the B2 copy into the template write
registers), not the tree's. The tree adds about 1,440 ``sg13g2_buf_16``, 280
``sg13g2_buf_8``, 150 ``sg13g2_buf_4`` padding buffers, 14 ``sg13g2_inv_16`` and 180 gate
copies.

Global route
------------

We routed the tree runs globally in a plain session (``flow/fastroute.tcl``, five congestion
iterations, each finished with congestion) and read insertion and skew on the global-route
parasitics.

- Most trunk segments run on Metal2 and Metal3, and the router drops the wire rule of two or
  three trunk nets (``GRT-0273``).
- Before the crossing head, the net at the gap entry drove the crossing and the strip 0 and
  band 0 branches. The router took it east along strip 0 and north over the macro row at
  x = 1,227 um instead of through the gap, 0.35 ns more at the gap exit:

  .. code-block:: text

     Metal3 813 302 1216 309
     Metal2 1224 302 1231 655
     Metal3 842 655 1173 662

  The crossing now starts on a buffer of its own, so that the net through the gap has no
  other load.

==========================================  ===========  ==========  ===========
global route estimate, slow                 worst, ns    mean, ns    skew, ns
==========================================  ===========  ==========  ===========
inverters kept, flow's layers               2.625        2.479       0.419
inverters kept, clock on Metal4 and Metal5  2.278        2.037       0.508
same, balanced at Metal4 RC                 2.045        1.925       0.394
legalized before balance, flow's layers     2.775        2.576       0.692
final, flow's layers                        2.567        2.437       0.388
final, Metal4 RC, clock on Metal4 and 5     2.126        1.940       0.390
==========================================  ===========  ==========  ===========

The final run reads 1.366 ns worst, 1.252 ns mean and 0.330 ns skew at fast on the flow's
layers. The upper layers meet the routed aim of 2.4 ns. Balanced at the platform's clock RC
(that of Metal2), the tree's skew grows there, so with ``CTS_CLOCK_LAYER = Metal4`` the hook
balances at Metal4's RC instead. That run (post-tree setup +0.005 ns, hold +0.028 ns) reads
0.944 ns worst, 0.873 ns mean and 0.163 ns skew at fast on the upper-layer route.

Third placement
---------------

The third placed database fences the B2 accumulators into the main region by band (exclusive
fences with 14 um channels), has clock gates for each band in the RTL, and a FIFO depth of 8
(9,237 sinks). Three changes to the hook followed from it:

- Leaves, gate copies and taps whose loads lie mostly in one fence join that fence's group.
  Left free, the legalizer pushed them out of the fences, up to 216 um. Hubs and the trunk
  stay free: when they joined too, one trunk inverter was moved 843 um into its fence.
- The legal tree is held ``FIRM``, and each balance pass legalizes the padding of the last
  one and takes a buffer out where the spread made a tap late. One SRAM clock pin had come out
  0.42 ns after its target, its five padding buffers spread over 100 um under the macro.
- On the second database the same hook gives 2.436 ns worst, 2.315 ns mean and 0.377 ns skew
  at slow (fast 1.388, 1.223 and 0.365 ns), post-tree setup +0.005 ns and hold +0.026 ns.

=======================================  ===========  ==========  ===========  ============
third database                           slow worst   slow mean   slow skew    fast worst
=======================================  ===========  ==========  ===========  ============
final hook, placement estimate           3.074        2.929       0.357        1.763
earlier hook, global route               3.366        3.055       0.521
earlier hook, clock on Metal4 and 5      2.931        2.536       0.600
=======================================  ===========  ==========  ===========  ============

The earlier hook is the one before the two padding fixes. With the final hook, post-tree setup
is +0.040 ns and hold +0.009 ns after 779 hold buffers.

Insertion now misses the specification's 2.7 ns. The fenced B2 array puts the deepest part of
the tree (tap, gate, gate buffer, leaf: 1.0 to 1.1 ns at slow) in the northeast band, at the
end of the longest trunk path. That path is 3.9 mm from the southwest pin and already as short
as a rectilinear path can be, and takes 1.83 ns at the platform's clock RC. On the second
database the B2 registers sat in the strips, nearer the pin, and the northeast band held plain
registers only.

Not run
-------

Detailed routing, extraction and sign-off timing of the tree. The congestion of the upper-layer
clock route was not measured, and the leaves then run on Metal4 and Metal5 too.

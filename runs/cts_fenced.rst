Clock tree on the fenced placement
==================================

On the fenced third placement (current RTL, 9,237 ``tx_clk`` sinks) the tree of
``cts_trunk_flow`` missed the specification's 2.7 ns insertion limit at slow with placement
parasitics. We read the tree with ``flow/clock_report.tcl``, one session a corner, with the
placement estimate and with ``CLOCK_GLOBAL_ROUTE=1``, and walked the worst clock paths back
from their sinks. Each change below was first judged in a plain session on a copy of
``3_place.odb`` (tree alone, no repair), and the last one in the ORFS tree step with
``flow/post_cts.tcl``.

.. code-block:: text

   clock tx_clk slow: 9237 sinks (6 macro), insertion worst 3.007 mean 2.760 ns, skew 0.590 ns, placement estimate: FAIL
   clock tx_clk slow: 9237 sinks (6 macro), insertion worst 2.522 mean 2.354 ns, skew 0.384 ns, global route estimate: pass

Diagnosis
---------

The balance pads every tap up to the latest one, the north-east B2 gates
(``clock_trunk_main2_1_gates_2``), so every region has a mean near 2.76 ns at the placement
estimate. The worst path at slow:

.. code-block:: text

   clock_trunk_main2_4           sg13g2_buf_16   (1852, 1516)  out 1.735
   clock_trunk_main2_1_hub       sg13g2_buf_16   (2383, 1531)  out 1.982
   clock_trunk_pad_254           sg13g2_buf_4    (2261, 1720)  out 2.191
   clock_trunk_main2_1_gates_3   sg13g2_buf_16   (2265, 1712)  out 2.321
   ...g_group[2].g_band[0].u_clock_gate.u_cell_main2_1_1  sg13g2_slgcp_1  out 2.599
   clock_leaf_gate124_drive      sg13g2_buf_16   (2228, 1727)  out 2.820
   clock_leaf_gate124_0_3        sg13g2_buf_16   (2398, 1697)  out 3.002

- The trunk to the north-east hub passes 10 inverters and 5 buffers. On the global route an
  ``sg13g2_inv_16`` costs about 0.07 ns and an ``sg13g2_buf_16`` 0.13 to 0.15 ns, and the
  wires little, so the stage count sets the trunk delay, not the wire RC.
- Below the hub, pad, tap, gate, gate buffer and leaf take 1.0 ns. A register tap with two
  leaf levels takes about 0.6 ns.
- On the global route the worst sinks are not in the north-east band. The padded taps near the
  pin are late (``main0`` registers 2.522, north-east gates 2.308 mean):

  .. code-block:: text

     region:main0:direct     808   2.317   2.451   2.522
     region:main2:gated     2176   2.176   2.308   2.412
     region:west0:direct     104   2.308   2.318   2.433

  The hook balanced at Metal4's RC, which takes the horizontal wires at twice the capacitance
  of Metal5, where the router puts them. The long branches were predicted late and padding was
  added to every short branch for nothing.

Changes
-------

- Gate copies of eight registers each, fed as leaves (rejected). The B2 array is placed bit by
  bit across its band's fence, so the 128 registers of one band gate are spread over the whole
  fence, and eight of them span 360 to 420 um (976 of the 1,009 gates spanned over 60 um). An
  ``sg13g2_slgcp_1`` then drives that wire itself. The 947 copies gave a sink slew of 0.88 ns
  at slow and 0.88 ns of skew on the global route. The gate copies of 64 registers with a
  buffer after each stay.
- Trunk step of 800 um in place of 400 um. On Metal4 and Metal5 the longer stage adds little
  wire delay, and the inverter count halves. 1,200 um was worse.
- With the longer step the pin's own driver took the first 800 um of trunk wire, so the input
  chain now starts on an inverter at the pin.
- The balance takes each direction at its own layer (``set_wire_rc -clock -layers``, Metal4
  vertical and Metal5 horizontal, from ``CTS_CLOCK_LAYER`` and the next layer up).
- The north-east branch leaves the trunk at the gap entry, before the root, and runs north
  through both gaps and then east on inverters. It no longer passes the crossing and root
  buffers. The other regions are padded up to it as before.
- Every cluster that holds a register of a gate now gets a copy of that gate. A cluster with
  fewer than four had joined the nearest copy, and the SPE fill flag stood 720 um south of its
  leaf in strip 2, the latest sink on the global route (2.220 ns) and the only clock pin over
  0.15 ns of slew at typical (0.240 ns). This adds one copy.

Results
-------

Slow corner, ns. Plain sessions are the tree alone, the last row is the ORFS tree step.

=============================================  ======================  ======================  ===============  ===============
run                                            placement estimate      global route            fast, placement  fast, global
                                               worst / mean / skew     worst / mean / skew     worst / skew     route
=============================================  ======================  ======================  ===============  ===============
before, ORFS tree step                         3.007 / 2.760 / 0.590   2.522 / 2.354 / 0.384   1.701 / 0.532    1.185 / 0.236
before, plain session                          3.007 / 2.760 / 0.591   2.511 / 2.352 / 0.367   1.701 / 0.541    1.186 / 0.239
gate copies of eight                           3.187 / 2.778 / 0.858   2.845 / 2.403 / 0.883   1.677 / 0.517    1.272 / 0.379
trunk step 800 um                              3.048 / 2.763 / 0.700   2.385 / 2.236 / 0.377   1.783 / 0.633    1.125 / 0.232
trunk step 1,200 um                            3.090 / 2.816 / 0.763   2.449 / 2.265 / 0.414   1.817 / 0.683    1.155 / 0.273
800 um, pin inverter, balance by direction     2.979 / 2.679 / 0.829   2.336 / 2.192 / 0.375   1.742 / 0.688    1.117 / 0.267
and the north-east branch from the gap entry   2.808 / 2.483 / 0.786   2.220 / 2.006 / 0.462   1.673 / 0.673    1.069 / 0.291
same, ORFS tree step                           2.808 / 2.483 / 0.773   2.216 / 1.999 / 0.466   1.673 / 0.667    1.068 / 0.292
and a copy for every cluster                   2.808 / 2.482 / 0.786   2.147 / 2.006 / 0.441   1.673 / 0.673    0.979 / 0.206
same, ORFS tree step (final)                   2.808 / 2.482 / 0.773   2.138 / 2.000 / 0.433   1.673 / 0.667    0.978 / 0.205
=============================================  ======================  ======================  ===============  ===============

The balance target (latest tap mean at the balance RC) fell from 2.485 to 1.979 ns. On the
global route the final tree meets the routed aim of 2.4 ns and the skew limit. The registers
spread from 1.706 to 2.138 ns, and the six SRAM clock pins, balanced 0.2 ns early, lie inside
that window (1.746 to 1.878 ns). The earliest register hangs on a copy with a single register,
which has no leaf level under its gate buffer. The widest net drives 8 pins.

=========================================  ==============  ==============
worst rising slew at a clock pin, ns       before          final
=========================================  ==============  ==============
slow, global route                         0.254           0.097
typical, global route                      0.240           0.082
pins over 0.150 at typical                 1               0
=========================================  ==============  ==============

The placement estimate takes every clock wire at the platform's clock RC (2.49 ohm/um, four
times Metal4's resistance), where the tree is now built and balanced for Metal4 and Metal5. It
reads 2.808 ns and 0.773 ns of skew at slow, which fails both limits of the report.

Post-tree timing, from the ORFS tree step at slow and fast together, placement parasitics:

==============================  ==============  ==============
item                            before          final
==============================  ==============  ==============
setup WNS before repair         +0.548          +0.493
hold WNS before repair          -0.655          -0.569
setup WNS after repair          +0.863          +0.745
setup TNS after repair          0.000           0.000
hold WNS after repair           -0.018          +0.024
hold buffers                    560             408
tree cells                      1,926           1,846
instances after repair          43,762          43,534
design area, um2                2,558,485       2,554,900
==============================  ==============  ==============

The tree loses 79 padding buffers and 4 trunk inverters, and gains the north-east branch head
and one gate copy (108 copies) with its gate buffer. The leaves are unchanged.

Not run
-------

Detailed routing, extraction and sign-off timing of the tree. The typical slew above is our
own reading at the global-route estimate, not the sign-off's. The congestion of the upper
layers was not read beyond the router's warning (``GRT-0115``, as before). On the global route
of the ORFS tree step before the last change one trunk net lost its wire rule (``GRT-0273``,
``clock_trunk_main0_0_clock``), and on the final one none did.

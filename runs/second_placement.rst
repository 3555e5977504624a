Second placement, B2 copy registered
====================================

The first placement (``first_placement``) lost 4.06 ns on the B2 copy, which ran from the group
select through the XOR and the template arbiter into the strip write registers in one cycle.
The RTL now holds the copy in a clock-gated 384-bit register beside the accumulators, and the
copy writes move one port cycle later. We reran ``make place`` with no other change to the flow
and read the timing as before: slow corner, committed ``constraints/func.sdc`` in its sign-off
form, ideal clocks, placement parasitics, derates and uncertainty in.

Before and after
----------------

=====================================  ===============  ================
item                                   first placement  second placement
=====================================  ===============  ================
placed cells                           43,465           44,772
flops                                  9,912            10,301
tie cells                              10,169           10,553
design area, um2                       2,502,549        2,531,127
tx_clk WNS, ns                         -4.061           -2.496
tx_clk TNS, ns                         -5,099.0         -1,650.3
tx_clk violating endpoints             3,407            2,196
ohp_clk WNS, ns                        -0.237           -0.808
WNS after one repair_timing pass, ns   -0.053           +0.031
hold buffers of that pass              568              510
global route overflow                  130              27
=====================================  ===============  ================

The ten worst endpoints are now the B2 loop itself:

.. code-block:: text

   -2.496 u_b2_array.g_group[4].value[29]$_DFF_P_/D <- u_b2_array.read_select[6]$_DFF_PN0_/Q
   -2.496 u_b2_array.g_group[15].value[29]$_DFF_P_/D <- u_b2_array.read_select[6]$_DFF_PN0_/Q
   -2.496 u_b2_array.g_group[12].value[29]$_DFF_P_/D <- u_b2_array.read_select[6]$_DFF_PN0_/Q
   -2.496 u_b2_array.g_group[2].value[29]$_DFF_P_/D <- u_b2_array.read_select[6]$_DFF_PN0_/Q
   -2.496 u_b2_array.g_group[1].value[29]$_DFF_P_/D <- u_b2_array.read_select[6]$_DFF_PN0_/Q
   -2.496 u_b2_array.g_group[6].value[29]$_DFF_P_/D <- u_b2_array.read_select[6]$_DFF_PN0_/Q
   -2.496 u_b2_array.g_group[5].value[29]$_DFF_P_/D <- u_b2_array.read_select[6]$_DFF_PN0_/Q
   -2.496 u_b2_array.g_group[9].value[29]$_DFF_P_/D <- u_b2_array.read_select[6]$_DFF_PN0_/Q
   -2.472 u_b2_array.copy_data[23]$_DFF_P_/D <- u_b2_array.read_select[6]$_DFF_PN0_/Q
   -2.472 u_b2_array.g_group[0].value[23]$_DFF_P_/D <- u_b2_array.read_select[6]$_DFF_PN0_/Q

=====  =========  ==================================================================
ends   worst, ns  structure
=====  =========  ==================================================================
2,181  -2.496     B2 loop: ``read_select`` (384 loads each), 16-way AND-OR, XOR, write
                  to the 16 groups and the copy register
14     -0.575     ``spe_valid`` port into the all-ones fill of ``spe_word``
1      -0.122     ``u_frame_timer.read_valid`` through ``tpl_wr_ready`` and ``txf_cmd``
                  into the command FIFO's ``rd_valid``
1      -0.808     ``ohp_in_valid`` port through the write pointer step to ``wr_ready``
=====  =========  ==================================================================

After one ``repair_timing`` pass (not part of ``make place``) every path meets with ideal clocks.
The margins that the tree must leave are small:

.. code-block:: text

   0.031 u_spe_in.spe_word[357]$_DFF_P_/D <- spe_valid
   0.042 u_b2_array.g_group[7].value[13]$_DFF_P_/D <- u_b2_array.read_select[8]$_DFF_PN0_/Q
   0.135 u_b2_array.copy_data[146]$_DFF_P_/D <- u_b2_array.read_select[1]$_DFF_PN0_/Q
   0.253 u_cmd_fifo.rd_valid$_DFF_PN0_/D <- u_frame_timer.state[2]$_DFF_PN0_/Q

Placement and congestion
------------------------

The B2 array still spreads over the strips: 8,413 of its 12,304 group instances lie west of
x 1,500 um, and the macros end at 1,604 um. The global route (Metal2 0.65, Metal3 0.5, Metal4
and Metal5 0.15) overflows in 27 places, all between x 1,577 and 1,598 um and y 641 and
950 um, at the mouth of strip 1:

.. code-block:: text

   Metal3          512533        205799           40.15%             1 /  0 /  4
   Metal5          824896        217826           26.41%             1 /  0 / 22
   Total          2302965        673376           29.24%             2 /  1 / 27

``signoff run --early`` on this database passes lock, sdc, constrained and exceptions, and
``--only crossings`` passes.

Not run
-------

Clock tree, routing and any timing with the tree built or with extracted parasitics.

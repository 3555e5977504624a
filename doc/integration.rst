Ipoh-TXF integration notes
==========================

Ipoh-TXF is hardened as one flat block, ``ipoh_txf``, and placed in the chip as an abstract.
Its die is 2,524.80 x 1,939.14 um with a core of 2,494.08 x 1,908.90 um, fixed at RTL freeze together with the edge assignment and the pin order below.
The path mapper sits to the west, the SFI-5 gearbox to the east, and the overhead host and the clock and reset sources to the south.

Pins and edges
--------------

=====  =========================================================================================
edge   pins, in order
=====  =========================================================================================
west   north to south: ``spe_data[383:256]`` in strip 2, then in strip 1 ``spe_data[255:192]``,
       ``spe_valid``, ``spe_ready``, ``spe_fp``, ``spe_data[191:128]``, then ``spe_data[127:0]``
       in strip 0
east   north to south: ``line_data[383:256]`` in band 2, then in band 1 ``line_data[255:192]``,
       ``line_fp``, ``line_data[191:128]``, then ``line_data[127:0]`` in band 0
south  west to east: ``tx_clk``, ``tx_rst_n`` (both 20 to 40 um from the southwest corner),
       then below the macros ``test_mode``, ``scan_en`` and ``scan_in[i]``, ``scan_out[i]`` for
       i = 0 to 15, then below the main region ``ohp_clk``, ``ohp_rst_n``, ``ohp_in_valid``,
       ``ohp_in_ready``, ``ohp_in_last``, ``ohp_in_data[63:0]``, ``ohp_rd_valid``,
       ``ohp_rd_ready``, ``ohp_rd_data[31:0]``
north  none
=====  =========================================================================================

Within each bus the bits run from the highest at the north or west end to the lowest.
The west pins lie only at strip heights, since the macros are flush with that edge.
The west and east pins are on Metal3 and the south pins on Metal2. The LEF gives their coordinates.

The chip's side of the port budgets, in the functional mode, counted from the clock at the block's port registers:

=====================================  ===============================================
ports                                  chip's share
=====================================  ===============================================
``spe_*`` inputs                       3.9 ns
``spe_ready``, ``spe_fp``              4.3 ns
``line_*``                             4.8 ns
``ohp_in_*``, ``ohp_rd_*``             8.0 ns into the block, 7.2 ns out of it
``scan_*`` (shift, 40 ns)              16 ns each way
=====================================  ===============================================

Clocks
------

``tx_clk`` enters at the southwest corner and reaches the line registers on the east edge through the block's trunk.
The derived insertion delay at slow is about 2.1 ns, the routed aim is 2.4 ns and the limit is 2.7 ns.
On the routed block the worst insertion is 2.261 ns at slow and 1.110 ns at fast, with 0.456 ns and 0.232 ns of skew over every ``tx_clk`` sink, the SRAM clock pins included (``flow/clock_report.tcl``, run ``third_route_eco``).
The gearbox clocks from the same source, and the top-level owner should therefore delay the gearbox's clock branch by the insertion that the block's Liberty model gives for ``line_*``.
The model carries this insertion inside the clock-to-output arcs. Each corner's view is written in a separate session, which keeps the slow clock-to-output out of the fast view.

``ohp_clk`` enters on the south edge below the main region, and its insertion has no limit.
The two clocks are asynchronous to each other, and every crossing between them is inside the block.

Power
-----

The block's supply pins are vertical TopMetal1 straps, ``VDD`` and ``VSS``, over the whole block, macros included.
The block is fed only where the chip's TopMetal2 straps cross them, and it draws no TopMetal2 and no TopVia2.

We ask the chip grid for the following:

- horizontal TopMetal2 straps of ``VDD`` and ``VSS`` across the full width of the block, in pairs at a pitch of at most 200 um, with the first pair within 50 um of the south core edge, which gives at least 10 pairs (our IR run assumes 20 um between the two straps of a pair)
- a TopVia2 array at every crossing with the block's TopMetal1 straps of the same net, which are 3.6 um wide, each net at a 75.6 um pitch with ``VDD`` and ``VSS`` 37.8 um apart
- a static drop of at most 2.0% of each rail from the pads to those crossings

The specification's 3% per rail covers the whole path, and the drops of the two levels add.
The block keeps the other 1.0% for its grid, measured from the crossings above as feed points.
On the routed block its own drop is 0.081% of VDD (0.971 mV) and 0.065% of VSS, fed at 330 such crossings a rail (run ``third_route_eco``). It is an estimate, since it rests on the macro's typical power view.

TopMetal2 belongs to the chip over the whole block.
The kit's rule TM2.bR (5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for over 50 um) is the chip's to keep, in its straps over the block too.

Hand-off views
--------------

``make views`` builds each view from the routed database of a clean checkout. The views of run ``third_route_eco`` were built so from commit ``6925557``, and they are not signed off while its electrical item is open.

==================  ==============================================================
view                content
==================  ==============================================================
GDS                 the routed block
LEF                 abstract with pins, obstructions and TopMetal1 supply pins
Liberty, slow       1.08 V, 125 C
Liberty, fast       1.32 V, -40 C cells with the macros' -55 C view
netlist             the signed-off gate-level netlist
SPEF                parasitics at slow and fast
SDC                 constraints for the functional and shift modes
pin order           the edge and order table above, with coordinates
port note           the sky130 to IHP mapping and the changed budgets
==================  ==============================================================

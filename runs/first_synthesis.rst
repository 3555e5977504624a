First synthesis and FIFO depth
==============================

We synthesized the full design for IHP SG13G2 with ``make synth`` (ORFS Yosys, slang front end,
flat, ``ABC_AREA = 1``, slow-corner Liberty) at the RTL default ``OHP_FIFO_DEPTH = 16``.
``REMOVE_ABC_BUFFERS = 1`` strips the synthesis buffers at the floorplan, so we count without
them.

.. code-block:: text

   28376 2.24E+06 cells
    9911 4.86E+05   sg13g2_dfrbpq_1
      29  894.499   sg13g2_slgcp_1
       6 1.58E+06   RM_IHPSG13_1P_1024x64_c2_bm_bist

=============================  =======
class                          cells
=============================  =======
logic                          16,469
flops                           9,911
clock gates (sg13g2_slgcp_1)       29
macros                              6
buffers (removed)               1,959
tie cells (synthesis)               2
=============================  =======

All 29 clock gates survive synthesis and placement with ``sg13g2_slgcp_1`` taken off the
platform's list of cells not to use. The floorplan then gives every tied pin a tie cell of its
own (``RSZ-0042``: 9,310 ``sg13g2_tiehi`` and 874 ``sg13g2_tielo``). That is 8,922 flops without
a reset and the tied SRAM inputs, where the plan's table assumed up to 7,400.

Depth against size
------------------

We synthesized depths 8 and 24 as well, with ``OHP_FIFO_DEPTH`` on the make command line. These
two and a first depth-16 run used an earlier RTL revision, which slang read only with
``--allow-use-before-declare``. The depth-16 figures of that revision are within 0.2% of the run
above. The placed estimate follows the plan's table: synthesis cells without buffers, one tie
cell per tied pin, 1,000 SRAM hold cells and 1,200 strip repeaters.

=====  ======  =======  ======  =========  ================
depth  cells   buffers  flops   tie loads  placed, by table
=====  ======  =======  ======  =========  ================
8      25,662  1,659    9,387   9,666      35,867
16     28,427  1,974    9,915   10,190     38,841
24     30,974  2,256    10,444  10,715     41,631
=====  ======  =======  ======  =========  ================

Each entry costs about 370 placed cells (65 flops, their tie cells, the write enables and the
read multiplexer), five times the plan's 75. Depth 8 comes nearest 34,000 and is still 5% over
it by the table. The first placement (``first_placement``) measured 43,465 cells at depth 16,
because the placement repair added 5,988 buffers against the 1,200 repeaters of the table.

We recommend depth 8. Even there the planned size of 34,000 is not reached, so the planned size
in the specification needs correcting rather than the design padding or cutting.

The sky130 reference synthesis (``make synth-sky130 check-sky130``) gives 26,319 cells, with 24
SRAM macros and 29 ``sky130_fd_sc_hd__sdlclkp_1``, and no unmapped cell:

.. code-block:: text

   check_sky130 PASS: 26319 cells, all sky130_fd_sc_hd or sky130_sram

The check fails on the IHP netlist, whose ``sg13g2_dfrbpq_1`` no sky130 library defines, and on
a netlist that keeps a module of its own, so it has been seen to fail.

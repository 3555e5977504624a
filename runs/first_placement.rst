First placement
===============

We took the depth-16 netlist through the floorplan and global and detailed placement with
``make place``: the outline of ``flow/outline.mk`` (die 2,524.80 x 1,939.14 um), the macro,
pin and power-grid scripts, scan replacement after the floorplan and chain stitching after
global placement (16 chains of 619 or 620 flops, one lockup latch in chain 12). Placement ran on
8 threads in 7 min 43 s. A second ``make place`` after a change of the SDC gave the same figures
to the last digit.

Timing was read at the slow corner with the committed ``constraints/func.sdc`` in its sign-off
form (``scan_en`` held at 0), ideal clocks, placement parasitics, 5% derates and the clock
uncertainties in. ``signoff run --early`` passes on the same database (lock, sdc, constrained,
exceptions), and ``--only crossings`` passes.

Figures
-------

===============================  ==========================
item                             result
===============================  ==========================
placed cells                     43,465 (34,000 planned)
design area                      2,502,549 um2, 53% of core
tx_clk WNS, TNS                  -4.061 ns, -5,099.0 ns
tx_clk violating endpoints       3,407
ohp_clk WNS                      -0.237 ns (1 endpoint)
hold, worst (SRAM ``A_DIN``)     -0.69 ns
shift mode setup                 met
===============================  ==========================

=============  ======  ============================================
class          cells   note
=============  ======  ============================================
logic          16,469
flops          9,912   9,911 scan flops and the lockup latch
clock gates    29
buffers        6,880   876 at the ports, 5,988 from repair_design
tie            10,169  one per tied pin
macros         6
=============  ======  ============================================

Worst paths
-----------

The ten worst endpoints all end on the template write registers of the strips and start at the
B2 group select:

.. code-block:: text

   -4.061 u_template_mem.g_slice[2].write_word[31]$_DFF_P_/D <- u_b2_array.read_select[5]$_DFF_PN0_/Q
   -4.006 u_template_mem.g_slice[0].write_word[29]$_DFF_P_/D <- u_b2_array.read_select[5]$_DFF_PN0_/Q
   -3.900 u_template_mem.g_slice[2].write_word[38]$_DFF_P_/D <- u_b2_array.read_select[5]$_DFF_PN0_/Q
   -3.865 u_template_mem.g_slice[0].write_word[38]$_DFF_P_/D <- u_b2_array.read_select[5]$_DFF_PN0_/Q
   -3.863 u_template_mem.g_slice[4].write_word[62]$_DFF_P_/D <- u_b2_array.read_select[3]$_DFF_PN0_/Q
   -3.837 u_template_mem.g_slice[0].write_word[16]$_DFF_P_/D <- u_b2_array.read_select[5]$_DFF_PN0_/Q
   -3.811 u_template_mem.g_slice[0].write_word[49]$_DFF_P_/D <- u_b2_array.read_select[5]$_DFF_PN0_/Q
   -3.796 u_template_mem.g_slice[4].write_word[27]$_DFF_P_/D <- u_b2_array.read_select[6]$_DFF_PN0_/Q
   -3.746 u_template_mem.g_slice[4].write_word[26]$_DFF_P_/D <- u_b2_array.read_select[6]$_DFF_PN0_/Q
   -3.653 u_template_mem.g_slice[0].write_word[61]$_DFF_P_/D <- u_b2_array.read_select[3]$_DFF_PN0_/Q

Grouped by structure, the violating endpoints are:

=====  =========  ==========================================================================
ends   worst, ns  structure
=====  =========  ==========================================================================
217    -4.061     B2 copy: group select, XOR, ``copy_data`` through the template arbiter into
                  ``write_word`` in the strips, in the same cycle as the B2 update
3,100  -3.637     B2 loop: ``read_select`` (384 loads each), 16-way AND-OR, XOR, write-back
8      -1.651     ``copy_valid`` into ``write_q`` and the write clock gate enables
28     -1.342     ``spe_valid`` port into the all-ones fill of 384 ``spe_word`` bits
50     -1.135     ``copy_valid`` through ``tpl_wr_ready`` into ``txf_cmd``
4      -0.647     the same chain on into the command FIFO's read pointer
1      -0.237     ``ohp_in_valid`` port through the write pointer step to ``wr_ready``
=====  =========  ==========================================================================

Most of the loss is the buffering of ``repair_design``, which builds the high-fanout nets from
``sg13g2_buf_1`` with slews up to 1.8 ns. One ``repair_timing`` pass on the placed database
(ORFS ``do-3_6_place_repair_timing``, not part of ``make place``) resized 99 cells, removed 11
buffers and added 568 hold buffers, and left one path:

.. code-block:: text

   -0.053 u_template_mem.g_slice[1].write_word[43]$_DFF_P_/D <- u_b2_array.read_select[10]$_DFF_PN0_/Q
    0.037 u_cmd.beat_data[1]$_DFFE_PN0P_/D <- u_b2_array.copy_valid$_DFF_PN0_/Q
    0.050 u_spe_in.underrun$_DFF_PN0_/D <- spe_valid
    0.215 u_b2_array.g_group[12].value[277]$_DFF_P_/D <- u_b2_array.read_select[10]$_DFF_PN0_/Q

So the B2 copy is the one path that the RTL must change: it carries the B2 select and XOR and
then crosses into the strips in one cycle. The copy, the ``copy_valid`` fanout and the
``spe_valid`` fill have under 0.1 ns with ideal clocks, and the tree will take more.

The placement makes both B2 paths longer than the plan assumed. The placer spread the B2
array over the strips instead of the main region, so its select nets span 1.6 mm:

======================  ============  ==========================
instances               x, um         count
======================  ============  ==========================
``u_b2_array.g_group``  0 to 1,800    12,304 (9,653 west of 1,500)
``u_inserter``          0 to 2,250    803 (683 west of 1,500)
``u_scrambler``         2,250 to end  395
``u_cmd``               1,750 to end  2,372
======================  ============  ==========================

The macros end at x 1,604 um, where the main region begins.

Congestion
----------

Global placement estimated 21.3% of the tiles overflowed (``GPL-0042``, with the flat 0.3
adjustment). A global route of the repaired database (Metal2 0.65, Metal3 0.5, Metal4 and
Metal5 0.15) finished with an overflow of 130 and 30.1% usage:

.. code-block:: text

   Metal3          512533        213495           41.65%             1 /  0 / 34
   Metal5          824896        224142           27.17%             3 /  0 / 96
   Total          2302965        693527           30.11%             4 /  0 / 130

Every overflowed tile lies between x 1,470 and 1,620 um and y 630 and 940 um, where strip 1
opens into the main region. Its nets are the 384-bit buses (``insert_data``,
``mem_write_data``, ``template_word``, ``copy_data``), the B2 group values and ``read_select``:
the B2 array spills west into the mouth of the strip.

Fixes found on the way
----------------------

- ``scan_replace`` builds every flop anew, so the crossing exceptions lost their objects and
  the flow wrote an SDC that it could not read back (``STA-0562``). ``flow/post_floorplan.tcl``
  now removes those exceptions before the swap and reads the constraints again after it.
- The lockup latch of chain 12 reaches a ``tx_clk`` scan data pin from ``ohp_clk`` (-2.27 ns in
  functional mode). It is now bounded like the other crossings.
- ``signoff --early`` wanted an input delay on every scan input in functional mode and a budget
  entry for every port and mode. Ports that the specification gives no budget now have one entry
  in ``signoff/ipoh_txf.toml`` with the driver and load alone.

Not run
-------

Clock tree, routing, hold at the fast corner after the tree, and the sign-off timing with
extracted parasitics.

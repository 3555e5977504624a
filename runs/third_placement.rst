Third placement, datapath fences by band
========================================

The second placement met timing only after a repair pass, and its picture showed why the B2
paths were long: the placer spread the B2 array over the strips (5,519 datapath registers
outside their band, global-route overflow at the mouth of strip 1). We now fence the datapath
by band with ``flow/regions.tcl``, hooked as ``PRE_GLOBAL_PLACE_TCL``. The netlist is new as
well: the RTL now gives each 128-bit band of the B2 array its own select registers, moves the
underrun fill into the inserter and sets the FIFO depth to 8. To tell the two changes apart we
also placed the new netlist without fences (FLOW_VARIANT ``noregions``, same floorplan).

What changed in the flow
------------------------

- ``flow/bands.tcl`` holds the band rules: registers by name, with the bit, slice or 128-bit part
  that gives their band (``u_b2_array.g_group[*].value[i]``, ``copy_data[i]``,
  ``g_select[p]``, ``u_inserter.insert_data[i]``, ``u_scrambler.line_data[i]`` in the main
  region, ``u_spe_in.spe_word[i]`` and ``u_template_mem`` by slice in the strips).
- ``flow/regions.tcl`` makes six exclusive fences: each band's main area in eight columns with
  14 um channels, sized to its cells at a fill of 0.58 and standing at the top of the band, and
  each strip's register row under the macro pins. Unnamed logic joins a fence when every
  register that bounds its cluster is in that fence, and logic between a band's strip and main
  registers (the byte-lane muxes) joins the main fence. A rule that matches nothing stops the
  script, and so does any placement blockage.
- The placer counts every placement blockage against every fence, wherever it lies. With the
  macro halo blockages in the database each fence had a negative free area and global placement
  diverged:

  .. code-block:: text

     [INFO GPL-0017] Fixed instances area:       2365600.205 um^2      (fence of 501138 um^2)
     [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
     [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

  ``flow/macros.tcl`` therefore keeps the halos as cut rows alone, and ``flow/bus_lanes.tcl``,
  whose soft blockages did the same harm, is removed. ``tests/check_floorplan.tcl`` now checks
  that the macro gaps hold no rows, and has a new ``bands`` check.
- The chain stitch sorts the flops by name first and gives the chains their ports in chain
  order, so chain 0 always holds the ``ohp_clk`` flops (608 of them, then the lockup latch).
- The first ``make place`` stopped in legalization, because the fence boxes were off the site
  and row grid (``[WARNING DPL-0008] Region placement check failed (1011)``). The boxes are now
  snapped inward to the grid.

Figures
-------

Timing is read as before: slow corner, ``constraints/func.sdc`` in its sign-off form, ideal
clocks, placement parasitics, derates and uncertainty in, on ``3_place.odb`` with no repair
pass. The global route uses Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15, on the same
unrepaired database.

==============================  ==============  ==============  ==============  ==============
item                            second          new netlist,    fences          fences, lane
                                placement       no fences                       muxes and
                                                                                selects
==============================  ==============  ==============  ==============  ==============
WNS, ns                         -2.496          +0.829          +0.359          +0.559
TNS, ns                         -1,651.1        0.0             0.0             0.0
violating endpoints             2,197           0               0               0
hold, worst (SRAM ``A_DIN``)    -0.691          -0.680          -0.701          -0.691
global route overflow           4               0               0               0
global route usage              28.93%          25.81%          27.00%          27.92%
placed cells                    44,772          41,342          41,620          41,079
design area, um2                2,531,127       2,481,636       2,489,365       2,475,208
registers outside their band    5,519           5,037           0               0
==============================  ==============  ==============  ==============  ==============

So the RTL change closed the B2 loop, and the fences alone did not. What the fences give is the
placement of the plan. In the middle run the worst paths were byte-lane muxes that no fence held,
left beside the strips and driving a millimetre of wire to the inserter register with a unit
cell:

.. code-block:: text

   0.142    2.133    1.700    5.363 ^ _24736_/Y (sg13g2_o21ai_1)
   0.163    2.359    2.685    8.047 v _24737_/Y (sg13g2_nand3b_1)
                                     0.359   slack (MET)   u_inserter.insert_data[302] <- u_spe_in.spe_fill

With the muxes and the B2 selects in the main fences, the worst paths are the reset tree into
the north-east line registers (0.559 ns, built by ``repair_design`` from ``sg13g2_buf_1``), then
the SRAM read into the capture registers (0.906 ns). The B2 loop is no longer among the ten worst.

``check_floorplan`` passes every check on the final database:

.. code-block:: text

   PASS utilization: 51.99% of the core, cells 891531 um2 and macros 1583677 um2 (target 52 +- 2)
   PASS keep_outs: legal placement, 6 halos, 3 macro gaps without rows, 0 cells inside
   PASS bands: registers in place: main_band0 2464, main_band1 2464, main_band2 2464, strip_band0 392, strip_band1 392, strip_band2 404
   PASS scan_chains: 16 chains, 9839 flops, lengths 614 to 615, 1 lockup latches

On the second placement's database the ``bands`` check fails, as it should
(``FAIL bands: 5519 registers outside their band``). ``signoff run --early`` passes lock, sdc,
constrained and exceptions on the final database.

Open points
-----------

- Legalization moved about 530 cells that no fence holds by more than 50 um (238.8 um at most),
  mostly repair buffers and free registers that global placement left over a fence.
- The overhead port logic fills the room under band 0 and spills west under macro row 0.
- The placer's estimate of overflowed tiles rose from 21.3% to 24.4%, though the global route
  has no overflow.
- The fences stay in the database. Clock buffers and gate copies that the tree drops inside a
  fence join no group and are legalized into a channel.

Not run
-------

Placement repair, clock tree, routing and any timing with the tree built or with extracted
parasitics.

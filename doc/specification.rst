Ipoh-TXF specification
======================

Ipoh-TXF is the STS-768/STM-256 transmit framer and overhead inserter of the 40G line chip.
In each cycle of ``tx_clk`` (103.68 MHz, 9.645 ns) it sends one 384-bit word of 48 byte lanes to the SFI-5 transmit gearbox.
That is 384 x 103.68 MHz = 39.81 Gb/s, and 12,960 words make one 125 us frame.

The block is hardened flat as one level, ``ipoh_txf``, on IHP SG13G2.
The same RTL also builds ``ipoh_txf_sky130``, a synthesis-only reference on sky130.
Because the block is one flat level, its sign-off timing is already flat and no separate flat timing run is needed.

What the ports, packets and registers show to the outside is given in the interface specification.

Frame and word format
---------------------

A frame has 9 rows of 1,440 words.
Words 0 to 47 of a row are transport overhead (TOH), 432 words a frame, and words 48 to 1439 are SPE, 12,528 words a frame.

- Lane 0 is bits [383:376] and is sent first. Bit 7 of a byte is sent first.
- Column c of a row is word c/48, lane c%48. Column c belongs to STS-1 slot c%768.
- Since 48 x 16 = 768, word w lane k belongs to B2 group g = w%16 and slot 48g+k.
- Row 1 words 0 to 15 carry A1, words 16 to 31 carry A2, words 32 to 47 carry J0/Z0 from the template.
- B1 is row 2 word 0 lane 0. The 768 B2 bytes fill row 5 words 0 to 15, and word g carries group g.
- The scrambler (1+x^6+x^7) is loaded with all ones at row 1 word 48 lane 0 and runs to the end of the frame. Row 1 words 0 to 47 are not scrambled.
- B1 covers the previous frame as sent, after scrambling. B2 covers rows 4 to 9 of the TOH and the SPE of the previous frame, before scrambling. Both are taken from the bytes that were sent, masks included.

The frame positions, the B1 and B2 definitions and the keystream are defined in the interface specification.

Units
-----

=====================  ===================================================================
module                 job
=====================  ===================================================================
``ipoh_txf``           top, instances only
``txf_frame_timer``    word, row and page counters, transmit enable and start sequence,
                       slot type, ``spe_ready`` and ``spe_fp`` one cycle ahead,
                       template read-ahead address, frame set
``txf_spe_in``         SPE input register, underrun detection
``txf_template_ctl``   one template access a cycle: insertion reads, then B2 copy and
                       start-sequence writes, then host writes
``txf_template_mem``   memory wrapper (kit-specific), six 64-bit slices
``txf_inserter``       48 byte-lane muxes, A1/A2 generator, inserter register
``txf_b2_array``       16 x 384 accumulators, 16-way group select, XOR and write-back
                       in one cycle, copy-out
``txf_b1``             384-to-8 XOR fold of the line word, B1 accumulator
``txf_scrambler``      384-bit keystream from the 7-bit state, XOR, line register,
                       ``line_fp``
``txf_ohp_rx``         overhead port in ``ohp_clk``, packet tracking, outstanding reads
``txf_async_fifo``     Gray-pointer FIFO for commands (65 bits x ``OHP_FIFO_DEPTH``)
                       and read responses (32 bits x 4)
``txf_cmd``            packet decoder in ``tx_clk``: template writes, register writes
                       and reads
``txf_regs``           control and status registers
``txf_clock_gate``     integrated clock gate wrapper (kit-specific)
``txf_sync``           two-flop synchronizer
``txf_reset_sync``     reset synchronizer
=====================  ===================================================================

Only ``txf_template_mem`` and ``txf_clock_gate`` differ between the kits.
Both kit versions keep the same ports and the same cycle behaviour.

The one size parameter is ``OHP_FIFO_DEPTH`` on ``ipoh_txf``.
It is 16 by default and may take any even value from 8 to 24. The Gray pointers use a reflected code, which also works for depths that are not powers of two.
Its effect on size and on the overhead port is derived under Size.

Pipeline
--------

Stages are named by the ``tx_clk`` edge that closes them.
The template read for a slot is issued two edges before the slot reaches the inserter register.

====  =====================================================================================
edge  stage
====  =====================================================================================
E0    template address into the SRAMs
E1    template data captured at the macro pins, and SPE word accepted (``spe_valid``
      and ``spe_ready`` sampled)
E2    byte-lane muxes into the inserter register
E3    keystream XOR into the line register (``line_data``, ``line_fp``), and B2 group
      read, XOR and write-back
E4    B1 fold accumulated
====  =====================================================================================

An SPE word accepted at E1 is in the inserter register one edge later and on ``line_data`` two edges later. The latency is therefore a constant 2 cycles.
Up to 3 transport stages may be added if the floorplan needs them, which keeps the latency within the specification's 5 cycles.
A slot in which ``spe_ready`` is high and ``spe_valid`` is low is sent as all ones and sets the sticky underrun bit.

Each byte lane chooses one of five sources:

- the SPE word
- the template word
- the A1/A2 generator, XOR the A1/A2 mask
- B1, the computed value or the template byte, XOR the B1 mask
- B2, the copied B2 word or the template byte, XOR the B2 mask

A1 and A2 always come from the generator, and row 1 words 0 to 31 are not read from the template.

The keystream of a word is a fixed linear function of the 7-bit scrambler state.
The state advances 384 steps a word, which is 3 steps modulo the sequence length of 127, and its next-state logic is a 7 x 7 XOR matrix.

The B1 fold XORs the 48 bytes of the line word in a six-level XOR tree at E4 and accumulates them over the frame.

Memories
--------

Template
~~~~~~~~

The template is six RM_IHPSG13_1P_1024x64_c2_bm_bist macros of 784.48 x 336.46 um.
Slice s holds lanes 8s to 8s+7, and together the slices hold one 384-bit word at each address.

- The address of row index r (0 to 8) word w of a page is page x 512 + r x 48 + w. Page 0 takes addresses 0 to 431 and page 1 takes 512 to 943.
- Addresses 432 to 447 hold the 16 B2 words. Only the B2 copy and the start sequence write them, and no host packet can address them.
- The other addresses are not used. The two pages hold 2 x 432 x 384 = 331,776 bits of the 393,216 available.
- ``A_BM`` is tied to all ones, ``A_DLY`` to 1 and the BIST inputs low.

The wrapper takes one access a cycle: a read of all six slices, or a write to any set of slices.
The sky130 wrapper maps the same interface onto twenty-four sky130_sram_2kbyte_1rw1r_32x512_8 macros, as the port note describes.

Template port schedule
~~~~~~~~~~~~~~~~~~~~~~

Each frame uses the template port as follows.

- 400 insertion reads: row 1 words 32 to 47 (16) and rows 2 to 9 words 0 to 47 (8 x 48 = 384). Reads always win.
- 16 B2 copy writes, in each frame and whatever the B2 source.
- Host writes take all the remaining cycles, one 64-bit slice a cycle, in packet order. That leaves 12,960 - 400 - 16 = 12,544 cycles a frame, or 12,544 x 8,000 frames/s = 100.4 M slices/s.

The last update of group g in a frame is the word 1424+g of row 9, since 1424 = 89 x 16.
Its XOR result waits one cycle in a copy register beside the array and is then written into address 432+g.
The copy register keeps the 16-way read and the buses to the strips in separate cycles, because together they missed the period by 4 ns at the first placement.
The slot at E3 was at E0 three cycles earlier, and the write therefore uses the port cycle of slot 1429+g.
For groups 0 to 10 that is row 9 words 1429 to 1439 (SPE slots), and for groups 11 to 15 it is row 1 words 0 to 4 of the next frame (A1 slots).
None of these cycles carries an insertion read.

In row 5 words 0 to 15 the read address is the B2 word 432+g when the B2 source is computed, and row 5 word g of the page when the source is template.
The page, the scrambler enable, the B1 and B2 sources, the masks and the transmit enable are taken as one set at each frame start.
A frame therefore cannot mix two settings. Host writes and the copy cannot meet either, because their addresses are disjoint.

When transmission starts, the start sequence writes zero into all six slices of the 16 B2 words and clears the computed B1 before the first frame.
These 16 writes run while the timer is idle and no reads are issued.

SRAM timing
~~~~~~~~~~~

We read the kit's Liberty views of the macro.
The figures below are from those tables at a clock and data slew of 0.107 ns at slow (0.066 ns at fast) and a 10 fF load on ``A_DOUT``.

==============  ===============  ====================  ====================
pin             figure           slow, 1.08 V, 125 C   fast, 1.32 V, -55 C
==============  ===============  ====================  ====================
``A_DOUT``      clock to output  7.35 rise, 7.23 fall  2.70 rise, 2.66 fall
``A_DIN``       setup, hold      -0.77, 0.99           -0.22, 0.37
``A_ADDR``      setup, hold      -0.60, 0.85           -0.18, 0.34
``A_WEN``       setup, hold      0.44, 0.38            0.20, 0.17
``A_REN``       setup, hold      0.12, 0.41            0.09, 0.19
``A_MEN``       setup, hold      0.45, 0.38            0.21, 0.18
==============  ===============  ====================  ====================

All figures are in ns, and each is the larger of rise and fall unless both are shown.
Across the slow table the clock to output spans 7.17 to 7.58 ns.
The hold times grow with the clock slew (to 1.38 ns on ``A_ADDR`` at 0.6 ns), and the SRAM clock pins are therefore driven with a sharp slew.
These are the kit's views, and we have not compared them with a simulation of the macro.

Because of the 7.35 ns read, ``A_DOUT`` goes straight into a capture register at the pin edge with no logic between.
The read margin at slow is:

====================================================  =========
item                                                  ns
====================================================  =========
clock to ``A_DOUT``                                   7.35
5% late derate                                        0.37
wire from pin to capture register                     0.05
capture register setup (sg13g2_sdfrbpq_1)             0.33
setup uncertainty                                     0.30
total                                                 8.40
slack against 9.645 ns                                about 1.2
====================================================  =========

The SRAM clock branch is planned at the early side of the skew window, which adds to this slack and also eases the input hold below.

Each SRAM input is driven from a register in the wrapper's region, and the hold is met with delay cells.
These registers take no asynchronous reset. A ``tx_rst_n`` then changes the macro inputs only at clock edges and cannot corrupt a word that is not being written.
The register's clock to output is 0.26 ns at slow and 0.11 ns at fast, sg13g2_dlygate4sd3_1 delays 0.56 ns at slow and 0.25 ns at fast, and 0.05 ns of hold uncertainty is added.
At slow, with the clocks aligned:

- ``A_DIN`` needs 0.99 + 0.05 - 0.26 = 0.78 ns and gets two delay cells (1.12 ns, and 0.49 ns against 0.31 ns needed at fast)
- ``A_ADDR`` needs 0.85 + 0.05 - 0.26 = 0.64 ns and gets two delay cells
- ``A_WEN``, ``A_REN`` and ``A_MEN`` need 0.41 + 0.05 - 0.26 = 0.20 ns and get one delay cell each

That is 64 x 2 + 10 x 2 + 3 = 151 cells a macro and about 900 for the six.
Note that the slow corner binds here, not the fast one.
The setup times of these pins are negative or below 0.5 ns, and the delay cells cost no setup margin that matters.

B2 accumulators
~~~~~~~~~~~~~~~

The B2 accumulators are 16 groups of 384 flops, 6,144 in all.
Each group has a clock gate, and only one group of 384 is clocked in a cycle. All 16 groups take the same XOR result as D.
The first update of a group in each frame loads instead of accumulating, so the array needs no reset.
The group select, XOR and write-back of one group close in one cycle at E3.

The loop at slow, from the kit's Liberty with estimated loads:

====================================================  =========
item                                                  ns
====================================================  =========
group flop clock to output                            0.32
16-way select, two sg13g2_mux4_1                      0.81
first-update gate, sg13g2_and2_1                      0.15
XOR with the inserter word, sg13g2_xor2_1             0.18
buffer to the 16 groups, sg13g2_buf_8 into 150 fF     0.23
setup                                                 0.38
wire allowance                                        0.30
5% derate                                             0.10
total                                                 about 2.5
====================================================  =========

Against 9.645 - 0.3 = 9.345 ns that leaves about 6.8 ns.
The array is also the largest clock load, which the clock tree section covers.

FIFOs
~~~~~

The command FIFO (65 bits x ``OHP_FIFO_DEPTH``) and the response FIFO (32 bits x 4) are flop arrays in the writer's domain.
The reader takes a word out of the array when the synchronized pointers qualify it.

Overhead port
-------------

The overhead port carries 64-bit beats in ``ohp_clk``, and ``ohp_in_last`` closes a packet.
A packet writes template slices, writes one register, or reads one register.
Each read is answered by one 32-bit word on the ``ohp_rd_*`` stream, in command order.
Commands are executed in the order in which they were accepted.

The port accepts up to 62.5 M beats/s, and host writes drain at up to 100.4 M slices/s.
The only stalls come from the insertion reads.

- A read burst of 48 cycles (rows 2 to 9, words 0 to 47) lasts 48 x 9.645 = 463 ns, in which 29 beats arrive at full rate.
- The FIFO takes ``OHP_FIFO_DEPTH`` of them. At depth 16 ``ohp_in_ready`` is then low for about 29 - 16 = 13 ``ohp_clk`` cycles in each of those rows.
- The pointer synchronizers delay the writer's view of freed entries by 2 to 3 cycles at each end of the burst, which adds about 4 cycles.
- The other bursts (row 1 words 32 to 47, and the 16 copy cycles around the frame end) last 16 cycles, in which at most 10 beats arrive. A FIFO of 16 or more absorbs them, while at depth 8 they hold the port off for up to about 10 cycles in row 1.
- The line does not wait for the port.

The packet format, the registers and the limits that the testbench checks are in the interface specification.

Clocks
------

=============  ==============  ============  ========================
clock          functional      scan shift    uncertainty, hold/setup
=============  ==============  ============  ========================
``tx_clk``     9.645 ns        40 ns         0.05 / 0.3 ns
``ohp_clk``    16 ns, async    40 ns         0.05 / 0.5 ns
=============  ==============  ============  ========================

The two clocks are asynchronous in the functional mode.
In shift mode both come from the tester at 25 MHz, in phase.
``tx_clk`` enters at the southwest corner and is held to at most 2.7 ns of insertion delay and 0.6 ns of skew at slow, because the gearbox clocks from the same source.

Resets and crossings
--------------------

The two resets have four synchronized versions in the top:

====================  ===========  ==========================================================
net                   clock        behaviour
====================  ===========  ==========================================================
``tx_rst_n_tx``       ``tx_clk``   asserts at once, releases through two flops
``ohp_rst_n_ohp``     ``ohp_clk``  asserts at once, releases through two flops
``ohp_rst_n_tx``      ``tx_clk``   asserts and releases through two flops
``tx_rst_n_ohp``      ``ohp_clk``  asserts and releases through two flops
====================  ===========  ==========================================================

The copies in the other domain change only on that domain's clock edge. ``ohp_in_ready``, ``ohp_rd_valid`` and the flags that the other reset drives therefore change only at edges.
In ``test_mode`` each of them follows its pin, and scan drives the resets directly.

- ``tx_rst_n`` resets the ``tx_clk`` registers and clears both FIFOs. Reads that were accepted and not answered are answered with a fixed error word once the port opens again.
- ``ohp_rst_n`` resets the ``ohp_clk`` logic, clears both FIFOs and, through ``ohp_rst_n_tx``, resets ``txf_cmd``. Registers and the line run on.
- No port accepts a transfer while the logic behind it is in reset.

The outcome of each reset at the ports is given in the interface specification.

FIFO pointers
~~~~~~~~~~~~~

A Gray pointer is not cleared asynchronously. A pointer that jumps while the other domain samples it can be captured as a value that it did not hold, and the reader would then take words that were not written.
In each domain the pointers are cleared synchronously:

- at once, when the other domain's reset copy is seen, since the other domain then holds its valid and ready low
- or when the domain's reset has been seen for 8 cycles (``tx_clk``) or 4 cycles (``ohp_clk``), counted by flops that sample the synchronized reset through two stages and are not reset themselves

The counts are long enough for the other domain's copy to assert first. 8 x 9.645 = 77 ns exceeds 3 ``ohp_clk`` cycles (48 ns), and 4 x 16 = 64 ns exceeds 3 ``tx_clk`` cycles (29 ns).
While either reset is seen, the FIFO's valid and ready outputs are low.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must last until both sides have cleared their pointers and each side has seen the other's cleared pointer.

===================================================  =====================  =====================
step                                                 ``tx_rst_n`` alone     ``ohp_rst_n`` alone
===================================================  =====================  =====================
other domain's copy asserts and clears its side      3 ``ohp_clk``, 48 ns   3 ``tx_clk``, 29 ns
reset side clears after its count                    10 ``tx_clk``, 96 ns   6 ``ohp_clk``, 96 ns
cleared pointer reaches the other side               + 48 ns, 144 ns        + 29 ns, 125 ns
===================================================  =====================  =====================

The longer case takes 144 ns, which is 15 ``tx_clk`` or 9 ``ohp_clk`` cycles.
The specification's minimum is 32 ``tx_clk`` and 16 ``ohp_clk`` cycles with both clocks running, 309 ns at the functional rates, about twice that.

Crossings
~~~~~~~~~

Only these signals cross between the clocks:

- the Gray pointers of both FIFOs, through ``txf_sync`` (sign-off scheme ``synchroniser``)
- the FIFO words, read out of the writer's array when the synchronized pointers qualify them (``qualified``)
- the four reset copies (``reset``)

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 9.6 ns with ``set_false_path -hold``.
The bound lies under the ``tx_clk`` period. All bits of one pointer update then arrive within one cycle of the faster clock, and a synchronized pointer is off by at most one step.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.3 times as wide as tall at 52% utilization, counting cells and macros over the core.
It is fixed at RTL freeze.

The macros take 6 x 784.48 x 336.46 um = 1.584 mm2.
We assume 1.0 mm2 of placed cells, built up as follows:

====================================================  ======  =============  ========
cells                                                 count   um2 each       mm2
====================================================  ======  =============  ========
scan flops, sg13g2_sdfrbpq_1                          9,600   63.5           0.610
tie cells, sg13g2_tiehi and sg13g2_tielo              7,400   7.3            0.054
other logic                                           13,600  about 12       0.163
hold cells, sg13g2_dlygate4sd3_1                      900     16.3           0.015
repeaters, sg13g2_buf_4                               1,200   14.5           0.017
clock tree and timing repair, 15%                                            0.129
total                                                                        about 1.0
====================================================  ======  =============  ========

The core is then (1.584 + 1.0) / 0.52 = 4.969 mm2.
Its height is the square root of 4.969 / 1.3, or 1.955 mm, and its width is 1.3 x 1.955 = 2.542 mm.
We take 2,540 x 1,955 um (4.966 mm2, 52.0%), and the floorplan script rounds it to the placement grid (0.48 um sites, 3.78 um rows).
Another 2,700 tie cells (see Size) would add 0.02 mm2 and move the utilization by less than half a point.

Bands and strips
~~~~~~~~~~~~~~~~

The datapath is cut into three horizontal bands of 128 bits, each with two macros.
From south to north the core holds strip 0, macro row 0 (slices 4 and 5), strip 1, macro row 1 (slices 2 and 3), strip 2 and macro row 2 (slices 0 and 1) against the north core edge.

- Each strip is (1,955 - 3 x 336.46) / 3 = 315 um tall.
- A macro row is 2 x 784.48 + 20 = 1,589 um wide. The macros are placed R0 with their pins facing south into their band's strip, flush with the west core edge, 20 um apart, with a hard blockage between them.
- East of the macros the main region is 2,540 - 1,589 = 951 um wide and full height (1.86 mm2).
- Each strip holds its band's SPE input register at its west end, and the template capture and write registers under the macro pins.
- The main region holds the byte-lane muxes, B2 accumulators, scrambler and line registers of each band at that band's height. The frame timer, template control and command logic sit in its middle, and the overhead port logic and FIFOs in its south part.
- The template buses do not cross the macros. The macros block Metal1 to Metal4, and only Metal5 passes over them, carrying the power grid there.

The buses from a strip to the muxes run 1.6 to 2.2 mm and carry about 1,200 repeaters.
About 0.86 mm2 of the cells sit in the main region (46% of it) and about 0.14 mm2 in the three strips (1.5 mm2).

Pins
~~~~

=====  ====================================================================================
edge   pins
=====  ====================================================================================
west   ``spe_data[383:0]`` in three 128-bit groups, one per strip, lanes 0 to 15 in the
       north strip, and ``spe_valid``, ``spe_ready``, ``spe_fp`` in the middle strip
east   ``line_data[383:0]`` in the same grouping at each band's height, and ``line_fp`` in
       the middle band
south  ``tx_clk``, ``tx_rst_n`` within 50 um of the southwest corner, then ``test_mode``,
       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, and below the main region
       ``ohp_clk``, ``ohp_rst_n``, ``ohp_in_*``, ``ohp_rd_*``
north  none
=====  ====================================================================================

The west edge can take pins only at strip heights, since the macros are flush with it.
That gives 128 pins in 315 um, a pitch of 2.4 um, against a 0.42 um track pitch.
The east edge puts 128 pins in each 652 um band, and the 103 overhead pins share the 951 um below the main region.
The exact order is given in the integration notes.

Signals use Metal1 to Metal5. The power grid uses Metal5 and TopMetal1. TopMetal2 belongs to the chip.

Clock tree
----------

The ``tx_clk`` sinks span the whole die, and the path from the southwest pin to the farthest sink (the northeast line registers) is at least the corner-to-corner distance of 2,540 + 1,955 = 4,495 um.

- A root anywhere in the southwest quarter, up to the die center, keeps the path at that length, because the pin-to-root and root-to-corner distances add up to the width plus the height.
- A root moved a distance d east of the center makes the west sinks the farthest and adds 2d. The sink centroid lies some 450 um east of the center, and a root there would add about 0.9 mm.

We put the root in strip 1 near the die center.
The trunk and first branches are built by our script with sg13g2_buf_16 at 500 um or more, on Metal4 and Metal5 at double width and spacing.
Leaf clusters hold at most 8 sinks, the IHP fanout limit.
One sg13g2_buf_16 stage driving 500 um of such wire (about 110 fF) takes 0.15 ns at slow in the kit's Liberty, which gives about 0.3 ns/mm.

The insertion budget at slow:

====================================================  =========
item                                                  ns
====================================================  =========
trunk, 4.5 mm at 0.3 ns/mm                            1.35
three local levels                                    0.50
clock gate, sg13g2_slgcp_1 into 16 fF                 0.22
5% derate                                             0.10
derived insertion                                     about 2.2
routed aim                                            2.4
limit                                                 2.7
====================================================  =========

The table adds the clock gate to the longest path, which is conservative, since the farthest sinks (line registers) are not gated.
The stock builder's buffer distance of 50 to 200 um would need about 45 stages over 4.5 mm, at about 85 ps a stage 3.8 ns. It is not used for the trunk.

- The SRAM clock branch is kept at the early side of the skew window, as the SRAM timing section explains.
- The port registers of each edge hang on separate leaf branches, to keep them close to their mean arrival.
- The 16 B2 group gates sit in the main region middle, each driving its group's subtree. They carry the largest load but only one is open in a cycle.
- ``ohp_clk`` has about 1,200 sinks in the south of the main region and gets a stock tree.

The sign-off's clock figures count registers alone. Insertion delay and skew over all sinks, SRAM clock pins included, are measured by our clock script on the routed database at slow and fast.

Power grid
----------

- Metal1 rails follow the cell rows.
- TopMetal1 vertical straps, in ``VDD`` and ``VSS`` pairs at a 100 um pitch, are the block's supply pins. The rails reach them through via stacks at each crossing, since Metal1 and Metal5 run in the same direction.
- Metal5 horizontal straps run over the macros, crossing their Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and over the cells, joining TopMetal1 where they cross it. ``VDDARRAY!`` joins ``VDD``.
- There is no TopMetal2 in the block.

The static IR drop is held to the specification's 3% per rail.
The block is fed at the crossings with the chip's TopMetal2 straps, and the integration notes state their pitch and the share of the drop budget that each level takes.
The drop is computed at the typical corner. It rests on the macro's typical power view and its LEF abstract, and it is an estimate until the chip's grid is known.

Test
----

Full scan uses 16 chains balanced within 10%.
About 9,600 flops make some 600 a chain, and each chain holds 540 to 660.

- The ports ``test_mode``, ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are in the RTL, with ``scan_out`` tied low until the flow stitches the chains.
- In shift mode both clocks run at 25 MHz in phase, with ``scan_en`` = 1 and ``test_mode`` = 1. The resets follow their pins in test mode.
- The clock gates are sg13g2_slgcp_1 with the test enable on ``scan_en``.
- An odb script of ours stitches the chains by location after global placement.
- A chain stays in one clock domain, or changes once through a lockup latch (sg13g2_dllrq_1 with ``RESET_B`` tied high).
- No chain ends on the first stage of a synchronizer.
- The ``ohp_clk`` domain has about 1,200 flops at depth 16 (1,040 in the command FIFO array), which fill two chains.

The scan ports have 40 - 0.3 - 16 = 23.7 ns inside the block in shift mode (23.5 ns on ``ohp_clk``).
A scan shift simulation through each chain checks the stitching, since the sign-off does not trace chains.

Port budgets
------------

The port budgets count from the mean clock arrival at the port registers, and the insertion delay does not use them up.

================================  ========  =============================  ======================
ports                             outside   left in the block              path in the block
================================  ========  =============================  ======================
``spe_*`` inputs                  3.9 ns    9.645 - 0.3 - 3.9 = 5.45 ns    pin, buffer, SPE
                                                                           input register
``spe_ready``, ``spe_fp``         4.3 ns    9.645 - 0.3 - 4.3 = 5.05 ns    register at the west
                                                                           edge, buffer, pin
``line_*``                        4.8 ns    9.645 - 0.3 - 4.8 = 4.55 ns    line register at the
                                                                           east edge, buffer
``ohp_in_*``, ``ohp_rd_*`` in     8.0 ns    16 - 0.5 - 8.0 = 7.5 ns        port register
``ohp_in_*``, ``ohp_rd_*`` out    7.2 ns    16 - 0.5 - 7.2 = 8.3 ns        port register
``scan_*`` (shift)                16 ns     23.7 ns                        chain ends
================================  ========  =============================  ======================

Each path holds one register, a port buffer and under 100 um of wire, about 0.6 ns at slow.
The drivers are sg13g2_buf_4 and the loads 20 fF.
The SPE word then crosses its strip to the byte-lane muxes in the E1 to E2 cycle, together with the template word.
That path takes about 2.8 ns of 9.345 ns (0.3 ns from the register, about 1.5 ns on 2.2 mm with repeaters, 0.6 ns of mux and 0.35 ns of setup).

Size
----

The block is planned at about 34,000 instances as placed, before the clock tree.
This is an estimate for the first synthesis.

=============================================================  ======  ====================
unit                                                           flops   cells
=============================================================  ======  ====================
B2 accumulators                                                6,144   12,000
inserter                                                       384     2,000
scrambler and line register                                    384     2,000
SPE input, template capture and write registers                1,150   3,000
B1, frame timer, registers, command                            320     2,000
command and response FIFOs, depth 16                           1,170   2,200
total at synthesis                                             9,552   23,200
tie cells for the tied SRAM inputs, 208 a macro                        1,248
tie cells for the B2 flops, which have no reset                        6,144
tie cells for other flops without reset                                0 to 2,700
SRAM input hold cells                                                  900
repeaters on the strip buses                                           1,200
total as placed, before the clock tree                                 32,700 to 35,400
=============================================================  ======  ====================

Each IHP flop has a reset pin, and a flop without reset needs a tie cell on it.
The 2,700 are the inserter, SPE, capture, write and FIFO data flops (1,534 + 1,168), if the RTL builds them without reset.
A flop that takes the reset net instead needs no tie cell, but about one reset buffer for every 8 such flops.
The clock tree adds about 1,250 cells (9,600 / 8 leaves, the trunk and the 16 gates).
Our cell-count script measures the placed count and reports it against 34,000.

FIFO depth
~~~~~~~~~~

One command FIFO entry holds 65 flops without reset.
With their 65 tie cells and about 20 cells of write enable and read mux, an entry comes to about 150 placed cells.
If the entry is written through a mux in front of each flop rather than one clock gate, it comes to about 215.

- Moving the depth from 16 to 8 or to 24 changes the count by about 8 x 150 = 1,200 cells (1,700 with muxes) and by 520 flops.
- The line throughput does not depend on the depth.
- The overhead port's back-pressure depends on it. At full rate ``ohp_in_ready`` is low for about 33 minus the depth ``ohp_clk`` cycles in each of rows 2 to 9, which is 25 at depth 8 and 9 at depth 24.
- At depths other than 16 the ``ohp_clk`` flops no longer fill two chains, and one ``ohp_clk`` chain continues into ``tx_clk`` through a lockup latch.

The depth is set after the first synthesis to come nearest to 34,000 placed cells.
If the first synthesis lands outside 34,000 plus or minus 1,200, the planned size is corrected here rather than padded or cut.

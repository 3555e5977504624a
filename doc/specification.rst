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
``txf_spe_in``         SPE input register, fill flag, underrun detection
``txf_template_ctl``   one template access a cycle: insertion reads, then B2 copy and
                       start-sequence writes, then host writes
``txf_template_mem``   memory wrapper (kit-specific), six 64-bit slices
``txf_inserter``       48 byte-lane muxes, A1/A2 generator, underrun and line AIS
                       fill, inserter register
``txf_b2_array``       16 x 384 accumulators, 16-way group select, XOR and write-back
                       in one cycle, copy register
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
It is 8 by default and may take any even value from 8 to 24. The Gray pointers use a reflected code, which also works for depths that are not powers of two.
The default was set at the first synthesis as the depth nearest the planned size (``first_synthesis``). Its effect on size and on the overhead port is given under Size.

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
The SPE register takes ``spe_data`` as it arrives, together with a registered fill flag, and the inserter applies the all-ones fill from that flag.
This keeps ``spe_valid`` on two gates rather than 384, because the fill in the SPE register cost 1.3 ns at the first placement (``first_placement``).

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

The ready for host writes (``tpl_wr_ready``) is a flop, set a cycle ahead from the reads, copies and start-sequence writes that are due in the next cycle.
The frame timer and the B2 array give those a cycle early for this purpose. A ready decoded from the port schedule in the same cycle ran on into ``txf_cmd`` and missed the period by 1.1 ns at the first placement (``first_placement``).

The last update of group g in a frame is the word 1424+g of row 9, since 1424 = 89 x 16.
Its XOR result waits one cycle in a clock-gated 384-bit copy register beside the array and is then written into address 432+g.
The copy register keeps the 16-way read and the buses to the strips in separate cycles, because together they missed the period by 4.06 ns at the first placement (``first_placement``).
Each slice of the write data has its own copy and zero select flops in ``txf_template_ctl``, set from the same early flags as the shared copy and zero valids.
A single copy select steered all 384 write-data gates across the die and missed setup by 0.601 ns at the second route (``second_route``).
The slot at E3 was at E0 three cycles earlier, and the write therefore uses the port cycle of slot 1429+g.
For groups 0 to 10 that is row 9 words 1429 to 1439 (SPE slots), and for groups 11 to 15 it is row 1 words 0 to 4 of the next frame (A1 slots).
None of these cycles carries an insertion read.

In row 5 words 0 to 15 the read address is the B2 word 432+g when the B2 source is computed, and row 5 word g of the page when the source is template.
The page, the scrambler enable, the B1 and B2 sources, line AIS, the masks and the transmit enable are taken as one set at each frame start.
A frame therefore cannot mix two settings. Host writes and the copy cannot meet either, because their addresses are disjoint.

When transmission starts, the start sequence writes zero into all six slices of the 16 B2 words and clears the computed B1 before the first frame.
The sequence lasts 32 cycles. Its zero writes take cycles 16 to 31 and B1 is held clear throughout, so the copies and the last B1 fold of a frame that has just ended (at most 6 cycles after its last word) are always overwritten, even when ``tx_enable`` is set again at once.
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
At the third placement, with ideal clocks and placement parasitics, the read into the capture registers has 0.906 ns of slack (``third_placement``).

Each SRAM input is driven from a register in the wrapper's region, and the hold is met with delay cells.
These registers take no reset, and the words of the template are kept through ``tx_rst_n``.
Every register behind them takes ``tx_rst_n_tx``, which asserts on a ``tx_clk`` edge, and ``txf_template_ctl`` holds the macro enables off while it is low.
At the edge at which the reset asserts, the input registers therefore take the access from before the reset, and after it none.
The one exception is the line register, which reaches the template only through B1 in row 2, a word that no B2 group covers.
The register's clock to output is 0.26 ns at slow and 0.11 ns at fast, sg13g2_dlygate4sd3_1 delays 0.56 ns at slow and 0.25 ns at fast, and 0.05 ns of hold uncertainty is added.
At slow, with the clocks aligned:

- ``A_DIN`` needs 0.99 + 0.05 - 0.26 = 0.78 ns and gets two delay cells (1.12 ns, and 0.49 ns against 0.31 ns needed at fast)
- ``A_ADDR`` needs 0.85 + 0.05 - 0.26 = 0.64 ns and gets two delay cells
- ``A_WEN``, ``A_REN`` and ``A_MEN`` need 0.41 + 0.05 - 0.26 = 0.20 ns and get one delay cell each

That is 64 x 2 + 10 x 2 + 3 = 151 cells a macro and about 900 for the six.
Note that the slow corner binds here, not the fast one.
The setup times of these pins are negative or below 0.5 ns, and the delay cells cost no setup margin that matters.
Before any repair the worst hold is -0.691 ns on ``A_DIN`` at the third placement (``third_placement``). On that database the flow's repair after the clock tree adds 779 hold buffers over the whole design (``cts_trunk_flow``).

B2 accumulators
~~~~~~~~~~~~~~~

The B2 accumulators are 16 groups of 384 flops, 6,144 in all.
Only one group is clocked in a cycle, and all 16 groups take the same XOR result as D.
The first update of a group in each frame loads instead of accumulating, so the array needs no reset.
The group select, XOR and write-back of one group close in one cycle at E3.

The array is cut into the three 128-bit bands of the datapath.

- Each band has its own group-enable and read-select registers (16 bits each). They carry the keep attribute, so that synthesis does not merge the three copies again.
- Each group is clocked through one clock gate for each band, 48 B2 group gates in all. The 128 flops behind a gate lie in that band's main fence.
- A select bit then drives the 128 read gates of one band, where the one shared select of the plan drove all 384 across the die.

At the second placement the shared selects spanned 1.6 mm, and the loop missed the period by 2.5 ns before repair (``second_placement``).
With the selects by band and the datapath fenced by band, the third placement meets timing with ideal clocks, and the loop is no longer among its ten worst endpoints (``third_placement``).

==============================  ==============  ===============  ===============
placement (slow, ideal clocks)  ``first``       ``second``       ``third``
==============================  ==============  ===============  ===============
B2 structure                    copy in loop    copy registered  selects by band
WNS before repair, ns           -4.061          -2.496           +0.559
``tx_clk`` violating endpoints  3,407           2,196            0
==============================  ==============  ===============  ===============

A group's final value in each frame goes into a clock-gated 384-bit copy register beside the array, one cycle before it travels to the strips, as the template port schedule describes.
The array is also the largest clock load, which the clock tree section covers.

FIFOs
~~~~~

The command FIFO (65 bits x ``OHP_FIFO_DEPTH``) and the response FIFO (32 bits x 4) are flop arrays in the writer's domain.
The reader takes a word out of the array when the synchronized pointers qualify it.
``ohp_in_valid`` arrives late from the port, so it is kept off the array's write enables and out of the full flag.

- The entry under the write pointer takes the input word in every cycle in which the FIFO is ready, and a push only moves the pointer.
- The full flag is computed for both outcomes from the stable pointers, and the push only selects between them.

The path from ``ohp_in_valid`` through the pointer step to the ready had missed the period by 0.24 ns and 0.81 ns (``first_placement``, ``second_placement``).

Overhead port
-------------

The overhead port carries 64-bit beats in ``ohp_clk``, and ``ohp_in_last`` closes a packet.
A packet writes template slices, writes one register, or reads one register.
Each read is answered by one 32-bit word on the ``ohp_rd_*`` stream, in command order.
Commands are executed in the order in which they were accepted.

The port accepts up to 62.5 M beats/s, and host writes drain at up to 100.4 M slices/s.
The only stalls of writes come from the insertion reads and the B2 copies. Register reads run at one every 3 ``tx_clk`` cycles (34.56 M/s), so a run of reads fills the command FIFO and holds the port off.
At the default depth of 8:

- A read burst of 48 cycles (rows 2 to 9, words 0 to 47) lasts 48 x 9.645 = 463 ns, in which 29 beats arrive at full rate.
- The FIFO takes 8 of them, and the pointer synchronizers delay the writer's view of freed entries by 2 to 3 cycles at each end of the burst, which adds about 4 cycles. ``ohp_in_ready`` is then low for about 29 - 8 + 4 = 25 ``ohp_clk`` cycles in each of those rows.
- The other bursts (row 1 words 32 to 47, and the 16 copy cycles around the frame end) last 16 cycles, in which at most 10 beats arrive. They hold the port off for about 10 - 8 + 4 = 6 cycles.
- The line does not wait for the port.

In a full-rate refresh the bench measures ``ohp_in_ready`` low for at most 26 consecutive cycles and 7,592 beats accepted a frame (``test=backpressure``).
That is 7,812 offered less about 8 x 26 + 2 x 6.
The interface specification bounds these at 40 - ``OHP_FIFO_DEPTH`` cycles a row and at least 7,500 beats a frame.

Register writes and reads wait in ``txf_cmd`` until the template write ahead of them has been taken by the template port, so every command takes effect in packet order.
The bench run ``test=pages`` found an earlier RTL that executed a MASK write, and answered the ID read behind it, 32 cycles before the template write ahead of them reached the port.

The packet format, the registers and the limits that the testbench checks are in the interface specification.

Line AIS
--------

The host sends line AIS (AIS-L) by setting ``ais_line``, CONTROL bit 6.
In a frame sent with it, the line overhead (rows 4 to 9 of the transport overhead) and every SPE word are all ones before scrambling, and the section overhead (rows 1 to 3) is sent as usual.
The interface specification gives the outcome at the ports and where the bit meets each other setting, in its section Line AIS.

The function takes three registers and a few gates:

- CONTROL bit 6 is a register of its own in ``txf_regs``, written and read back like bits 0 to 5.
- The frame set takes it at each frame start, as ``frame_ais`` in ``txf_frame_timer``, under the same rule as every other setting.
- A second copy, ``select_ais``, follows the frame's first slot to the inserter's select stage, as described below.
- In the inserter, ``select_ais`` is ORed into the SPE fill term of every lane, and, together with the slot's B2 update flag at the same stage, into the SPE take term. The B2 update flag is set in rows 4 to 9 and in every SPE column, so those slots send 0xFF in all 48 lanes. The template and constant terms are ORed on top and change nothing there. Rows 1 to 3 of the transport overhead take neither term and are sent as usual.
- B1 comes from the line word and B2 from the inserter register, so both are computed over what an AIS frame sent, with no change to either unit.

Frame start
~~~~~~~~~~~

The frame set is taken three slots before the frame's first word reaches the inserter's select stage.
The flag is therefore copied again, as ``select_ais``, when the frame's first slot is at stage C. The copy travels with the slot, as the scramble flag does, so the forced words begin with the frame's first word and end with its last (review finding E1).
A copy taken at the timer's frame start would force the last three words of the frame before and let the last three words of the last AIS frame through.

Verification
~~~~~~~~~~~~

Eight of the twelve testbench runs set ``ais_line``: ``test=reset_tx``, ``masks``, ``sources``, ``pages``, ``noscramble``, ``underrun``, ``packets`` and ``enable``.
``test=sources`` sets and clears it at nine offsets around a frame end and the cut-off, and checks every word of the frames on either side. A copy taken at the timer's frame start fails five runs.
A flag that acted up to 48 words late could not be seen at the ports, since the first 48 words of row 1 are never forced.
The model check compares the sustained workload with line AIS in frames 1 and 2 with the reference model (``make model-check-ais``), and the kit comparison runs a sequence that sets, holds and clears it on both netlists (``make compare-kits-ais``).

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

The two resets have five synchronized versions in the top:

====================  ===========  ==========================================================
net                   clock        behaviour
====================  ===========  ==========================================================
``tx_rst_n_tx``       ``tx_clk``   asserts and releases through two flops
``tx_rst_n_line``     ``tx_clk``   asserts at once, releases through two flops
``ohp_rst_n_ohp``     ``ohp_clk``  asserts at once, releases through two flops
``ohp_rst_n_tx``      ``tx_clk``   asserts and releases through two flops
``tx_rst_n_ohp``      ``ohp_clk``  asserts and releases through two flops
====================  ===========  ==========================================================

A reset that clears registers asynchronously changes them at a time unrelated to the clock, and its tree reaches about a thousand reset pins over several nanoseconds. A register without reset that samples them, directly or through logic, can then capture a state that never existed. In the ``tx_clk`` domain such registers feed the template macros, which keep their words through the reset, so that domain's logic is reset on a clock edge.
The copies in the other domain change only on that domain's clock edge. ``ohp_in_ready``, ``ohp_rd_valid`` and the flags that the other reset drives therefore change only at edges.
In ``test_mode`` each of them follows its pin, and scan drives the resets directly.

- ``tx_rst_n`` resets the ``tx_clk`` registers and clears both FIFOs. Reads that were accepted and not answered are answered with a fixed error word once the port opens again.
- ``tx_rst_n_line`` resets only the line register and the two SPE port flags, copies of the timer's stage C flags, so the line and SPE ports fall at once. Every other ``tx_clk`` register takes ``tx_rst_n_tx``, by the third ``tx_clk`` edge after the pin falls, and a command that the ``tx_clk`` side executes before then takes effect.
- ``ohp_rst_n`` resets the ``ohp_clk`` logic, clears both FIFOs and, through ``ohp_rst_n_tx``, resets ``txf_cmd``. Registers and the line run on.
- No port accepts a transfer while the logic behind it is in reset.

The outcome of each reset at the ports is given in the interface specification.

FIFO pointers
~~~~~~~~~~~~~

A Gray pointer is not cleared asynchronously. A pointer that jumps while the other domain samples it can be captured as a value that it did not hold, and the reader would then take words that were not written.
In each domain the pointers are cleared synchronously:

- at once, when the other domain's reset copy is seen, since the other domain then holds its valid and ready low. The ``tx_clk`` side's copy of ``tx_rst_n`` asserts by the third ``tx_clk`` edge after the pin (29 ns), and the ``ohp_clk`` side clears its pointer at the third ``ohp_clk`` edge at the earliest (32 ns), which the ``tx_clk`` side sees two edges later still.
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
reset side clears after its count                    13 ``tx_clk``, 125 ns  6 ``ohp_clk``, 96 ns
cleared pointer reaches the other side               + 48 ns, 173 ns        + 29 ns, 125 ns
===================================================  =====================  =====================

The longer case takes 173 ns, which is 18 ``tx_clk`` or 11 ``ohp_clk`` cycles. Its count starts when ``tx_rst_n_tx`` asserts, up to 3 cycles after the pin.
The specification's minimum is 32 ``tx_clk`` and 16 ``ohp_clk`` cycles with both clocks running, 309 ns at the functional rates, 1.8 times that.

Crossings
~~~~~~~~~

Only these signals cross between the clocks:

- the Gray pointers of both FIFOs, through ``txf_sync`` (sign-off scheme ``synchroniser``)
- the FIFO words, read out of the writer's array when the synchronized pointers qualify them (``qualified``)
- the five reset copies (``reset``)

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 9.6 ns with ``set_false_path -hold``.
The scan lockup latch on ``ohp_clk`` reaches a ``tx_clk`` scan data pin, which ``scan_en`` holds off in the functional mode, and it is bounded in the same way (``first_placement``).
The bound lies under the ``tx_clk`` period. All bits of one pointer update then arrive within one cycle of the faster clock, and a synchronized pointer is off by at most one step.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.3 times as wide as tall at 52% utilization, counting cells and macros over the core.
It was set from the first synthesis and is fixed at RTL freeze.

The macros take 6 x 784.48 x 336.46 um = 1.584 mm2.
``flow/outline.tcl`` sizes the cells from the first synthesized netlist (``first_synthesis``, depth 16).
It counts the cells without the synthesis buffers, the scan flops in place of the plain ones, one tie cell for each tied pin, 1,000 SRAM hold cells and 1,200 repeaters, which gives 0.892 mm2.

- The core is then (1.584 + 0.892) / 0.52 = 4.761 mm2.
- The script holds the die, with pin margins of 15.36 um (32 sites) east and west and 15.12 um (4 rows) north and south, to the aspect ratio, and takes the nearest whole number of rows and sites.
- The die is 2,524.80 x 1,939.14 um (aspect 1.302), and the core is 2,494.08 x 1,908.90 um.

At the third placement, with the FIFO depth at 8, the cells take 0.892 mm2 and the utilization is 51.99% (``third_placement``).
After the clock tree and its repair the design area of that database is 2,577,075 um2, or 54.1% of the core (``cts_trunk_flow``).

Bands and strips
~~~~~~~~~~~~~~~~

The datapath is cut into three horizontal bands of 128 bits, each with two macros.
From south to north the core holds strip 0, macro row 0 (slices 4 and 5), strip 1, macro row 1 (slices 2 and 3), strip 2 and macro row 2 (slices 0 and 1) against the north core edge.

- Each strip is (1,908.90 - 3 x 336.46) / 3 = 299.8 um tall.
- A macro row is 2 x 784.48 + 20 = 1,589 um wide. The macros are placed R0 with their pins facing south into their band's strip, flush with the west core edge and 20 um apart.
- Each macro has a halo of half the gap east and west and two rows (7.56 um) north and south. The rows are cut under the macros and their halos, so no cell can stand in the gaps between them. The halos are not placement blockages, because the placer counts every blockage against the free area of every fence, and global placement then diverged (``third_placement``).
- East of the macros the main region is 2,494 - 1,589 = 905 um wide and full height (1.73 mm2).
- The template buses do not cross the macros. The macros block Metal1 to Metal4, and only Metal5 passes over them, carrying the power grid there.

``flow/regions.tcl`` of releases 1.0 to 1.2 places the datapath in six exclusive fences, one main area and one strip register row for each band. Release 2.0's fences are given in its own section.
It finds the registers by name with the band rules of ``flow/bands.tcl`` (a bit of the word, a slice or a 128-bit part gives the band).

- A band's main area lies east of the macros at the band's height, behind a 40 um channel at the mouth of the strips. It holds the band's byte-lane muxes, B2 accumulators and selects, copy register, inserter, scrambler and line registers.
- The main area is cut into columns of about 96 um with 14 um channels between them, free for repair, hold and clock buffers. It is sized to its cells at a fill of 0.58 and stands at the top of its band.
- A strip's register row is 60 um deep, under the macro pins, with two rows left free below the halo for the hold cells of the SRAM inputs. It holds the band's SPE input register and the template capture and write registers.
- Logic joins a fence when every register that bounds it lies in that fence, and logic between a band's strip and main registers (the byte-lane muxes) joins the main fence.
- The logic that no fence holds fills the room below the main fences: the overhead port logic and FIFOs along the south edge under band 0, and the frame timer and template control under band 1, in the middle of the die.

At the third placement every named register lies in its band, and the global route has no overflow (``third_placement``).
The fences cost 0.27 ns of slack against the same netlist placed without them, and they give the band layout that the clock tree and the strip buses are planned for.
The overhead port logic spills west under macro row 0.

Pins
~~~~

=====  ====================================================================================
edge   pins
=====  ====================================================================================
west   ``spe_data[383:0]`` in three 128-bit groups, one per strip, lanes 0 to 15 in the
       north strip, and ``spe_valid``, ``spe_ready``, ``spe_fp`` in the middle strip
east   ``line_data[383:0]`` in the same grouping at each band's height, and ``line_fp`` in
       the middle band
south  ``tx_clk``, ``tx_rst_n`` within 50 um of the southwest corner, then below the macros
       ``test_mode``, ``scan_en`` and the scan ports, and below the main region
       ``ohp_clk``, ``ohp_rst_n``, ``ohp_in_*``, ``ohp_rd_*``
north  none
=====  ====================================================================================

The west edge can take pins only at strip heights, since the macros are flush with it.
With 10 um kept clear at each end of a strip, that gives 128 pins (131 in strip 1) in 280 um, a pitch of about 2.1 um on Metal3.
The east edge puts 128 pins in each 636 um band on Metal3, and the 103 overhead pins share the south edge below the main region on Metal2.
The exact order is given in the integration notes and kept in ``flow/pin_order.cfg``.

Signals use Metal1 to Metal5. The power grid uses Metal5 and TopMetal1. TopMetal2 belongs to the chip.

Clock tree
----------

The ``tx_clk`` sinks span the whole die, and the path from the southwest pin to the farthest sink (the northeast line registers) is at least the corner-to-corner distance of 2,494 + 1,909 = 4,403 um.

- A root anywhere in the southwest quarter, up to the die center, keeps the path at that length, because the pin-to-root and root-to-corner distances add up to the width plus the height.
- A root moved a distance d east of the center makes the west sinks the farthest and adds 2d. The sink centroid lies some 450 um east of the center, and a root there would add about 0.9 mm.

We put the root in strip 1 near the die center.
Leaf clusters hold at most 8 sinks, the IHP fanout limit.
One sg13g2_buf_16 stage driving 500 um of double-width wire (about 110 fF) takes 0.15 ns at slow in the kit's Liberty, which gives about 0.3 ns/mm.

The insertion budget at slow, as planned:

====================================================  =========
item                                                  ns
====================================================  =========
trunk, 4.4 mm at 0.3 ns/mm                            1.32
three local levels                                    0.50
clock gate, sg13g2_slgcp_1 into 16 fF                 0.22
5% derate                                             0.10
derived insertion                                     about 2.1
routed aim                                            2.4
limit                                                 2.7
====================================================  =========

The stock builder's buffer distance of 50 to 200 um would need about 45 stages over 4.4 mm, at about 85 ps a stage 3.8 ns.
On the first placement it gave 4.130 ns worst and 0.906 ns of skew (``cts_stock``), so the ``tx_clk`` tree is ours.

Tree as built
~~~~~~~~~~~~~

``flow/cts_trunk.tcl`` runs before the flow's tree step and builds the whole ``tx_clk`` tree. The stock builder builds ``ohp_clk`` alone (about 600 sinks at depth 8, in the south of the main region).

- Each clock gate is copied for every cluster of at least four of its registers, with at most 64 registers a copy, and each copy drives one sg13g2_buf_16 beside it.
- The trunk runs from the southwest pin through the gap between the macro columns to the root in strip 1, as pairs of sg13g2_inv_16 about 400 um apart. A lightly loaded sg13g2_buf_16 costs 0.13 ns, so inverter pairs replaced the planned buffers (``cts_trunk_own_leaves``).
- The strips branch off where the trunk leaves the gap, and the lowest band where it enters the gap, so that no branch runs back west or south.
- Leaves are built in groups of eight, and padding buffers in front of the early taps balance every tap to within one padding step of the latest. The six SRAM clock pins are balanced to the early edge of the window.
- Leaves, gate copies and taps whose loads lie mostly in one fence join that fence. The trunk and the hubs stay free.
- The trunk inverters are marked ``dont_touch``, because the flow's inverter repair otherwise moved them next to their loads (``cts_trunk_flow``).
- The flow routes the clock nets on Metal4 and Metal5, whose lower resistance the insertion limit needs, and the tree is balanced at Metal4's resistance and capacitance.

The clock gates are 62 sg13g2_slgcp_1: the 48 B2 group gates, the copy register's gate, the SPE register's gate and a write and a capture gate for each macro.

Insertion and skew over every sink, SRAM clock pins included, are measured by ``flow/clock_report.tcl`` in one session a corner.
The last two rows are signed-off routed blocks, with their extracted parasitics; ``release`` is the released one.

=====================================  =============  ============  ==========  =====  ==========
run                                    database       parasitics    slow worst  skew   fast worst
=====================================  =============  ============  ==========  =====  ==========
``cts_stock``                          first place    placement     4.130       0.906
``cts_trunk_flow``, final hook         second place   placement     2.436       0.377  1.388
``cts_trunk_flow``, Metal4 balance     second place   global route  2.126       0.390
``cts_trunk_flow``, final hook         third place    placement     3.074       0.357  1.763
``closure``                            routed         extracted     2.243       0.458  1.088
``release``                            routed         extracted     2.247       0.515  1.115
=====================================  =============  ============  ==========  =====  ==========

All figures are in ns. The Metal4 balance row is an earlier hook, routed globally with the clock nets on Metal4 and Metal5.

On the third placement the insertion missed the specification's 2.7 ns with placement parasitics, while the skew met 0.6 ns. The routed block meets both (``closure``, ``release``).
The fenced B2 array puts the deepest part of the tree (tap, gate, gate buffer and leaf, 1.0 to 1.1 ns at slow) in the northeast band, at the end of the longest trunk path.
That path is 3.9 mm from the southwest pin, as short as a rectilinear path can be, and takes 1.83 ns at the platform's clock RC (``cts_trunk_flow``).
On the second placement the B2 registers sat in the strips, nearer the pin.

The sign-off's clock figures count registers alone, and the figures above are our own.

Power grid
----------

- Metal1 rails follow the cell rows.
- TopMetal1 vertical straps, 3.6 um wide, in ``VDD`` and ``VSS`` pairs at a 75.6 um pitch, are the block's supply pins. The rails reach them through via stacks at each crossing, since Metal1 and Metal5 run in the same direction.
- Metal5 horizontal straps over the cells are 2.0 um wide at a 75.6 um pitch, sparse because the strips route their buses on Metal5. They lie between two rails, since a strap over a rail of the other net blocks that rail's via stacks.
- Over each macro, Metal5 straps 4.0 um wide at a 40 um pitch cross its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join TopMetal1. ``VDDARRAY!`` joins ``VDD``.
- There is no TopMetal2 in the block.

The static IR drop is held to the specification's 3% per rail.
The block is fed at the crossings with the chip's TopMetal2 straps, and the integration notes state their pitch and the share of the drop budget that each level takes.
The drop is computed at the typical corner. It rests on the macro's typical power view and its LEF abstract, and it is an estimate until the chip's grid is known.
On the released block it is 0.076% of ``VDD`` and 0.063% of ``VSS`` (``release``).

Test
----

Full scan uses 16 chains balanced within 10%.
At the third placement 9,839 flops make chains of 614 and 615, with one lockup latch (``third_placement``).

- The ports ``test_mode``, ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are in the RTL, with ``scan_out`` tied low until the flow stitches the chains.
- In shift mode both clocks run at 25 MHz in phase, with ``scan_en`` = 1 and ``test_mode`` = 1. The resets follow their pins in test mode.
- The clock gates are sg13g2_slgcp_1 with the test enable on ``scan_en``.
- An odb script of ours stitches the chains by location after global placement.
- A chain stays in one clock domain, or changes once through a lockup latch (sg13g2_dllrq_1 with ``RESET_B`` tied high).
- No chain ends on the first stage of a synchronizer.
- The ``ohp_clk`` domain has 608 flops at depth 8, of which 520 are the command FIFO array. The stitch sorts the flops by name before it cuts the chains, so chain 0 always holds them and then continues into ``tx_clk`` through the one lockup latch.

The scan ports have 40 - 0.3 - 16 = 23.7 ns inside the block in shift mode (23.5 ns on ``ohp_clk``).
A scan shift simulation through each chain (``tests/scan_shift/run.sh``) checks the stitching, since the sign-off does not trace chains.
It passed on the first placement's stitched database (16 chains of 619 and 620 flops), and on the signed-off routed databases (16 chains of 615 and 616, 9,849 flops, ``closure`` and ``release``).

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
Each input's buffer stands at its pin (``flow/port_buffers.tcl``), so the chip's driver sees one buffer input and a short wire. Where the placer puts the register far from its pin, as for ``spe_data[377]`` to ``[383]`` (about 1.5 mm), the wire behind the buffer is the block's, and the timing model carries it in its arcs.
The drivers are sg13g2_buf_4 and the loads 20 fF.
The SPE word then crosses its strip to the byte-lane muxes in the E1 to E2 cycle, together with the template word.
That path takes about 2.8 ns of 9.345 ns (0.3 ns from the register, about 1.5 ns on 2.2 mm with repeaters, 0.6 ns of mux and 0.35 ns of setup).

Size
----

The block was planned at about 34,000 instances as placed, before the clock tree.
The fourth route's placement measures 34,259 cells at depth 8 (``fourth_route``, counted by ``flow/count_cells.tcl`` before the clock tree), 0.8% over the plan. The release's placement, with the input buffers at their pins, measures 34,268 (``release``).
The planned size is therefore about 34,300 cells as placed.
The design was neither padded nor cut to reach it. The count came down from 41,079 at the third placement once tied pins shared their tie cells.

======================================  ==================  =====================  ==================
class                                   planned             ``third_placement``    ``fourth_route``
======================================  ==================  =====================  ==================
logic, clock gates included             13,650              14,870                 15,405
scan flops and the lockup latch         9,550               9,840                  9,850
tie cells                               7,400 to 10,100     10,030                 1,937
buffers (port, repair and repeaters)    1,200               6,333                  7,061
SRAM input hold cells                   900                 after the tree         after the tree
macros                                                      6                      6
total                                   32,700 to 35,400    41,079                 34,259
======================================  ==================  =====================  ==================

Tie cells and repair buffers drive the count, and the port buffers add to it:

- Every IHP flop has a reset pin, and the floorplan gives every tied pin a tie cell of its own. The 8,780 flops without a reset (the B2 accumulators, the copy register, the inserter, SPE, template and FIFO data registers) take one each, and the 208 tied inputs of each macro take 1,248. After global placement the tied pins in one 30 um square share a tie cell, up to the fanout limit of eight (``flow/ties.tcl``), which leaves 1,937.
- ``repair_design`` builds the high-fanout nets (selects, enables, the reset tree) and the long strip buses from sg13g2_buf_1. At the third placement it adds 4,838 fanout buffers, 560 wire repeaters and 43 slew buffers, against the 1,200 repeaters of the plan.
- The port buffers, on almost every port bit, were not in the plan.

The logic and flops are within 10% of the plan. The B2 copy register (384 flops) and the band copies of the selects were added, and depth 8 takes 520 flops off the planned FIFO.
The hold cells come after the tree, where the post-tree repair of the third placement adds 779 hold buffers (``cts_trunk_flow``).
The tree itself adds about 2,060 cells on the second placement's database (1,440 sg13g2_buf_16, 280 sg13g2_buf_8, 150 padding sg13g2_buf_4, 14 sg13g2_inv_16 and 180 gate copies, ``cts_trunk_flow``).

======================  =====  ============
run                     depth  placed cells
======================  =====  ============
``first_placement``     16     43,465
``second_placement``    16     44,772
``third_placement``     8      41,079
``fourth_route``        8      34,259
``release``             8      34,268
======================  =====  ============

FIFO depth
~~~~~~~~~~

``OHP_FIFO_DEPTH`` is 8. The first synthesis tried depths 8, 16 and 24 (``first_synthesis``). These three runs used an earlier RTL revision, whose depth-16 count is within 0.2% of the first synthesis itself.

=====  ===================  ======  ================================
depth  cells at synthesis   flops   placed, by the plan's table
=====  ===================  ======  ================================
8      25,662               9,387   35,867
16     28,427               9,915   38,841
24     30,974               10,444  41,631
=====  ===================  ======  ================================

- Each entry costs about 370 placed cells (65 flops, their tie cells, the write enables and the read multiplexer), where the plan assumed 75. Depth 8 to 24 therefore moves the count by about 3,000 either way, not 1,200.
- Depth 8 comes nearest 34,000 and is the default. Even there the planned size is not reached, which is why the size is corrected above.
- The line throughput does not depend on the depth.
- The overhead port's back-pressure does. At full rate ``ohp_in_ready`` is low for about 33 minus the depth ``ohp_clk`` cycles in each of rows 2 to 9, derived under Overhead port and measured as 26 at depth 8 (``test=backpressure``).
- At depth 8 the ``ohp_clk`` flops fill one chain. A larger depth moves them into a second chain.

Releases 1.0 to 1.2
-------------------

Release 1.0 is the block that the sections above describe, without line AIS.
Release 1.1 added spare cells to 1.0's routed database, and release 1.2 added line AIS to 1.1's routed database by metal alone.
Each of the two was an ECO on the database before it, with its own sign-off configuration, the same locked limits and a frozen table.

Each release is rebuilt from its own release commit (1.0 at ``4e92598``, 1.1 at ``b38e628``, 1.2 at ``1740f45``), exported with ``git archive`` and built with that tree's Makefile, configuration and sources, never from the mainline.
The ECO scripts, the 1.2 patches and the 1.1 and 1.2 sign-off configurations are in those trees.
The committed views are under ``views/release_1_0``, ``views/release_1_1`` and ``views/release_1_2``.

Spare cells in 1.1
~~~~~~~~~~~~~~~~~~

The spare cells let a later change of function be made in metal alone.
The ECO moves, resizes and removes no cell of 1.0, and its only new wires are the spares' tie nets.

Each cluster holds the cells below, all of the kit's smallest drive. Every master but the OR2 was already in the design. The OR2 is in the mix because an OR term would otherwise cost two cells (review finding E2).

=====================  =====  ===========================================
cell                   count  use
=====================  =====  ===========================================
sg13g2_inv_1           2      inversion, or a delay on a new hold path
sg13g2_nand2_1         1
sg13g2_nor2_1          1
sg13g2_or2_1           1      OR terms, such as forcing a select
sg13g2_and2_1          1      AND terms, such as gating a select
sg13g2_a21oi_1         1      AOI
sg13g2_o21ai_1         1      OAI
sg13g2_xor2_1          1
sg13g2_mux2_1          1      a register's hold or load path
sg13g2_buf_4           1      a longer new net
sg13g2_sdfrbpq_1       2      new state, of the design's scan flop type
sg13g2_antennanp       1      unconnected, for an antenna on a new net
=====================  =====  ===========================================

A change of about 30 gates and 4 flops, all within about 100 um of the registers that it touches, needs three or four clusters in that reach.
There are 55 clusters:

- 32 on a grid over the main region, four columns 212 um apart and eight rows 240 um apart.
- 18 along the strips, six to a strip at the height of its register row, 260 um apart.
- 5 beside the registers that the next change is planned to touch: ``take_spe`` and the SPE fill flag, ``constant``, ``first_constant``, the register block and the command decoder.

That is 790 spare cells, 1.99% of the 39,715 cells of release 1.0, with the spare leaf buffers below, and 405 tie cells.
The spare list (``views/release_1_1/ipoh_txf_spares.csv``, written by ``eco/spare_list.tcl`` of that tree) gives every cell's place, and its summary counts the spares within 100 um (Manhattan) of the registers of each group:

============================  =========  =====  ======  ===================================
registers                     gates      flops  diodes  reason
============================  =========  =====  ======  ===================================
inserter select registers     47         8      4       AIS forces ``take_spe`` and the
(``take_spe``, ``constant``,                            constants in 1.2
``first_constant``, 17)
SPE fill flag (1)             11         2      1       the other term that AIS forces
register block (64)           40         7      4       the new CONTROL bit and its
                                                        read-back
command decoder (228)         59         10     5       new register decodes
============================  =========  =====  ======  ===================================

Placement rules:

- A cluster stands in segments of one to three cells, each with its own sg13g2_tielo in the middle for at most eight inputs. Data, scan data, scan enable, reset and clock of a spare flop are tied low, so it holds zero and is no clock sink. Outputs stay open and the diode is unconnected.
- Segments go on fillers, which give way and fill the gaps again. They stay inside the fence columns and strip pieces, out of the channels between them, where the clock trunk and the repair buffers run, 25 um inside the core edges, where the port buffers stand, and 20 um from every trunk cell.
- A segment stands only where its pins miss every Metal2 wire of 1.0 and two Metal3 tracks over it are free, so that its tie net reaches the pins without moving a wire of 1.0. The B2 area is dense, so one cluster there (``spare_05``, at 2018, 370 um) has three segments 120, 150 and 180 um from its site. Every other segment is within 90 um of its site.
- Each spare flop has a ``tx_clk`` leaf with at most seven sinks within 100 um, or a spare leaf buffer (sg13g2_buf_16, the tree's usual leaf driver) in its cluster, so that joining it to the tree keeps the fanout limit of eight. 77 of the 110 spare flops have such a leaf within reach (64 um at the median), and the other 33 stand in the 20 clusters that have a spare leaf buffer.
- Every spare and tie cell is ``dont_touch``, which keeps it from later repairs.

The spare flops join no scan chain. Full scan means that every flop that holds a function is on a chain, and a spare flop holds none until a change uses it. That change links it into its nearest chain by metal, as 1.2 does, and the scan shift simulation counts the unused spare flops apart.

The detailed router routes again every net that has a non-default rule, whether the change touches it or not: on 1.0's routed database with nothing changed, it rerouted all 68 such nets (the clock trunk and the ``ohp_clk`` root) and 4 signal nets beside them (``runs/release_1_1.rst``).
Its repair also moves the wires of neighbours near new nets.
The ECO therefore routes the tie nets in a session of its own, in which every net of 1.0 is held as fixed wires, and the frozen check reads the 405 tie nets as the only nets rerouted.

Line AIS in 1.2
~~~~~~~~~~~~~~~

Release 1.2 has the line AIS function described above, with the same registers and terms.
It is made by a netlist patch on 1.1's routed database that only rewires cells already placed: 16 of the spares (11 gates, the three flops and two leaf buffers), their tie nets and nets of the design.
No cell is added, removed, moved or resized, the fillers stay, and the base layers, the outline, the pins and the abstract are those of 1.1.
``runs/release_1_2.rst`` gives each spare that the patch uses and its job, and the patch in that tree (``eco/ais_patch.tcl``) names every pin that it joins to a net.

- The three flops take their reset from the ``tx_clk`` domain's reset net and their scan enable from the nearest scan enable net with room for a load.
- Each is linked into its nearest chain by metal (review finding E3): ``control[6]`` after ``u_regs.mask[4]`` in chain 6, ``frame_ais`` after ``frame_b2_source`` and ``select_ais`` after ``template_mask[6]`` in chain 5. The chains then hold 615 to 618 flops.
- The scan paths out of ``take_spe`` and ``spe_fill`` used to leave from their fanout trees, which now carry the forced terms. The patch moves them to the registers' own outputs, so that shifting does not pass through the new gates.
- No ungated ``tx_clk`` leaf with room for a sink lies near the register block or the inserter. The 1.1 spare list gives each spare flop its nearest leaf with room, but it counts leaves behind clock gates too, and a functional register cannot use those. Of the 107 spare flops that 1.2 leaves unused, 27 have an ungated leaf with at most seven sinks within 100 um (``views/release_1_2/ipoh_txf_spares.csv``, which gives only ungated leaves). The three flops are therefore clocked from two spare leaf buffers, each joined to an upper ``tx_clk`` net that had seven loads and now has eight.
- Only the changed nets are routed, with every other net of 1.1 held as fixed wires, as for the tie nets of 1.1. The patch changes 51 nets: 45 routed, and six tie nets whose every load it took, which keep their tie cell and need no wire.
- The new wires keep to Metal2 to Metal4. Nine of the rerouted nets had Metal5 wires in 1.1, which are gone, so TopMetal1 and its vias are unchanged but Metal5 and Via4 are not.
- Where the router could not reach a pin of an existing cell again beside a fixed wire, the patch took another net or cell. Three such cases were met (``_14450_`` at ``_30586_``, ``net11236`` at ``_32885_`` and the AND2 output in cluster 50), and in one more the neighbour ``_00498_`` is routed again with the patch.

Status
~~~~~~

The run records hold every figure above. In short:

- All twelve testbench runs pass on the RTL (``signoff run --only lock,design,bench``). The sustained workload gives 39.813 Gb/s, 12,960 cycles a frame and a constant latency of 2 cycles (``test=workload``).
- The third placement meets timing with ideal clocks and placement parasitics (WNS +0.559 ns) and has no global-route overflow (``third_placement``).
- The first route went through a whole sign-off run in both modes (``first_route``). Slack and electrical failed on the strip buses and on the one B2 copy select.
- With a copy and zero select for each template slice, the repair margins and the ECO stage on the routed block, setup and hold are met in both modes at every corner, and 1 slew pin and 3 capacitance pins stayed just over their limits at slow (``third_route_eco``).
- With the limits planned at global route against wires 1.5 times as heavy as estimated, no pin is over a slew or capacitance limit, and the whole sign-off from an empty build folder ends ``SIGNOFF PASS ipoh_txf`` (``closure``, commit ``72e81ca``). Setup is met by +0.562 ns and hold by +0.046 ns.
- The scan shift simulation, the four-state check, the clock report, the TopMetal2 check and the LEF check pass on that database (``closure``). The kit comparison on its final netlist is given in ``runs/fourth_route.rst``.
- The Liberty timing models of those views carried no OCV derate and failed the check against the flat sign-off at the input ports (``runs/view_checks.rst``).
- With each input's buffer at its pin and the derate in the models' input checks, the whole sign-off from an empty build folder ends ``SIGNOFF PASS ipoh_txf`` (``release``, commit ``4e92598``), with setup met by +0.550 ns and hold by +0.075 ns, and every own check passes on that database, the timing-model check included (``runs/release.rst``). This is release 1.0.
- Release 1.1 adds the spare cells above by ECO on release 1.0's routed database. One whole run rebuilt 1.0 exactly and then the ECO, and ended ``SIGNOFF PASS`` for both releases (``release_1_1``, commit ``b38e628``). The frozen check reads no change to 1.0's placement, pins, outline, clock tree or logic, 405 tie nets rerouted and no other net, and every timing figure is within 0.4 ps of 1.0's (``runs/release_1_1.rst``).
- Release 1.2 adds line AIS by metal alone on release 1.1's database. The whole run ``release_1_2`` (commit ``1740f45``) rebuilt the three releases exactly and ended ``SIGNOFF OPEN ipoh_txf_1_2`` with 29 checks passed. Only equivalence stays open, which leaves seven B1 parity registers undecided (a ``tool:`` row). A proof of those next states in algebraic normal form, ``tests/prove_points.py`` of that tree, stands in for it. 1.2 is released on that basis, with its verdicts as they stand, and is not signed off. Every own check passed on its database. Setup is unchanged at +0.550 ns and hold is met by +0.021 ns (``runs/release_1_2.rst``).

Release 2.0
-----------

The next tape-out of the line chip gives the block a slot of 2,340.00 x 1,800.00 um (4.212 mm2, aspect 1.30), 14% less than the 4.896 mm2 of releases 1.0 to 1.2.
All layers are new, so 2.0 is a full implementation of release 1.2's function, built from the mainline RTL with line AIS, and not an ECO.
The interface (ports, packets, registers and resets), the timing budgets, the latency of 2 cycles, the registers and the pin order are those of 1.x, and every target of this specification holds for 2.0 unchanged except the utilization.

2.0 has its own design description (``designs/ipoh_txf_2_0.json``), flow configuration (``flow/ipoh_txf_2_0.mk``) and stage keys, so that its flow never changes the build of a released version.
Its sign-off level is ``ipoh_txf_2_0`` (``signoff/ipoh_txf_2_0.toml``), with equivalence against its own synthesis and no frozen table. Its locked limits differ from those of 1.x only in the die-area goal.

Derived sizes
~~~~~~~~~~~~~

The core keeps the margins of 1.x (32 sites west and east, 4 rows south) and ends on the last whole row, at 15.36, 15.12 to 2,324.64, 1,784.16 um (``flow/outline.mk``).
That is 2,309.28 x 1,769.04 um, or 4.085 mm2.

- Each strip is (1,769.04 - 3 x 336.46) / 3 = 253.2 um tall, against 299.8 um in 1.x. On the row grid the macro rows stand at y = 268.38, 858.06 and 1,447.70 um, and the strips span 15.12 to 268.38, 604.84 to 858.06 and 1,194.52 to 1,447.70 um.
- The macro columns stand at x = 15.36 and 819.84 um, so the macros end at 1,604.32 um. The main region starts 10 um further east, past the halo, and is 2,324.64 - 1,614.32 = 710.3 um wide and full height, or 1.257 mm2, against 905 um in 1.x.
- The main fences sit behind channels of 40 um at the strip mouths, 20 um along the core edges, 30 um between bands and 14 um between columns (``flow/regions.tcl``). That leaves six columns of 96.7 um, 580.3 um across, over 1,669.0 um of height, so the main fences can take at most 580.3 x 1,669.0 um = 0.969 mm2.

Floorplan
~~~~~~~~~

We keep the three 128-bit bands, the two macro columns flush with the west core edge and the macro pins facing south into each band's strip.

1.x's split does not fit. Its main fences hold 7,392 registers, about 0.55 mm2 with their logic, which would fill the 2.0 main fences to 0.55 / 0.969 = 0.57, or 92% of 0.62, the largest fill that any fence may take, and leave no room for the port, the FIFOs, the timer and the command logic.
Logic must therefore leave the main region, and it must be logic that cuts the nets through the strip mouths.
Spreading the B2 groups into the strips is no way out, because that is what overflowed 1.x's first and second placements (130 and 27) at the mouth of strip 1, and the 2.0 mouths are 16% shorter (design review, F2).

So the B2 loop stays whole in the main region, and the logic that meets the strip buses moves into the strips:

- Each band's B2 groups, selects, copy register and line register stay in its main fence, with the one-cycle B2 loop inside it.
- Each band's byte-lane muxes and inserter register move to the east end of its strip, where the SPE and template words meet, so 128 bits leave a strip eastward instead of 256.
- The overhead port and both FIFOs go into strip 0, nearest their pins on the south edge, at a lower fill, since the strip buses pass them on their way to the mouth.
- The frame timer, template control, command decoder and registers go into strip 1, in the middle of the die.

``flow/bands.tcl`` names the registers of each fence, and ``flow/regions.tcl`` joins the logic between them and builds eleven exclusive fences.

=================  ==========  ==========================================================  ========  ================
fence              where       holds                                                       fill aim  fill, third
                                                                                                     placement
=================  ==========  ==========================================================  ========  ================
main               each band   B2 groups and selects, copy register, line register,        0.58      0.59, 0.59, 0.59
                               east of the mouth at the band's height
strip registers    each strip  SPE input register, template capture and write registers,   the row   0.35, 0.35, 0.39
                               in a row 60 um deep under the macro pins
inserter           each strip  byte-lane muxes and inserter register, at the east end of   0.58      0.53, 0.53, 0.52
                               the strip below the register row
port               strip 0     overhead port logic, command and response FIFOs, west of    0.48      0.47
                               the inserter fence
control            strip 1     frame timer, template control, command decoder,             0.58      0.54
                               registers, west of the inserter fence
=================  ==========  ==========================================================  ========  ================

No fence may be filled over 0.62, and ``flow/regions.tcl`` stops on one that is.
Each mouth also has a track budget, which sets the nets that must cross it against the horizontal Metal3 and Metal5 tracks across it, less those under the grid's Metal5 straps and derated as the global route derates them.
A floorplan is accepted only when a trial global route shows no overflow at any mouth. ``tests/check_floorplan.tcl`` holds the placed database to the budgets and to the trial route.

====================================  ====================  ====================  ======================
figure                                1.0, release          2.0, first placement  2.0, third placement
                                      placement
====================================  ====================  ====================  ======================
nets through mouths 0, 1, 2           644, 427, 421         530, 331, 292         408, 364, 327
usable tracks at mouths 0, 1, 2       920, 931, 917         779, 782, 776         839, 842, 836
nets over tracks                      0.70, 0.46, 0.46      0.68, 0.42, 0.38      0.49, 0.43, 0.39
trial global route, overflow          not run               0 at every mouth and  0 on every layer (the
                                                            over the die          flow's global route)
largest fence fill                                          0.59 (main)           0.59 (main)
====================================  ====================  ====================  ======================

Moving the byte-lane muxes and inserter register into the strips took more nets off the mouths than the shorter strips took tracks (``first_placement_2_0``).
The margin is thinner than the ratios suggest: the router needed 18 of its 30 extra iterations, and the box of strip 0, over its port and inserter fences, cleared last.
A second placement with the command decoder and the registers in the control fence passed the same checks, with fences at 0.59 at most.

Both placements still overflowed in strip 0 when the global route ran on the tree's database (``runs/route_2_0.rst``).
The third placement widened the gap between the logic fences of each strip and gave the global route more of Metal3 (adjustment 0.4).
Its global route converged with no overflow on any layer after 17 extra iterations, with setup at +0.345 ns and hold at +0.093 ns (``route_2_0``). That database was routed, and the first 2.0 sign-off judged it.

Pins
~~~~

The pin order, edges, layers and rules are those of 1.x (``flow/pin_order.cfg``), and ``flow/pins.tcl`` places them from the 2.0 geometry rather than scaling 1.x's positions, which would put some ``spe_data`` pins level with a macro (design review, F4).
Each west group is spread over its strip less 10 um at each end, 233 um for 128 pins (131 in strip 1), at 1.78 to 1.82 um.
Each east group takes its band less 10 um at each end, 570 um for 128 pins (129 in band 1), at 4.42 to 4.45 um.
``tx_clk`` and ``tx_rst_n`` stay within 50 um of the southwest corner, and the ``ohp_*`` pins stay on the south edge below the main region, from x = 1,624.32 um.
The integration notes give the positions from the 2.0 LEF.

Clock
~~~~~

The path from the southwest pin to the farthest sink is at least 2,309 + 1,769 = 4,078 um, against 4,403 um in 1.x, so the 1.x tree carries over, with our own trunk (``flow/cts_trunk.tcl``), double-width clock nets on Metal4 and Metal5, and leaves of at most eight.

- Every clock gate copy now gets at least one leaf level, as a full copy of 64 registers needs. In 1.x the SPE fill flag, alone on its copy, arrived at 1.733 ns at slow, 0.14 ns before every other sink (1.874 to 2.247 ns), and set the skew of 0.515 ns (``release``). With the extra level the fill flag should arrive with the others, so that it neither sets the skew nor gives the worst hold path through its scan link. On the routed 2.0 block no register is below depth 14, and the registers span 1.897 to 2.132 ns at slow (``flow/clock_report.tcl``, ``route_2_0``).
- The worst setup path of 1.x is an SRAM read into the capture register at the macro pins, which takes about 7.35 ns from the clock to ``A_DOUT`` at slow and the 0.18 ns of the buffer that the output's capacitance limit needs. Bus length does not touch it. Its margin comes from the SRAM clock pins' early arrival and from the capture registers' place at the pins, so the tree aims the six SRAM clock pins 0.2 ns before the latest register tap (design review, F5). In 2.0 this path has +0.626 ns at slow and is no longer the worst (``signoff_2_0_dev``).
- ``flow/clock_report.tcl`` gives the SRAM clock pins' arrival beside every other sink, from the first tree on. On the routed block they are the earliest sinks, 1.697 to 1.969 ns at slow. The earliest is 0.32 ns before the mean, more than the aimed lead, and sets the skew over every sink (``route_2_0``).

We aimed at 1.x's signed-off margins, +0.550 ns of setup at slow and +0.075 ns of hold at fast (releases 1.0 and 1.1, with +0.021 ns of hold in 1.2).
2.0 meets the specification's timing and clock limits, with less margin than that aim:

==========================================  =================================================  ======================
figure                                      2.0                                                run
==========================================  =================================================  ======================
setup, slow                                 +0.258 ns functional, +0.517 ns shift              ``signoff_2_0_dev``
setup, typical and fast                     +3.61 ns and +3.97 ns                              ``signoff_2_0_dev``
hold, fast                                  +0.066 ns in both modes                            ``signoff_2_0_dev``
hold, slow and typical                      +0.261 ns and +0.148 ns                            ``signoff_2_0_dev``
``tx_clk`` insertion over every sink, slow  2.132 ns worst, 2.011 ns mean, skew 0.435 ns       ``route_2_0``
``tx_clk`` insertion over every sink, fast  1.038 ns worst, 0.974 ns mean, skew 0.237 ns       ``route_2_0``
skew over the registers                     0.243 ns (``clock_skew_ns``)                       ``signoff_2_0_dev``
skew at the port registers                  0.107 ns (``port_skew_ns``)                        ``signoff_2_0_dev``
worst clock slew at a sink, slow            0.104 ns                                           ``route_2_0``
==========================================  =================================================  ======================

The rows of ``route_2_0`` are those of ``flow/clock_report.tcl`` on its routed database.
The worst setup path is the command FIFO read into the command decoder, ``u_cmd_fifo.rd_index[0]`` to ``u_cmd.beat_data[25]``.
It crosses from the port fence in strip 0 to the control fence in strip 1 over ten sg13g2_buf_4 repeaters, which take about 2.2 ns of the path.
The worst hold path is ``scan_in[14]`` into the scan data pin of a B2 group register, with an input delay of 0. The next is an SRAM data input, ``u_template_mem.g_slice[0].write_word[18]`` to ``u_slice_0``, at +0.070 ns.

Power
~~~~~

The grid keeps 1.x's straps and pitch (section Power grid). In the 2.0 core that makes 30 TopMetal1 straps of ``VDD`` and 31 of ``VSS``.
With the chip's TopMetal2 pairs as the integration notes ask for them, the sparsest chip grid crosses the block in 9 pairs, which gives 270 feed points on ``VDD`` and 279 on ``VSS``.
``flow/power_sources.tcl`` takes them from the 2.0 grid, and they stand as the ``[power]`` sources of the sign-off, which feeds the block there alone (``first_placement_2_0``).

The 3% static drop per rail keeps 1.x's split, 2.0% for the chip up to the feed points and 1.0% for the block's own grid (design review, F6).
``tests/check_ir_share.py`` holds the sign-off's drop at the feed points to 1.0%. On 2.0, fed at the 270 ``VDD`` and 279 ``VSS`` points alone, the static drop is 0.060% of ``VDD`` (0.722 mV) and 0.063% of ``VSS`` (0.752 mV) (``signoff_2_0_dev``). On release 1.0 the drop was 0.076% of ``VDD`` and 0.063% of ``VSS`` (``release``).

Spare cells
~~~~~~~~~~~

In 2.0 the spare cells are part of the placement, before the clock tree, instead of an ECO after routing.
``flow/spares.tcl`` places them once after the first detailed placement, in sites that the placement left free.

- Each cluster holds 1.1's mix (section Spare cells in 1.1) and a spare sg13g2_buf_16 leaf buffer beside its two flops, so a spare flop can always join the tree through its own leaf within the fanout limit. That is 15 spare cells and 5 sg13g2_tielo a cluster.
- There are 55 clusters: seven beside the registers that a change is likeliest to touch (the inserter register of each strip, the inserter's select registers, the register block, the command decoder and the SPE fill flag), 24 on a grid of three columns and eight rows over the main region, and 24 along the middle of the strips, eight to a strip.
- That makes 825 spare cells and 275 tie cells, 1,100 cells in all. They are FIRM and ``dont_touch``, so that no legalization, fence or repair moves or removes them.
- Their inputs are tied and their outputs open as in 1.1. ``constraints/spares.sdc`` clocks the tied spare flop clock pins at the period of ``tx_clk``, since the timer would otherwise take them as unconstrained.

``flow/spare_list.tcl`` writes the spare list (``views/release_2_0/ipoh_txf_spares.csv``) from the routed database: each spare's master and place, and for each spare flop its nearest ungated ``tx_clk`` leaf with room for a sink and its cluster's leaf buffer.
It fails on a spare that is no longer held, an open input, a tie cell over the fanout limit, or a spare flop with neither an ungated leaf with room within 100 um nor its leaf buffer within 50 um.
In the routed block every spare flop is within 29.6 um of its cluster's leaf buffer (``signoff_2_0_dev``).

Utilization
~~~~~~~~~~~

The slot sets the outline, so 2.0 misses the 52% utilization of this specification by construction.
At 1.x's synthesis area (0.892 mm2 of cells, section Outline) it is (1.584 + 0.892) / 4.085 = 60.6%. At the first placement it is 59.29%, with 0.839 mm2 of cells (``first_placement_2_0``). At the third placement the floorplan check reads 59.82% (``route_2_0``), and the routed block fills 62.7% of the core with 977,071 um2 of cells (``signoff_2_0_dev``).
52% would need a core of (1.584 + 0.892) / 0.52 = 4.76 mm2, which is 1.x's core inside its die of 4.9 mm2.
Releases 1.0 to 1.2 keep 52%.
For 2.0 the figure is a listed miss with its cause, in the README and in the floorplan check, whose target stays 52 +/- 2% and which passes the miss only while the pending list holds it under ``floorplan_utilization`` (design review, F3).

Status of 2.0
~~~~~~~~~~~~~

The first whole sign-off of 2.0, run ``signoff_2_0_dev``, judged the routed block of run ``route_2_0`` on a development build.
It ended ``SIGNOFF FAIL ipoh_txf_2_0 (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults``.
The one failure is the record check, which needs a row in ``runs/signoff.csv`` from a run with ``--record``.
Every other check passed. The table gives the items of ten of them, and the other twenty are lock, size, design, structure, placement, crossings, grid, antenna, macros, parasitics, corners, routing, coverage, power, exceptions, constrained, sdc, rtl, ir and mutants.

======================  ===========================================
check                   result
======================  ===========================================
rebuilt                 5 of 5
equiv                   6 of 6, compared with ``scan_en`` = 0
bench                   16 of 16
electrical              19 of 19
slack                   39 of 39
clocks                  16 of 16
gatesim                 24 of 24
lvs                     10 of 10
drc                     3 of 3, 0 markers
goals                   6 of 6
record                  failed, no row from a run with ``--record``
frozen, levels, faults  not applicable
======================  ===========================================

On the same database the scan shift simulation passes through all 16 chains (``make scan-shift``), the four-state check passes (``make xcheck``) and the block holds no TopMetal2 shape (``signoff_2_0_dev``).

=============================  ===============================================================
figure                         2.0, ``signoff_2_0_dev`` unless another run is named
=============================  ===============================================================
cells at synthesis             27,027
placed cells before the tree   34,981, of which 1,100 spare and tie cells (``route_2_0``)
cells at sign-off              39,525
cell area, routed              977,071 um2
scan                           9,852 flops in 16 chains of 615 to 616
wire                           4.93 m (release 1.x: 5.15 m), 0 router violations
power, typical, workload       49.7 mW (internal 33.7, switching 16.0, leakage 0.02 mW),
                               10.3 mW of it in the clock network
=============================  ===============================================================

The release run ``release_2_0``, ``make signoff-2-0`` from an empty build folder with ``--record`` on commit ``58bdd8e``, rebuilt the same routed block and repeated these figures with ``SIGNOFF PASS ipoh_txf_2_0: 29 passed``, and ``--release`` then gave ``SIGNOFF PASS ipoh_txf_2_0: 30 passed`` (``runs/release_2_0.rst``).

Release 2.1
-----------

Release 2.1 is to give release 2.0 its timing margins back, in the same slot, with the same pins, function and bench.
Its one RTL change resets the ``tx_clk`` logic on a clock edge, so that ``tx_rst_n`` cannot write a wrong template word (section Resets and crossings).
2.0 signed off with +0.258 ns of setup at slow and +0.066 ns of hold at fast, and the top level of the next chip is timed with 1.x's +0.55 and +0.075 ns.
Its sign-off level is ``ipoh_txf_2_1`` (``signoff/ipoh_txf_2_1.toml``), with its own design description, flow configuration and stage keys and the locked limits of 2.0.
Release 2.0 is rebuilt from its release commit ``58bdd8e`` in a tree of its own (``releases.mk``).

Floorplan
~~~~~~~~~

2.0's worst path was the command FIFO's read into the command decoder, from the port fence in strip 0 over macro row 0 into the control fence in strip 1.
In 2.1 the overhead port's logic moves into strip 1: ``txf_ohp_rx``, both FIFOs and the two reset synchronizers of ``ohp_clk`` form one port fence at the west end of the strip, from the macro halo to the top of the logic rows.
The control fence keeps 2.0's box against the inserter fence, so the ``tx_clk`` nets that leave it for strips 0 and 2 (template write data, slice addresses and enables, inserter selects and masks) are no longer than in 2.0 (design review, G2).
No ``ohp_clk`` net and no Gray pointer crosses a macro row (G3).
Strip 0 keeps its strip registers and inserter fence alone.

At 2.0's 96 um columns and logic-row height the port fence would be filled to 0.69, over the limit of 0.62.
Its columns are therefore 190 um wide, with 14 um channels, and it reaches down to the macro halo, which gives 115,396 um2 for 69,248 um2 of cells (0.60).
The port fence sits 40 um west of the control fence. The other fences are 2.0's.

Margins and correlation
~~~~~~~~~~~~~~~~~~~~~~~

The repairs aim at the block's margins on the extraction that sign-off reads.

- Global route: 2.0's sign-off read the routed block 0.087 ns worse in setup and 0.027 ns worse in hold than the last report of its global route, so the global-route repair aims at +0.64 and +0.105 ns (``flow/global_route.tcl``).
- ECO on the routed block: the stage extracts the block, scales capacitance by 1.12 at slow and 0.88 at fast as sign-off does, and repairs to +0.56 ns of setup and +0.085 ns of hold, 10 ps above each aim (``flow/eco.tcl``). The setup repair resizes only, because a pin swap or a new buffer is timed on wires that the extraction no longer describes.
- The detailed router rips up every net with a non-default rule. The ECO therefore lifts the rule from the tree's trunk nets, which keep their routed wires, for its route and sets it again after it.
- A clock port whose first cell lies more than 50 um from its pin gets an ``sg13g2_buf_16`` at the pin in the ECO's functional pass (``ohp_clk``; ``tx_clk`` has its trunk's inverter there). A timing model gives the wire across the block's edge only as a lumped pin capacitance, and with 870 um of it behind the ``ohp_clk`` pin the models read the ``ohp_clk`` capture clock about 26 ps later than the flat run, and the ``ohp_clk`` arcs 12 to 25 ps off it.

SRAM lead
~~~~~~~~~

With the command path moved, the SRAM read is the next path, and its margin is the lead of the SRAM clock pins over their capture registers.
The tree aims the six pins 0.2 ns before the latest register tap, as in 2.0.
The clock report gives each macro's lead over its own capture registers and the worst read from it, and fails on a read under +0.6 ns, on the tree's database (``make clock-report-cts``) and on the routed one (``make clock-report``).

Timing models
~~~~~~~~~~~~~

The resets' arcs differ by mode: the shift mode times reset release, and the functional mode does not.
One Liberty file a corner cannot carry both, so 2.1 hands over a functional and a shift-mode model at slow and at fast (design review, G4).
``make check-abstract`` holds each model to its own mode's flat sign-off, and ``make check-abstract-crossed`` passes only when each model fails against the other mode's.
The sign-off facts list each endpoint's worst path and the clock arrival at flops and latches only, so the check times the sign-off's block, parasitics and constraints again for every port's worst slack and the clock arrival at every clock gate and macro, and takes those figures only where they agree with the facts within 1 ps.
In the shift mode the release of ``tx_rst_n`` is bound by the enable checks of the template write clock gates.

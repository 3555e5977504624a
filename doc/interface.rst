Ipoh-TXF interface
==================

Ipoh-TXF takes SPE words from the path mapper on its west edge and sends framed, scrambled STS-768 line words to the SFI-5 gearbox on its east edge, one 384-bit word per ``tx_clk`` cycle.
A host loads the transport overhead template and the registers through the overhead port on the south edge, which runs on a separate clock, ``ohp_clk``.
This document gives everything that is seen at the ports, in enough detail to verify the block from them.

Ports
-----

The ports of ``ipoh_txf``, in this order:

================  ===  =====  ===========  =========================================================
port              dir  width  clock        meaning
================  ===  =====  ===========  =========================================================
``tx_clk``        in   1                   line clock, 103.68 MHz
``tx_rst_n``      in   1      async        ``tx_clk`` domain reset, active low
``ohp_clk``       in   1                   overhead port clock, 62.5 MHz, asynchronous to ``tx_clk``
``ohp_rst_n``     in   1      async        ``ohp_clk`` domain reset, active low
``spe_data``      in   384    ``tx_clk``   SPE word
``spe_valid``     in   1      ``tx_clk``   SPE word valid
``spe_ready``     out  1      ``tx_clk``   high in every SPE slot while transmitting
``spe_fp``        out  1      ``tx_clk``   high with ``spe_ready`` in the first SPE slot of a frame
``line_data``     out  384    ``tx_clk``   line word to the gearbox
``line_fp``       out  1      ``tx_clk``   high with the first word of a frame
``ohp_in_data``   in   64     ``ohp_clk``  overhead beat
``ohp_in_last``   in   1      ``ohp_clk``  last beat of a packet
``ohp_in_valid``  in   1      ``ohp_clk``  beat valid
``ohp_in_ready``  out  1      ``ohp_clk``  beat accepted when valid and ready
``ohp_rd_data``   out  32     ``ohp_clk``  register read response
``ohp_rd_valid``  out  1      ``ohp_clk``  response valid
``ohp_rd_ready``  in   1      ``ohp_clk``  response taken when valid and ready
``test_mode``     in   1      static       1 in scan test, where the resets follow their pins
``scan_en``       in   1                   scan shift enable, also the clock gates' test enable
``scan_in``       in   16                  scan chain inputs, stitched by the flow
``scan_out``      out  16                  scan chain outputs, tied low in the RTL
================  ===  =====  ===========  =========================================================

A valid/ready transfer takes place on a rising clock edge at which both are high.
Each output is driven from a flip-flop, except ``scan_out`` before stitching.
In functional operation ``test_mode`` and ``scan_en`` are low.

Word format
-----------

Lane k of a word is bits [383-8k -: 8], so lane 0 is bits [383:376] and is sent first.
Bit 7 of each byte is sent first.
The same format holds for ``spe_data`` and ``line_data``.

Line output
-----------

A frame is rows 1 to 9 of 1,440 words, 12,960 words in all, sent in order with no gap.
``line_fp`` is high with row 1 word 0.
Row index r = row - 1 is used in template addresses.

=============  ===========  ========  ===============================================  =========
row            words        lanes     content                                          scrambled
=============  ===========  ========  ===============================================  =========
1              0 to 15      all       A1 = 0xF6 XOR the A1/A2 mask                     no
1              16 to 31     all       A2 = 0x28 XOR the A1/A2 mask                     no
1              32 to 47     all       template (J0/Z0 and the rest)                    no
2              0            0         B1                                               yes
2              0            1 to 47   template                                         yes
5              0 to 15      all       B2, word g carries group g                       yes
2 to 9         0 to 47      all       template, where not listed above                 yes
1 to 9         48 to 1439   all       SPE word, or 0xFF in every lane on an underrun   yes
=============  ===========  ========  ===============================================  =========

B1, B2 and the masks:

- B1 is the XOR of every byte of ``line_data`` over the whole previous frame as sent, after scrambling, all 12,960 words with A1, A2 and masks included. With ``b1_source`` = computed the B1 byte is that value XOR ``b1_mask``. With ``b1_source`` = template it is the template byte XOR ``b1_mask``.
- B2 group g of a frame is the XOR, before scrambling, of every word w with w % 16 = g in rows 4 to 9 (all words, TOH and the B2 bytes included) and in the SPE words 48 to 1439 of rows 1 to 3. Byte k of row 5 word g in the next frame is lane k of group g XOR ``b2_mask`` when ``b2_source`` = computed, and the page's row 5 word g byte XOR ``b2_mask`` when it is template.
- A mask is XORed into the bytes that it covers in each frame while it is non-zero.

The scrambler keystream is z[k] = z[k-6] XOR z[k-7], with z[0] to z[6] all ones at row 1 word 48 lane 0 bit 7.
It runs bit by bit through the lanes and words to the end of the frame, and its first bytes are FE 04 18 51 E4 59 D4 FA.
Keystream bit 8j is the most significant bit of keystream byte j, and the sent byte is the byte XOR its keystream byte.
With ``scramble_enable`` low nothing is scrambled.

While the timer is idle, ``line_data`` is 0 and ``line_fp``, ``spe_ready`` and ``spe_fp`` are low.
In a frame sent with line AIS, rows 4 to 9 of the transport overhead and every SPE word are all ones before scrambling, as the section Line AIS states.

SPE port
--------

The SPE word sampled at the ``tx_clk`` edge t (``spe_valid`` and ``spe_ready`` high) appears on ``line_data`` from edge t+2, and this latency is constant.

- ``spe_ready`` is high in each SPE slot of each frame while transmitting. It is low in TOH slots, while idle and in reset.
- A cycle in which ``spe_ready`` is high and ``spe_valid`` is low is an underrun. That word position is used up and sent as 0xFF in every lane before scrambling, and the sticky underrun bit is set. The block does not wait. The mapper must drop the word that it missed rather than present it late.
- ``spe_fp`` is high with ``spe_ready`` in row 1 word 48. The word that the mapper presents in that cycle is the first SPE word of its frame, which lets the mapper realign.
- ``spe_valid`` and ``spe_data`` are ignored while ``spe_ready`` is low.

Transmit enable and start
-------------------------

``tx_enable`` in CONTROL resets low, and the block sends nothing until the host sets it.
This lets the host load the template first.

- ``tx_enable`` is taken at frame starts only. With ``tx_enable`` low at a frame start the timer stays idle, and a frame in progress is always finished.
- When the idle timer sees ``tx_enable`` high, it first runs a start sequence. It writes zero into the 16 B2 words (template addresses 432 to 447, all six slices) and clears the computed B1, and only then starts the first frame.
- The first ``line_fp`` comes at most 64 ``tx_clk`` cycles after ``tx_enable`` reaches the register, and seen from the port at most 128 + 64 = 192 ``tx_clk`` cycles after the ``ohp_clk`` edge that accepted the write.
- The first frame after each enable therefore sends B1 = 0x00 and all B2 bytes = 0x00, each XOR its mask when its source is computed.
- No frame depends on the power-up contents of the SRAM, provided that the host has loaded all template words that the frame reads.
- ``tx_enable`` cleared and set again while the frame in progress runs, and before the next frame set is taken, has no effect.
- The first frame after a start sequence takes its frame set like any other, so a clear of ``tx_enable`` that reaches the registers at least 16 cycles before its ``line_fp`` stops it.

Frame set
---------

At each frame start the block takes ``tx_enable``, ``scramble_enable``, ``page_mode``, ``page_select``, ``b1_source``, ``b2_source``, ``ais_line`` and the three masks as one set, and uses that set for the whole frame.

- A register write that reaches the registers at least 16 ``tx_clk`` cycles before a ``line_fp`` applies from that frame. One that reaches them after that ``line_fp`` applies from the next frame. In between, which of the two frames it applies from is free, but it does not apply to part of a frame.
- Seen from the port, a write to CONTROL or MASK therefore applies from the first frame whose ``line_fp`` comes at least 128 + 16 = 144 ``tx_clk`` cycles after the ``ohp_clk`` edge that accepted it, under the condition of the command latency below. It does not apply to a frame whose ``line_fp`` came before that edge.
- With ``page_mode`` = 0 each frame uses the page in ``page_select``.
- With ``page_mode`` = 1 the pages alternate. The first frame after enable, or after ``page_mode`` is set, uses ``page_select``, and each later frame uses the other page from its predecessor. ``page_select`` is not read again until frame sets take ``page_mode`` = 0 and then ``page_mode`` = 1.

Line AIS
--------

The host sends line AIS (AIS-L) by setting ``ais_line``, CONTROL bit 6.
It is part of the frame set, so it is taken at the same frame starts and under the same rule as the other CONTROL bits.

In a frame sent with ``ais_line`` set:

- Rows 4 to 9, words 0 to 47 (the line overhead, B2, H1 to H3 and K1/K2 included), and words 48 to 1439 of every row are 0xFF in every lane before scrambling, from the frame's first word to its last.
- Rows 1 to 3, words 0 to 47 (the section overhead) are sent as usual: A1 and A2 with their mask, the template words of the frame's page, and B1 from its source with its mask.
- The frame is scrambled as usual, and the first 48 words of row 1 stay unscrambled.
- B1 in the next frame is computed over the AIS frame as sent, as for any frame.
- B2 in the next frame is computed over what the AIS frame sent. With every word of rows 4 to 9 and every SPE word all ones, each B2 group folds an odd number of 0xFF words, so every computed B2 byte of the next frame is 0xFF, XOR ``b2_mask``.
- ``spe_ready`` and ``spe_fp`` keep their pattern. The mapper's words are accepted and dropped.
- An underrun still sets the STATUS underrun bit, but it is not seen at the line.
- ``line_fp``, the frame length, FRAME_COUNT and the SPE latency do not change.

The frame that follows a frame start with ``ais_line`` clear is sent as usual from its first word.
No frame is forced in part, and the idle line stays 0.

Where ``ais_line`` meets the other settings, and a write that sets or clears it meets a frame start, the outcome is as follows.

=======================================================  ==========================================================
AIS meets                                                outcome
=======================================================  ==========================================================
``scramble_enable`` low                                  the forced bytes are sent as 0xFF, nothing is scrambled
A1/A2 mask, B1 mask                                      applied as usual, since A1, A2 and B1 lie in rows 1 to 3
B2 mask                                                  no effect on the AIS frame, whose B2 bytes are 0xFF. The
                                                         next frame's B2 bytes are computed B2 XOR that frame's
                                                         ``b2_mask``
``b1_source`` = template                                 B1 is the page's byte XOR ``b1_mask``, as usual
``b2_source`` = template                                 no effect on the AIS frame. The next frame takes its B2
                                                         from the page if that frame's set says so
``page_mode``, ``page_select``                           the page is chosen as usual and alternates through AIS
                                                         frames. Only rows 1 to 3 of it are sent
``tx_enable`` low at a frame start                       the timer stops as usual and the line is 0. A frame in
                                                         progress is finished as it started
``tx_enable`` and ``ais_line`` set in one write          the first frame after the start sequence is an AIS frame
template write in an AIS frame                           ordered by the template port as usual. Writes to rows 4
                                                         to 9 are not seen until a frame without AIS
register write in an AIS frame                           applies from a frame start, as the frame set states
CONTROL write that sets or clears ``ais_line`` at least  applies from that frame
16 ``tx_clk`` cycles before a ``line_fp``
CONTROL write that sets or clears ``ais_line`` after a   applies from the next frame
``line_fp``
CONTROL write in the 16 cycles before a ``line_fp``      applies from that frame or the next, together with the
                                                         other bits of the same write, and never to part of a
                                                         frame
=======================================================  ==========================================================

Releases 1.0 and 1.1 have no line AIS. There bit 6 reads 0 and a write to it is ignored.

Template
--------

The template holds two pages of 9 rows x 48 words x 384 bits.
Row index r, word w of page p is at address p x 512 + r x 48 + w.
Slice s of a word is lanes 8s to 8s+7, bits [383-64s -: 64], so beat bits [63:56] are lane 8s.

The template port serves one access a cycle, in this order of priority: insertion reads, B2 copy and start-sequence writes, host writes.
Host writes are taken one slice a cycle in packet order, in up to 12,544 free cycles a frame.

A host write and an insertion read of the same word are ordered by the template port.
The read returns the word as it was before every host write that the port takes after the read, and as written by every host write that the port took before it.
The host cannot tell when the port takes its write. A host that changes a page in use must therefore accept either value for that frame.
Rewriting a word with the value that it holds does not disturb the line.

Overhead port
-------------

A packet is one or more 64-bit beats, and ``ohp_in_last`` marks its last beat.
The first beat is the header.

===========  ===========================================================  =======================
header bits  field                                                        packets
===========  ===========================================================  =======================
[63:60]      opcode, 1 template write, 2 register write, 3 register read  all
[56]         page                                                         template write
[51:48]      row index 0 to 8 (row 1 is 0)                                template write
[45:40]      word 0 to 47                                                 template write
[34:32]      slice 0 to 5                                                 template write
[39:32]      register index                                               register write and read
[31:0]       data                                                         register write
===========  ===========================================================  =======================

All other header bits are ignored.

- A template write is the header and one or more data beats. Data beat i, counted from 0, goes to the (page, row, word, slice) of the header stepped i times. The first data beat therefore goes to the position in the header. A step adds 1 to the slice, after slice 5 goes to slice 0 of the next word, and after word 47 goes to word 0 of the next row.
- A register write and a register read are one beat each.
- Every register read header that the port accepts is answered by exactly one word on ``ohp_rd_*``, in the order of the reads.
- Commands are executed in the order in which they were accepted. A register write or read is executed only after the template writes ahead of it have been taken by the template port, so a read that follows a template write is answered only once that write is in the template.
- While no answer waits on ``ohp_rd_*`` with ``ohp_rd_ready`` low, a command reaches the registers, or is taken by the template port, within 128 ``tx_clk`` cycles of the ``ohp_clk`` edge that accepted its last beat. This is the command latency.

Errors set the sticky command error bit:

==========================================================  =============================================
case                                                        outcome
==========================================================  =============================================
invalid opcode                                              packet dropped up to its last beat
template header with row, word or slice out of range        whole packet dropped
template header with ``ohp_in_last`` high                   nothing written
data beat that would step past row index 8 word 47 slice 5  that beat and the rest of the packet dropped,
                                                            earlier beats written
register write or read header with ``ohp_in_last`` low      command executed and a read answered,
                                                            extra beats dropped. A read of STATUS shows
                                                            the command error bit as it was before this
                                                            error
read of an unmapped register index                          answered with 0
write to an unmapped or read-only index                     ignored
==========================================================  =============================================

The port accepts one beat per ``ohp_clk`` cycle while its FIFO has room.
Register reads are executed at most one every 3 ``tx_clk`` cycles.
When the host offers a template write beat in every cycle while the line is transmitting and ``ohp_rd_ready`` is high, ``ohp_in_ready`` is low for at most 40 - ``OHP_FIFO_DEPTH`` cycles in total within any frame row, and at least 7,500 beats are accepted in each frame.
``OHP_FIFO_DEPTH`` is 8 by default, which allows 32 cycles a row.
While the timer is idle the template does not hold the port off, except that the 16 zero writes of a start sequence take the port for 16 ``tx_clk`` cycles once. A host that offers a beat in every cycle then sees ``ohp_in_ready`` low for at most 21 - ``OHP_FIFO_DEPTH`` ``ohp_clk`` cycles, 13 at the default depth (10 cycles of the hold and 11 of synchronizer margin as in the row rule, less the FIFO's entries).

A word on ``ohp_rd_data`` stays, with ``ohp_rd_valid`` high, until it is taken. Only a reset withdraws it.
With ``ohp_rd_ready`` high, the answer is on ``ohp_rd_*`` within 8 ``ohp_clk`` cycles of the read reaching the registers.

Registers
---------

Registers are 32 bits wide, addressed by the header's register index.

=====  ===============  ======  ===============  =============================================
index  name             access  reset            fields
=====  ===============  ======  ===============  =============================================
0      ID               RO      0x0768_0100      fixed
1      CONTROL          RW      0x0000_0002      see below
2      MASK             RW      0x0000_0000      see below
3      STATUS           R/W1C   0x0000_0000      see below
4      FRAME_COUNT      RO      0x0000_0000      frames started (``line_fp`` count) since
                                                 ``tx_rst_n``, wraps at 2^32
=====  ===============  ======  ===============  =============================================

All other indexes are unmapped.
Bits not listed below ignore writes and read 0.

========  =======  ===================  ====================================
register  bits     field                meaning
========  =======  ===================  ====================================
CONTROL   [0]      ``tx_enable``        transmit enable
CONTROL   [1]      ``scramble_enable``  scrambler on
CONTROL   [2]      ``page_mode``        0 fixed page, 1 alternate pages
CONTROL   [3]      ``page_select``      page, or first page when alternating
CONTROL   [4]      ``b1_source``        0 computed, 1 template
CONTROL   [5]      ``b2_source``        0 computed, 1 template
CONTROL   [6]      ``ais_line``         1 sends line AIS
MASK      [7:0]    A1/A2 mask           XORed into every A1 and A2 byte
MASK      [15:8]   B1 mask              XORed into the B1 byte
MASK      [23:16]  B2 mask              XORed into every B2 byte
STATUS    [0]      underrun             sticky, set by an SPE underrun
STATUS    [1]      command error        sticky, set by every case of the error table
========  =======  ===================  ====================================

- CONTROL and MASK take effect at frame starts, as the frame set describes. A read returns the value last written, even before it takes effect.
- Writing 1 to a STATUS bit clears it. An event in the same cycle as the clear wins.
- A read returns a register as it was before the cycle in which the read is executed. An event in that cycle shows in the next read.
- STATUS and FRAME_COUNT act at once. A frame is counted at the ``tx_clk`` edge before the one at which its ``line_fp`` rises.
- All registers are in the ``tx_clk`` domain and are reset by ``tx_rst_n`` only.

Resets
------

``ohp_rst_n`` is asserted asynchronously and released through a synchronizer in its domain.
``tx_rst_n`` drives the line and SPE ports low at once, and reaches the rest of the ``tx_clk`` logic through a synchronizer that asserts and releases on ``tx_clk``, by the third ``tx_clk`` edge after the pin falls.
Each reset reaches the other domain through a synchronizer that asserts and releases on that domain's clock, and the ports of the other domain change only on their clock edges.
No port accepts a transfer while the logic behind it is in reset.

Each reset must be held low for at least 32 ``tx_clk`` cycles and 16 ``ohp_clk`` cycles, with both clocks running (309 ns at the functional rates).

=======================  =============================================  =========================================
state                    ``tx_rst_n`` alone                             ``ohp_rst_n`` alone
=======================  =============================================  =========================================
``tx_clk`` logic         reset, with the timer idle, the registers at   runs on, except that ``txf_cmd`` is reset
                         their reset values, B1 and status cleared and  and drops its packet in progress and any
                         FRAME_COUNT at 0                               read that it has decoded
line and SPE ports       ``line_data``, ``line_fp``, ``spe_ready``,     not affected
                         ``spe_fp`` low at once
``ohp_clk`` logic        not reset. ``ohp_in_ready`` and                reset, ``ohp_in_ready`` and
                         ``ohp_rd_valid`` are low from the fourth       ``ohp_rd_valid`` low at once
                         ``ohp_clk`` edge after ``tx_rst_n`` asserts.
                         Beats taken at the first three are lost with
                         the FIFO, and each read among them is
                         answered with 32'hBAD0_BAD0
FIFOs                    both cleared, their commands and responses     both cleared
                         lost without effect, except commands that the
                         ``tx_clk`` side executes before its copy of
                         the reset asserts
packet cut by the reset  discarded up to and including its last beat    dropped. The port takes the next beat as a
                         once the port opens again, without setting     header, so the host starts a new packet
                         the command error bit
reads not yet answered   each answered with 32'hBAD0_BAD0 after the     not answered
                         reset, in order, before any new response
template                 kept                                           kept, and a host write already passed to
                                                                        the template port completes
=======================  =============================================  =========================================

- A packet is cut by ``tx_rst_n`` when some of its beats were accepted before the reset reached ``ohp_clk`` and its last beat was not.
- A host write that the template port takes before the ``tx_clk`` copy of ``tx_rst_n`` asserts, by the third ``tx_clk`` edge after the pin falls, may or may not be written. No other template word changes.
- When both resets overlap, both sides are reset and no error words are sent.
- After ``tx_rst_n`` the line stays idle until the host sets ``tx_enable``, and ``spe_ready`` can rise from the first frame start after that.
- ``ohp_in_ready`` rises at most 4 ``ohp_clk`` cycles after the release of either reset, counted in ``ohp_clk`` edges from the release, and a beat offered in that first cycle is accepted normally.

Where requests meet
-------------------

================================================  ===============================================================
case                                              outcome
================================================  ===============================================================
host write and insertion read of one word         ordered by the template port, as the template section states
two host writes to one slice                      the later write's data remains
host writes and the B2 copy or start sequence     no shared address, and the order is not visible
B2 copies due after the last frame before a stop  may be written or dropped, and the start sequence overwrites
                                                  them (order free, not observable)
page, source or mask change                       taken at a frame start, not within a frame
register write near a frame start                 applies from that frame or the next, as the frame set states
``tx_enable`` cleared                             the frame in progress is finished, then the timer stays idle
STATUS clear and event in one cycle               the event wins
register read and event in one cycle              the read shows the value before the event
full command FIFO                                 ``ohp_in_ready`` low, beats wait at the host, the line is not
                                                  affected
read back-pressure (``ohp_rd_ready`` low)         the response FIFO holds 4 words, then the read that finds it
                                                  full waits and every later command waits behind it, until the
                                                  command FIFO fills and ``ohp_in_ready`` falls, with no response
                                                  lost or reordered. ``OHP_FIFO_DEPTH`` + 7 reads in all (15 at
                                                  the default depth) are taken before ``ohp_in_ready`` falls
SPE underrun                                      the slot is used up and sent as all ones, underrun set
``ais_line`` and any other setting                as the line AIS section states
reset in mid-packet or mid-read                   as the reset table states
================================================  ===============================================================

Ipoh-TXF design review
======================

Before any design work the plan was reviewed with only the requirements and the plan at hand.
The review worked concrete cases through it step by step, recomputed its budgets, and reported only faults that could be shown with a failing case.
The plan was then fixed as the table states, and each finding names the testbench run or the script that covers it.

The review also checked and found sound the frame, column and B2 group mapping, the A1, A2, J0/Z0, B1 and B2 positions, the scrambler coverage, the 400 reads against the 16 copy cycles, the 2-cycle latency, the SRAM read path, the B2 loop, the port budgets, the SRAM input hold, the outline and band fit, the pins per edge, the strip routing, the scan balance, the even FIFO depths and the template port bandwidth.

Findings
--------

===  ================================================  ========  ==============================================  =====================
id   failing case                                      severity  fix, or reason for none                         covered by
===  ================================================  ========  ==============================================  =====================
R1   A host refresh of row 5 words 0 to 15 of a page,  high      The copy goes to the dedicated B2 words 432 to  test=pages
     made in the 55 us between the B2 copy at the end            447, outside both pages and out of reach of
     of frame N and its read in row 5 of frame N+1,              packets. Row 5 words 0 to 15 read them when
     overwrote the copy. Host bytes were then sent as            the B2 source is computed.
     B2.
R2   A change of B2 source or page near a frame end    medium    The copy runs in each frame whatever the        test=sources,
     gave one mixed frame. Copies 0 to 11 fall in                source. The page, the scrambler enable, the     test=pages
     frame N and 12 to 15 in frame N+1, and the page             sources and the masks are taken as one set at
     was switched at row 9 word 0 while the other                each frame start.
     settings changed at the frame start.
R3   Host writes in alternate cycles would drain 50 M  medium    Host writes take all cycles that no insertion   test=backpressure
     slices/s against 62.5 M beats/s offered, and the            read or copy uses, 12,544 a frame.
     command FIFO would stay full at full rate.
R4   The reset copies in the other domain asserted     high      Each reset reaches the other domain through a   test=reset_tx
     asynchronously, and ohp_in_ready or ohp_rd_valid            two-flop synchronizer that asserts and
     could fall between ohp_clk edges. Host and port             releases on that domain's clock.
     then disagreed on whether a beat was taken, and
     a later data beat could be decoded as a header.
R5   ohp_rst_n alone cleared the FIFO but left         high      The tx_clk copy of ohp_rst_n resets txf_cmd,    test=reset_ohp
     txf_cmd in mid-packet. The next packet's header             which drops its packet in progress and any
     was then written to the template as data, and               decoded read.
     its register write was lost.
R6   The response FIFO was cleared only by the reset   high      Both FIFOs clear on either reset.               test=reset_tx,
     of its reading side. After a reset of the other                                                             test=reset_ohp
     side, responses came late or overran the FIFO.
R7   The first frame after reset read template words   medium    Transmit enable in CONTROL, reset low. The      test=enable,
     that nothing had written, and B1 and B2 carried             line stays zero and the timer waits until the   gate-level runs,
     them into all later frames. Netlists started                host has loaded the template.                   make compare-kits
     from different SRAM contents could not match.
R8   The locked cell ceiling is twice the estimate of  high as   Not adopted. 34,000 is an estimate, and         flow/count_cells.tcl
     34,000.                                           raised    synthesis settings alone move the count by
                                                                 half. The locked value serves as a ceiling
                                                                 against runaway synthesis, and the placed
                                                                 count is measured and reported against 34,000.
R9   Insertion delay, skew and the 5-cycle latency     high as   The latency is a locked goal of at most 5       test=workload,
     had no bound in the locked limits.                raised    cycles. Insertion and skew are not locked,      flow/clock_report.tcl
                                                                 because the sign-off's figures count registers
                                                                 alone. Our script measures them over all
                                                                 sinks, SRAM clock pins included.
R10  A clock root at the sink centroid, east of the    medium    Root in strip 1 near the die center, and a      flow/clock_report.tcl
     center, adds 0.9 mm to the longest path, and the            trunk of sg13g2_buf_16 at 500 um or more on
     stock buffer distance then gives about 3.8 ns of            double-width Metal4 and Metal5, built by our
     insertion.                                                  script. The budget is derived in the
                                                                 specification.
R11  The size estimate left out tie cells, hold cells  low       The estimate table was extended. The FIFO       flow/count_cells.tcl,
     and strip repeaters, and the placed count could             depth moves about 1,200 cells, and the planned  first_synthesis,
     reach 38,000.                                               size is corrected if the first synthesis is     third_placement
                                                                 out of its reach.
===  ================================================  ========  ==============================================  =====================

All eleven findings are settled in the RTL, the flow or the specification. Where a run has been made, it shows the following.

- R1 to R7: the named testbench runs pass on the RTL. The gate-level runs and the kit comparison on the final netlists wait for a routed design.
- R3: in a full-rate refresh ``ohp_in_ready`` is low for at most 26 consecutive cycles and 7,592 beats are accepted a frame, at the default FIFO depth of 8 (``test=backpressure``).
- R8 and R11: the placed count is 41,079 at depth 8, over the reach of the FIFO depth (``third_placement``). The specification corrects the planned size and names the classes that drive it.
- R9: the latency is a constant 2 cycles (``test=workload``).
- R10: the stock builder gave 4.130 ns of insertion (``cts_stock``). Our trunk gives 2.436 ns on the second placement and 3.074 ns on the third, with placement parasitics (``cts_trunk_flow``). The third placement misses the 2.7 ns limit, and the tree has not been routed.

Second review
-------------

A second review, made in the same way from the requirements and the plan, found four more cases by reading the plan.
Their fixes are part of the specification. Each is fixed in the RTL, and its run passes on it.

==  ================================================  ========  ==============================================  =================
id  failing case                                      severity  fix, or reason for none                         covered by
==  ================================================  ========  ==============================================  =================
S1  With B2 computed, row 5 of the first frame after  high      The enable is taken at frame starts only, and   test=enable, make
    an enable read addresses 432 to 447, which no               a frame in progress is finished. Before the     compare-kits
    copy had yet written, and power-up SRAM contents            first frame a start sequence writes zero into
    went out as B2. After a stop and a new enable,              the 16 B2 words and clears B1. That frame then
    the B2 words and B1 still held values from                  sends B1 and B2 of zero XOR their masks.
    before the stop.
S2  Both FIFOs cleared on either reset, but a         high      Gray pointers are not cleared asynchronously.   test=reset_min
    pointer cleared asynchronously while the other              A domain clears its pointers at once when it
    domain sampled it could be captured as a value              sees the other domain's reset copy, or after
    that it did not hold. The other side then read              its reset has been seen for 8 tx_clk or 4
    words that had not been written, or overwrote               ohp_clk cycles. Each reset lasts at least 32
    unread ones.                                                tx_clk and 16 ohp_clk cycles.
S3  An SPE slot with spe_valid low was sent as all    medium    spe_ready is high in each SPE slot whatever     test=underrun
    ones, but the plan did not say whether the word             spe_valid does. A slot with spe_valid low is
    could follow in the next slot. A mapper that                used up, and the mapper drops the missed word.
    held its word until taken would then shift all              spe_fp marks the first SPE slot of each frame,
    later SPE bytes of the frame by one word.                   where the mapper realigns.
S4  A tx_rst_n alone cleared both FIFOs and txf_cmd   medium    The ohp_clk side counts outstanding reads.      test=reset_tx
    while the ohp_clk side ran on. Reads already                Each read accepted and not answered when the
    accepted were not answered, and a host that                 reset reaches ohp_clk is answered after the
    counts responses waited for them or took a later            reset with 32'hBAD0_BAD0, in order, before any
    answer for an earlier read.                                 new response.
==  ================================================  ========  ==============================================  =================

Changes after the reviews
-------------------------

Placement and testing found the cases below after the reviews.
C1 to C4 leave what is seen at the ports as it was, and C5 brings the RTL back to the interface's rule. They were then reviewed as the last section below records.

==  ================================================  ==============================================  ====================
id  failing case                                      fix                                             covered by
==  ================================================  ==============================================  ====================
C1  The B2 copy ran from the group select through     A clock-gated 384-bit copy register holds the   second_placement,
    the XOR into the strip write registers in one     group's final value for one cycle. The copy     test=workload
    cycle and missed the period by 4.06 ns at the     writes move one port cycle later, still clear
    first placement.                                  of every insertion read.
C2  Each shared B2 select bit drove 384 read          Each 128-bit band has its own select and        third_placement
    gates over 1.6 mm, and the B2 loop missed the     enable registers and its own group gates (48
    period by 2.5 ns at the second placement.         in all), and the datapath is fenced by band.
C3  ``spe_valid`` drove the all-ones fill of 384      The SPE register takes a fill flag, and the     test=underrun
    SPE bits and missed the period by 1.3 ns.         inserter applies the fill.
C4  ``tpl_wr_ready`` was decoded from the port        The ready is a flop, set a cycle ahead from     test=backpressure,
    schedule in the same cycle and missed the         the accesses due in the next cycle.             test=pages
    period by 1.1 ns into ``txf_cmd``.
C5  A MASK write and the ID read behind it took       Register commands wait in ``txf_cmd`` for the   test=pages
    effect 32 cycles before the template write        template write ahead of them.
    ahead of them reached the template port,
    against the interface's packet order.
==  ================================================  ==============================================  ====================

C1 to C4 were found by placement and C5 by the testbench run ``test=pages``.

Covered by
----------

- A name of the form test=NAME is a run of the self-checking testbench.
- A name such as third_placement is a run record.
- flow/count_cells.tcl counts the placed cells by class (``make cells``). Its figure is recorded after each placement, and the first synthesis records the synthesis count.
- flow/clock_report.tcl measures insertion delay and skew over all sinks, SRAM clock pins included, one session a corner. It has run after the clock tree with placement and global-route parasitics, and not yet on a routed database.
- The gate-level runs are the sign-off's testbench runs on the synthesized and final netlists from random starts.
- ``make compare-kits`` (tests/compare_kits/run.sh) runs the sustained workload on the final IHP netlist and on the sky130 reference netlist and compares their line output bit for bit. It has passed on the RTL with each kit's wrappers and on trial synthesized netlists.
- ``make xcheck`` (tests/xcheck/run.sh) is the four-state simulation in which no control output is unknown after reset, and tests/scan_shift/run.sh shifts a pattern through every chain.

Review of the later changes
---------------------------

This review was made with only the requirements and the specification at hand.
It covers C1 to C5 and the clock tree as built. We worked each case cycle by cycle from the pipeline and the port schedule.
F is the port cycle that row 1 word 0 of a frame uses, or would use after a stop.

===  ================================================  ========  ==============================================  ======================
id   failing case                                      severity  proposed fix, or reason for none                test or run
===  ================================================  ========  ==============================================  ======================
V1   A stop at a frame end followed at once by a       medium    The start sequence begins no earlier than F+5,  test=enable, with the
     start. The clear is taken at the frame start                once the copy register and the B1 fold have     set 1 to 20 cycles
     and the set reaches CONTROL in the next cycle.              drained, and the specification says so.         after the stop's
     The copies of groups 11 to 15 still use F to                Dropping the copies once the timer is idle is   frame start, B1 and
     F+4, and the last B1 fold lands at F+3. Nothing             the other choice.                               all 16 B2 words of
     keeps the zero writes from starting at F+1, and                                                             the first frame
     copies and zero writes share one priority with                                                              checked
     no rule for a shared cycle. If the copies take
     F+1 to F+4 and the sequence runs on, words 432
     to 435 keep the old groups 0 to 3. If the zero
     writes count down from 447, the copy at F+4
     lands after its zero. The first frame then sends
     old B2 bytes where the interface promises 0x00
     XOR the mask. B1 fares the same if it is
     cleared before F+3.
V2   The band 2 B2 groups against the insertion        high      Route the 15 trunk nets (the pin net and the    flow/clock_report.tcl
     limit. The 3.9 mm trunk path takes 1.83 ns, or              14 inverter outputs) with a double-width rule   after global route
     0.47 ns/mm against the planned 0.3. Tap, gate               on Metal4 and Metal5. At 0.3 ns/mm the path is  and on the routed
     copy, gate buffer and leaf add 1.0 to 1.1 ns,               (1.17 + 1.1) x 1.05 = 2.38 ns. If that is not   database, slow and
     where the plan had 0.72 ns for the gate and                 enough, the miss is listed with its best        fast
     three levels. That is 2.83 to 2.93 ns before                figure and cause.
     derate and 2.97 to 3.08 ns with 5%, against
     2.7 ns (3.074 measured). The limit needs the
     trunk at 0.38 to 0.40 ns/mm, and the tree as
     built names no double-width wire.
V3   Start from idle at full rate. The host sends      low       The interface states the exception. The start   test=enable, with
     CONTROL with tx_enable = 1 and then a template              sequence can hold the port off once, for at     beats in every cycle
     beat in every ohp_clk cycle. The 16 zero writes             most 16 tx_clk cycles after tx_enable is set.   across the start
     take the port for 154 ns, in which about 10
     beats arrive, and at depth 8 ohp_in_ready falls
     for about 10 - 8 + 4 = 6 cycles while the timer
     is idle. The interface says that the template
     does not hold the port off while the timer is
     idle.
V4   A clear and a set of tx_enable in one frame.      low       Keep the frame set rule, and restate the other  test=enable, with the
     The clear reaches CONTROL 16 cycles before the              as a clear that is set again before the frame   clear 16 and the set
     next line_fp and the set 8 cycles later, both               set is taken.                                   8 cycles before a
     before the frame in progress ends. By the frame                                                             line_fp
     set rule the clear applies from the next frame,
     so the timer stops and runs a start sequence.
     By the rule for a clear and set before the end
     of a frame, the next frame starts on time. The
     interface gives both outcomes for one case.
===  ================================================  ========  ==============================================  ======================

V3 and V4 lie outside C1 to C5. We met them while working the start and stop cases.

We found no fault in these, beyond the rows above:

- C1: the copy cycles of slots 1429 to 1444 carry no insertion read, and row 5 reads word 432+g a whole frame later.
- C2: the 96 select and enable flops, the 48 gates and the six fences fit the third placement, and we found no case against the cell counts.
- C3: an underrun at row 1 word 48 of the first frame after a start is filled at E2, seen by the first B2 load, the scrambler and B1, with the latency still 2.
- C4: the ready flop holds through the 48-read bursts, the copies and the start sequence, and a read dropped at a stop only loses a free cycle.
- C5: a register command behind a write held by a 48-read burst waits about 24 + 48 + 8 = 80 cycles at depth 24, inside the 128-cycle command latency, and order holds.
- Gate copies: each keeps its test enable on ``scan_en``, its clock pin leads its registers by about 0.8 ns and leaves over 8 ns for the local enable, and we could not build an equivalence case from the documents.

Outcome of the later review:

- V1: the RTL already keeps the cases apart. The start sequence lasts 32 cycles, its zero writes take cycles 16 to 31 and B1 is held clear throughout, so the copies and the last B1 fold of a stopped frame (at most 6 cycles after its last word) are always overwritten. The specification now says so, and test=enable restarts at once after a stop.
- V2: met on the routed database. With the clock nets on Metal4 and Metal5 and the tree rebalanced for the fenced placement, ``flow/clock_report.tcl`` reads 2.565 ns worst insertion and 0.410 ns skew at slow over every ``tx_clk`` sink (run ``second_route``), inside the 2.7 ns limit and over the 2.4 ns aim.
- V3 and V4: the interface now states the start sequence's 16 cycles on the port and restricts the "no effect" rule to a set that comes before the next frame set is taken.

Review of the post-release plan
-------------------------------

The plan for the releases after 1.0 (spare cells in 1.1, then line AIS by metal alone in 1.2) was reviewed in the same way, with the requirements, the plan, the released design's RTL, flow and records, and the sign-off command's help.

===  ================================================  ========  ==============================================  =====================
id   failing case                                      severity  fix, or reason for none                         covered by
===  ================================================  ========  ==============================================  =====================
E1   A frame copy of the AIS bit taken at the timer's  high      The copy travels with the slot to the           1.2 testbench, run
     frame start acts at the inserter's select stage             inserter's select stage, as the scramble flag   test=sources: AIS set
     three words early. The last three SPE words of              does, so that the first forced word is the      and cleared at nine
     the frame before AIS is set go out as all ones,             first word of the frame. In 1.2 a second copy   offsets around a frame
     and the same three words of the last AIS frame              (``select_ais``) is taken when the frame's      end and the cut-off,
     carry the mapper's data.                                    first slot is at stage C.                       every word of the
                                                                                                                 frames either side
                                                                                                                 checked; a copy taken
                                                                                                                 at the frame start
                                                                                                                 fails five runs
                                                                                                                 (closed)
E2   Without OR2 and AND2 among the spares, each OR    high      OR2 and AND2 are in every cluster. The smaller  release 1.1 spare list
     term costs two cells, and 16 OR terms on the                patch forces the SPE take and fill terms, two   (views/release_1_1,
     constant registers and the read-back need about             terms, which already send all ones in every     runs/release_1_1.rst);
     40 cells against a 30-gate budget, with too few             lane.                                           1.2 patch: 16 spares,
     cells within 100 um of the inserter at a 200 um                                                             11 gates, 3 flops, 2
     pitch.                                                                                                      leaf buffers (closed)
                                                                                                                 In 2.0: the spare
                                                                                                                 list's count of
                                                                                                                 spares within 100 um
                                                                                                                 of each register
                                                                                                                 group
E3   The two spare flops that 1.2 uses would stay      high      A spare flop that a change uses is linked into  1.2 scan shift
     outside every chain, so full scan of the 16                 its nearest chain by metal in the same change.  simulation on the
     chains would no longer hold.                                1.2 uses three, in chains 5 and 6.              patched database:
                                                                                                                 16 chains, 9,852
                                                                                                                 flops, 615 to 618 a
                                                                                                                 chain (closed)
E4   A long new net to a small spare gate can break    medium    Every cluster holds an unconnected antenna      release 1.1 spare list;
     the antenna rule, and a metal-only change cannot            diode for a metal-only change to join.          1.2 router antenna
     add the diode that a repair would insert.                                                                   check and sign-off's
                                                                                                                 antenna check: no net
                                                                                                                 over, no diode needed,
                                                                                                                 longest new net 521 um
                                                                                                                 (closed)
                                                                                                                 In 2.0: the spare
                                                                                                                 list (a diode in
                                                                                                                 every cluster)
E5   Every gated clock copy ends in full leaves of     medium    Each spare flop has a ``tx_clk`` leaf with at   release 1.1 spare list
     eight sinks, so a spare flop joined to a nearby             most seven sinks within 100 um, or a spare      (each spare flop's leaf,
     leaf by metal breaks the fanout limit of eight.             leaf buffer in its cluster. The spare list      sink count and
                                                                 checks it and fails otherwise. The 1.1 list     distance); 1.2 spare
                                                                 counts leaves behind clock gates, which a       list, sign-off's fanout
                                                                 functional register cannot use, so 1.2 clocks   check and the clock
                                                                 its three flops from two spare leaf buffers     report: 1 and 2 sinks
                                                                 on upper ``tx_clk`` nets of seven loads.        on the two buffers,
                                                                                                                 8 loads above them,
                                                                                                                 9,250 sinks, skew
                                                                                                                 unchanged (closed)
                                                                                                                 In 2.0: the spare
                                                                                                                 list, which fails a
                                                                                                                 spare flop more than
                                                                                                                 50 um from its
                                                                                                                 cluster's leaf buffer
===  ================================================  ========  ==============================================  =====================

The review found sound: all ones in every lane from the inserter's existing terms, B2 words included; the frames on either side of an AIS change, since B2 comes from the inserter register and B1 from the line word; the row flag that already separates the section overhead; the SPE ready pattern, page mode, the B2 copy and host writes; the touched paths, which are short control paths away from the SRAM read path; insertion and skew margins; scan balance; the 1.2 keep list; and the absence of a new clock-domain crossing.
Whether fillers that give way to spares count as removed cells under the placement keep was not checked by the review. The sign-off's frozen check on release 1.1 counts no filler as removed (run ``release_1_1``).

Review of the release 2.0 plan
------------------------------

Release 2.0 puts the block into the next chip's smaller slot as a full new implementation of 1.2's function.
Its plan was reviewed in the same way, twice and independently, with the requirements, the plan, the released design's scripts and records, and the macro LEF.
Both reviews found F1 to F4.

===  ================================================  ========  ==============================================  =====================
id   failing case                                      severity  fix, or reason for none                         covered by
===  ================================================  ========  ==============================================  =====================
F1   Once rtl/, model/ and tb/ carry line AIS, the     high      Each release is built from its own release      releases.mk (make
     1.0 and 1.1 configurations, which read the                  commit's tree (1.0 at ``4e92598``, 1.1 at       signoff-releases):
     mainline's design description, build a 1.0 with             ``b38e628``, 1.2 at ``1740f45``) with that      the three trees
     AIS. Its views then differ from the committed               tree's Makefile, configuration and sources,     rebuilt and held to
     ones, 1.1's spare sites and 1.2's named nets                never from the mainline. 2.0 has its own        their committed
     move, and 1.2's patches no longer apply, which              design description, flow configuration and      views,
     stops the CI steps of the 1.2 bench and model               stage keys.                                     runs/release_trees.rst;
     check. The 2.0 flow changes would also change                                                               again in the 2.0
     1.0's stage keys.                                                                                           release run
F2   The 2.0 main fences, about 0.97 mm2 after         high      The B2 groups, selects and copy register stay   first_placement_2_0
     channels, would hold 1.x's main registers and               whole in the main fence, with the one-cycle B2  (fence fills, mouth
     logic (about 0.55 mm2) at 92% of their 0.62                 loop. Each band's byte-lane muxes and inserter  track budgets, trial
     fill, with no room left for the port, the FIFOs,            register move to the east end of its strip, so  global route overflow
     the timer and the command logic. Spreading the              128 bits leave a strip instead of 256. The      by mouth, congestion
     B2 groups into the strips, as the plan first had            overhead port and FIFOs go to strip 0, and the  picture);
     it, is what overflowed 1.x's first and second               timer, template control, command decoder and    tests/check_floorplan.tcl
     placements (130 and 27) at the mouth of strip 1,            registers to strip 1. Each mouth has a track
     and the 2.0 mouths are 16% shorter.                         budget, a floorplan passes only with no
                                                                 overflow at any mouth in a trial global route,
                                                                 and no fence is filled over 0.62.
F3   The slot gives 60.6% utilization at 1.x's         medium    A miss by construction, and listed. The next    the floorplan check's
     synthesis area against the specification's 52%,             chip's slot sets 2.0's outline, and 52% would   listed miss; README
     and the floorplan check holds 52 +/- 2%, so                 need 1.x's 4.9 mm2. Release 1.x keeps 52%. The  targets table
     every 2.0 run would fail it with no miss stated.            floorplan check keeps its target and passes
                                                                 the miss only while the pending list names it
                                                                 under ``floorplan_utilization``.
F4   Positions scaled to the new outline put 6 to 8    medium    The pin order and pin rules stay those of 1.x.  floorplan check (pins
     ``spe_data`` pins of each strip level with a                flow/pins.tcl places every group from the 2.0   within their strip
     macro, since the strips shrink by 0.84 and the              geometry, each west group within its strip.     and band spans); the
     edge by 0.93, and move ``ohp_clk`` about 115 um             The integration notes give the positions from   integration notes'
     west of the main region.                                    the 2.0 LEF, through a generated list           positions from the
                                                                 (flow/pin_positions.py).                        LEF
F5   The plan expected the shorter buses to help the   low       Claim dropped. The margin comes from the SRAM   flow/clock_report.tcl
     worst setup path. That path is an SRAM read into            clock pins' early arrival and the capture       (SRAM clock pins'
     the capture register at the macro pins (clock to            registers' place at the pins, which are         arrival) from the
     ``A_DOUT`` about 7.35 ns, plus a 0.18 ns output             floorplan and tree rules. The tree aims the     first tree on; the
     buffer), which bus length does not touch.                   SRAM clock pins 0.2 ns before the latest        worst setup paths at
                                                                 register tap.                                   each stage
F6   "At most 3% per rail" for the block loses the     low       The split stays. The feed points are taken      tests/check_ir_share.py:
     split that 1.x's integration notes give, 2.0%               from the 2.0 grid (flow/power_sources.tcl) and  the 2.0 sign-off's
     for the chip up to the feed points and 1.0% for             stand in the sign-off's power sources.          drop at the feed
     the block's own grid.                                                                                       points against 1.0%
===  ================================================  ========  ==============================================  =====================

The review found sound:

- the outline arithmetic and the pin fit on every edge
- the insertion delay, since the corner-to-corner path falls from about 4.40 to 4.08 mm
- the skew without the SPE fill flag's lone branch (0.373 ns in 1.x), and hold at fast once that branch is built to the depth of the others
- the IR drop at the same straps, well inside 1.0%
- the scan balance (9,852 flops, 16 chains of 615 to 616) and the port budgets, since no port path is longer
- the template port schedule, the B2 copy, the resets and the crossings
- the AIS copy that travels with its slot (E1), and the kit comparison with AIS set, held and cleared
- equivalence against 2.0's own synthesis, the spares' area, and the locked 2.0 limits, which differ from 1.x's only in the die-area goal

Where a run has been made, it shows the following.

- F1: in run ``release_trees`` releases 1.0, 1.1 and 1.2 were rebuilt from ``4e92598``, ``b38e628`` and ``1740f45``. Their routed databases are byte-identical to those of run ``release_1_2``, and their views equal the committed ones (rebuilt 3 of 3, 4 of 4 and 4 of 4, runs/release_trees.rst). Run ``release_2_0_b`` judged them from their own trees (make signoff-releases with ``--record`` on the build of ``release_trees``): ``SIGNOFF PASS ipoh_txf: 29 passed``, ``SIGNOFF PASS ipoh_txf_1_1: 30 passed`` and ``SIGNOFF OPEN ipoh_txf_1_2: 29 passed; open: equiv``, with every own check of each tree passing and each tree's record equal to the committed figures (runs/release_2_0.rst).
- F2: at the first 2.0 placement every fence fills to 0.59 or less, the nets through the mouths of strips 0, 1 and 2 take 0.68, 0.42 and 0.38 of their usable tracks, and the trial global route leaves no overflow at any mouth or elsewhere on the die (``first_placement_2_0``). The router needed 18 of its 30 extra iterations, and the box of strip 0 cleared last. The second placement, with the command decoder and the registers in the control fence, passed the same checks. Both overflowed in strip 0 at global route on the tree's database, so the third placement widened the gap between the logic fences of each strip and set the Metal3 adjustment to 0.4. It fills the main fences to 0.59, 0.59 and 0.59, the inserter fences to 0.53, 0.53 and 0.52, the strip register rows to 0.35, 0.35 and 0.39, the port fence to 0.47 and the control fence to 0.54. Its mouths take 408 of 839, 364 of 842 and 327 of 836 usable tracks, and its global route left no overflow on any layer after 17 extra iterations (``route_2_0``).
- F3: with the row in a copy of the pending list, the floorplan check reports 59.29% of the core as a listed miss (``first_placement_2_0``). At the third placement it reads 59.82% (``route_2_0``), and the committed pending list now holds the miss under ``floorplan_utilization``.
- F4: both pin checks passed on the first placement: the order against flow/pin_order.cfg, and the rules read from the database alone.
- F5: the worst setup path at slow was +0.220, +0.455 and +0.626 ns after the tree at placements 1 to 3, +0.345 ns at global route (``route_2_0``) and +0.258 ns at sign-off (``signoff_2_0_dev``). At sign-off it is the command FIFO read into the command decoder (``u_cmd_fifo.rd_index[0]`` to ``u_cmd.beat_data[25]``), from the port fence in strip 0 to the control fence in strip 1 over ten sg13g2_buf_4 repeaters, and the SRAM read into its capture register has +0.626 ns. The six SRAM clock pins are the earliest sinks, at 1.697 to 1.969 ns at slow against the registers' 1.897 to 2.132 ns (flow/clock_report.tcl, ``route_2_0``).
- F6: tests/check_ir_share.py passed on release 1.0's sign-off report from run ``release_1_2`` (0.0755% of ``VDD`` and 0.0629% of ``VSS``). The 2.0 grid gives 270 ``VDD`` and 279 ``VSS`` feed points, the same as the sign-off configuration lists. Fed there, the 2.0 sign-off gave a static drop of 0.060% of ``VDD`` (0.722 mV) and 0.063% of ``VSS`` (0.752 mV), against the block's 1.0% (tests/check_ir_share.py, ``signoff_2_0_dev``).

Review of the release 2.1 plan
------------------------------

Release 2.1 gives 2.0's timing margins back in the same slot, with the same pins, function and bench.
The review of its plan found G1 to G5.

===  ================================================  ========  ==============================================  =====================
id   failing case                                      severity  fix, or reason for none                         covered by
===  ================================================  ========  ==============================================  =====================
G1   The plan took the correlation gap from the        medium    The ECO stage repairs to the aims (+0.55 ns     flow/eco.tcl,
     flow's finish report, which reads nominal                   setup at slow, +0.075 ns hold at fast, 10 ps    flow/eco_extract.tcl
     extraction, while sign-off scales capacitance               more each) on the scaled extraction, resizing   (worst endpoints at
     by 1.12 at slow and 0.88 at fast. The ECO stage             only, with the tree's trunk nets and their      slow and fast before
     read the scaled extraction, but its margins of              rule held through its route. The global-route   and after the
     0.05 ns passed 2.0's +0.258 and +0.066 ns                   repair aims at +0.64 and +0.105 ns, 2.0's       stage); the
     unchanged. Aiming global route at 0.55 plus the             measured gap to sign-off (0.087 and 0.027 ns)   correlation table of
     0.42 ns gap would ask about 0.97 ns.                        above the aims (flow/global_route.tcl).         runs/release_2_1.rst
G2   Not every net between strips 0 and 1 is           medium    The control fence keeps 2.0's box against the   record of the first
     ohp_clk: template write data, slice 4 and 5                 inserter fence (the same 573 cells and four     2.1 placement and
     addresses and enables and inserter 0's selects              boxes). The port logic and FIFOs get their own  runs/release_2_1.rst
     and masks leave the control fence in tx_clk. A              fence west of it.                               (worst paths by class
     control fence grown by the FIFOs would let the                                                              at placement, tree
     placer pull template control west.                                                                          and sign-off)
G3   Leaving txf_ohp_rx in strip 0 while its FIFOs     medium    txf_ohp_rx, both FIFOs and the two ohp_clk      sign-off clocks check;
     move to strip 1 splits the ohp_clk port                     reset synchronizers share one port fence in     make check-mouths on
     registers across macro row 0, and the ohp pins              strip 1. Strip 0 keeps its strip registers and  the placed and the
     lie below the main region.                                  inserter fence alone.                           tree's database
G4   One hand-off Liberty a corner, with the shift     medium    A functional and a shift-mode model at each     make check-abstract
     model's scan-port groups merged in, times reset             corner. The integration notes say that removal  (each model against
     release about 4.5 ns too tight in a functional              in test mode rests on the tester holding the    its own mode) and
     top, or leaves test mode untimed.                           resets.                                         make check-abstract-
                                                                                                                 crossed (each against
                                                                                                                 the other mode, must
                                                                                                                 fail)
G5   With the command path gone the SRAM read is the   low       The clock report gives each macro's lead over   make clock-report-cts
     worst path, and its margin is the SRAM clock                its own capture registers and fails on a read   and make clock-report
     pins' lead. In 2.0 the latest macro pin was                 under +0.6 ns, from the tree on.                (SRAM leads); worst
     already 0.037 ns short of the aimed lead.                                                                   SRAM read at sign-off
===  ================================================  ========  ==============================================  =====================

Where a run has been made, it shows the following.

- G1: the ECO stage read the final 2.1 block exactly as the sign-off did on every register path, and within 8 ps (``ohp_clk`` inputs) and 33 ps (``spe_data`` inputs) on the safe side at the ports (``release_2_1a``, correlation table of runs/release_2_1.rst). Global route, aimed at +0.64 and +0.105 ns, left +0.740 and +0.105 ns, the routed block read +0.280 and +0.029 ns, and the ECO brought it to +0.632 and +0.082 ns in the functional mode. It does not repair the shift mode, where one reset path misses by 0.236 ns. On the development route the first ECO, with pin swaps and the trunk rerouted, lost 0.014 ns and left 13 trunk nets open, which led to resizing only and to the trunk nets held through the route (runs/route_2_1.rst).
- G2: the control fence kept its 573 cells and four boxes. The ``tx_clk`` paths that leave it for strips 0 and 2 have +2.97 to +3.99 ns at sign-off against 2.0's +2.65 to +4.37 ns, none worse by more than 0.44 ns (``release_2_1a``).
- G3: every ``ohp_clk`` tree buffer of the release run lies in strip 1, the sign-off's clocks check passed 16 of 16 items, and the trial global route of the tree's database left no overflow by mouth or over the die. The development placement, where ``u_tx_reset_sync_ohp`` was still free, put an ``ohp_clk`` branch in strip 0 across macro row 0 and failed the clocks check on one clock pin's slew (188.6 ps at typical); that synchronizer and ``u_ohp_reset_sync`` now belong to the port fence.
- G4: on the block of ``release_2_1d`` ``make check-abstract`` passed at both corners in both modes, every port group and reset arc within 25 ps of the flat run (largest 10.2 ps), and ``make check-abstract-crossed`` passed at both corners, each model failing against the other mode's facts at the four reset arcs (``runs/release_2_1.rst``). In the shift mode the release arc of ``tx_rst_n`` is bound by the enable checks of the template write clock gates; the check takes their clock arrival from its own flat session, since the sign-off facts give none at a clock gate. The block of ``release_2_1c`` failed the check (``runs/abstract_2_1.rst``).
- G5: on the release run's tree every SRAM clock pin leads its 64 capture registers by 0.156 to 0.223 ns at slow and every read from it has +0.790 ns or more; at sign-off the worst read has +0.723 ns (slice 2), against 2.0's +0.626 ns.


Ipoh-TXF design review
======================

Before any design work the plan was reviewed by reviewers who had only the requirements and the plan.
They worked concrete cases through it step by step, recomputed its budgets, and reported only faults that they could show with a failing case.
The plan was then fixed as the table states, and each finding names the testbench run or the script that covers it.

The reviewers also checked and found sound the frame, column and B2 group mapping, the A1, A2, J0/Z0, B1 and B2 positions, the scrambler coverage, the 400 reads against the 16 copy cycles, the 2-cycle latency, the SRAM read path, the B2 loop, the port budgets, the SRAM input hold, the outline and band fit, the pins per edge, the strip routing, the scan balance, the even FIFO depths and the template port bandwidth.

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
- R3: in a full-rate refresh ``ohp_in_ready`` is low for at most 26 cycles in a row and 7,592 beats are accepted a frame, at the default FIFO depth of 8 (``test=backpressure``).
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
C1 to C4 leave what is seen at the ports as it was, and C5 brings the RTL back to the interface's rule. None has had a review of its own yet.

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

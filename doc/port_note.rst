Ipoh-TXF port note
==================

Ipoh-TXF moves from sky130 to IHP SG13G2 with one RTL for both kits.
Only the template memory wrapper, the clock gate wrapper and the constraints differ.
The sky130 build, ``ipoh_txf_sky130``, stays as a synthesis-only reference, and on the three-frame sustained workload its netlist must give the same line output, bit for bit, as the signed-off IHP netlist (``make compare-kits``).
At run ``release`` the final IHP netlist and the sky130 reference netlist gave 38,880 equal line words over 3 frames.

The IHP block is signed off and released as 1.0 (run ``release``, commit ``4e92598``, ``SIGNOFF PASS ipoh_txf``).
Releases 1.1 and 1.2 are changes on its routed database and keep its outline. Release 2.0 implements the block again in the next chip's smaller slot (section Release 2.0 outline).
Every measured figure below names the run that gave it, so that it can be brought up to a later run row by row.
A figure that rests on the sky130 SRAM's typical-only Liberty view is marked as an estimate.

Macros
------

=================  =====================================  ==============================================
item               sky130                                 IHP
=================  =====================================  ==============================================
template macro     ``sky130_sram_2kbyte_1rw1r_32x512_8``  ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
count              24, four per 64-bit slice              6, one per slice
size               683.1 x 416.54 um, 6.83 mm2 in all     784.48 x 336.46 um, 1.584 mm2 in all
ports              one read-write and one read port       one port, one access a cycle
use of the ports   writes on port 0, reads on port 1      reads first, then B2 copy and start writes,
                                                          then host writes in the free cycles
pages              address bit 9 picks one of two         both pages and the B2 words in one 1024-word
                   512-word banks                         macro
tied inputs        write mask all ones, port 0 always     ``A_BM`` all ones, ``A_DLY`` 1, BIST low, 208
                   writes                                 pins a macro
timing views       typical only (1.8 V, 25 C)             slow, typical and fast
=================  =====================================  ==============================================

In the sky130 wrapper the two macros of a bank hold bits [63:32] and [31:0] of a slice.
The wrapper keeps the IHP wrapper's interface of one access a cycle, so both netlists follow the same port schedule and the same cycle behaviour.
Both wrappers register the macro inputs, and the read data reaches the capture register at the second rising edge after that.
The sky130 macro drives its read data after the falling edge, and the IHP macro 7.35 ns after the rising edge at slow.

What the single port changed
----------------------------

On sky130 the host's overhead writes went through the read-write port while insertion used the read port, so a write never waited for the line.
The IHP macro has one port, and overhead writes now yield to insertion reads.
The ported RTL gives both kits this one access a cycle, in the following order:

- 400 insertion reads a frame (row 1 words 32 to 47, rows 2 to 9 words 0 to 47). Reads always win.
- 16 B2 copy writes a frame. The B2 accumulators stay a flip-flop register file, and at each frame's end each group's value is written into its B2 word (addresses 432 to 447) for the next frame.
  Group g is written in the port cycle of slot 1429+g, which is one of row 9 words 1429 to 1439 or row 1 words 0 to 4 of the next frame. None of these cycles carries an insertion read.
  When the B2 source is computed, row 5 words 0 to 15 read these words.
- 16 start writes, once after each transmit enable, which zero the B2 words while the timer is idle.
- Host writes, one 64-bit slice a cycle in packet order, in the other 12,544 cycles of a frame.

The B2 words lie outside both pages, and no host packet can address them, so the copies never meet a host write.
The command FIFO absorbs part of each 48-cycle read burst, and ``ohp_in_ready`` drops for the rest. The line never waits.

Cells
-----

=================  ====================================  ==============================================
function           sky130 reference                      IHP
=================  ====================================  ==============================================
clock gate         ``sky130_fd_sc_hd__sdlclkp_1``        ``sg13g2_slgcp_1``, the same pins, with SCE on
                   (GATE, SCE, CLK, GCLK)                ``scan_en``
flip-flop          ``sky130_fd_sc_hd__dfxtp_1``,         ``sg13g2_dfrbpq_1`` for every flop, since each
                   ``dfrtp_1``, ``edfxtp_1`` and         IHP flop has a reset pin, and
                   ``dfstp_1``                           ``sg13g2_sdfrbpq_1`` or ``_2`` once scan is
                                                         inserted
scan lockup latch  none, the reference is not stitched   ``sg13g2_dllrq_1`` with ``RESET_B`` tied high
tie cells          ``sky130_fd_sc_hd__conb_1``, high     ``sg13g2_tiehi`` and ``sg13g2_tielo``, one for
                   and low in one cell                   each tied pin
hold delay cell    none, the reference is not timed      ``sg13g2_dlygate4sd3_1``
                   after synthesis
port driver        ``sky130_fd_sc_hd__buf_4`` into 20    ``sg13g2_buf_4`` into 20 fF
                   fF
synchronizers      plain flops in the RTL                plain flops in the RTL
=================  ====================================  ==============================================

Corners and RC
--------------

- sky130: synthesis only, against the sky130_fd_sc_hd typical library (25 C, 1.80 V). The SRAM has a typical view alone, which synthesis reads as a black box. The reference is not placed, routed or timed with parasitics.
- IHP slow: sg13g2_stdcell_slow_1p08V_125C with the SRAM's slow_1p08V_125C view and maximum RC.
- IHP fast: sg13g2_stdcell_fast_1p32V_m40C with the SRAM's fast_1p32V_m55C view and minimum RC. The kit ships no SRAM view at -40 C, so the macro is timed at -55 C.
- Setup and hold are checked at both corners in both modes.
- IHP typical: 1.20 V, 25 C, for power and static IR drop.
- RC comes from the flow's IHP extraction rules, scaled by 1.12 at slow and 0.88 at fast, and every timing run uses 5% derates, early and late.

Constraints
-----------

Both kits read the same two files, ``constraints/func.sdc`` and ``constraints/shift.sdc``.
The IHP flow times the functional mode (``flow/ipoh_txf_2_0.mk``, and ``flow/config.mk`` in the trees of 1.0 to 1.2), and the sign-off and the hand-off views take both modes (``signoff/ipoh_txf_2_0.toml``, ``signoff/ipoh_txf.toml`` in the 1.0 tree, ``flow/views.tcl``).
The sky130 synthesis reads ``constraints/func.sdc`` (``flow/sky130.mk``, with ABC at 9,645 ps), and ``make early-sky130`` holds both modes to the sky130 limits on the synthesized netlist (``signoff/ipoh_txf_sky130.toml``).
The sky130 limits give no port budgets of their own, but the SDC still sets the IHP figures.

===========================  ==============================  ======================  ===========================
item                         func                            shift                   sky130 reference
===========================  ==============================  ======================  ===========================
``tx_clk``                   9.645 ns, 0.3 ns setup and      40 ns, same             as IHP in each mode
                             0.05 ns hold uncertainty        uncertainties
``ohp_clk``                  16 ns, asynchronous, 0.5 ns     40 ns, in phase with    as IHP in each mode
                             setup and 0.05 ns hold          ``tx_clk``
                             uncertainty
clock arrival                propagated once the tree is     propagated              ideal, since no tree is
                             built                                                   built
test controls                ``test_mode`` 0, and            ``test_mode`` 1 and     as IHP
                             ``scan_en`` 0 in sign-off       ``scan_en`` 1
                             only, so that the flow repairs
                             hold on the shift paths
driver and load              ``sg13g2_buf_4`` on every       same                    ``sky130_fd_sc_hd__buf_4``,
                             input, 20 fF on every output                            which the SDC takes when no
                                                                                     sg13g2 cell is loaded, and
                                                                                     20 fF
derates                      5% early and late on cells and  same                    same, and 10% on the SRAM
                             nets                                                    cells, whose view is
                                                                                     typical only
``spe_*``                    in 3.9 ns, out 4.3 ns, minimum  16 ns each way          func figures
                             0
``line_*``                   out 4.8 ns, minimum 0           16 ns                   func figures
``ohp_in_*``, ``ohp_rd_*``   in 8.0 ns, out 7.2 ns, minimum  16 ns each way          func figures
                             0
``scan_*``                   40% of the period of the clock  16 ns each way, and     every chain port on
                             at the chain's end, 3.9 ns on   ``scan_en`` in 16 ns    ``tx_clk``, since no chain
                             ``tx_clk`` and 6.4 ns on                                is stitched
                             ``ohp_clk``
delay reference              the port register nearest the   same                    the ideal clock edge
                             mean clock arrival
``tx_rst_n``, ``ohp_rst_n``  ``set_max_delay`` 9.6 ns        same                    same
                             ``-ignore_clock_latency``, no
                             hold
FIFO crossings               Gray pointers into the first    same                    same
                             synchronizer stage and FIFO
                             words into the reader's clock,
                             9.6 ns each with no hold
lockup latch                 9.6 ns bound and no hold, from  timed between the two   none
                             the stitched latch              40 ns clocks
fanout limit                 8, the IHP Liberty's default,   same                    none in the sky130 Liberty
                             not set in the SDC
===========================  ==============================  ======================  ===========================

Budgets that changed
--------------------

The template port changed most. The other rows follow from the IHP macro's timing, the IHP cells and the tree that IHP needs.

==========================  ==============================  ==================================  ==========================
budget                      sky130                          IHP                                 source
==========================  ==============================  ==================================  ==========================
host write cycles           12,960 a frame on the write     12,544 a frame after 400 reads and  derived in the
                            port in the sky130 design       16 copies                           specification
                            (derived), 12,544 in the
                            reference
host back-pressure          none from the template in the   ``ohp_in_ready`` low at most 26     bench
                            sky130 design (derived), 26     consecutive ``ohp_clk`` cycles,     ``test=backpressure``,
                            cycles in the reference         7,592 beats a frame, at depth 8     ``release`` record
SRAM read                   0.38 to 0.53 ns after the       7.35 ns after the rising edge at    kit Liberty views
                            falling edge (estimate)         slow, 2.70 ns at fast
SRAM input setup and hold   0.10 and -0.06 ns (estimate)    ``A_DIN`` -0.77 and 0.99 ns at      kit Liberty views
                                                            slow, -0.22 and 0.37 ns at fast
SRAM read slack, slow       not timed                       about 1.2 ns derived, 0.906 ns      specification,
                                                            with ideal clocks                   ``third_placement``
setup WNS, slow             not timed                       +0.550 ns over the whole block      ``release``
                                                                                                sign-off
hold delay cells            none                            about 900 derived for the SRAM      specification,
                                                            inputs, 1,887                       ``release``
                                                            ``sg13g2_dlygate4sd3_1`` in the     netlist
                                                            final netlist with every hold
                                                            repair
``tx_clk`` insertion, slow  no tree                         2.1 ns derived, 2.4 ns aim and 2.7  ``flow/clock_report.tcl``
                                                            ns limit, measured 2.247 ns worst   and sign-off clocks,
                                                            and 2.046 ns mean at the port       ``release``
                                                            registers
``tx_clk`` insertion, fast  no tree                         1.115 ns worst, 0.941 ns mean at    as above
                                                            the port registers
``tx_clk`` skew             no tree                         0.515 ns at slow and 0.281 ns at    ``flow/clock_report.tcl``,
                                                            fast over every sink, limit 0.6 ns  ``release``
clock gate delay            not timed                       0.22 ns at slow into 16 fF          specification
clock gates                 62                              62 ``sg13g2_slgcp_1`` at            ``release``
                            ``sky130_fd_sc_hd__sdlclkp_1``  synthesis, 173 after the tree       netlists
                                                            copies them by cluster
tie cells                   2 ``sky130_fd_sc_hd__conb_1``,  1,937 (1,769 high and 168 low),     ``release``
                            shared by every tied pin        shared within 30 um squares         netlists
synthesized cells           23,180                          26,979 at FIFO depth 8              ``release`` record
                                                                                                (``runs/signoff.csv``)
placed cells                not placed                      34,268 before the tree and 39,715   ``release``
                                                            routed, against 34,000 planned      placement and
                                                                                                sign-off
static IR drop              not analysed                    3% per rail with 1.0% for the       ``release``
                                                            block, measured 0.076% of VDD and   sign-off
                                                            0.063% of VSS
power, typical              not analysed                    51.4 mW on the sustained workload,  ``release``
                                                            against 100 mW for the grid plan    sign-off
==========================  ==============================  ==================================  ==========================

The sky130 netlist counts come from the reference netlist that the kit comparison of ``release`` read.
The 10% SRAM derate of the sky130 constraints covers the same typical-only view as the estimates above.
The static IR drop is itself an estimate, because it rests on the IHP macro's typical power view and on feed points that the chip's grid has not yet fixed (integration notes, Power).
The derivations of the IHP figures are in the specification.

Release 2.0 outline
-------------------

Release 2.0 implements 1.2's function again, on every layer, in the slot that the next chip gives the block.
The kits, cells, corners, constraints and port budgets above stay as they are, and the sky130 reference follows the mainline, line AIS included.
What changes is the outline and what follows from it.

===============  ==========================================  ==========================================
item             releases 1.0 to 1.2                         release 2.0
===============  ==========================================  ==========================================
die              2,524.80 x 1,939.14 um (4.896 mm2), set     2,340.00 x 1,800.00 um (4.212 mm2), set
                 from 52% utilization at an aspect of 1.3    by the chip's slot
core             15.36, 15.12 to 2,509.44, 1,924.02 um       15.36, 15.12 to 2,324.64, 1,784.16 um
utilization      52.00% at synthesis, 54.0% routed           59.82% at the third placement and 62.7%
                 (``first_synthesis``, ``release``)          routed, a listed miss (``route_2_0``,
                                                             ``signoff_2_0_dev``)
strip height     299.8 um                                    about 253 um
main region      905 um wide                                 about 710 um wide
west pin pitch   2.16 to 2.18 um                             1.78 to 1.82 um, as aimed
east pin pitch   4.80 to 4.81 um                             4.42 to 4.45 um, as aimed
IR drop          1.0% of the 3% for the block's grid         the same split
static IR drop   0.076% of VDD, 0.063% of VSS (``release``)  0.060% of VDD, 0.063% of VSS
setup WNS, slow  +0.550 ns (``release``)                     +0.258 ns
hold, fast       +0.075 ns (``release``), +0.021 ns in 1.2   +0.066 ns
                 (``release_1_2``)
insertion, slow  ``tx_clk`` 2.247 ns worst, 2.046 ns mean    ``tx_clk`` 2.132 ns worst, 1.965 ns mean
                 at the port registers, skew 0.515 ns        at the port registers, skew 0.435 ns
                 (``release``)
insertion, fast  ``tx_clk`` 1.115 ns worst, 0.941 ns mean    ``tx_clk`` 1.038 ns worst, 0.903 ns mean
                 at the port registers, skew 0.281 ns        at the port registers, skew 0.237 ns
                 (``release``)
cells            26,979 synthesized, 34,268 before the       27,027 synthesized, 34,981 before the
                 tree, 39,715 routed (``release``)           tree (1,100 spare and tie, ``route_2_0``),
                                                             39,525 at sign-off
power, typical   51.4 mW on the sustained workload           49.7 mW on the sustained workload
                 (``release``)
===============  ==========================================  ==========================================

Releases 1.0 to 1.2 keep their own outline, frozen with their RTL at 52%. For 2.0 the utilization is a miss by construction, since 52% would need 1.x's 4.9 mm2.
Every measured IHP figure in the tables above is that of 1.0.
The measured 2.0 figures in this table are those of the first whole 2.0 sign-off, run ``signoff_2_0_dev``, on the routed block of run ``route_2_0``, with the insertion and skew over every sink from ``flow/clock_report.tcl`` on that block. The release run ``release_2_0`` rebuilt the same routed block and repeated them.
The 2.0 netlist's hold delay cells, tie cells and clock gates have not been counted.

Not run
-------

- The sky130 reference is not placed, routed or timed with parasitics, so its macro figures come from the typical Liberty view alone.
- The whole sign-off of the sky130 reference passed every check that needs only the sources and the synthesized netlist (``sky130_reference``). Its routed-database checks stand in the pending list (``tb/pending``), since the reference has no routed database.
- The IHP figures are from ``release`` unless a row names another run. The earlier run ``third_route_eco`` ended OPEN on electrical, and ``closure`` was the first to sign off (``runs/fourth_route.rst``).

Ipoh-TXF port note
==================

Ipoh-TXF moves from sky130 to IHP SG13G2 with one RTL for both kits.
Only the template memory wrapper, the clock gate wrapper and the constraints differ.
The sky130 build, ``ipoh_txf_sky130``, stays as a synthesis-only reference, and on the three-frame sustained workload its netlist must give the same line output, bit for bit, as the signed-off IHP netlist (``make compare-kits``).

Figures marked as estimates rest on a typical-only or abstract model.

Macros
------

================  ==================================  ===========================================
item              sky130                              IHP
================  ==================================  ===========================================
template macro    sky130_sram_2kbyte_1rw1r_32x512_8   RM_IHPSG13_1P_1024x64_c2_bm_bist
count             24, four per slice                  6, one per slice
size              683.1 x 416.54 um, 6.83 mm2 in all  784.48 x 336.46 um, 1.584 mm2 in all
ports             one read-write and one read port    one port, one access a cycle
use of the ports  writes on port 0, reads on port 1,  reads first, then B2 copy and start writes,
                  not both in one cycle               then host writes in the free cycles
tied inputs       write mask all ones                 ``A_BM`` all ones, ``A_DLY`` 1, BIST low,
                                                      208 pins a macro
timing views      typical only (1.8 V, 25 C)          slow, typical and fast
================  ==================================  ===========================================

In the sky130 wrapper the two macros of a pair hold bits [63:32] and [31:0] of a slice, and address bit 9, the page bit, chooses the pair.
The wrapper keeps the IHP wrapper's interface of one access a cycle, and both netlists therefore follow the same port schedule and the same cycle behaviour.
Both wrappers return read data to the capture register at the next rising edge.

Because the IHP macro has one port, overhead writes now yield to insertion reads.
That is the main change of the port.

Cells
-----

=================  =====================================  ==============================================
function           sky130                                 IHP
=================  =====================================  ==============================================
clock gate         sky130_fd_sc_hd__sdlclkp_1 (``GATE``,  sg13g2_slgcp_1, the same pins
                   ``SCE``, ``CLK``, ``GCLK``)
scan lockup latch  sky130_fd_sc_hd__dlxtn_1               sg13g2_dllrq_1 with ``RESET_B`` tied high
tie cells          sky130_fd_sc_hd__conb_1, high and low  sg13g2_tiehi and sg13g2_tielo, one output each
                   in one cell
flip-flop          with or without reset                  every flop has a reset pin (sg13g2_dfrbpq_1,
                                                          sg13g2_sdfrbpq_1 in scan)
hold delay cell    not needed                             sg13g2_dlygate4sd3_1
port driver        not timed                              sg13g2_buf_4, 20 fF load
=================  =====================================  ==============================================

The sky130 reference is not scan-stitched and holds no lockup latch.
The synchronizers are plain flops in the RTL on both kits.

Corners and RC
--------------

- sky130: synthesis only, against the sky130_fd_sc_hd typical library (25 C, 1.80 V). The SRAM has a typical view alone. The reference is not placed or timed.
- IHP slow: sg13g2_stdcell_slow_1p08V_125C with the SRAM's slow_1p08V_125C view and maximum RC. Setup and hold are checked here.
- IHP fast: sg13g2_stdcell_fast_1p32V_m40C with the SRAM's fast_1p32V_m55C view and minimum RC. Hold is checked here. The kit ships no SRAM view at -40 C, and the macro is timed at -55 C.
- IHP typical: 1.20 V, 25 C, for power and static IR drop.
- RC comes from the flow's IHP extraction rules, and every timing run uses 5% derates, early and late.

Constraints
-----------

============  =======================================  ==============================================
constraint    sky130                                   IHP
============  =======================================  ==============================================
clocks        ``tx_clk`` 9.645 ns, ``ohp_clk`` 16 ns,  the same in ``func``, and both at 40 ns in
              for synthesis                            ``shift``
uncertainty   none                                     0.05 ns hold, 0.3 ns (``tx_clk``) and 0.5 ns
                                                       (``ohp_clk``) setup
port budgets  none                                     as in the specification, counted from the
                                                       mean clock arrival at the port registers
crossings     none                                     ``set_max_delay -ignore_clock_latency`` 9.6 ns
                                                       with ``set_false_path -hold``
shift mode    none                                     ``scan_en`` and ``test_mode`` held at 1,
                                                       ``scan_*`` 16 ns each way
fanout        the library's own                        8 on every net, the clock tree included
============  =======================================  ==============================================

Budgets that changed
--------------------

The template port changed most.
The sky130 design wrote through its read-write port while insertion used the read port, and the ported RTL gives both kits one access a cycle.

=================================  ==============================  =============================================
budget                             sky130 design                   ported RTL, both kits
=================================  ==============================  =============================================
host write cycles a frame          12,960 on the write port        12,544, after 400 reads and 16 copies
B2 copy                            on the write port               on port cycles without a read, row 9 words
                                                                   1429 to 1439 and row 1 words 0 to 4
``ohp_in_ready`` low at full rate  never held off by the template  at most 26 ``ohp_clk`` cycles in a row at the
                                   (estimate, writes drain at      default FIFO depth of 8 (``test=backpressure``)
                                   103.68 M/s)
=================================  ==============================  =============================================

The other budgets, for the sky130 reference as built from the ported RTL and for IHP:

=======================  ==================================  ===============================================
budget                   sky130 reference                    IHP
=======================  ==================================  ===============================================
SRAM clock to read data  0.38 to 0.53 ns after the falling   7.35 ns after the rising edge at slow, so the
                         edge (estimate, typical view)       data goes into a capture register at the pin
SRAM input hold          -0.06 ns (estimate, typical view),  0.99 ns on ``A_DIN`` at slow and 0.37 ns at
                         no delay cells                      fast, about 900 delay cells derived, and the
                                                             SRAM clock branch at the early side
SRAM read slack at slow  not timed                           about 1.2 ns derived, 0.906 ns with ideal
                                                             clocks at ``third_placement``
tie cells                not yet measured                    10,030 at ``third_placement``
placed cells             not placed                          41,079 before the clock tree at
                                                             ``third_placement``, against 34,000 planned
synthesized cells        26,319 (``first_synthesis``)        28,376 at depth 16 (``first_synthesis``)
clock gates              not recounted since the band gates  62 sg13g2_slgcp_1 at ``third_placement``
clock insertion          no tree is built                    about 2.1 ns derived, 2.4 ns aim, 2.7 ns limit,
                                                             3.074 ns estimated on the third placement
                                                             (``cts_trunk_flow``)
clock gate delay         not timed                           0.22 ns at slow
static IR drop           not analysed                        1.0% for the block, 2.0% for the chip grid,
                                                             not yet measured
=======================  ==================================  ===============================================

The derivations of the IHP figures are in the specification.
The measured figures come from the run records named beside them. Routing, sign-off timing and the static IR drop have not been run.

Ipoh-TXF integration notes
==========================

Ipoh-TXF is hardened as one flat block, ``ipoh_txf``, and placed in the chip as an abstract.
The path mapper sits to the west, the SFI-5 gearbox to the east, and the overhead host and the clock and reset sources to the south.
The outline, the edge assignment and the pin order were frozen at RTL freeze and have not changed since.

The block is signed off and released as 1.0. The whole run ``release``, from an empty build folder on commit ``4e92598``, ended ``SIGNOFF PASS ipoh_txf``, and the project's own checks passed on its database (``runs/release.rst``).
Release 1.1 adds spare cells and changes nothing else that the chip sees (section Release 1.1 below). Its whole run ``release_1_1``, on commit ``b38e628``, ended ``SIGNOFF PASS ipoh_txf_1_1`` (``runs/release_1_1.rst``).
Release 1.2 adds line AIS under host control by metal alone on 1.1 (section Release 1.2 below). Its whole run ``release_1_2``, on commit ``1740f45``, ended ``SIGNOFF OPEN ipoh_txf_1_2`` with equivalence open on a fault of the check (``runs/release_1_2.rst``), so 1.2 is not released yet.
Each figure names the run that gave it.

Outline
-------

The outline is set in ``flow/outline.mk`` from the first synthesis, at 52% utilization and an aspect of 1.3.

============  ==============================================  ==================================
item          figure                                          run
============  ==============================================  ==================================
die           0, 0 to 2,524.80, 1,939.14 um (aspect 1.302)    ``flow/outline.mk``, frozen
core          15.36, 15.12 to 2,509.44, 1,924.02 um           ``flow/outline.mk``, frozen
utilization   52.00% at synthesis, 54.0% routed               ``first_synthesis``,
                                                              ``release``
============  ==============================================  ==================================

The LEF's origin is the die's lower left corner.

Pins and edges
--------------

The order is kept in ``flow/pin_order.cfg`` and placed by ``flow/pins.tcl``.

======  ========================================================================================
edge    pins, in order
======  ========================================================================================
west    north to south: ``spe_data[383:256]`` in strip 2, then in strip 1 ``spe_data[255:192]``,
        ``spe_valid``, ``spe_ready``, ``spe_fp``, ``spe_data[191:128]``, then
        ``spe_data[127:0]`` in strip 0
east    north to south: ``line_data[383:256]`` in band 2, then in band 1 ``line_data[255:192]``,
        ``line_fp``, ``line_data[191:128]``, then ``line_data[127:0]`` in band 0
south   west to east: ``tx_clk``, ``tx_rst_n`` (20 to 40 um from the southwest corner), then
        below the macros ``test_mode``, ``scan_en`` and ``scan_in[i]``, ``scan_out[i]`` for i =
        0 to 15, then below the main region ``ohp_clk``, ``ohp_rst_n``, ``ohp_in_valid``,
        ``ohp_in_ready``, ``ohp_in_last``, ``ohp_in_data[63:0]``, ``ohp_rd_valid``,
        ``ohp_rd_ready``, ``ohp_rd_data[31:0]``
north   none
======  ========================================================================================

Within each bus the bits run from the highest at the north or west end to the lowest.
The west pins lie only at strip heights, since the macros are flush with that edge.
Each pin is 0.2 x 1.0 um on the die edge, on a routing track. The west and east pins are on Metal3 and the south pins on Metal2.
The LEF gives every coordinate. The spans below are pin centres in the views of ``third_route_eco``, whose signal pins are the same in those of ``closure`` and ``release``, and the pitch is the even spacing that ``flow/pins.tcl`` aims at before it snaps each pin to a track.

==============  =======  =====  ========================================  ==========
group           layer    pins   span, um                                  pitch, um
==============  =======  =====  ========================================  ==========
west strip 2    Metal3   128    y 1,300 to 1,577                          2.18
west strip 1    Metal3   131    y 662 to 942 (``spe_valid``,              2.16
                                ``spe_ready``, ``spe_fp`` at 803.88,
                                801.78, 799.26)
west strip 0    Metal3   128    y 26 to 303                               2.18
east band 2     Metal3   128    y 1,302 to 1,912                          4.80
east band 1     Metal3   129    y 663 to 1,277 (``line_fp`` at 969.78)    4.80
east band 0     Metal3   128    y 28 to 638                               4.81
south corner    Metal2   2      ``tx_clk`` at x 25.44, ``tx_rst_n`` at x  10.0
                                35.04
south, macros   Metal2   34     x 83 to 1,572 (``test_mode`` first)       45.1
south, main     Metal2   103    x 1,629 (``ohp_clk``) to 2,496            8.50
==============  =======  =====  ========================================  ==========

Port budgets
------------

The budgets are those of the specification, in the functional mode.
Each is counted from the clock edge at the block's port registers, taken at the register nearest the mean arrival, so the block's insertion delay does not use up the chip's share.
The minimum delay outside is 0 on every port, and the block meets hold with it.
The chip's share therefore holds when the mapper's, the gearbox's and the host's registers are clocked at the same time as the block's port registers, whose arrivals are given under Clocks.

===================================================  ==================  ====================  =============
ports                                                chip's share        left in the block     clock
===================================================  ==================  ====================  =============
``spe_data``, ``spe_valid``                          3.9 ns              5.45 ns               ``tx_clk``
``spe_ready``, ``spe_fp``                            4.3 ns              5.05 ns               ``tx_clk``
``line_data``, ``line_fp``                           4.8 ns              4.55 ns               ``tx_clk``
``ohp_in_data``, ``ohp_in_last``, ``ohp_in_valid``   8.0 ns              7.5 ns                ``ohp_clk``
``ohp_rd_ready``                                     8.0 ns              7.5 ns                ``ohp_clk``
``ohp_in_ready``, ``ohp_rd_data``, ``ohp_rd_valid``  7.2 ns              8.3 ns                ``ohp_clk``
``scan_in``, ``scan_out`` (shift, 40 ns)             16 ns each way      23.7 ns (23.5 ns on   chain's clock
                                                                         ``ohp_clk``)
``scan_in``, ``scan_out`` (functional)               3.9 ns on           the rest of the       chain's clock
                                                     ``tx_clk``, 6.4 ns  period
                                                     on ``ohp_clk``
===================================================  ==================  ====================  =============

The block's share is the period less the setup uncertainty and the chip's share.
Every port path met setup and hold at both corners in both modes, with +0.550 ns and +0.075 ns worst over the block (``release`` sign-off).

- The block was timed with sg13g2_buf_4 driving every input and 20 fF on every output.
- Every input but the clocks, ``scan_en`` and ``test_mode`` enters through one buffer at its pin (``flow/port_buffers.tcl``), so the chip's driver sees a short wire and one buffer input: at most 8.5 fF on a data input in the slow model. ``test_mode`` has 0.154 pF and ``scan_en`` 31 fF.
- ``spe_ready`` and ``spe_fp`` are driven by sg13g2_buf_8 and the other functional outputs by sg13g2_buf_1 port buffers (``release`` netlist, as at ``closure``). A chip wire much above 20 fF needs a buffer near the pin.
- ``tx_rst_n`` and ``ohp_rst_n`` have no budget. They are asynchronous, and each reaches its synchronizers within 9.6 ns inside the block.
- ``test_mode`` is held at 0 and ``scan_en`` at 0 in the functional mode, and both at 1 in shift. ``scan_en`` has 16 ns in shift.

Clocks
------

``tx_clk`` enters at the southwest corner and reaches the line registers on the east edge through the block's own trunk.
The gearbox clocks from the same source, so the chip's branch to the gearbox should carry the block's insertion at its port registers in addition to the chip's own route to the ``tx_clk`` pin.
The Liberty views time every port from the clock pin with the block's insertion inside the arc (source latency 0).
Each corner's view is written in its own session, which keeps the slow clock-to-output out of the fast view.
The delay arcs to the outputs carry no OCV derate: derate the block's cell delays with the chip's own cells (5% early and late, ``set_timing_derate -cell_delay``).
The setup and hold constraints at the inputs carry the derate already, since a cell-delay derate does not reach a constraint; do not add a check derate on the block.
The constraints are scalars, written with the slew that sg13g2_buf_4 gives at each input. A much slower edge at an input makes them optimistic.
Placed in a scratch top with the specification's budgets, the models agree with the flat sign-off within 10 ps at every port at both corners (``make check-abstract``, ``runs/view_checks.rst``).

==================================================  =========  =========  ========================================
figure                                              slow       fast       run
==================================================  =========  =========  ========================================
``tx_clk`` mean arrival at its 800 port registers   2.046 ns   0.941 ns   ``release`` sign-off, clocks
``tx_clk`` port register farthest from that mean    0.355 ns   0.169 ns   ``release`` sign-off, clocks
``tx_clk`` worst insertion over every sink          2.247 ns   1.115 ns   ``flow/clock_report.tcl``,
                                                                          ``release``
``tx_clk`` skew over every sink                     0.515 ns   0.281 ns   ``flow/clock_report.tcl``,
                                                                          ``release``
``ohp_clk`` mean arrival at its 586 port registers  0.843 ns   0.375 ns   ``release`` sign-off, clocks
``ohp_clk`` port register farthest from that mean   0.119 ns   0.052 ns   ``release`` sign-off, clocks
==================================================  =========  =========  ========================================

The farthest ``tx_clk`` port register is the SPE fill flag (``u_spe_in.spe_fill``), 1.691 ns at slow.
The specification limits ``tx_clk`` to 2.7 ns of insertion and 0.6 ns of skew at slow, measured over every sink with the SRAM clock pins included.
The derived insertion is about 2.1 ns and the routed aim 2.4 ns.

``ohp_clk`` enters on the south edge below the main region, and its insertion has no limit.
The two clocks are asynchronous in the functional mode, and every crossing between them is inside the block.
In shift mode the tester drives both at 25 MHz in phase.

Resets
------

``tx_rst_n`` and ``ohp_rst_n`` are active low and are asserted asynchronously.
Each is released through a two-flop synchronizer in its own domain, and reaches the other domain through a synchronizer that both asserts and releases on that domain's clock.
The chip therefore needs no timing relation between a reset and either clock.

- Each reset must be held low for at least 32 ``tx_clk`` cycles and 16 ``ohp_clk`` cycles with both clocks running, which is 309 ns at the functional rates.
- Either reset may be asserted alone or both together. What each does alone is given in the interface specification, Resets.
- No port accepts a transfer while the logic behind it is in reset. ``spe_ready`` is low, and ``ohp_in_ready`` and ``ohp_rd_valid`` are low and change only on ``ohp_clk`` edges.
- ``ohp_in_ready`` rises at most 4 ``ohp_clk`` cycles after either reset is released.
- After ``tx_rst_n`` the line stays idle (``line_data`` 0, ``line_fp`` low) until the host sets ``tx_enable``. The first ``line_fp`` then comes at most 192 ``tx_clk`` cycles after the ``ohp_clk`` edge that accepted the write.
- In ``test_mode`` the resets bypass the synchronizers and follow their pins. The tester holds both released while it shifts.

Power
-----

The block's supply pins are vertical TopMetal1 straps of ``VDD`` and ``VSS`` over the whole block, macros included.
The block has no ring, draws no TopMetal2 and no TopVia2, and is fed only where the chip's TopMetal2 straps cross its straps.

==================  ============================================================================
item                figure
==================  ============================================================================
strap width         3.6 um
straps              33 a net, each net at a 75.6 um pitch
VSS strap centres   x = 34.26 + 75.6 k um, k = 0 to 32
VDD strap centres   x = 72.06 + 75.6 k um, 37.8 um east of each VSS strap
strap extent        from y = 14.49 um (VSS) or 14.90 um (VDD) to y = 1,924.24 um or above
supply              1.20 V typical, 1.08 V slow, 1.32 V fast
power               51.4 mW at typical on the sustained workload, about 43 mA
                    (``release`` sign-off)
==================  ============================================================================

We ask the chip grid for the following:

- horizontal TopMetal2 straps of ``VDD`` and ``VSS`` across the full width of the block, in pairs at a pitch of at most 200 um, with the first pair within 50 um of the south core edge, which gives at least 10 pairs
- a TopVia2 array at every crossing with the block's TopMetal1 straps of the same net
- a static drop of at most 2.0% of each rail from the pads to those crossings

The specification's 3% per rail covers the whole path, and the drops of the two levels add.
The block keeps the other 1.0% for its own grid.
Its IR run took the sparsest grid that the list above allows, with ideal sources at the crossings (``flow/power_sources.tcl``, the ``[power]`` table of ``signoff/ipoh_txf.toml``):

- ``VDD`` straps at y = 65.12 + 200 k um and ``VSS`` straps 20 um north of each, k = 0 to 9
- 330 feed points a rail, one at each crossing with a strap of the same net

=====  ===================  ======  ==========================
rail   drop                 share   run
=====  ===================  ======  ==========================
VDD    0.076% (0.906 mV)    1.0%    ``release`` sign-off
VSS    0.063% (0.755 mV)    1.0%    ``release`` sign-off
=====  ===================  ======  ==========================

The figures are static, at typical, with the workload's activity.
They are estimates, because they rest on the macro's typical power view and LEF abstract and on feed points that the chip has not yet fixed.
A chip grid with other strap positions needs the IR run again with its own feed points in ``[power]``.
The spacing within a pair is the chip's choice, and 20 um is only what the run assumed.

Keep-outs and free layers
-------------------------

- Metal1 to TopMetal1 belong to the block over the whole die. The LEF obstructs them from y = 0 to 1,924.65 um over the full width, and the block's wires reach the die edge on Metal2 to Metal5 where they run to the pins (GDS of ``release``). The 14.49 um along the north edge, above the obstruction, holds no shape of the block.
- TopMetal2 and TopVia2 stay free for the chip over the whole block. The block holds no TopMetal2 shape (``tests/check_tm2.py`` and the sign-off's routing check, ``release``).
- The kit's rule TM2.bR (5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for over 50 um) is the chip's to keep, in its straps over the block too.
- The block asks for no halo around its die. Its macro halos and blockages are inside the core and are not part of the abstract.

Not checked at block level
--------------------------

- Metal density and fill. The GDS holds no metal fill, and the sign-off's DRC did not check density (``release``). Fill over the block and the density check are left to the chip.
- The SRAM macros inside. DRC and LVS took them as the kit's black boxes.
- The chip's grid. The IR run fed the block from ideal sources at assumed crossings, and the chip's 2.0% is not analysed.
- Dynamic drop, electromigration and crosstalk. The sign-off has no check for them, and none was run.
- Antennas on the chip's wires into the pins. The block's own wires pass the antenna check, and the LEF carries no antenna figures for the pins.
- The block against its neighbours. No check of spacing or of shapes across the die edge was run.
- Timing against the real mapper, gearbox and host. The block meets the budgets above, and the chip's side of each is the chip's.
- The shift mode in the Liberty views. No shift model is written, so the scan ports are timed only in the flat sign-off.

Hand-off views
--------------

``make views`` builds each view from the routed database of a clean checkout.
The released views are those of run ``release`` (commit ``4e92598``). The LEF and the two Liberty files are committed under ``views/``, written from a trial build of the same flow, and every whole sign-off run compares them with the views that it rebuilds; the release run found them equal (``[[rebuilt]]``, 3 of 3).

==================  ==============================================================
view                content
==================  ==============================================================
GDS                 the routed block, with the macros' own layout merged
LEF                 abstract with pins, obstructions and TopMetal1 supply pins
Liberty, slow       1.08 V, 125 C, maximum RC
Liberty, fast       1.32 V, -40 C cells with the macros' -55 C view, minimum RC
netlist             the final gate-level netlist, without fill cells
SPEF                parasitics at slow and fast
SDC                 constraints for the functional and shift modes
pin order           the edge and order tables above, with coordinates in the LEF
port note           the sky130 to IHP mapping and the changed budgets
==================  ==============================================================

Release 1.1
-----------

Release 1.1 is release 1.0 with spare cells, for later changes of function in metal alone. Its function, pins, pin order, outline, clock tree and every cell and wire of 1.0 are unchanged. The ECO added only the spare and tie cells and the tie nets between them, and the frozen check of its sign-off holds it to that (``signoff/ipoh_txf_1_1.toml``).

The top-level owner takes in:

- The GDS, LEF and Liberty of 1.1 from ``make views-1-1``. The LEF and the Liberty files are committed under ``views/release_1_1/``. The LEF equals 1.0's in size, pins, pin layers, pin shapes and obstructions (``make compare-lef``), so the chip's floorplan and routing to the block stand. Only the order of the pins in the file differs: 1.1 lists ``VDD`` and ``VSS`` first, since its database is read from DEF. The Liberty files list those two supply pins first too. Their timing agrees with 1.0's within 5 ps at every port but two: the setup and hold constraints of ``spe_data[60]`` and ``spe_data[192]`` moved by up to 10.4 ps at slow (3.0 ps at fast), from tie nets beside their input nets (``runs/release_1_1.rst``).
- The spare list, ``views/release_1_1/ipoh_txf_spares.csv``: each spare and tie cell with its master, place and orientation, and for each spare flop its nearest ``tx_clk`` leaf with room for a sink, that leaf's sink count and its distance. The specification's section on spare cells gives the mix and the counts near the registers of the planned change.

What did not change: the port budgets, the clocks and their insertion at the port registers, the supply pins and the feed points, and the timing figures above, which the 1.1 sign-off measured again (``runs/release_1_1.rst``). The 1.0 views stay as released under ``views/``.

Release 1.2
-----------

Release 1.2 lets the host send line AIS (AIS-L). It is an ECO on release 1.1's routed database that only rewires 16 of its spare cells, their tie nets and nets of the design. No cell is added, removed, moved or resized, and the base layers, the outline, the pins, the pin order and the abstract are those of 1.1 (``signoff/ipoh_txf_1_2.toml``, ``runs/release_1_2.rst``).

For the top-level owner:

- CONTROL bit 6, ``ais_line``, resets low and reads back like the other bits. It is taken at frame starts under the frame set's rule, so a write reaches the line as CONTROL writes always have. In a frame sent with it set, rows 4 to 9 of the transport overhead and every SPE word are 0xFF before scrambling, the section overhead is sent as usual, and the line keeps its framing, rate and latency. ``doc/interface.rst`` gives the outcome wherever AIS meets another setting. Software that writes CONTROL must keep bit 6 low unless it means to send AIS. In 1.0 and 1.1 the bit reads 0.
- The views to take in are the GDS, LEF and Liberty of 1.2 from ``make views-1-2``. The LEF and the Liberty files are committed under ``views/release_1_2/``. The LEF equals 1.1's in size, pins, pin layers, pin shapes and obstructions (``make compare-lef-1-2``), so the chip's floorplan and routing to the block stand.
- The Liberty models differ from 1.1's by at most 1.5 ps at slow (0.5 ps at fast) at every functional port (``spe_fp`` the largest), and by at most 3.1 ps at the scan ports but three. ``scan_in[10]``, ``scan_out[9]`` and ``scan_out[10]`` move by up to 16.5 ps at slow (2.7 ps at fast): the first flop of chain 10 and the last flops of chains 9 and 10 sit below the upper ``tx_clk`` net that now also drives a spare leaf buffer, and their clock comes 15.6 ps later. The scan ports have no functional budget.
- The spare list, ``views/release_1_2/ipoh_txf_spares.csv``, marks the 16 spares that 1.2 uses, with the pins and nets each joins. For the unused spare flops it gives the nearest ``tx_clk`` leaf without a clock gate that has room for a sink.
- The masks that differ from 1.1's are those that the mask comparison of the two GDS files lists (``make mask-layers``, ``runs/release_1_2.rst``). Every base layer and TopMetal1 are unchanged.

What did not change: the port budgets, the clocks, the supply pins and the feed points, the pins and the pin order. The ``tx_clk`` tree gains the three flops and two leaf buffers, and its insertion and skew over every sink are unchanged at 2.247 ns and 0.515 ns at slow. The 1.0 and 1.1 views stay as released under ``views/`` and ``views/release_1_1/``.

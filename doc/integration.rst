Ipoh-TXF integration notes
==========================

Ipoh-TXF is hardened as one flat block, ``ipoh_txf``, and placed in the chip as an abstract.
The path mapper sits to the west, the SFI-5 gearbox to the east, and the overhead host and the clock and reset sources to the south.
The edge assignment and the pin order were frozen at RTL freeze and have not changed since.
Releases 1.0 to 1.2 share the outline that was frozen with them. Release 2.0 takes the next chip's smaller slot with the same edges and pin order (section Release 2.0 below), and release 2.1 replaces it in the same slot with 1.x's hold margin and the mended ``tx_rst_n`` (section Release 2.1 below).

==========  ===========  ===================  ====================================================  =========================
release     commit       run                  verdict                                               status
==========  ===========  ===================  ====================================================  =========================
1.0         ``4e92598``  ``release``          ``SIGNOFF PASS ipoh_txf``                             released, signed off
1.1         ``b38e628``  ``release_1_1``      ``SIGNOFF PASS ipoh_txf_1_1``                         released, signed off
1.2         ``1740f45``  ``release_1_2``      ``SIGNOFF OPEN ipoh_txf_1_2: 29 passed; open:         released, not signed off
                                              equiv``, and with ``--release`` ``SIGNOFF FAIL
                                              ipoh_txf_1_2: 30 passed; failed: equiv`` (record 21
                                              of 21)
2.0         ``58bdd8e``  ``release_2_0``      ``SIGNOFF PASS ipoh_txf_2_0: 29 passed``, and with     released, signed off
                                              ``--release`` ``SIGNOFF PASS ipoh_txf_2_0: 30
                                              passed`` (record 21 of 21)
2.1         ``b258531``  ``release_2_1c``     ``SIGNOFF PASS ipoh_txf_2_1: 29 passed``, and with     superseded, not signed
                                              ``--release`` ``SIGNOFF PASS ipoh_txf_2_1: 30          off: ``make
                                              passed``; ``make check-abstract`` failed 4 of 4 runs   check-abstract`` failed
2.1         ``50a7d1a``  ``release_2_1d``     ``SIGNOFF PASS ipoh_txf_2_1: 29 passed``, and with     released, signed off
                                              ``--release`` ``SIGNOFF PASS ipoh_txf_2_1: 30
                                              passed`` (record 21 of 21)
==========  ===========  ===================  ====================================================  =========================

Release 1.0 is the block of the whole run ``release``, from an empty build folder, and the project's own checks passed on its database (``runs/release.rst``).
Release 1.1 adds spare cells and changes nothing else that the chip sees (section Release 1.1 below, ``runs/release_1_1.rst``).
Release 1.2 adds line AIS under host control by metal alone on 1.1 (section Release 1.2 below, ``runs/release_1_2.rst``).
Release 2.0 implements the block again in the next chip's slot. It is the block of run ``release_2_0``, from an empty build folder, and the project's own checks passed on its database (section Release 2.0 below, ``runs/release_2_0.rst``).
Release 2.1 is the block of run ``release_2_1d`` on ``50a7d1a``. The block first released as 2.1 on ``b258531`` failed ``make check-abstract``, so it was not signed off, and its timing models are superseded; its LEF and pins are the same (section Release 2.1 below).

The one open item of 1.2 is equivalence, which stands as a ``tool:`` row, a fault of the check.
After resynthesis the check leaves seven B1 parity registers undecided, because its miter does not decide two associations of one XOR tree.
``tests/prove_points.py`` at commit ``1740f45`` (``make prove-points``) decides them, and proved them and the three new registers equal in the release run.
With such a row, work and releases go on from the best routed database, so 1.2 is released with its verdicts as they stand, and it is not signed off.
Every own check passed on its database.

Releases 1.0, 1.1 and 1.2 are rebuilt from their own release commits by ``releases.mk`` (``make signoff-releases``), each with its own tree's Makefile, configuration and sources (``runs/release_trees.rst``), and so is release 2.0 (``make compare-release-2-0``).
The make targets and sign-off configurations that the sections on 1.0 to 2.0 name are those of each release's tree.
The sections up to Release 1.2 give the figures of 1.0, which 1.1 and 1.2 keep unless their sections say otherwise.
Each figure names the run that gave it.

Outline
-------

The outline of releases 1.0 to 1.2 was set in ``flow/outline.mk`` of their trees from the first synthesis, at 52% utilization and an aspect of 1.3.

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
In release 2.1 ``tx_rst_n`` takes the line and SPE ports low at once and reaches the rest of the ``tx_clk`` logic through a synchronizer that also asserts on ``tx_clk``, by the third edge after the pin falls.
The chip therefore needs no timing relation between a reset and either clock.

- Each reset must be held low for at least 32 ``tx_clk`` cycles and 16 ``ohp_clk`` cycles with both clocks running, which is 309 ns at the functional rates.
- Either reset may be asserted alone or both together. What each does alone is given in the interface specification, Resets.
- No port accepts a transfer while the logic behind it is in reset. ``spe_ready`` is low, and ``ohp_in_ready`` and ``ohp_rd_valid`` are low and change only on ``ohp_clk`` edges.
- ``ohp_in_ready`` rises at most 4 ``ohp_clk`` cycles after either reset is released.
- After ``tx_rst_n`` the line stays idle (``line_data`` 0, ``line_fp`` low) until the host sets ``tx_enable``. The first ``line_fp`` then comes at most 192 ``tx_clk`` cycles after the ``ohp_clk`` edge that accepted the write.
- In ``test_mode`` the resets bypass the synchronizers and follow their pins. The tester holds both released while it shifts.
- Releases 1.0 to 2.0 can write a wrong word into the template when ``tx_rst_n`` asserts while a template access is due, since their reset clears the registers behind the macro inputs asynchronously over several nanoseconds of tree. The word lands at an address that no host write named and stays until the host rewrites it. With those releases the host must reload the whole template after each ``tx_rst_n``. Release 2.1 mends this.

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
Its IR run took the sparsest grid that the list above allows, with ideal sources at the crossings (``flow/power_sources.tcl``, the ``[power]`` table of ``signoff/ipoh_txf.toml`` at commit ``4e92598``):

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
- The shift mode in the Liberty views of 1.0 to 1.2. No shift model is written for them, so their scan ports are timed in shift mode only in the flat sign-off. The 2.0 views carry the shift arcs (section Release 2.0).

Hand-off views
--------------

``make views`` builds each view from the routed database of a clean checkout.
The released views are those of run ``release`` (commit ``4e92598``). The LEF and the two Liberty files are committed under ``views/release_1_0/``, written from a trial build of the same flow, and every whole sign-off run compares them with the views that it rebuilds; the release run found them equal (``[[rebuilt]]``, 3 of 3).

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

What did not change: the port budgets, the clocks and their insertion at the port registers, the supply pins and the feed points, and the timing figures above, which the 1.1 sign-off measured again (``runs/release_1_1.rst``). The 1.0 views stay as released under ``views/release_1_0/``.

Release 1.2
-----------

Release 1.2 lets the host send line AIS (AIS-L). It is released at commit ``1740f45`` without sign-off, as the start of these notes explains. It is an ECO on release 1.1's routed database that only rewires 16 of its spare cells, their tie nets and nets of the design. No cell is added, removed, moved or resized, and the base layers, the outline, the pins, the pin order and the abstract are those of 1.1 (``signoff/ipoh_txf_1_2.toml``, ``runs/release_1_2.rst``).

For the top-level owner:

- CONTROL bit 6, ``ais_line``, resets low and reads back like the other bits. It is taken at frame starts under the frame set's rule, so a write reaches the line as CONTROL writes always have. In a frame sent with it set, rows 4 to 9 of the transport overhead and every SPE word are 0xFF before scrambling, the section overhead is sent as usual, and the line keeps its framing, rate and latency. ``doc/interface.rst`` gives the outcome wherever AIS meets another setting. Software that writes CONTROL must keep bit 6 low unless it means to send AIS. In 1.0 and 1.1 the bit reads 0.
- The views to take in are the GDS, LEF and Liberty of 1.2 from ``make views-1-2``. The LEF and the Liberty files are committed under ``views/release_1_2/``. The LEF equals 1.1's in size, pins, pin layers, pin shapes and obstructions (``make compare-lef-1-2``), so the chip's floorplan and routing to the block stand.
- The Liberty models differ from 1.1's by at most 1.5 ps at slow (0.5 ps at fast) at every functional port (``spe_fp`` the largest), and by at most 3.1 ps at the scan ports but three. ``scan_in[10]``, ``scan_out[9]`` and ``scan_out[10]`` move by up to 16.5 ps at slow (2.7 ps at fast): the first flop of chain 10 and the last flops of chains 9 and 10 sit below the upper ``tx_clk`` net that now also drives a spare leaf buffer, and their clock comes 15.6 ps later. The scan ports have no functional budget.
- The spare list, ``views/release_1_2/ipoh_txf_spares.csv``, marks the 16 spares that 1.2 uses, with the pins and nets each joins. For the unused spare flops it gives the nearest ``tx_clk`` leaf without a clock gate that has room for a sink.
- The masks that differ from 1.1's are those that the mask comparison of the two GDS files lists (``make mask-layers``, ``runs/release_1_2.rst``). Every base layer and TopMetal1 are unchanged.

What did not change: the port budgets, the clocks, the supply pins and the feed points, the pins and the pin order. The ``tx_clk`` tree gains the three flops and two leaf buffers, and its insertion and skew over every sink are unchanged at 2.247 ns and 0.515 ns at slow. The 1.0 and 1.1 views stay as released under ``views/release_1_0/`` and ``views/release_1_1/``.

Release 2.0
-----------

Release 2.0 puts the block into the next chip's slot, 14% smaller than that of 1.x.
Every layer is new, since 2.0 is a full implementation of release 1.2's function and not an ECO.
The design in the abstract is still ``ipoh_txf``. Its sign-off level is ``ipoh_txf_2_0`` (``signoff/ipoh_txf_2_0.toml``), whose locked limits differ from those of 1.x only in the die area.
The figures below are those of the first whole 2.0 sign-off, run ``signoff_2_0_dev`` on a development build, which judged the routed block of run ``route_2_0`` (``runs/route_2_0.rst``), unless a figure names another run.
It ended ``SIGNOFF FAIL ipoh_txf_2_0 (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults``, since the record check needs a row in ``runs/signoff.csv`` from a run with ``--record``.
The release run ``release_2_0`` (``make signoff-2-0`` from an empty build folder with ``--record`` on commit ``58bdd8e``) rebuilt a routed block byte-identical to that of ``route_2_0`` and gave ``SIGNOFF PASS ipoh_txf_2_0: 29 passed; not applicable: lock, frozen, levels, faults, record``, with the same figures. ``--release`` on its build then gave ``SIGNOFF PASS ipoh_txf_2_0: 30 passed`` (record 21 of 21), so 2.0 is released and signed off.

What does not change for the top level:

- the ports, packets, registers and resets, line AIS included, as the interface specification gives them
- the port budgets, the clocks, their limits, and the latency of 2 cycles
- the edge of every pin, the pin order (``flow/pin_order.cfg``), the pin layers and size, and the rules of section Pins and edges
- the supply pins, vertical TopMetal1 straps of the same width and pitch, and the keep-outs, with no TopMetal2 or TopVia2 in the block
- the 3% static drop per rail and its split, 2.0% for the chip and 1.0% for the block

What changes is the outline, the pin positions, the feed points and the arrivals of the clocks at the port registers, and the timing models now carry the shift mode at the scan ports.

Every path meets setup and hold at every corner in both modes. The table gives the figures of ``signoff_2_0_dev`` beside those of run ``release`` for 1.x.

=========================  ==========================================================  ===================
figure                     2.0                                                         1.x
=========================  ==========================================================  ===================
setup, slow                +0.258 ns functional, +0.517 ns shift                       +0.550 ns
setup, typical and fast    +3.61 ns and +3.97 ns
hold, fast                 +0.066 ns in both modes                                     +0.075 ns, and
                                                                                       +0.021 ns in 1.2
                                                                                       (``release_1_2``)
hold, slow and typical     +0.261 ns and +0.148 ns
power, typical             49.7 mW on the sustained workload (internal 33.7,           51.4 mW
                           switching 16.0, leakage 0.02 mW), 10.3 mW of it in the
                           clock network
cells                      27,027 at synthesis, 39,525 at sign-off                     26,979 and 39,715
wire                       4.93 m, 0 router violations                                 5.15 m
DRC and LVS                0 markers (3 of 3 items), LVS clean (10 of 10)              0, clean
TopMetal2                  0 shapes                                                    0 shapes
=========================  ==========================================================  ===================

The worst hold path is a port path, ``scan_in[14]`` into the scan data pin of a B2 group register with its input delay of 0. The next is an SRAM data input, ``u_template_mem.g_slice[0].write_word[18]`` to ``u_slice_0``, at +0.070 ns.
The worst setup path is the command FIFO read into the command decoder, between two registers inside the block.

Outline
~~~~~~~

==============  ===========================================================  ============================
item            figure                                                       source
==============  ===========================================================  ============================
die             0, 0 to 2,340.00, 1,800.00 um (4.212 mm2, aspect 1.30)       the chip's slot,
                                                                             ``flow/outline.mk``
core            15.36, 15.12 to 2,324.64, 1,784.16 um                        ``flow/outline.mk``
strips          y 15.12 to 268.38, 604.84 to 858.06 and 1,194.52 to          ``flow/bands.tcl``
                1,447.70 um
main region     x 1,614.32 um to the east core edge                          ``flow/bands.tcl``
utilization     59.82% at the third placement (floorplan check) and 62.7%    ``route_2_0``,
                routed, against the specification's 52%                      ``signoff_2_0_dev``
==============  ===========================================================  ============================

The macros stay flush with the west core edge, so the west edge again takes pins only at the heights of the three strips, which are about 253 um tall in 2.0.
The utilization is a miss by construction, because the slot sets the outline and 52% would need 1.x's 4.9 mm2. Releases 1.0 to 1.2 keep 52%.

Pin positions
~~~~~~~~~~~~~

``flow/pins.tcl`` places every group from the 2.0 geometry, evenly over its strip, band or stretch of the south edge with 10 um kept clear at each end, and snaps each pin to a track.
The 1.x positions do not carry over. Scaled to the new outline they would put some ``spe_data`` pins level with a macro (design review, F4).

==============  =======  =====  ========================================  ==========
group           layer    pins   spread over, um                           pitch, um
==============  =======  =====  ========================================  ==========
west strip 2    Metal3   128    y 1,204.52 to 1,437.70                    1.82
west strip 1    Metal3   131    y 614.84 to 848.06                        1.78
west strip 0    Metal3   128    y 25.12 to 258.38                         1.82
east band 2     Metal3   128    y 1,204.52 to 1,774.16                    4.45
east band 1     Metal3   129    y 614.84 to 1,184.52                      4.42
east band 0     Metal3   128    y 25.12 to 594.84                         4.45
south corner    Metal2   2      x 20 to 40 (``tx_clk``, ``tx_rst_n``)     10.0
south, macros   Metal2   34     x 60 to 1,594.32 (``test_mode`` first)    45.1
south, main     Metal2   103    x 1,624.32 (``ohp_clk`` first) to         6.70
                                2,314.64
==============  =======  =====  ========================================  ==========

The spans and pitches above are the script's aim. The placed centre of every signal pin, read from the 2.0 LEF, is listed in ``views/release_2_0/ipoh_txf_pins.csv`` (name, edge, layer, x and y in um), which ``flow/pin_positions.py`` writes from the LEF. The list runs in the order of ``flow/pin_order.cfg``.

Feed points and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

The block's TopMetal1 straps keep 1.x's width, pitch and origin, so 2.0 has 30 ``VDD`` straps at x = 72.06 + 75.6 k um (k = 0 to 29) and 31 ``VSS`` straps at x = 34.26 + 75.6 k um (k = 0 to 30).
We ask the chip grid for what section Power asks in 1.x: TopMetal2 pairs across the full width at a pitch of at most 200 um, the first within 50 um of the south core edge, a TopVia2 array at every crossing with a strap of the same net, and at most 2.0% of each rail from the pads to the crossings.
In the 2.0 slot the sparsest such grid has 9 pairs, ``VDD`` at y = 65.12 + 200 k um and ``VSS`` 20 um north of each, k = 0 to 8.
That gives 270 feed points on ``VDD`` and 279 on ``VSS``.

The feed points are the ``[power]`` sources of ``signoff/ipoh_txf_2_0.toml``, printed from the grid by ``flow/power_sources.tcl``. Given the configuration, the same script compares them with the grid of a database and fails on any difference. The placed 2.0 grid gave exactly these points (``first_placement_2_0``).
The sign-off's IR run feeds the block at these points alone, and ``tests/check_ir_share.py`` holds each rail's drop to the block's 1.0% and fails on a drop that was not taken at the feed points.

=====  ==============  ======  ==========================
rail   drop            share   run
=====  ==============  ======  ==========================
VDD    0.060%          1.0%    ``signoff_2_0_dev``
       (0.722 mV)
VSS    0.063%          1.0%    ``signoff_2_0_dev``
       (0.752 mV)
=====  ==============  ======  ==========================

As in 1.x, the figures are static, at typical, with the workload's activity, and they are estimates for the reasons given in section Power.
A chip grid with other strap positions needs the IR run again with its own feed points, as in 1.x.

Clocks
~~~~~~

The ``tx_clk`` tree is built as in 1.x, with the block's own trunk from the southwest corner.
Every clock gate copy now has at least one leaf level, so a copy with few registers is no longer a level early. In 1.x the SPE fill flag, alone on its copy, came 0.14 ns before every other sink and set the skew. In 2.0 no register is below depth 14.
The SRAM clock pins are aimed 0.2 ns before the latest register tap.
On the routed block they are the earliest sinks, 1.697 to 1.969 ns at slow, and the earliest is 0.32 ns before the mean, so they set the skew over every sink. The registers alone span 1.897 to 2.132 ns (0.235 ns), and the worst clock slew at a sink is 0.104 ns at slow (``flow/clock_report.tcl`` on the routed database of ``route_2_0``).

The arrivals at the port registers, which the chip's branch to the gearbox must match (section Clocks), change with the new tree:

==================================================  =========  =========  ========================================
figure                                              slow       fast       run
==================================================  =========  =========  ========================================
``tx_clk`` mean arrival at its port registers       1.965 ns   0.903 ns   ``signoff_2_0_dev``, clocks
``tx_clk`` worst insertion over every sink          2.132 ns   1.038 ns   ``flow/clock_report.tcl``,
                                                                          ``route_2_0``
``tx_clk`` mean insertion over every sink           2.011 ns   0.974 ns   ``flow/clock_report.tcl``,
                                                                          ``route_2_0``
``tx_clk`` skew over every sink                     0.435 ns   0.237 ns   ``flow/clock_report.tcl``,
                                                                          ``route_2_0``
``ohp_clk`` mean arrival at its port registers      0.999 ns   0.433 ns   ``signoff_2_0_dev``, clocks
==================================================  =========  =========  ========================================

At typical the ``tx_clk`` mean arrival at the port registers is 1.286 ns.
The sign-off's clocks check gives a skew of 0.243 ns over the registers (``clock_skew_ns``) and 0.107 ns at the port registers (``port_skew_ns``), and passed 16 of 16 items (``signoff_2_0_dev``).

Views
~~~~~

``make views`` builds the 2.0 views from the routed database, as for 1.0: GDS, LEF, Liberty at slow and fast, netlist, SPEF and the SDC of each mode.
The LEF, the Liberty models and the generated lists of the release run are committed under ``views/release_2_0/``:

- the LEF, ``lef/ipoh_txf.lef``
- the Liberty models, ``lib/ipoh_txf_slow.lib`` and ``lib/ipoh_txf_fast.lib``
- the spare list, ``ipoh_txf_spares.csv``
- the pin positions, ``ipoh_txf_pins.csv``

The feed points stand in ``signoff/ipoh_txf_2_0.toml``, as above.

The Liberty models now carry the scan ports' arcs as the shift mode times them: setup and hold at each ``scan_in`` and clock to output at each ``scan_out``, on the clock of the flop at that end of the chain (``runs/views_2_0.rst``).
A top can therefore time ``scan_in`` and ``scan_out`` in shift mode from the models.
The reset pins keep their functional arcs, so a top that times reset release in test mode must take it from the flat run, and ``scan_en`` and ``test_mode`` have no arcs in either mode.

The 55 spare clusters are designed into the placement before the clock tree. Each holds 1.1's mix and a spare sg13g2_buf_16 leaf buffer beside its two flops, which makes 825 spare cells and 275 tie cells. All are fixed and ``dont_touch``.
The spare list gives each spare's master and place, and for each spare flop its nearest ungated ``tx_clk`` leaf with room for a sink and its cluster's leaf buffer.
In the routed block every spare flop is within 29.6 um of its cluster's leaf buffer (``signoff_2_0_dev``).

Release 2.1
-----------

Release 2.1 replaces release 2.0 in the same slot. Its sign-off level is ``ipoh_txf_2_1`` (``signoff/ipoh_txf_2_1.toml``) under the locked limits of 2.0.
2.1 is released and signed off on ``50a7d1a``. Its RTL now resets the ``tx_clk`` logic on a clock edge (section Resets), so its block was implemented again. Its release run ``release_2_1d`` (``make signoff`` with ``--record`` from an empty build folder in a fresh clone of ``50a7d1a``) gave ``SIGNOFF PASS ipoh_txf_2_1: 29 passed``, its ``--release`` judging ``SIGNOFF PASS ipoh_txf_2_1: 30 passed``, and every own check of 2.1 passed (``runs/release_2_1.rst``). The chip takes 2.1 in place of 2.0. The figures below are those of ``release_2_1d``, whose routed database is byte-identical to that of the development build ``abstract_2_1_dev`` (``runs/abstract_2_1.rst``).

The block first released as 2.1, on ``b258531`` (run ``release_2_1c``), passed ``signoff`` and failed ``make check-abstract``, so it is not signed off. Its timing models are superseded by those of ``50a7d1a``: a top that took them should take the new ones. The LEF, the pins and the function are the same; the block's ``ohp_clk`` pin now has a buffer at the pin (0.0181 pF in place of 0.0971 pF), the ``ohp_clk`` clock tree path of the slow functional model is 1.136 ns against 1.063 ns, and its command read path differs. The block of the first release run ``release_2_1a`` (``b3a23c5``, with 2.0's RTL) is superseded too.

What does not change for the top level:

- the function, the ports, packets, registers and line AIS, and the resets but for the change that section Resets gives
- the die (2,340.00 x 1,800.00 um), the edge, layer, size and position of every pin, the supply straps and the keep-outs: the 2.1 LEF equals 2.0's in size, pins, pin directions, layers and shapes (``make compare-lef``), and only its obstructions differ
- the feed points, the 3% static drop per rail and its split
- the 16 scan chains, the spare mix and the IHP clock gate

What changes is the timing: the figures below, the clock arrivals at the port registers, and the timing models, which are now one functional and one shift-mode model a corner.


=========================  ==========================================  ==========================================
figure                     2.1 (``release_2_1d``)                      2.0 (``release_2_0``)
=========================  ==========================================  ==========================================
setup, slow                +0.402 ns functional, +0.769 ns shift       +0.258 ns functional, +0.517 ns shift
hold, fast                 +0.086 ns in both modes                     +0.066 ns in both modes
hold, slow and typical     +0.277 ns and +0.172 ns                     +0.261 ns and +0.148 ns
``tx_clk`` insertion and   2.128 ns and 0.430 ns at slow, 1.034 and    2.132 ns and 0.435 ns at slow, 1.038 and
skew, every sink           0.228 ns at fast (routed)                   0.237 ns at fast (routed)
``ohp_clk`` port inputs    +0.474 ns at slow                           +1.98 ns at slow
static drop                0.06% ``VDD``, 0.07% ``VSS``                0.060% ``VDD``, 0.063% ``VSS``
power, typical             50.1 mW                                     49.7 mW
=========================  ==========================================  ==========================================

The functional setup misses the aim of +0.55 ns, on the command read into ``u_cmd.beat_data``. The ECO stage resized the cells of that path to +0.538 ns on its estimate, and the path came back from the stage's route at +0.402 ns.

Timing models
~~~~~~~~~~~~~

``views/release_2_1/`` holds the LEF, the four Liberty models, the spare list, the spare moves against 2.0 and the pin positions:

- ``lib/ipoh_txf_slow_func.lib`` and ``lib/ipoh_txf_fast_func.lib``, the functional mode (``test_mode`` and ``scan_en`` at 0)
- ``lib/ipoh_txf_slow_shift.lib`` and ``lib/ipoh_txf_fast_shift.lib``, the shift mode (both at 1), with the scan ports' arcs and the resets' shift-mode arcs

A top times its functional mode with the functional models and its shift mode with the shift models. The two cannot be merged into one file, because the reset arcs differ by several ns between the modes: in the shift mode the resets bypass their synchronizers and reach the flops directly.
Each reset arc has the block's own clock insertion taken off, as every other arc has, so a top that keeps ``-ignore_clock_latency`` on its reset bound reads the block's part of the bound without the insertion.
Removal in test mode rests on the tester holding the resets: the tester holds ``tx_rst_n`` and ``ohp_rst_n`` released while it shifts, as section Resets says, and the shift-mode arcs give the margin for the edge that releases them.

``make check-abstract`` holds each model to its own mode's flat run, and ``make check-abstract-crossed`` passes only when each model fails against the other mode's facts.
On the block of ``release_2_1d`` every port group and every reset arc of the four models is within 25 ps of the flat run, the largest 10.2 ps (the release of ``tx_rst_n`` in the shift model at slow), and each model fails the other mode's facts at all four reset arcs (``release_2_1d``, ``runs/release_2_1.rst``).
In the shift mode the release of ``tx_rst_n`` is bound by the enable checks of the template write clock gates, which the models include.
The ``ohp_clk`` pin drives a buffer at the pin, as ``tx_clk`` drives its trunk's inverter, so the wire to the tree lies inside the block and the models time it as the flat run does.

Spares
~~~~~~

The spare list keeps 2.0's 55 clusters with the same names, cells and mix.
The placement of 2.1 moved most of them within their areas, since every cluster is placed in the free space of the new floorplan. ``views/release_2_1/ipoh_txf_spare_moves.csv`` (``flow/spare_moves.py``) names each cluster with its centre in 2.0 and 2.1. In ``reset_2_1_dev`` 42 of the 55 clusters moved by more than 1 um, the largest (cluster 06) by 281.7 um. Each spare flop's nearest leaf and its cluster's leaf buffer are in the spare list.

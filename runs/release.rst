Release run
===========

Run ``release`` is release 1.0 of the block: one whole ``make signoff`` from an empty build
folder on commit ``4e92598``, with ``SIGNOFF_ARGS=--record`` in the environment, started at
00:12 and ended at 02:11 (UTC, 26 December 2026). It differs from the earlier signed-off run
``closure`` (commit ``72e81ca``, ``runs/fourth_route.rst``) by the input buffers at their pins
(``flow/port_buffers.tcl``) and by the derated timing models (``flow/views.tcl``), both recorded
in ``runs/view_checks.rst``, and by the views committed from a trial build of that flow.

Verdicts
--------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        39 of 39 items passed, 152 s
   PASS  lvs          10 of 10 items passed, 669 s
   PASS  drc          3 of 3 items passed, 1963 s
   N/A   record       19 figures were written to runs/signoff.csv, ...
   SIGNOFF PASS ipoh_txf: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF OPEN ipoh_txf_sky130 (not signed off): 6 passed; open: gatesim, equiv, rtl, ...
   SCAN SHIFT PASS: 16 chains, 9849 flops, 872 shift cycles
   XCHECK PASS
   clock tx_clk slow: 9247 sinks (6 macro), insertion worst 2.247 mean 2.095 ns, skew 0.515 ns, limits 2.70 and 0.60 ns, spef: pass
   clock tx_clk fast: 9247 sinks (6 macro), insertion worst 1.115 mean 1.015 ns, skew 0.281 ns, limits 2.70 and 0.60 ns, spef: pass
   TM2 PASS
   38880 line words in 3 frames are equal
   COMPARE PASS
   LEF PASS
   ABSTRACT PASS          (slow: every port within 10 ps of the flat sign-off)
   ABSTRACT PASS          (fast)

The kit comparison ran the three-frame sustained workload on the two netlists that this run built
from commit ``4e92598``: the final IHP netlist (``6_final.v`` of the routed block) and the sky130
reference netlist (``1_2_yosys.v``, synthesis only).

The record check is not applicable in a run that writes the record. The sky130 reference is open
only on its pending rows, since the requirements keep it to synthesis; its record is written in
the same file. ``[[rebuilt]]`` compared the committed LEF and Liberty (commit ``4e92598``) with
the views that this run wrote, and found them equal.

Figures
-------

=====================================  ===================  ===================
figure                                 ``closure``          ``release``
=====================================  ===================  ===================
setup WNS, slow                        +0.562 ns            +0.550 ns
hold WNS, fast                         +0.046 ns            +0.075 ns
tx_clk insertion / skew, slow          2.243 / 0.458 ns     2.247 / 0.515 ns
tx_clk insertion / skew, fast          1.088 / 0.239 ns     1.115 / 0.281 ns
tx_clk port register farthest from     0.287 ns             0.355 ns
the mean arrival, slow
IR drop, VDD / VSS                     0.074% / 0.062%      0.076% / 0.063%
power (typical, workload)              51.3 mW              51.4 mW
placed cells before the tree           34,259               34,268
placed cells at sign-off               39,723               39,715
standard cell area                     987,015 um2          986,565 um2
utilization                            54.0%                54.0%
wire length                            5.16 m               5.15 m
largest data input capacitance, slow   0.315 pF             8.5 fF
widest clock net                       9 loads              8 loads
DRC markers, LVS                       0, clean             0, clean
=====================================  ===================  ===================

The placed count before the tree is from ``flow/count_cells.tcl`` on ``3_place.odb`` of this
build (buffers 7,070 against 7,061). The widest clock net is from ``flow/clock_report.tcl``; the
net of 9 loads at ``closure`` (``clock_trunk_main1_0_gates_1_clock``) is gone, and the widest
now has the kit's limit of 8.

The global route read +0.593 ns setup and +0.095 ns hold with no overflow and no pin over its
limit, the same as the trial build of the same flow. The ECO stage changed no cell and no net.
The skew over every sink rose by 57 ps at slow and the farthest port register by 68 ps, both
within their limits. One sink sets both figures: the SPE fill flag (``u_spe_in.spe_fill``), the
only sink at depth 12 in the clock report, behind the SPE clock gate's copy
``u_spe_in.u_clock_gate.u_cell_main1_0`` on ``clock_trunk_main1_0_gates_1`` and a leaf driver of
its own (``clock_leaf_gate107_drive``). The clock report gives it 1.733 ns at slow (1.786 ns at
``closure``); the next earliest sinks are at 1.874 ns, so the other 9,246 sinks span 0.373 ns. The
path was read with ``report_checks`` on the routed database and the slow view SPEF. Why that
branch came out 53 ps faster with the input buffers' new places was not traced.

Stage times: synthesis and floorplan 2 minutes, placement 4, clock tree 3, global and detailed
routing 46, ECO stage 3, finishing and GDS 3, views 2, the block's sign-off 33, the sky130
reference and the own checks 22.

The timing-model check read the same figures, port by port, as on the trial build's views
(``runs/view_checks.rst``), which is what the committed views and ``[[rebuilt]]`` lead one to expect.

Release
-------

After the record was committed (commit ``ab8032f``, which changes only ``runs/signoff.csv``),
``signoff run signoff/ipoh_txf.toml -j 8 --release --out /var/cache/ipoh_release_bars`` ran on the
same build folder, 02:12 to 02:37:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 638 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ipoh_txf: 31 passed; not applicable: frozen, levels, faults

Nothing is open for ``ipoh_txf``, so this is release 1.0, on commit ``4e92598``. The command's
release DRC left out the kit's extra rules at this size, as its note says; the whole run before it
ran the full deck (1,963 s) with 0 markers. The sky130 reference is not part of the release.

CI (``.ci/run`` in a fresh clone with an empty ``HOME``) passed on commit ``4e92598`` before the
run and on ``0717526`` after it: ``13 passed, 0 failed``. The commits after ``4e92598`` change only
``README.md``, ``doc/`` and ``runs/``.

Not checked here: metal density and fill, the macros' insides (black boxes in DRC and LVS),
dynamic drop and electromigration, and a shift-mode timing model.

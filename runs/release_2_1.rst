Release runs of 2.1
===================

Run ``release_2_1d``
--------------------

Run ``release_2_1d`` is ``SIGNOFF_ARGS=--record make signoff`` from an empty build folder in a
fresh clone of commit ``50a7d1a``, whose ECO stage buffers ``ohp_clk`` at its pin and whose
``make check-abstract`` times the sign-off's block again for what the facts do not list
(``runs/abstract_2_1.rst``). It rebuilt 2.1 and the sky130 reference and, beside them, release
2.0 from its own tree. Its final database is byte-identical to that of the development build
``abstract_2_1_dev`` (sha256 ``36bdc19c``).

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        39 of 39 items passed, 186 s
   PASS  routing      6 of 6 items passed, 445 s
   PASS  drc          3 of 3 items passed, 2009 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=50.12 period_ns=9.645 setup_slack_ns=0.40151 hold_slack_ns=0.08639 ...
   SIGNOFF PASS ipoh_txf_2_1: 29 passed; not applicable: lock, frozen, levels, faults, record

``--release`` on the same build, after the judging, compared the record and passed:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ipoh_txf_2_1: 30 passed; not applicable: lock, frozen, levels, faults

The ``--record`` rows are committed in ``daafc83``. The sky130 reference gave ``SIGNOFF OPEN
ipoh_txf_sky130 (not signed off): 5 passed`` on its pending rows, as before. 2.0 from its tree
was rebuilt in 4,045 s with its views equal (``rebuilt 5 of 5``) and gave ``SIGNOFF PASS
ipoh_txf_2_0: 29 passed; not applicable: lock, frozen, levels, faults, record``.

Every own check of 2.1 passed: the scan shift
through all 16 chains, the four-state run, the clock report (insertion 2.128 ns worst and skew
0.430 ns at slow), TopMetal2, the kit comparison on the workload and with line AIS, the LEF check,
the LEF comparison with 2.0 and its self-test, the models against their own modes (4 of 4, every
group and reset arc within 10.2 ps), the crossed model check (4 of 4), the flat session's
self-test, the spare list, the trial routes of the placed and the tree's database (0 overflow),
the feed points, the IR share and the reset sweep (125 resets, every template word as expected)
passed. The checks of the models:

.. code-block:: text

   check_abstract: func mode, slow corner, block build/views/lib/ipoh_txf_slow_func.lib
   PASS ohp_in.setup: 67 ports, 67 compared with the flat run, group worst apart by +2.9 ps, 0 ports over 25.0 ps
   PASS ohp_in.hold: 67 ports, 67 compared with the flat run, group worst apart by -0.0 ps, 0 ports over 25.0 ps
   ABSTRACT PASS
   check_abstract: func mode, fast corner, block build/views/lib/ipoh_txf_fast_func.lib
   ABSTRACT PASS
   check_abstract: shift mode, slow corner, block build/views/lib/ipoh_txf_slow_shift.lib
   PASS reset.tx_rst_n.tx_clk: release 7.141 ns in the model, 7.131 ns in the flat run, apart by +10.2 ps
   ABSTRACT PASS
   check_abstract: shift mode, fast corner, block build/views/lib/ipoh_txf_fast_shift.lib
   ABSTRACT PASS
   PASS crossed.shift-on-func.slow: the shift model fails the func facts at reset.tx_rst_n.tx_clk reset.tx_rst_n.ohp_clk reset.ohp_rst_n.tx_clk reset.ohp_rst_n.ohp_clk
   PASS crossed.shift-on-func.fast: ...
   PASS crossed.func-on-shift.slow: ...
   PASS crossed.func-on-shift.fast: ...
   PASS check-abstract-flat-selftest: a flat session of the wrong corner fails the check
   RESET SWEEP PASS build/orfs/results/ihp-sg13g2/ipoh_txf_2_1/base: 125 resets, every template word as expected

2.0's own checks in its tree passed too (its LEF check, its four model checks, the trial routes of
its placed and tree's databases with 0 overflow, its feed points and IR share), and ``make
signoff`` exited 0 (``make signoff rc=0``). The run took from 20:53 to 00:27 on the machine,
beside the development build's sign-off and the CI run on ``50a7d1a`` for its first hour.

The slack by mode and corner equals that of ``abstract_2_1_dev``: +0.402 ns of functional setup
at slow, which misses the aim of +0.55 ns, +0.769 ns in the shift mode, and +0.086 ns of hold at
fast in both modes.

Run ``release_2_1c``
--------------------

Run ``release_2_1c`` is ``SIGNOFF_ARGS=--record make signoff`` from an empty build folder in a
fresh clone of commit ``b258531``, whose RTL resets the ``tx_clk`` logic on a clock edge
(``runs/reset_2_1.rst``). It rebuilt 2.1 and the sky130 reference and, beside them, release 2.0
from its own tree. Each of its stage keys equals that of the development build ``reset_2_1_dev``, and
its final database is byte-identical to that build's (sha256 ``d2b9d5c7``). A run on
``d9bce9c`` before it (``release_2_1b``) was stopped at synthesis once the development build
showed that its ECO would leave 21 spacing markers.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        39 of 39 items passed, 179 s
   PASS  routing      6 of 6 items passed, 343 s
   PASS  drc          3 of 3 items passed, 1677 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=50.104 period_ns=9.645 setup_slack_ns=0.34436 hold_slack_ns=0.086392 ...
   SIGNOFF PASS ipoh_txf_2_1: 29 passed; not applicable: lock, frozen, levels, faults, record

``--release`` on the same build, after the judging, compared the record and passed:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ipoh_txf_2_1: 30 passed; not applicable: lock, frozen, levels, faults

The sky130 reference gave ``SIGNOFF OPEN ipoh_txf_sky130 (not signed off): 5 passed`` on its
pending rows, as before. The ``--record`` rows of both are committed in ``831efbf``. 2.0 from its
tree was rebuilt in 4,584 s with its views equal (``rebuilt 5 of 5``).

``make signoff`` exited non-zero, since ``make check-abstract`` failed all four runs on the same
figures as on the development build, so this block was not signed off (``runs/abstract_2_1.rst``).
The other own checks passed: ``make reset-sweep`` (125 resets, every template word as expected),
the scan shift, the four-state run, the clock report, TopMetal2, the kit comparison on
the workload and with line AIS, the LEF check, the LEF comparison with 2.0, the crossed model
check, the spare list, the trial routes of the placed and the tree's database (0 overflow), the
feed points and the IR share. 2.0 from its tree gave ``SIGNOFF PASS ipoh_txf_2_0: 29 passed``.

The slack by mode and corner, the clock report and the ECO's correlation equal those of the
development build in ``runs/reset_2_1.rst``: +0.344 ns of functional setup at slow, which misses
the aim of +0.55 ns, +0.789 ns in the shift mode, and +0.086 ns of hold at fast in both modes.

Run ``release_2_1a``
--------------------

Run ``release_2_1a`` is ``SIGNOFF_ARGS=--record make signoff`` from an empty build folder in a
fresh clone of commit ``b3a23c5``. It rebuilt 2.1 and the sky130 reference and, beside them,
release 2.0 from its own tree (``58bdd8e``). A run on ``985e095`` before it stopped at global
route with 5 gcells of overflow at the macro gap of strip 1 (``runs/route_2_1.rst``), which
``b3a23c5`` mended with more Metal3 and Metal5 tracks. The machine was shared with other runs.

Verdict
-------

2.1 is not signed off. Its sign-off failed one item of ``slack`` and the views comparison:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 255 s
           fail setup/shift/slow_1p08V_125C: -0.23581 ns (at least 0), ohp_rst_n to
           u_cmd_fifo.rd_valid$_DFF_PN0_/D; 1 of 20292 endpoints miss, by 0.2358 ns in all

Every other item passed: size, design, structure, placement, antenna, equiv, crossings, bench,
coverage, parasitics, corners, electrical, grid, macros, routing, gatesim, power, clocks,
constrained, exceptions, sdc, ir, rtl, mutants, lvs, drc (0 markers) and goals. ``rebuilt``
failed, since ``b3a23c5`` holds no 2.1 views yet:

.. code-block:: text

   SIGNOFF FAIL ipoh_txf_2_1 (not signed off): 27 passed; failed: slack, rebuilt; not applicable:
   lock, frozen, levels, faults, record

The views that this run wrote are committed under ``views/release_2_1/`` in ``86ffcf1``, so a run on a later commit
compares against them.

The failing path is the shift mode's bound on ``ohp_rst_n``. In ``test_mode`` the reset bypasses
its synchronizers, so the port reaches the command FIFO's read logic through the reset fan-out
of the ``tx_clk`` side, four levels of sg13g2_buf_1 among them, within the 9.6 ns
``set_max_delay`` of the reset. The ECO stage repairs in the functional mode alone, where the
same port ends at its synchronizer, so it never saw this path. In 2.0 the worst shift-mode setup
was +0.517 ns.

A shift-mode pass of the ECO stage was then tried on a copy of this run's routed block (run
``eco_shift_trial``): the shift mode's constraints written on the built tree
(``flow/eco_shift_sdc.tcl``), and ``flow/eco.tcl`` with ``ECO_MODE=shift`` on the first pass's
extraction. Aimed at +0.05 ns, it resized one cell on the path and added one hold buffer, read
+0.162 ns itself, and the functional mode read +0.631 and +0.087 ns on the new extraction.
``signoff run --only slack`` on that database passed:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 135 s
   figures: period_ns=9.645 setup_slack_ns=0.024495 hold_slack_ns=0.086659

The worst setup is the same reset path in the shift mode, +0.024 ns. The pass is in the flow from
``e3a2d9c``, aimed at +0.2 ns, and no release run has been made with it.

Slack by mode and corner
------------------------

Worst slack of each check in the sign-off's flat timing (``timing/MODE/CORNER/sta.tsv``):

=================  ==============  ==============  ==============  ==============
figure             2.1 functional  2.1 shift       2.0 functional  2.0 shift
=================  ==============  ==============  ==============  ==============
setup, slow        +0.632          -0.236          +0.258          +0.517
hold, fast         +0.087          +0.087          +0.066          +0.066
hold, typical      +0.174          +0.174          +0.148          +0.148
hold, slow         +0.298          +0.298          +0.261          +0.261
recovery, slow     +2.901          +3.335
removal, fast      +0.641
=================  ==============  ==============  ==============  ==============

In the functional mode both aims are met: +0.632 ns of setup at slow against +0.55 ns, and
+0.087 ns of hold at fast against +0.075 ns. The worst setup path is the command read
(``u_cmd_fifo.rd_index[1]`` to ``u_cmd.beat_data[54]``), the worst hold path a scan data pin
of a B2 group register (``u_b2_array.g_group[5].value[265]``).

Worst paths by class
--------------------

Setup at slow from ``make path-classes`` on the sign-off's extraction (``6_final``) and on the
placement estimate of the earlier stages, against 2.0's sign-off:

==================================  ==========  ==========  ==========  ==========
class                               2.0         2.1 placed  2.1 tree    2.1
                                    sign-off                            sign-off
==================================  ==========  ==========  ==========  ==========
command read                        +0.258      +0.547      +0.168      +0.632
template write data, band 0 / 2     +2.65/4.01  +3.43/4.31  +3.19/4.18  +2.97/3.64
slice address and enable, 0 / 2     +3.27/4.37  +3.55/2.82  +3.17/2.53  +3.40/3.17
inserter selects and masks, 0 / 2   +3.74/3.59  +4.72/3.70  +4.47/3.60  +3.99/3.15
ohp_clk port input / output         +1.98/6.66  +0.93/5.68  +0.29/5.65  +0.65/5.83
crossing, command word (9.6 ns)     5.15        5.98        4.72        4.40
SRAM reads, worst slice             +0.626      +0.736      +0.795      +0.723
==================================  ==========  ==========  ==========  ==========

The command read gained 0.374 ns and the SRAM read 0.097 ns. The ``tx_clk`` nets that leave the
control fence lost at most 0.44 ns and keep more than 2.9 ns. The port inputs lost 1.34 ns, since
the port registers now lie in strip 1 about 1,500 um from the ``ohp_*`` pins, and they keep
+0.645 ns.

Correlation
-----------

The ECO stage's check extraction of the final database (``5_4_eco_check.log``) against the
sign-off's flat timing, for the worst endpoints of each clock:

================================================  =============  =============
endpoint                                          ECO stage      sign-off
================================================  =============  =============
setup, slow: ``u_cmd.beat_data[54]``              +0.632         +0.632
setup, slow: ``u_cmd_fifo.rd_valid``              +0.666         +0.666
setup, slow: ``u_template_mem.g_slice[2]``        +0.723         +0.723
``.capture_q[1]``
setup, slow: ``u_ohp_rx.reads_lost[7]``           +0.645         +0.652
setup, slow: ``u_ohp_rx.ohp_rd_data[10]``         +0.684         +0.692
hold, fast: ``u_b2_array.g_group[5].value[265]``  +0.087         +0.087
hold, fast: ``u_spe_in.spe_word[15]``             +0.082         +0.115
hold, fast: ``u_cmd_fifo.storage[7][29]``         +0.124         +0.124
================================================  =============  =============

Register paths agree exactly, the ``ohp_clk`` port inputs within 8 ps and the ``spe_data`` inputs
within 33 ps, on the safe side in both. Before its repairs the stage read +0.280 and +0.029 ns on
the routed block, which global route had left at +0.740 and +0.105 ns. Three resized cells and
ten hold buffers brought it to +0.632 and +0.082 ns, and with the trunk nets held through the
ECO's route the sign-off read what the stage read.

Clocks and SRAM leads
---------------------

The tree's database, routed globally for the estimate (``flow/clock_report.tcl`` with ``CLOCK_GLOBAL_ROUTE=1``,
as ``make clock-report-cts`` runs it, on this run's build): insertion 2.069 ns worst and 1.925 ns mean, skew 0.380 ns at slow; 0.933,
0.878 and 0.170 ns at fast. Every SRAM clock pin leads its 64 capture registers:

=====  ========  ===========  ============  ============
slice  pin, ns   lead, ns     read, ns      read, ns
       (slow)    (slow)       tree (slow)   sign-off
=====  ========  ===========  ============  ============
0      1.798     0.195        +0.887        +0.946
1      1.689     0.194        +0.928        +0.907
2      1.749     0.213        +0.803        +0.723
3      1.767     0.156        +0.849        +0.864
4      1.809     0.223        +1.370        +1.395
5      1.739     0.162        +0.790        +0.758
=====  ========  ===========  ============  ============

Every read keeps +0.6 ns or more from the tree on. The sign-off's ``clocks`` check passed 16 of 16
items, the ``ohp_clk`` port registers among them, and every ``ohp_clk`` tree buffer lies in
strip 1.

Floorplan, congestion and power
-------------------------------

=====================  ==============================================================
item                   figure
=====================  ==============================================================
fences                 port 0.60 (3,285 cells), control 0.54 (2.0's box), inserter 0.53,
                       0.53 and 0.52, main 0.59, strip registers 0.35, 0.35 and 0.39
trial route            0 overflow at every mouth and over the die on the tree's
                       database (373, 413 and 336 nets through mouths 0, 1 and 2)
global route           0 overflow; setup +0.740 ns, hold +0.105 ns after its repairs
IR drop                0.09% of ``VDD`` (1.11 mV) and 0.11% of ``VSS`` (1.27 mV) at
                       the 2.0 feed points, against the block's 1.0%
power, typical         50.5 mW, the sum of the sign-off's instance powers, against
                       2.0's 49.7 mW (+1.6%)
=====================  ==============================================================

The layout picture of this run's routed block is ``runs/layout_2_1.png``.

Release 2.0 from its tree
-------------------------

Before this run, the development run ``rebuild_2_0_dev`` (``make rebuild-2-0`` and ``make
compare-release-2-0`` on ``45f64dc``) built 2.0 from an empty tree of ``58bdd8e`` in 4,585 s. Its
routed database is byte-identical to that of ``release_2_0`` (sha256 ``93dddc65``). Its GDS differs
from that run's in 1,218 bytes, all in the dates that BGNLIB and BGNSTR records carry, and with
those cleared both give the digest ``e60d2fbe`` (``tests/gds_digest``, whose self-test keeps the
digest on a changed date and fails it on a changed coordinate). Its views equal the committed ones
(``rebuilt 5 of 5 items passed``). This run rebuilt 2.0 the same way beside 2.1.

Own checks and release 2.0
--------------------------

Every own check of 2.1 passed on this database except ``make check-abstract``. The routed clock
report gave insertion 2.207 ns worst and 2.000 ns mean and skew 0.475 ns at slow (1.049, 0.974 and
0.230 ns at fast), SRAM leads of 0.175 to 0.248 ns and reads of +0.754 ns or more on the flow's
SPEF. The trial routes of the placed and the tree's database left no overflow, the feed points
matched the configuration, and the IR share passed (0.092% of ``VDD``, 0.106% of ``VSS``). The
spare list reads 55 clusters, 825 spares and 275 ties, every flop within 37.9 um of its leaf
buffer. ``make check-abstract`` failed three of its four runs:

.. code-block:: text

   FAIL ohp_in.setup: 67 ports, 67 compared with the flat run, group worst apart by +25.3 ps,
        63 ports over 25.0 ps
   FAIL ohp_in.hold: 67 ports, 0 compared with the flat run, 0 without a model path
   FAIL scan_in.setup: 16 ports, 16 compared with the flat run, group worst apart by +6.7 ps,
        1 ports over 25.0 ps (scan_in[0])

The crossed check passed at both corners. 2.0 from its tree gave an ``OK`` checksum, ``GDS DIGEST
PASS``, ``rebuilt 5 of 5`` and ``SIGNOFF PASS ipoh_txf_2_0: 29 passed; not applicable: lock, frozen,
levels, faults, record``. Its own checks were still running when this record was written. No
``--record`` row of 2.1 is committed, since the run did not pass. ``--release`` was not run on this build, since
the verdict above is not a pass. A second run on ``86ffcf1``, which would have compared its views
with the committed ones, was stopped in its first stages to free the machine once the shift-mode
miss was found.

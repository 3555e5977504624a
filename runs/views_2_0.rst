Release 2.0 views: shift-mode arcs in the timing models
=======================================================

The block hands chip integration one Liberty model a corner, at slow and fast, beside the LEF, netlist, SPEF, GDS and the SDC of each mode.
Release 1.x wrote those models in the functional mode alone.
For release 2.0 each corner's model also carries the arcs of the scan ports as the shift mode times them (``constraints/shift.sdc``: both clocks at 40 ns in phase, ``scan_en`` and ``test_mode`` at 1), so that a top can time ``scan_in`` and ``scan_out`` in shift mode from the model.
``tests/check_abstract.tcl`` now compares those arcs with the flat sign-off's shift-mode port slacks.

This record is the development run ``views_2_0_dev``, made on release 1.2's routed database because 2.0's does not exist yet.
The figures below are release 1.2's. Release 2.0's come later from its own build and its own sign-off.

How the model is written
------------------------

``flow/views.tcl`` now writes each corner in three sessions, one corner loaded in each, in this order:

- ``VIEW=slow_ports`` extracts the parasitics and records the slew at every input under the sign-off's sg13g2_buf_4, as before.
- ``VIEW=slow`` writes the functional model from ``constraints/func.sdc`` into ``views/model/ipoh_txf_slow_func.lib``, with the derate added to the input checks as before.
- ``VIEW=slow_shift`` writes the shift-mode model from ``constraints/shift.sdc`` in the same way (same netlist, parasitics, port slews and derate step) into ``views/model/ipoh_txf_slow_shift.lib``. It then writes the hand-off ``views/lib/ipoh_txf_slow.lib``: the functional model with its ``scan_in`` and ``scan_out`` pin groups replaced by the shift model's, under the generator's first line.

And so for fast.
We chose one merged file a corner over separate shift-mode files because a top selects the mode with its own SDC, not by swapping libraries, and because the committed views and the sign-off's comparison of rebuilt views stay at one file a corner.
The shift session stops without writing the hand-off file if the functional model of its corner is missing, if the two models do not have the same scan groups, or if a table template that the taken groups use reads differently in the two files.
The hand-off file therefore exists only once the shift session has run, so a flow that leaves that session out fails at the check instead of handing over a functional-only model.

The scan ports are the same paths in both modes.
The IHP scan flop's ``SCD`` setup and hold checks carry no condition on ``SCE``, and each ``scan_out`` is driven by the last flop of its chain, so the functional timing already reaches them.
The 1.x models therefore carried arcs at the scan ports, timed in the functional mode, and the flat sign-off of run ``release_1_2`` gives the same hold slacks at every ``scan_in`` in both modes.
In this run the shift model's scan arcs differ from the functional model's by at most 0.16 ps at slow (``scan_out[7]``) and 0.04 ps at fast, in 36 table lines of 21,939.
The reset pins are where the two models really differ; see the end of this record.

Development run
---------------

Input: the routed database of run ``release_1_2`` (``orfs/results/ihp-sg13g2/ipoh_txf/ais/6_final.odb`` of that run's build folder, md5 ``aeea2ef66f3ce2bd395c8f66e7950034``), copied unchanged into a build folder of its own, with the sign-off's ``timing/func`` and ``timing/shift`` reports of the same run at slow and fast.
The views were written with the Makefile's ``write_views`` sequence, extended by ``slow_shift`` and ``fast_shift``, at two threads:

=============  ======  =============  ======
session        time    session        time
=============  ======  =============  ======
abstract       13 s    fast_ports     37 s
shift          9 s     fast           31 s
slow_ports     37 s    fast_shift     28 s
slow           27 s
slow_shift     29 s
=============  ======  =============  ======

The functional models written here are byte for byte the committed 1.2 models (``views/release_1_2/lib``) below their first line, the LEF is the committed one, and both SDC files equal those of run ``release_1_2``.
A second run from an empty views folder wrote the same hand-off Liberty files.

The shift sessions reported the arcs that they hand over, the same at both corners:

.. code-block:: text

   worst slack max 2.871
   worst slack min 0.146
   views: derate added to 1880 constraint tables of 942 input checks
   views: shift arcs scan_in[0]: ohp_clk hold_rising, ohp_clk setup_rising
   views: shift arcs scan_in[1]: tx_clk hold_rising, tx_clk setup_rising
   ...
   views: shift arcs scan_out[15]: tx_clk rising_edge
   views: 2 scan groups from the shift model, 48 arcs on 32 pins, in ipoh_txf_slow.lib

==============================  =========  =========================================  ==========  ==========
ports                           clock      arcs a port                                slow        fast
==============================  =========  =========================================  ==========  ==========
``scan_in[0]``                  ohp_clk    setup and hold (scalar, rise and fall)     2           2
``scan_in[1]`` to ``[15]``      tx_clk     setup and hold (scalar, rise and fall)     2 each      2 each
``scan_out[0]`` to ``[15]``     tx_clk     clock to output (tables over the load)     1 each      1 each
total                                                                                 48 on 32    48 on 32
==============================  =========  =========================================  ==========  ==========

The clock of each port is that of the flop at its end of the chain, as both SDC files give it.

Check against the flat sign-off
-------------------------------

``tests/check_abstract.tcl`` takes ``MODE=func`` or ``MODE=shift``, with the hand-off SDC and the flat sign-off's ``sta.tsv`` of that mode.
In shift mode the scratch top runs both clocks at 40 ns with the specification's uncertainties, holds ``scan_en`` and ``test_mode`` at 1, and gives each scan port 16 ns each way on the clock that the hand-off SDC gives it, counted from the flat run's reference arrival as in the functional mode.
The same 25 ps bound applies to each group's worst slack and to every port.
The check also stops when the flat report's clock periods are not those of the mode, and fails when a port of a group has no delay in the hand-off SDC.

Both modes passed at both corners (``check_abstract`` through the target's commands, with the mode loop added):

.. code-block:: text

   check_abstract: shift mode, slow corner, block .../views/lib/ipoh_txf_slow.lib
   PASS sdc: 64 port delays in ipoh_txf_shift.sdc, 0 off the budget, 0 ports without one
   group     check  ports     model      flat  group d   port d  over  worst port
   scan_in   setup     16    22.096    22.089     +6.7     +9.6     0  scan_in[0]
   scan_in   hold      16     0.283     0.284     -0.8     -0.8     0  scan_in[1]
   scan_out  setup     16    22.252    22.250     +1.8     +2.3     0  scan_out[5]
   scan_out  hold      16     0.732     0.727     +4.7     +5.9     0  scan_out[12]
   ABSTRACT PASS
   check_abstract: shift mode, fast corner, block .../views/lib/ipoh_txf_fast.lib
   scan_in   setup     16    23.108    23.104     +4.5     +6.3     0  scan_in[0]
   scan_in   hold      16     0.104     0.106     -2.1     -2.0     0  scan_in[1]
   scan_out  setup     16    23.146    23.145     +1.7     +1.7     0  scan_out[7]
   scan_out  hold      16     0.207     0.204     +2.7     +3.6     0  scan_out[1]
   ABSTRACT PASS

The worst difference from the flat sign-off in shift mode is at ``scan_in[0]``, 9.6 ps optimistic in setup at slow. The largest group difference is 6.7 ps.
In the functional mode the ten groups read exactly as in run ``release_1_2``'s own check of its views (worst port +9.8 ps at ``ohp_in_data[54]`` in setup at slow), and the hand-off SDC's 1,746 port delays carry the specification's budgets.

Timed in shift mode, release 1.2's committed models, whose scan arcs come from the functional mode, give the same figures:

==============  =========================  =========================  =========================  =========================
group, check    1.2 model, slow            2.0 method, slow           1.2 model, fast            2.0 method, fast
==============  =========================  =========================  =========================  =========================
scan_in setup   +6.7 ps, port +9.6 ps      +6.7 ps, port +9.6 ps      +4.5 ps, port +6.3 ps      +4.5 ps, port +6.3 ps
scan_in hold    -0.8 ps, port -0.8 ps      -0.8 ps, port -0.8 ps      -2.1 ps, port -2.0 ps      -2.1 ps, port -2.0 ps
scan_out setup  +1.8 ps, port +2.3 ps      +1.8 ps, port +2.3 ps      +1.7 ps, port +1.7 ps      +1.7 ps, port +1.7 ps
scan_out hold   +4.6 ps, port +5.8 ps      +4.7 ps, port +5.9 ps      +2.7 ps, port +3.6 ps      +2.7 ps, port +3.6 ps
==============  =========================  =========================  =========================  =========================

So nothing changes in the figures for 1.2. What 2.0 gains is that its scan arcs are written from the shift constraints and checked against the shift-mode sign-off, instead of resting on the scan flop's unconditional checks.

The LEF check passed on the same views, against the database that they were written from:

.. code-block:: text

   PASS size: LEF 2524.8 x 1939.14 um, die 2524.8 x 1939.14 um
   PASS pins: 913 in the LEF, 913 in the database, 0 missing, 0 not in the database
   PASS obstruction_cover: 1362399 database shapes on routing layers, those outside every obstruction and pin: none
   LEF PASS

``tests/check_lef.tcl`` needed no change: it reads the die, the pins and the layers from the database it is given, and names nothing of release 1.x but the design, ``ipoh_txf``, which 2.0 keeps.

Bad inputs
----------

Copies of the hand-off files, each changed once, failed as intended:

.. code-block:: text

   setup arc of scan_in[3] removed (slow Liberty):
   FAIL scan_in.setup: 16 ports, 15 compared with the flat run, 1 without a model path (scan_in[3])

   0.1 ns added to the rising clock-to-output table of scan_out[9] (fast Liberty):
   scan_out  setup     16    23.146    23.145     +1.7   -103.8     1  scan_out[9]
   FAIL scan_out.setup: 16 ports, 16 compared with the flat run, group worst apart by +1.7 ps, 1 ports over 25.0 ps (scan_out[9])

   input delays of scan_in[4] removed (shift SDC):
   FAIL sdc: 62 port delays in ipoh_txf_shift.sdc, 0 off the budget, 1 ports without one (scan_in[4])
   FAIL scan_in.setup: 16 ports, 15 compared with the flat run, 1 without a model path (scan_in[4])

   MODE=shift with the functional sign-off's report:
   FAIL load: .../timing/func/slow_1p08V_125C/sta.tsv clocks tx_clk at 9.644999 ns, not at the shift mode's 40.0 ns

   MODE not set:
   FAIL load: set MODE

The merge in the view script refused three bad inputs and wrote no hand-off file:

.. code-block:: text

   VIEW=fast_shift without the functional model:
   views: .../model/ipoh_txf_fast_func.lib is missing, run VIEW=fast first
   functional model without its scan_out bus:
   views: scan groups differ, functional model: {bus scan_in}, shift model: {bus scan_in} {bus scan_out}
   functional model with its table template changed:
   views: table template template_1 of the shift model differs from the functional model's

What was not checked
--------------------

- Release 2.0's database. Every figure here is release 1.2's, from run ``release_1_2``.
- The Makefile targets themselves. The sessions ran through the ``write_views`` sequence with ``slow_shift`` and ``fast_shift`` added, and the check through the ``check-abstract`` commands with a loop over ``func`` and ``shift``. At two threads, not the target's eight. The GDS view was not copied.
- The reset pins in shift mode. With ``test_mode`` at 1 the resets bypass their synchronizers, and the shift model gives ``tx_rst_n`` and ``ohp_rst_n`` setup arcs of up to 4.74 ns at slow, against -1.41 to 0.27 ns in the functional model. The hand-off model keeps the functional ones. The tester holds both resets released through the shift, so no shift path starts at them, but a top that times reset release in test mode must take it from the flat run.
- ``scan_en`` and ``test_mode`` have no arcs in either model, since each mode holds them constant. Their switching between shift and capture is timed neither here nor in the flat sign-off.
- In the functional mode the scan ports stay unconstrained in the scratch top, as before. Their arcs there are the shift model's, which differ from the functional ones by at most 0.16 ps.
- The ``ohp_*`` hold comparison still covers only 4 to 7 ports, for the reason given in the view checks record.

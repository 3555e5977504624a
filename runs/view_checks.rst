Hand-off view checks
====================

Two checks of our own now read the hand-off views as the top-level owner would.
``tests/check_lef.tcl`` holds the LEF abstract to the routed database.
``tests/check_abstract.tcl`` places the Liberty model as a block in a scratch top, constrains its ports with the specification's budgets and compares the boundary slacks with the flat sign-off.
Both ran on the views in ``build/views``, which ``flow/views.tcl`` wrote from
``build/orfs/results/ihp-sg13g2/ipoh_txf/base/6_final.odb`` (md5 ``5860379a5a4aacb5bd3eb6dd9f7b31d7``, written 25 Dec 14:22).
The integration notes give that database as run ``third_route_eco``, built from the flow of commit ``6925557``.
The checks themselves were run at the repository head, ``f2718d8``, and no flow stage was rebuilt for them.

The sections up to *Derated models* record those first views. The views were then mended in two steps, recorded under *Derated models and input buffers at their pins*, and the released views now pass both checks.

LEF abstract
------------

The abstract matches the database. Its size is the die, its 913 pins (911 signal pins, ``VDD`` and ``VSS``) have the database's names, directions, layers and shapes, and its obstructions lie on Metal1 to TopMetal1, the same layers as the database's wires, straps and cells.
Every one of the 1,373,766 database shapes on a routing layer lies inside an obstruction or a pin of the abstract, and no LEF shape is on TopMetal2.

.. code-block:: text

   PASS size: LEF 2524.8 x 1939.14 um, die 2524.8 x 1939.14 um
   PASS pins: 913 in the LEF, 913 in the database, 0 missing, 0 not in the database
   PASS obstruction_layers: LEF obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, database shapes on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   PASS obstruction_cover: 1373766 database shapes on routing layers, those outside every obstruction and pin: none
   PASS topmetal2: LEF shapes on TopMetal2: none
   LEF PASS

Two bad copies in ``/tmp`` failed as intended. Without the ``line_fp`` pin the check read ``FAIL pins: 912 in the LEF, 913 in the database, 1 missing (line_fp)``.
With one 10 um TopMetal2 obstruction added it read ``FAIL topmetal2: LEF shapes on TopMetal2: 1 obstructions`` and also failed the obstruction layers.
A LEF cut in half fails on the reader's ``ODB-0292``, and a missing file fails before anything is read.

Liberty model against the flat sign-off
----------------------------------------

The scratch top connects each signal pin of the abstract to a top port of the same name. Each corner runs in a session of its own with the tech LEF, the block LEF, the kit's cell Liberty and the block's Liberty at that corner.
The ports get the specification's budgets at 9.645 ns and 16 ns, the sign-off's uncertainties, the sg13g2_buf_4 driver, the 20 fF load and the 5% derate.
The budgets count from the clock at the port registers. The check therefore adds the flat run's own reference arrival (2.055 ns on ``tx_clk`` and 0.857 ns on ``ohp_clk`` at slow, 0.945 ns and 0.379 ns at fast) at 1.05 times that figure in setup and 0.95 times in hold, which is how the flat run times its referenced port delays.
The flat figures are the per-endpoint slacks in the sign-off's ``timing/func/*/sta.tsv``.
We require each group's worst slack and every port's slack to agree within 25 ps.
The model is written from the same netlist, extraction and libraries as the flat run, so only the model's own approximations should remain.
An input port's listed flat figure only bounds its slack from above, so at inputs the model may not exceed it by more than 25 ps.
The hand-off functional SDC was read as well, and its 1,746 port delays all carry the specification's budgets.

The check fails on the good views, at both corners:

================  =====  ==========  =========  ======  ==========  =========  ======
ports             check  slow model  slow flat  d (ps)  fast model  fast flat  d (ps)
================  =====  ==========  =========  ======  ==========  =========  ======
``spe_*`` in      setup  3.603       3.371      +232.7  4.718       4.638      +80.8
\                 hold   0.289       0.185      +103.9  0.117       0.063      +54.4
``spe_*`` out     setup  3.281       3.238      +42.8   4.417       4.404      +13.6
\                 hold   1.253       1.288      -35.0   0.428       0.438      -10.0
``line_*``        setup  2.688       2.648      +39.9   3.889       3.881      +7.8
\                 hold   0.391       0.421      -30.5   0.150       0.155      -4.6
``ohp_*`` in      setup  3.797       3.629      +168.0  6.155       6.083      +71.7
\                 hold   0.550       0.454      +96.6   0.178       0.145      +33.2
``ohp_*`` out     setup  7.513       7.451      +62.4   7.990       7.976      +14.2
\                 hold   0.416       0.464      -48.1   0.152       0.161      -9.3
================  =====  ==========  =========  ======  ==========  =========  ======

Slacks are in ns, d is the model's group worst less the flat one, and a positive d means the model is optimistic.
At fast the four output groups pass, with every port within 15 ps. At slow all ten groups fail, and at fast the four input groups fail.
The worst input port at slow is ``spe_data[347]``, 233 ps optimistic in setup, and the worst in hold is ``spe_data[378]``, 187 ps optimistic.

Cause. The model's arcs carry no OCV derate.
We timed the routed database flat with the view SPEF and ``constraints/func.sdc`` (17 s, 4 threads). It gave the sign-off's figures to 0.1 ps, for example 3.3708 ns at ``spe_data[347]``.
Without the derate it gave 3.6503 ns there, and the model gives 3.6034 ns.
At ``line_data[358]`` the flat arrival is 4.0545 ns derated and 3.8614 ns without, and the model's is 3.8261 ns without the top's derate.
The output arcs are delays, so the top's 5% derate on the block restores most of the spread, and about 35 ps of it remains at slow. We have not found the cause of that remainder.
The input arcs are setup and hold constraints, which hold the data path less the capture latency. A cell-delay derate does not reach them, and no single factor on them stands for a late data path and an early clock. The model is therefore optimistic at every input port, by about 5% of the data path plus the capture latency.
``write_timing_model`` in ``flow/views.tcl`` ran with the derate set, and the session's own worst slack (0.761 ns) was derated, so the tool writes the arcs without it.
The fix belongs in the view script and has not been made here. Until it is made, the model is optimistic by up to 0.23 ns at slow for the owner's input paths, and hold at the input ports should be taken from the flat run.

A bad copy of the fast Liberty, with 0.2 ns added to the rising clock-to-output table of ``line_data[7]``, failed a group that passes on the good views:

.. code-block:: text

   line_out  setup    385     3.889     3.881     +7.8   -200.0     1  line_data[7]
   FAIL line_out.setup: 385 ports, 385 compared with the flat run, group worst apart by +7.8 ps, 1 ports over 25.0 ps line_data[7]

Derated models and input buffers at their pins
----------------------------------------------

Two causes were found and mended, one in the view script and one in the placement.

Derate of the input checks. ``flow/views.tcl`` (commit ``6bc96ba``) now adds to every input's setup and hold constraints what the 5% derate costs that input's worst path inside the block: the port's slack without the derate less its slack with it, with the port delays set to zero on their clock and without a reference pin, so that the reference register's latency, which the top's own constraints carry, stays out.
The delay arcs to the outputs stay underated, and the top derates them with its own cells. A cell-delay derate does not reach a constraint, so nothing is counted twice.
The file ``views/model/ipoh_txf_CORNER_derate.tsv`` in the build folder lists each input's two figures. At slow they run from 0.05 to 0.19 ns.

Port slews. The model is written without the driving cell, which ``write_timing_model`` would count into every arc. Its constraints are scalars, so the slew at each input decides them. Each corner now takes two sessions: ``VIEW=slow_ports`` extracts the parasitics and records the slew at every input under the sign-off's sg13g2_buf_4, and ``VIEW=slow`` writes the model with those slews set on the ports.
The remainder of 35 to 60 ps at the outputs at slow was this slew: the clock ports had been ideal edges, while the flat run's driver gives 0.09 ns at ``tx_clk`` and 0.11 ns at ``ohp_clk``.
A first try read the fast slews with the slow libraries loaded, since the corner was taken from the view's name before ``_ports`` was removed; ``ohp_clk`` then got 0.098 ns for 0.044 ns and the fast ``ohp_*`` outputs read 25 ps pessimistic. That was mended before the views were written again.

On the closure database, with both changes, the check at slow went from ten failing groups to one, and at fast from four to one:

.. code-block:: text

   group     check  ports     model      flat  group d   port d  over  worst port
   spe_in    setup    385     3.415     3.414     +1.0     +7.2     0  spe_data[82]
   spe_in    hold     385     0.245     0.243     +2.4   +103.7     9  spe_data[383]
   ...
   ABSTRACT FAIL (1)                                     (slow; at fast spe_in hold, 6 ports, worst +36.1 ps)

Input buffers far from their pins. The nine inputs left over at slow were ``spe_data[377]`` to ``[383]`` and two neighbours. Their input buffer sat beside its register, up to 1.5 mm from the pin: ``spe_data[383]`` enters on the west edge at y 1,576.6 um, and its buffer ``input10429`` stood at x 1,493.8 um.
The top then drives 0.305 pF of block wire, and the model can give that only as a lumped pin capacitance. Timed flat, the driver sees the shielded wire (0.340 ns at slow) and the buffer a degraded edge; at the top, the driver sees 0.305 pF lumped, and the model's arc holds the wire's delay from an ideal source. The hold at that port came out 104 ps optimistic.
Fifty-one inputs had more than 50 fF on the net across the edge, scan inputs among them (``scan_in[8]``, 0.315 pF).
This is a fault of the block, not of the model: a chip driver should see one buffer and a short wire.
``flow/port_buffers.tcl``, sourced at the end of the scan stitch, now moves the one buffer of every input but the clocks to its pin before legalization. On the build of ``6bc96ba`` it moved 470 buffers, 198 um on average; ``scan_en`` and ``test_mode`` have two loads each and were left as they were.
Global route then read +0.593 ns setup and +0.095 ns hold, with no overflow and no pin over its limit (+0.583 ns and +0.094 ns before), and the ECO stage changed nothing.
The largest data input capacitance in the slow model fell from 0.315 pF to 8.5 fF. ``test_mode`` has 0.154 pF and ``scan_en`` 31 fF; both are held by case analysis in the functional mode and are not compared.

On the views of that build, against its own flat timing (``signoff run --only timing`` on a build folder of its own: setup +0.550 ns, hold +0.075 ns), the check passed at both corners, every port within 10 ps:

.. code-block:: text

   check_abstract: slow corner
   group     check  ports     model      flat  group d   port d  over  worst port
   spe_in    setup    385     3.530     3.523     +6.7     +7.0     0  spe_data[191]
   spe_in    hold     385     0.252     0.253     -0.9     -0.4     0  spe_data[244]
   spe_out   setup      2     3.008     3.004     +3.8     +3.8     0  spe_ready
   spe_out   hold       2     1.247     1.242     +5.2     +5.2     0  spe_fp
   line_out  setup    385     2.813     2.813     +0.3     -1.5     0  line_data[133]
   line_out  hold     385     0.455     0.448     +6.5     +6.7     0  line_data[133]
   ohp_in    setup     67     3.917     3.907     +9.6     +9.8     0  ohp_in_data[54]
   ohp_in    hold       4     0.450     0.453     -3.9     -3.8     0  ohp_rd_ready
   ohp_out   setup     34     7.442     7.445     -2.8     -4.2     0  ohp_rd_data[22]
   ohp_out   hold      34     0.450     0.441     +9.2     +9.5     0  ohp_rd_data[22]
   ABSTRACT PASS
   check_abstract: fast corner
   spe_in    setup    385     4.680     4.676     +4.6     +4.6     0  spe_data[67]
   spe_in    hold     385     0.086     0.088     -2.1     -2.0     0  spe_data[191]
   spe_out   setup      2     4.315     4.315     +0.8     +3.7     0  spe_fp
   spe_out   hold       2     0.412     0.413     -1.0     +1.7     0  spe_ready
   line_out  setup    385     3.950     3.950     -0.4     -2.1     0  line_data[50]
   line_out  hold     385     0.167     0.163     +4.2     +4.4     0  line_data[50]
   ohp_in    setup     67     6.138     6.132     +6.3     +6.3     0  ohp_in_data[54]
   ohp_in    hold       5     0.143     0.147     -4.4     -4.3     0  ohp_in_data[60]
   ohp_out   setup     34     7.969     7.972     -3.1     -4.4     0  ohp_in_ready
   ohp_out   hold      34     0.159     0.153     +6.1     +6.2     0  ohp_in_ready
   ABSTRACT PASS

The LEF check passed on the same views. These views are the ones committed under ``views/`` (commit ``4e92598``), and the release run rebuilt and compared them (``runs/release.rst``).

The models hold for the specification's driver. A much slower edge at an input than sg13g2_buf_4 gives would make their scalar constraints optimistic, and the integration notes say so.

What was not checked
--------------------

- The shift mode. No shift model is written, so the scan ports are not compared, and in the functional mode they and the resets are left unconstrained in the scratch top.
- The hold of the ``ohp_*`` inputs is compared at only 5 ports at slow and 7 at fast, because the flat run lists an endpoint's worst path alone and most of those endpoints' worst hold paths start inside the block.
- The scratch top has no top-level wires, so the abstract was placed for pin names and timing only, not in a floorplan.
- The GDS, netlist and SPEF views were not compared by these checks.

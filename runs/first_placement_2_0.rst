First placement of release 2.0
==============================

Release 2.0 puts the block into the next chip's slot, die 2,340.00 x 1,800.00 um (core 15.36,
15.12 to 2,324.64, 1,784.16 um). The first placement is ``make place`` on the working tree of
commit ``593cb57`` with the 2.0 flow (band geometry, fences and pins from the 2.0 outline) not
yet committed. Its ``3_place.odb`` was copied before the next placement replaced it, and every
check below ran on that copy, in OpenROAD sessions of 4 threads. The checks are those of this
commit: ``tests/check_floorplan.tcl`` with its trial global route, ``tests/check_placed.tcl``,
``flow/power_sources.tcl`` and ``tests/check_ir_share.py``.

The placement met every rule of the floorplan that the checks hold it to. Utilization is a
miss by construction, and no gcell at a strip mouth overflowed in the trial global route of the
placed database. The tree's database of the next placement did overflow at two mouths with the
same route settings, and passed once Metal3 was given more room.

Fences
------

The placement log prints the fill of each fence (``3_3_place_gp.log``):

.. code-block:: text

   regions: control_band1  2 boxes,    154 cells,     9045 um2 in    26786 um2, fill 0.34
   regions: insert_band0  2 boxes,    768 cells,    14167 um2 in    26719 um2, fill 0.53
   regions: main_band0    6 boxes,   7089 cells,   187275 um2 in   318942 um2, fill 0.59
   regions: port_band0    8 boxes,   2531 cells,    62417 um2 in   107010 um2, fill 0.58
   regions: strip_band0  14 boxes,    780 cells,    27579 um2 in    77702 um2, fill 0.35
   regions: 9490 registers by name, 19044 cells by connection in 11147 clusters, 6390 cells left free

=================  ======  ======  ======
fence fill         band 0  band 1  band 2
=================  ======  ======  ======
main (B2, line)    0.59    0.58    0.59
inserter           0.53    0.53    0.52
strip registers    0.35    0.35    0.39
port (strip 0)     0.58
control (strip 1)          0.34
=================  ======  ======  ======

No fence reaches 1.x's 0.62. The placed check found all 21,391 members of the 11 fences inside
their boxes and no other cell in a fence.

Utilization
-----------

The slot sets the outline, so 2.0 misses the specification's 52% (design review, row F3). The
floorplan check keeps the target and its tolerance of 2 points and passes a miss only while the
pending list names it under the key ``floorplan_utilization``. With that row in a copy of the list:

.. code-block:: text

   MISS utilization: 59.29% of the core, cells 838534 um2 and macros 1583677 um2 (target 52 +- 2)
     (listed: 59.3% of the core at placement against the specification's 52% (the floorplan check
     allows 2 points): the next chip's slot fixes release 2.0's outline at 2,340.00 x 1,800.00 um,
     and 52% would need release 1.x's 4.9 mm2)

The committed pending list has no such row yet, so ``make check-floorplan`` fails on it.

Pins
----

Both pin checks passed: the one against ``flow/pin_order.cfg`` and the rules read from the
database alone (design review, row F4).

.. code-block:: text

   PASS pins: west 387, east 385, south 139, north 0 as in flow/pin_order.cfg
   PASS pin_rules: checked 387 west pins against 6 macros and 387 against their strips, 385 east
     pins against their bands, 2 against 50 um of the southwest corner, 103 ohp pins against the
     main region

Mouth track budgets
-------------------

A strip's mouth is the macros' east edge (x 1,604.32 um) between the macro rows above and below
it. A net passes a mouth when it has a pin in the strip (the macro pins included) and a pin east
of the mouth, so the count is of connections that must cross it, not of bounding boxes. The tracks
are the horizontal ones across the mouth on Metal3 and Metal5 (Metal4 runs upright in the
technology LEF), less those under the Metal5 straps of the grid, derated by the adjustments of
``flow/global_route.tcl`` (0.50 on Metal3, 0.15 on Metal5).

.. code-block:: text

   mouth 0: x 1604.32, y 15.12 to 268.38: 530 nets, 779 tracks, ratio 0.68; Metal3 302 of 604
     (0 under 0 straps, adjustment 0.50), Metal5 477 of 604 (42 under 7 straps, adjustment 0.15)
   mouth 1: x 1604.32, y 604.84 to 858.06: 331 nets, 782 tracks, ratio 0.42; ...
   mouth 2: x 1604.32, y 1194.52 to 1447.70: 292 nets, 776 tracks, ratio 0.38; ...
   PASS mouth_budgets: nets/tracks strip 0 530/779, strip 1 331/782, strip 2 292/776

Through every mouth pass the band's ``insert_data`` bits (128, or 127 at strip 2) and 90 to 106
``mem_write_data`` bits. Strip 0 also carries the overhead port: 66 nets from the input buffers at
the south pins, the 32 ``ohp_rd_data`` bits and some 70 nets of repair buffers. For comparison we
ran the same budget on release 1.0's placed database from the build of run ``release_1_2``:

====================================  ===================  ===================  ===================
item                                  1.0 release          2.0 first placement  2.0 second
                                      placement                                 placement
====================================  ===================  ===================  ===================
die, um                               2,524.80 x 1,939.14  2,340.00 x 1,800.00  2,340.00 x 1,800.00
utilization in the check              51.15%               59.29%               59.36%
nets through mouths 0, 1, 2           644, 427, 421        530, 331, 292        419, 366, 333
usable tracks at mouths 0, 1, 2       920, 931, 917        779, 782, 776        779, 782, 776
ratio at mouths 0, 1, 2               0.70, 0.46, 0.46     0.68, 0.42, 0.38     0.54, 0.47, 0.43
trial global route, overflow          not run              0                    0
====================================  ===================  ===================  ===================

Moving the byte-lane muxes and the inserter register into the strips took more nets off the
mouths than the shorter strips took tracks.

Trial global route
------------------

The trial routes the placed database as the flow's global route stage does: the flow's layer
adjustments and clock layers from ``flow/global_route.tcl``, 30 congestion iterations, and the
router's congestion report summed in a box at each mouth (the strip's height, from 250 um west of
the macros' edge, over the inserter fence, to 100 um east of it). It routed in 81 to 111 s on 4
threads, as the load of the machine varied, and the whole floorplan check with it took 89 to 122 s.

.. code-block:: text

   Total          1838849        620425           33.74%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:01:21
   PASS mouth_overflow: overflow by mouth box: strip 0 0, strip 1 0, strip 2 0; total 0 over the
     die; routed in 81 s

The margin is thinner than the budget suggests. The router needed 18 of its 30 extra iterations,
and a run of the same route that wrote the congestion report every fifth iteration still had
overflow in the box of strip 0 after 15 of them, at the border of the port and inserter fences
(x 1,354 to 1,397 um):

===========  ============  ============  ============  ==========
iteration    strip 0 box   strip 1 box   strip 2 box   whole die
===========  ============  ============  ============  ==========
5            23            7             0             752
10           25            0             0             28
15           10            0             0             11
final (18)   0             0             0             0
===========  ============  ============  ============  ==========

.. image:: congestion_2_0_place.png
   :alt: router usage of Metal3 and Metal5 at the first 2.0 placement, gcells of 60% and more

The picture shows the router's usage of the horizontal layers, gcells under 60% left clear. The
macros read as full. The strips are busiest over their east halves, and strip 0, over its port
and inserter fences, the most.

Feed points
-----------

The floorplan database holds the final grid: 30 TopMetal1 straps of ``VDD`` and 31 of ``VSS``.
With the chip's straps as the integration notes give them (section Power: pairs at a pitch of
at most 200 um, the first within 50 um of the south core edge), the sparsest chip grid crosses
them in 9 pairs, ``VDD`` at y = 65.12 + 200 k um and ``VSS`` 20 um north of each, k = 0 to 8. That
gives 270 feed points on ``VDD`` and 279 on ``VSS``, which now stand in the ``[power]`` sources of
the 2.0 sign-off configuration. The grid of the placed database gives the same points:

.. code-block:: text

   power_sources: VDD 270 feed points from the grid, 270 in the configuration, 0 missing there, 0 not on the grid
   power_sources: VSS 279 feed points from the grid, 279 in the configuration, 0 missing there, 0 not on the grid
   power_sources: PASS 3_place.odb against signoff/ipoh_txf_2_0.toml

The block keeps 1.0% of each rail for its own grid. ``tests/check_ir_share.py`` holds the
sign-off's drop at the feed points to that share. No 2.0 sign-off has run, so it was run on
release 1.0's report from the whole run ``release_1_2``:

.. code-block:: text

   PASS VDD: 0.0755% (0.906 mV) from 330 feed points, block share 1.0%
   PASS VSS: 0.0629% (0.755 mV) from 330 feed points, block share 1.0%
   IR SHARE PASS (ipoh_txf, .../signoff/ipoh_txf/report.json)

Later placements
----------------

Before this record was written, the band rules moved the command decoder and the registers into
the control fence, and the placement was run again. With the utilization row in the copy of the
pending list, the second database passed every check, the trial route included (0 overflow at
every mouth, 111 s), with the figures in the table above. Its fences fill to 0.59 at most (the
control fence 0.54, the port fence 0.47).
Under the new rules the first database fails the band check (``FAIL bands: 211 registers outside
their band``), as it should.

The third placement adds 1,100 spare cells after detailed placement. The placed check holds them
(``PASS kept: 6 macros and 1100 spare cells``), and the scan check now leaves the 110 unused spare
flops out of its count of flops that must be in a chain, which it failed before (``FAIL
scan_chains: ... 110 scan flops are in no chain``). Its budgets at the flow's present Metal3
adjustment of 0.40 are 408/839, 364/842 and 327/836. Its trial route was not run for this record.

After the clock tree
--------------------

The trial is meant for the placed database, which has neither the clock tree nor the repair
buffers of the flow's global route stage. We therefore ran the same check on the tree's
database of the second placement (``4_cts.odb``), once with this record's adjustment of 0.50 on
Metal3 (a scratch copy of the flow scripts) and once with ``flow/global_route.tcl`` as it now
stands, which leaves 60% of Metal3 to the router (adjustment 0.40):

.. code-block:: text

   FAIL mouth_overflow: overflow by mouth box: strip 0 18, strip 1 2, strip 2 0; total 47 over the
     die; routed in 988 s
   PASS mouth_overflow: overflow by mouth box: strip 0 0, strip 1 0, strip 2 0; total 0 over the
     die; routed in 89 s

===============================  =================  =================
``4_cts.odb``                    Metal3 at 0.50     Metal3 at 0.40
===============================  =================  =================
utilization in the check         61.35%             61.35%
nets through mouths 0, 1, 2      421, 367, 335      421, 367, 335
usable tracks at mouths 0, 1, 2  779, 782, 776      839, 842, 836
overflow in mouth boxes 0, 1, 2  18, 2, 0           0, 0, 0
overflow over the die            47                 0
===============================  =================  =================

So the placed database alone passed a floorplan that overflowed at two mouths once the tree was
in, and the budget passed at a ratio of 0.54 where the route overflowed. The trial route is the
criterion, and it must also run on the tree's database. The first run took 16 minutes with the
machine loaded by other runs and the router using all 30 extra iterations.

Checks seen failing
-------------------

Each new check was run once on a bad input, a changed copy in the build folder of the first
placement, of the pending list or of the sign-off report:

==================  ==================================================================================
check               bad input, and the failure
==================  ==================================================================================
pin rules           ``spe_data[100]`` moved to y 400.02 on the west edge, level with macro row 0:
                    ``FAIL pin_rules: ... 2 faults, first: spe_data[100] at y 400.12 is level with the
                    macro row 268.38 to 604.84; spe_data[100] at y 400.12 is outside strip 0``
utilization         the committed pending list, which has no utilization row: ``FAIL utilization:
                    59.29% of the core, ..., a miss with no row floorplan_utilization in
                    /work/main/tb/pending``
mouths              a ``VSS`` stripe on Metal3 and Metal5, 40 x 140 um, across mouth 0:
                    ``FAIL mouth_budgets: ... strip 0 has 530 nets for 344 tracks`` and ``FAIL
                    mouth_overflow: overflow by mouth box: strip 0 476, strip 1 1, strip 2 0; total
                    5993 over the die``
placed              macro slice 5 moved 40 um east and one inserter register 300 um west: ``FAIL
                    kept: ... u_template_mem.u_slice_5 moved from 819840 268380 R0 to 859840 268380
                    R0`` and ``FAIL fences: ... u_inserter.insert_data[157] outside insert_band1``.
                    The third placement with ``spare_54_tie3`` moved 4.8 um east, against the
                    unchanged database: ``FAIL kept: ... spare_54_tie3 moved from 1476000 1319220 MX
                    to 1480800 1319220 MX``
feed points         the 2.0 grid against release 1.0's ``[power]`` sources: ``power_sources: FAIL
                    2_floorplan.odb against ...``, with 60 ``VDD`` and 51 ``VSS`` points not on the grid
IR share            release 1.0's report with the ``VDD`` drop set to 1.2%: ``FAIL VDD: 1.2000%
                    (14.400 mV) from 330 feed points, block share 1.0%``. Without its ``ir`` check:
                    ``FAIL ... has no result of the ir check``. Fed over the block pins: ``FAIL VDD:
                    0.0755% was not taken at the feed points of [power] sources``. No file: ``FAIL
                    cannot read``.
==================  ==================================================================================

Each ended with the check's own verdict (``check_floorplan: 3 checks failed``, ``CHECK PLACED FAIL:
3 checks failed``, ``IR SHARE FAIL``). The floorplan checks of the changed copies also failed the
band check, under the band rules that changed after the first placement; the placed check also
failed ``check_placement`` (``DPL-0033``) on the moved cells. The total of the summed congestion report, 5993, equals
the router's own total. A stripe of 100 x 200 um at the same mouth stopped the router itself
(``GRT-0229``, vertical edge usage over the maximum allowed), and the check failed with
``cannot run``.

Not run and not checked
-----------------------

- The trial route leaves out the router's pin access step, which the flow's stage runs first
  (100 s on 8 threads), and takes each pin at its shape.
- On the placed database it routes the clock nets before the tree is built, ``tx_clk`` with 1,632
  terminals, where the flow's stage sees some 1,700 small nets on Metal4 and Metal5.
- The budgets and the trial on the placed databases above were taken with Metal3 at 0.50. They
  were not run again at the flow's present 0.40.
- The mouth box is a choice: overflow just west of it or beyond 100 um into the main region is
  counted only in the total.
- No routed 2.0 database exists, so the routed grid has not been compared with the feed points,
  and the IR share was not run on 2.0.
- Clock tree, routing and timing of 2.0 were not run for this record.

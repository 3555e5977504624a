First placement of release 2.1
==============================

Release 2.1 keeps 2.0's outline, pins and RTL and moves the overhead port's logic into strip 1.
``u_ohp_rx``, ``u_cmd_fifo`` and ``u_resp_fifo`` form one port fence at the west end of strip 1,
from the macro halo up to the top of the logic rows, west of the control fence, which keeps 2.0's
box against the inserter fence. Strip 0 keeps only its strip registers and inserter fence. A
cluster of logic between the port and the control registers (the command FIFO's read mux)
joins the port fence. The placement is ``make place`` on the working tree that became the first
2.1 commit, and the checks below ran on its ``3_place.odb`` and ``4_cts.odb`` in sessions of 4
threads (``make check-floorplan``, ``make check-mouths``, ``tests/path_classes.tcl``).

Fences
------

.. code-block:: text

   regions: control_band1  4 boxes,    573 cells,    28765 um2 in    53438 um2, fill 0.54
   regions: insert_band0  2 boxes,    768 cells,    14167 um2 in    26719 um2, fill 0.53
   regions: insert_band1  2 boxes,    768 cells,    14167 um2 in    26719 um2, fill 0.53
   regions: insert_band2  2 boxes,    736 cells,    13848 um2 in    26719 um2, fill 0.52
   regions: main_band0    6 boxes,   7089 cells,   187275 um2 in   318942 um2, fill 0.59
   regions: main_band1    6 boxes,   7439 cells,   189953 um2 in   323312 um2, fill 0.59
   regions: main_band2    6 boxes,   7069 cells,   187212 um2 in   318942 um2, fill 0.59
   regions: port_band1    4 boxes,   3278 cells,    69248 um2 in   115396 um2, fill 0.60
   regions: strip_band0  14 boxes,    780 cells,    27579 um2 in    77702 um2, fill 0.35
   regions: strip_band1  14 boxes,    780 cells,    27579 um2 in    77702 um2, fill 0.35
   regions: strip_band2  14 boxes,    804 cells,    28428 um2 in    72522 um2, fill 0.39

The control fence has the same 573 cells and the same four boxes as in 2.0 (x 882.72 to
1,308.00 um, y 627.48 to 767.34 um). The port fence has 747 cells more than 2.0's, the read mux
that 2.0 left free between two strips, and fills 0.60 of x 35.52 to 841.92 um, y 616.14 to
767.34 um. At 2.0's 96 um columns and its logic row height the port would need 0.69, so its four
columns are 190 um wide and reach down to the macro halo. No fence is over 0.62.

Mouths
------

=======================  =========  =========  =========
item                     mouth 0    mouth 1    mouth 2
=======================  =========  =========  =========
nets, 2.0 release        408        364        327
nets, 2.1 placed         375        407        340
nets, 2.1 tree           377        406        344
usable tracks            839        842        836
ratio, 2.1 placed        0.45       0.48       0.41
trial route overflow,    0          0          0
placed and tree
=======================  =========  =========  =========

The port's input and output nets now pass mouth 1 in place of the command and response words,
so mouth 1 gained 43 nets and mouth 0 lost 33. The trial global route left no overflow at any mouth or
elsewhere on the die, on the placed database (93 s) and on the tree's (126 s). The congestion
pictures are ``runs/congestion_2_1_place.png`` and ``runs/congestion_2_1_cts.png``. Strip 1
is the busiest strip, with most gcells between 76% and 100%, and a column at the 20 um gap
between the macros of row 0, where the tree's crossing net runs north.

Worst paths by class
--------------------

Setup at slow, hold at fast, from ``tests/path_classes.tcl`` with the placement estimate, and for
the routed 2.0 block with the sign-off's own extraction of run ``release_2_0``:

==================================  =============  =============  =============  =============
class                               2.0 placed     2.0 sign-off   2.1 placed     2.1 tree
==================================  =============  =============  =============  =============
command read, setup                 +1.082         +0.258         +0.625         +0.283
template write data, band 0 / 2     +3.251/+4.656  +2.649/+4.009  +3.835/+3.727  +3.557/+3.862
slice address and enable, 0 / 2     +3.762/+3.141  +3.265/+4.369  +3.543/+2.710  +3.209/+2.586
inserter selects and masks, 0 / 2   +4.785/+4.659  +3.744/+3.589  +4.026/+4.817  +3.471/+4.840
ohp_clk port input / output         +2.774/+6.620  +1.981/+6.660  +0.461/+5.678  +0.369/+5.790
crossing, command word (9.6 ns)     6.06           5.15           5.69           5.52
worst SRAM read                     +0.79          +0.626         +0.66          +0.77
hold, worst SRAM input              -0.28          +0.070         -0.29          +0.085
==================================  =============  =============  =============  =============

The ``tx_clk`` nets that leave the control fence for strips 0 and 2 keep 2.0's figures within
0.6 ns, since the control fence did not move. Two classes got worse, both from where the port
fence's cells settle:

- The command read is no better. The wire-length placement put ``u_ohp_rx`` and the response
  FIFO at the east end of the port fence, nearest the pins and the control fence, and the command
  FIFO's 635 storage registers over x 37 to 722 um with ``u_cmd_fifo.rd_index`` at x 179 um. The
  path from there to ``u_cmd.beat_data`` (x 883 to 1,107 um) runs through the select fan-out of
  the whole storage over four levels of sg13g2_buf_1, and the launching register's clock arrives
  0.23 ns after the capturing one.
- The ohp_clk input paths lost 2.3 ns. The port registers now sit 600 um further north and about
  1,500 um west of the ``ohp_*`` pins (``u_ohp_rx.ohp_rd_valid`` at x 564, y 665 um against
  ``ohp_rd_ready`` at x 2,097 um on the south edge), and the inputs keep the 8 ns input delay of
  the specification.

The hold figures before the tree are before hold repair. At global route, with the repair aimed
at +0.64 and +0.105 ns, the block read +0.540 ns of setup and +0.101 ns of hold, against 2.0's
+0.345 and +0.093 ns. The setup repair stopped at ``u_ohp_rx.reads_lost[7]`` (+0.511 ns before
the limit repair), an input path whose last net is one sg13g2_buf_8 driving 0.65 pF.

The global route disabled the wire rule of one trunk net, ``clock_trunk_crossing_0_clock``, to
relieve congestion (GRT-0273). 2.0's global route kept every rule.

Release 2.0: placements two and three, and the first route
==========================================================

The first 2.0 placement (``runs/first_placement_2_0.rst``) met the floorplan rules, but the
global-route stage on its tree did not converge: FastRoute ran more than 100 extra iterations and
the overflow stayed in strip 0, so the stage was stopped. We changed the floorplan twice and
routed the third placement, which is the database that the first 2.0 sign-off judged. Every run
here is ``make`` on the mainline at 8 threads, with the build folder of the development checkout.

First placement: overflow in strip 0
------------------------------------

The congestion reports of the global route, every fifth iteration, put the overflow in strip 0 at
x 1,200 to 1,400 um, from the south core edge up to the register row, and the nets in those gcells
were the strip buses (``spe_word``, ``template_word``), the template write data
(``mem_write_data``) and the command FIFO:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:mem_write_data\[24\] net:mem_write_data\[29\] ... net:template_word\[41\] ...
     comment: capacity:16 usage:18 overflow:2
     bbox = (1353.6000, 223.2000) - (1360.8000, 230.4000) on Layer -

The cell density there was 0.6 to 0.9 in 50 um bins. Besides the port and inserter fences, the
free command decoder and register block (about 10,000 um2) had gathered at the east end of strip
0, between the FIFO they read and the template control in strip 1. The tree's setup slack after
repair was +0.22 ns, on a path from ``u_template_ctl.port_taken`` in strip 1 to
``u_cmd_fifo.rd_valid`` in strip 0 through a 16-load pop net built of ``sg13g2_buf_1``
repeaters.

Second placement: decoder and registers into the control fence
--------------------------------------------------------------

The command decoder and the registers joined the control fence in strip 1, beside the template
control that takes their writes, the port fence was filled to 0.48 instead of 0.58, and 40 um
were left between the port and inserter fences. Setup after the tree rose to +0.455 ns. The
trial global route of the tree's database (the flow's route settings, 30 iterations) still
overflowed, now by 37 gcell units, all in the strip between the two fences (x 1,300 to 1,400
um), and again horizontal:

.. code-block:: text

   Metal3          406909        216258           53.15%             1 /  0 / 11
   Metal5          657417        225153           34.25%             1 /  0 / 25
   Total          1838849        686106           37.31%             2 /  1 / 37

The same trial on the placed database had no overflow at all, because the tree's nets carry their
double-width rule on Metal4 and Metal5 and its buffers and repair come later. The floorplan check
therefore runs its trial on the tree's database too (``make check-mouths``).

Third placement: a wider gap and more of Metal3
-----------------------------------------------

Strip 0 carries its 128 SPE bits, its template bits and the write data past the port logic to the
inserter, and the global route held back half of Metal3, the strips' main horizontal layer. We
widened the gap between the logic fences of a strip to 80 um and gave the global route 60% of the
Metal3 tracks (adjustment 0.4 instead of 0.5). The spare cells went in with this placement
(``flow/spares.tcl``: 825 spares and 275 tie cells in 55 clusters). The global route converged
after 17 extra iterations with no overflow on any layer:

.. code-block:: text

   Metal2          225132        104159           46.27%             0 /  0 /  0
   Metal3          493820        252131           51.06%             0 /  0 /  0
   Metal4          549391        136554           24.86%             0 /  0 /  0
   Metal5          657417        183277           27.88%             0 /  0 /  0
   Total          1925760        676121           35.11%             0 /  0 /  0

Figures
-------

=====================================  ================  ================  ================
figure                                 placement 1       placement 2       placement 3
=====================================  ================  ================  ================
placed cells before the tree           33,795            33,795            34,981 (1,100 spare and tie)
setup after the tree's repair, slow    +0.220 ns         +0.455 ns         +0.626 ns
hold after the tree's repair           +0.096 ns         +0.097 ns         +0.100 ns
global route overflow                  not converged     37 (trial)        0
setup / hold at global route           not reached       not reached       +0.345 / +0.093 ns
pins over a limit before routing       not reached       not reached       0 (wires 1.5 times as heavy)
=====================================  ================  ================  ================

The third placement was routed to the end. Detailed routing took 22 minutes and left 0
violations and 4.93 m of wire (release 1.x: 5.15 m). The ECO stage on the routed block found no
pin within 10% of a limit and changed nothing. The flow's finish report gave +0.68 ns setup and
63% utilization of the core at 977,071 um2 of cells. Stage times: global placement 2.4 minutes,
repair 3.1, detailed placement 1.2, clock tree 2.9, global route with its repairs 19.9, detailed
route 22.2, final report 2.7.

The clock report on the routed database (``flow/clock_report.tcl``) over all 9,250 sinks:

.. code-block:: text

   clock tx_clk slow: 9250 sinks (6 macro), insertion worst 2.132 mean 2.011 ns, skew 0.435 ns, limits 2.70 and 0.60 ns, spef: pass
   clock tx_clk fast: 9250 sinks (6 macro), insertion worst 1.038 mean 0.974 ns, skew 0.237 ns, limits 2.70 and 0.60 ns, spef: pass

The earliest sinks are now the six SRAM clock pins (1.697 to 1.969 ns at slow), which the tree
aims 0.2 ns before the latest register tap, and the registers span 1.897 to 2.132 ns. The SPE
fill flag no longer stands alone: every gate copy has a leaf level, and the report has no
register below depth 14. The earliest macro pin is 0.32 ns before the mean, more than the aimed
lead, and sets the skew over every sink.

Not checked here: the sign-off's own timing, extraction and decks, which the first 2.0 sign-off
run gives.

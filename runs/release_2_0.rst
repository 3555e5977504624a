Release 2.0
===========

Release 2.0 is the block in the next chip's slot, die 2,340.00 x 1,800.00 um. It was released by
two runs side by side rather than by one ``make signoff``, which runs the two halves one after the
other, about five hours in all on this machine:

- ``release_2_0``: ``make signoff-2-0`` from an empty build folder in a fresh clone of commit
  ``58bdd8e``, with ``SIGNOFF_ARGS=--record``, started at 19:34 (UTC, 26 December 2026). It
  rebuilt 2.0 and the sky130 reference to GDS and views, judged both, and ran every own check of
  2.0.
- ``release_2_0_b``: ``make signoff-releases`` with ``SIGNOFF_ARGS=--record`` on the build of run
  ``release_trees`` (``runs/release_trees.rst``), in which releases 1.0, 1.1 and 1.2 had been
  rebuilt from their release commits into empty trees earlier that session. Each tree judged its
  own release with its own targets and own checks.

Verdicts
--------

Run ``release_2_0``, the sign-off of 2.0 and of the sky130 reference side by side:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ipoh_txf_2_0: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF OPEN ipoh_txf_sky130 (not signed off): 5 passed; open: gatesim, equiv, ... exceptions

The lock check is not applicable in a clone that has no lock to compare with, and the record check
in a run that writes the record. The sky130 reference is open only on its pending rows, since the
requirements keep it to synthesis. ``[[rebuilt]]`` found the committed LEF, Liberty, spare list
and pin list equal to the views that the run wrote. Every stage stamp of the run has the name of
the development build's, and its routed database (``5_route.odb``) is byte-identical to that of
run ``route_2_0``, so every figure of the development sign-off ``signoff_2_0_dev`` held.

Every own check of run ``release_2_0`` passed on its database:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 9852 flops, 872 shift cycles
   XCHECK PASS
   clock tx_clk slow: 9250 sinks (6 macro), insertion worst 2.132 mean 2.011 ns, skew 0.435 ns, limits 2.70 and 0.60 ns, spef: pass
   clock tx_clk fast: 9250 sinks (6 macro), insertion worst 1.038 mean 0.974 ns, skew 0.237 ns, limits 2.70 and 0.60 ns, spef: pass
   TM2 PASS
   38880 line words in 3 frames are equal
   64800 line words in 5 frames are equal
   LEF PASS
   ABSTRACT PASS          (four times: functional and shift mode, slow and fast)
   spare flops to their cluster's leaf buffer: 16.3 um at the median, 29.6 um at most (limit 50 um)
   PASS mouth_overflow: overflow by mouth box: strip 0 0, strip 1 0, strip 2 0; total 0 over the die   (3_place and 4_cts)
   power_sources: PASS 6_final.odb against signoff/ipoh_txf_2_0.toml
   PASS VDD: 0.0602% (0.722 mV) from 270 feed points, block share 1.0%
   PASS VSS: 0.0627% (0.752 mV) from 279 feed points, block share 1.0%
   IR SHARE PASS (ipoh_txf_2_0, build/signoff/ipoh_txf_2_0/report.json)

The kit comparison ran the sustained workload over three frames, and a sequence that sets line AIS
in frame 0, holds it through frames 1 and 2 and clears it in frame 2, on the final IHP netlist and
the sky130 reference netlist that the run built from ``58bdd8e``.

After the record was committed (commit ``bfdc8f7``, which changes only ``runs/signoff.csv``),
``signoff run signoff/ipoh_txf_2_0.toml -j 8 --release`` ran on the same build, with its own output
folder:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed
   SIGNOFF PASS ipoh_txf_2_0: 30 passed; not applicable: lock, frozen, levels, faults

Nothing is open for ``ipoh_txf_2_0``, so this is release 2.0, on commit ``58bdd8e``. The release
DRC left out the kit's extra rules at this size, as its note says, and the run before it ran the
full deck with 0 markers.

Run ``release_2_0_b``, each release judged by its own tree, two at a time:

.. code-block:: text

   1_0: SIGNOFF PASS ipoh_txf: 29 passed; not applicable: lock, frozen, levels, faults, record
   1_1: SIGNOFF PASS ipoh_txf_1_1: 30 passed; not applicable: lock, levels, faults, record
   1_2: SIGNOFF OPEN ipoh_txf_1_2 (not signed off): 29 passed; open: equiv; not applicable: lock, levels, faults, record

Every own check of each tree passed on its database: the scan shift (16 chains, 9,849 flops in
1.0 and 1.1), four-state, clock report (2.247 ns worst, 0.515 ns skew at slow), TopMetal2, the
kit comparison, the LEF and timing-model checks, the LEF comparisons of 1.1 and 1.2, and in 1.2
the model check with line AIS and ``make prove-points`` (``PROVE PASS``, 10 of 10 next states
proved equal). 1.2 stays open on its ``tool:`` row alone, as released. The trees wrote their
records into their own ``runs/signoff.csv``, which equal the committed figures of 1.0 to 1.2.


Area and utilization
--------------------

======================================  =====================  =====================
figure                                  1.2 (``release_1_2``)  2.0 (``release_2_0``)
======================================  =====================  =====================
die                                     2,524.80 x 1,939.14    2,340.00 x 1,800.00
                                        um, 4.896 mm2          um, 4.212 mm2
core                                    4.761 mm2              4.085 mm2
standard cell area at sign-off          1,003,680 um2          977,071 um2
utilization, routed (cells and macros)  54.3%                  62.7%
placed cells before the tree            34,268, spares added   34,981, 1,100 of them
                                        after routing in 1.1   spare and tie cells
wire length                             5.16 m                 4.93 m
======================================  =====================  =====================

The slot recovers 0.684 mm2 of die (14%), and the cell area is 26,609 um2 smaller than 1.2's. We
did not break the difference down by cell class. Utilization is a listed miss against the
specification's 52% (``tb/pending``, ``floorplan_utilization``): the floorplan check reads 59.82%
at placement.

Timing
------

=================================  ==================  ==================
figure                             1.2                 2.0
=================================  ==================  ==================
setup, slow, functional            +0.550 ns           +0.258 ns
setup, slow, shift                                     +0.517 ns
hold, fast, both modes             +0.021 ns           +0.066 ns
hold, slow                                             +0.261 ns
power, typical, workload           51.5 mW             49.7 mW
=================================  ==================  ==================

The worst setup path is the command FIFO's read into the command decoder, from
``u_cmd_fifo.rd_index[0]`` to ``u_cmd.beat_data[25]``. The read select fans out over three levels
of repeaters to the FIFO's 65-bit read mux in the port fence of strip 0, and the selected bit runs
to the decoder in the control fence of strip 1 over ten sg13g2_buf_4 repeaters, about 2.2 ns of
the path:

.. code-block:: text

     5   73.8066    0.4710    0.4570    2.9133 ^ fanout13850/X (sg13g2_buf_1)
     ...
     1   36.9738    0.7899    0.7165    8.0643 ^ _29846_/Y (sg13g2_a221oi_1)
     1   35.0409    0.1078    0.4466    8.5108 ^ wire17694/X (sg13g2_buf_4)
     ...
     1   51.0539    0.0606    0.1801   10.5346 ^ wire17685/X (sg13g2_buf_8)
                                       10.6786   data arrival time
                                        0.2575   slack (MET)

We aimed at 1.x's +0.55 ns. The decoder moved into strip 1 after the first placement, in which it
sat beside its FIFO and strip 0 overflowed in global routing (``runs/route_2_0.rst``). Moving the
decoder's input register into the port fence, so that only registered data crosses the macro
row, was not tried. The SRAM read, 1.x's worst path, has +0.626 ns at slow.

The worst hold path is ``scan_in[14]`` into the scan data pin of a B2 group register, +0.066 ns at
fast in both modes, against 1.x's aim of +0.075 ns. The scan inputs have no input delay in the
functional mode, and the hold repair aimed at a margin of 0.1 ns at the flow's estimate.

Clock
-----

``flow/clock_report.tcl`` over all 9,250 sinks, the six SRAM clock pins included:

.. code-block:: text

   clock tx_clk slow: 9250 sinks (6 macro), insertion worst 2.132 mean 2.011 ns, skew 0.435 ns, limits 2.70 and 0.60 ns, spef: pass
   clock tx_clk fast: 9250 sinks (6 macro), insertion worst 1.038 mean 0.974 ns, skew 0.237 ns, limits 2.70 and 0.60 ns, spef: pass

=================================  ==================  ==================
figure                             1.2                 2.0
=================================  ==================  ==================
insertion, slow, worst / mean      2.247 / 2.095 ns    2.132 / 2.011 ns
skew over every sink, slow         0.515 ns            0.435 ns
skew without the earliest sink     0.373 ns            0.390 ns
skew over the registers alone                          0.235 ns
skew at the port registers         0.355 ns            0.107 ns
earliest sink                      SPE fill flag       SRAM clock pin
=================================  ==================  ==================

The SPE fill flag no longer stands alone: every gate copy now has a leaf level, and no register is
below depth 14. The earliest sinks are the SRAM clock pins, which the tree aims 0.2 ns before the
latest register tap; the earliest of them (strip 2, east column) is 0.32 ns before the mean.

Congestion
----------

The trial global route of the tree's database, with the flow's layer adjustments, has no overflow
at any mouth or over the die. Strip 0 runs hottest between its port and inserter fences, and strip
1 under its control fence:

.. image:: congestion_2_0_cts.png

The layout:

.. image:: layout_2_0.png

Not checked
-----------

Metal density and fill, the macros' insides (black boxes in DRC and LVS), dynamic drop and
electromigration. The timing models keep the functional arcs of the resets in shift mode
(``runs/views_2_0.rst``).

Own check failures
==================

Each of the project's own checks was run once on a bad input and seen to fail with its own verdict.
The bad inputs are corrupted copies in ``/tmp`` of the ``third_route_eco`` databases in ``build/orfs/results/ihp-sg13g2/ipoh_txf/base`` (``6_final.v``, ``6_final.gds``, ``6_final.odb`` with ``6_final.spef``, ``3_place.odb``), of ``rtl/`` and of the model check's workload log. The kit comparison read the sky130 reference netlist as built.
Every check was started directly, not through make, from a copy of the checkout at ``f2718d8`` in ``/tmp``, so that the output folders that the scripts write under ``build/`` stayed out of the working checkout.
The check scripts in that copy are the committed ones, byte for byte. Nothing in ``build/`` was modified, and no flow stage was run.

Two checks had a failure on record already, on real databases rather than planted faults:

- ``flow/clock_report.tcl`` failed the fenced third placement at 3.007 ns of insertion (``cts_fenced``).
- ``tests/check_floorplan.tcl`` failed the second placement's database with ``FAIL bands: 5519 registers outside their band`` (``third_placement``).

Both were run again here on a planted fault in the current databases.

Results
-------

==================  ============================================  ========================================
check               bad input                                     failure line
==================  ============================================  ========================================
scan shift          ``6_final.v`` with the scan data pin of       chain  5: no length fits, report 616,
                    ``u_b2_array.g_group[7].value[311]`` (chain   129 mismatches and 0 unknown bits, FAIL
                    5, flop 300 of 616) tied to a tie-high net,
                    against the stitch's chain report
four-state          ``rtl/`` with the frame timer's state         XCHECK 2953 output samples, 852 errors,
                    register left out of its reset (one line of   1 read answers
                    ``txf_frame_timer.sv`` removed)
clock report        ``6_final.odb`` and ``6_final.spef`` at       spef: FAIL (insertion 2.261 over 2.025
                    slow, with ``CLOCK_LIMIT_SCALE=0.75``         ns, skew 0.456 over 0.450 ns)
                    (limits 2.025 and 0.45 ns)
TopMetal2 spacing   ``6_final.gds`` with two TopMetal2 lines, 6   TM2.bR: ... 2 wide shapes, 2 errors
                    x 100 um each, 3 um apart at (1000, 1000) um
kit comparison      ``6_final.v`` with the port buffer of         line words differ, first in frame 0 word
                    ``line_data[5]`` fed from the net of          16
                    ``line_data[4]``, against the sky130 netlist
floorplan           ``3_place.odb`` with                          FAIL macros: u_template_mem.u_slice_0 at
                    ``u_template_mem.u_slice_0`` moved 100 um     x 115.36 is not flush with the west core
                    east                                          edge
placed              ``3_place.odb`` with the VDD pin of           FAIL supply_pins: 1 supply pins off
                    ``u_b1.b1_computed[0]`` taken off its net     their net
model digest        the workload log of the last model check      frame 1 bench 6f877331b9eef3a3 model
                    with frame 1's digest changed in its last     6f877331b9eef3a2 MISMATCH
                    digit
==================  ============================================  ========================================

Each run ended in the check's own verdict: ``SCAN SHIFT FAIL``, ``XCHECK FAIL``, the clock report's ``FAIL``, ``TM2 FAIL``, ``COMPARE FAIL``, ``check_floorplan: 1 checks failed``, ``CHECK PLACED FAIL: 1 checks failed`` and ``MODEL CHECK FAIL``.
In the scan shift, floorplan, placed and model runs every other chain, item or frame passed, so those failures point at the planted fault alone.
The lines below are copied from the runs.

.. code-block:: text

   chain  4: length 616, report 616, 256 bits compared, PASS
   chain  5: no length fits, report 616, 129 mismatches and 0 unknown bits, FAIL
   chain  6: length 616, report 616, 256 bits compared, PASS
   SCAN SHIFT FAIL: 1 of 16 chains

   XCHECK 385.8 ns line_fp is unknown
   XCHECK 385.8 ns line_data is unknown
   XCHECK 2953 output samples, 852 errors, 1 read answers
   XCHECK FAIL

   clock tx_clk slow: 9247 sinks (6 macro), insertion worst 2.261 mean 2.103 ns, skew 0.456 ns,
     limits 2.03 and 0.45 ns, spef: FAIL (insertion 2.261 over 2.025 ns, skew 0.456 over 0.450 ns)

   TM2.bR: space under 5.0 um to a line wider than 5.0 um, run over 50.0 um: 2 wide shapes, 2 errors
     at (1000.000, 1006.000) to (1100.000, 1009.000) um, space 3.000 um
   TM2 FAIL

   ihp: DIGEST 0 dc1a5faa5d8efacd
   sky130: DIGEST 0 811ff026bea372f7
   line words differ, first in frame 0 word 16
   COMPARE FAIL

   FAIL macros: u_template_mem.u_slice_0 at x 115.36 is not flush with the west core edge
   check_floorplan: 1 checks failed

   FAIL supply_pins: 1 supply pins off their net {u_b1.b1_computed\[0\]$_DFFE_PN0P_/VDD}
   CHECK PLACED FAIL: 1 checks failed

   frame 1 bench 6f877331b9eef3a3 model 6f877331b9eef3a2 MISMATCH
     frame 1: digest differs
   MODEL CHECK FAIL

Notes
-----

- The clock report reads its limits from the specification's 2.7 ns and 0.6 ns, scaled by ``CLOCK_LIMIT_SCALE``. The scaled run printed the routed figures of the record (2.261 ns and 0.456 ns), so the database was the one that ``third_route_eco`` measured.
- The kit comparison ran its whole three frames (14 minutes), since it compares only after both simulations end. The first difference is the first A2 word, where bits 5 and 4 of each lane differ (0x28).
- The scan shift took 35 s, the four-state check 3 s, the clock report 20 s and the TopMetal2 check 2 s.
- The floorplan, placed and model checks were also run on the good inputs, and passed (``check_floorplan: all checks passed``, ``CHECK PLACED PASS``, ``MODEL CHECK PASS``). The other checks passed on the good inputs in ``third_route_eco``.

Two faults that a check let through:

- ``tests/check_tm2.py`` judges spacing alone. A copy of ``6_final.gds`` with one 6 x 100 um TopMetal2 line gave ``TM2 PASS``. A TopMetal2 shape is caught in the database by the ``routing_layers`` item of ``tests/check_floorplan.tcl`` and by the sign-off's routing check, not by this script.
- ``tests/check_placed.tcl`` passed the copy with the moved macro (``CHECK PLACED PASS``), although that macro then overlaps slice 1 by 80 um. ``check_placement`` did not report the overlap of the two firm macros. The floorplan check failed the same copy, and the sign-off's macros check tests for overlap.

Not run
-------

Each check was made to fail once, on one kind of fault.
The clock report was not tried at the fast corner, where it fails only on a missing tree or sink, and the kit comparison was not tried with a bad sky130 netlist.
The bad inputs were deleted from ``/tmp`` after the runs. The table gives enough to make each one again.

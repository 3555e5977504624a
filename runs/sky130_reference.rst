sky130 reference sign-off
=========================

We ran the whole ``signoff run signoff/ipoh_txf_sky130.toml`` on the sky130 reference after
``make synth-sky130`` on the RTL of commit ``bc1523e`` (ORFS Yosys on sky130hd, the 24 OpenRAM
macros as black boxes with their typical Liberty).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 36 s
   PASS  coverage     3 of 3 items passed, 36 s
   PASS  mutants      2 of 2 items passed, 131 s
   PASS  size         2 of 2 items passed, 4 s
   ERROR gatesim      12 of 13 items passed, 72 s
   error final/build: the configuration has no files.odb (the routed database; files.def serves too)

Every function check that needs only the sources and the synthesized netlist passed: the twelve
bench runs on RTL and on the netlist from three random starts and from all ones, 99.6% of lines
and 99.0% of branches, 29 of 30 and 19 of 20 mutants. The netlist has 21,703 cells without
buffers and ties (22,902 in all) and no unmapped cell (``make check-sky130``).

Every other check stopped on the missing routed database. The requirements keep the sky130
build to synthesis, so those checks stand in ``signoff/pending`` with that reason. The record
check has no row either, since no whole run can pass at this level.

``make early-sky130`` holds the same SDC to the limits on the synthesized netlist, and passes
sdc, constrained and exceptions.

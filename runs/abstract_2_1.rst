Timing models of release 2.1 against the flat run
=================================================

On the block of ``release_2_1c`` (commit ``b258531``) ``make check-abstract`` failed all four of
its runs, so ``make signoff`` exited non-zero and the block was not signed off, although
``signoff`` itself passed. This record gives the three causes, the mends (commit ``50a7d1a``) and
the development build ``abstract_2_1_dev`` that carries them.

The failures on ``release_2_1c``
--------------------------------

.. code-block:: text

   func  slow  FAIL ohp_in.setup: group worst apart by +25.2 ps, 62 ports over 25.0 ps
   func  slow  FAIL ohp_in.hold: 67 ports, 0 compared with the flat run
   func  fast  FAIL ohp_in.hold: 67 ports, 0 compared with the flat run
   shift slow  FAIL scan_in.setup: 1 ports over 25.0 ps (scan_in[0])
   shift slow  FAIL reset.tx_rst_n.tx_clk: release 7.141 ns in the model, 6.710 ns in the flat run
   shift fast  FAIL reset.tx_rst_n.tx_clk: release 2.397 ns in the model, 2.206 ns in the flat run

Release of ``tx_rst_n`` in the shift models
-------------------------------------------

In test mode the resets bypass their synchronizers, and since ``7b8f460`` the ``tx_clk`` logic
takes its reset on a clock edge, so ``tx_rst_n`` now reaches flop data pins and, through the
template control that holds the macro enables off in reset, the enables of the template write
clock gates. The model was right. The worst of its release arcs is the gate enable check of
``u_template_mem.g_slice[0].u_write_gate.u_cell_strip2_1``, with 1.153 ns of slack and the gate's
clock pin at 1.317 ns without the derate, which makes 9.600 - 1.153 - 1.317 = 7.131 ns at slow
(read from the sign-off's block, parasitics and shift-mode constraints in an OpenROAD session).
The check took each flat path's capture clock from the sign-off facts, which give the clock
arrival at flops and latches only, so it left out the 29 paths that end elsewhere: eight at
clock gate enables and 21 at pins with no timing check (antenna diodes). It compared the model
with the worst path that it kept, ``u_template_mem.write_q[0]`` at 6.710 ns, and printed the
29 paths as a note. With the earlier RTL no reset path reached a clock gate, so the note hid
nothing.

``ohp_in`` hold
---------------

The sign-off facts list the worst path of each endpoint. No ``ohp_in`` port path is the worst
path of its endpoint in hold, so the facts give no figure to compare, at either corner.

The ``ohp_clk`` offset
----------------------

Every ``ohp_clk`` arc of the models read the capture clock later than the flat run: ``ohp_in``
setup +25.2 ps, ``ohp_out`` hold +22.8 ps and setup -11.9 ps, both ``ohp_clk`` reset arcs
-20.0 ps, and ``scan_in[0]``, whose chain starts on ``ohp_clk``, +25.1 ps, while every
``tx_clk`` arc agreed within 7 ps. The ``ohp_clk`` pin lies at (1,627.6, 0) um and its first
cell, the stock tree's wire buffer ``wire16772``, at (1,013.8, 257.0) um, so the port's net holds
870 um of wire and 0.0971 pF. At slow, without the derate, on the sign-off's parasitics:

====================================  ===========================  ==============================
clock arrival                         flat, sign-off's driver      model session, port slew only
====================================  ===========================  ==============================
``wire16772/A``                       0.1360 ns                    0.0211 ns
``wire16772/X``                       0.3216 ns                    0.2184 ns
``clkbuf_0_ohp_clk/X``                0.5425 ns                    0.4396 ns
====================================  ===========================  ==============================

The model holds the arrivals of the right-hand column, and the top adds its driver into a lumped
pin capacitance of 0.0971 pF, 0.129 ns: 0.569 ns at the tree's root against the flat 0.543 ns,
26 ps later. The flat run drives the wire's resistance and capacitance from the driver, and the
model sees an ideal ramp at the pin and a lumped load: it cannot stand for a long wire across the
block's edge. ``flow/port_buffers.tcl`` already moves every data input's buffer to its pin for
this reason; it leaves the clock ports alone, and ``tx_clk`` has its trunk's inverter at its pin.

Mends
-----

- ``flow/eco.tcl``: the functional pass puts an ``sg13g2_buf_16`` at the pin of every clock port
  whose first cell lies over 50 um from it, before its repairs. On this block that is
  ``ohp_clk`` alone (``ohp_clk_pin_buffer``, driving the net ``ohp_clk_pin`` to ``wire16772``).
  The pin's capacitance in the models falls from 0.0971 to 0.0181 pF and the ``ohp_clk``
  insertion in the functional slow model rises from 1.063 to 1.136 ns. The LEF does not change.
- ``tests/check_abstract_flat.tcl``: a flat session of the check's own on the sign-off's routed
  block, parasitics and constraints of each mode and corner writes every port's worst slack over
  all its paths, each reset's worst path to every endpoint with its capture clock, and the clock
  arrival without the derate at every clock pin of a cell that holds a timing check, clock gates
  and macros too. ``tests/check_abstract.tcl`` takes those rows only where they agree with the
  facts: every clock arrival of the facts within 1 ps, every reset path of the facts within
  1 ps, and no port above the worst that the facts list for it. Port figures are now exact, and
  a model either side of one by more than 25 ps fails, inputs as well as outputs. A reset path to
  a cell without exactly one clock arrival fails the check; the paths that end at a pin without a
  capture clock are counted and named.
- ``make check-abstract-flat-selftest``: the check with a flat session of the fast corner against
  the slow facts must fail on the session's rows.

The new check on the views of ``release_2_1c`` at slow (by hand, the same commands): the
functional run failed ``ohp_in.setup`` alone (+25.2 ps) and compared ``ohp_in`` hold (-14.3 ps),
the shift run failed ``scan_in.setup`` alone (``scan_in[0]`` +25.1 ps) and passed the release
of ``tx_rst_n`` at 7.141 against 7.131 ns. The fast corner was not run on that block.

Development build ``abstract_2_1_dev``
--------------------------------------

The working tree of ``50a7d1a`` in the development build folder of ``reset_2_1_dev``: ``make
final`` redid the ECO stage and what follows it, then ``make views``, ``signoff run
signoff/ipoh_txf_2_1.toml -j 6`` and the own checks named below. The ECO's functional pass read
+0.538 ns of setup and +0.086 ns of hold on its estimate, its route changed the same two held
trunk nets as before (``clock_trunk_strip1_1_gates_1_clock``, ``clock_trunk_crossing_0_clock``),
which it routed again, and its extraction then read +0.401 ns of setup. The shift pass found
nothing to repair.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 140 s
   PASS  drc          3 of 3 items passed, 1817 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=50.12 period_ns=9.645 setup_slack_ns=0.40151 hold_slack_ns=0.08639 ...
   SIGNOFF PASS ipoh_txf_2_1: 31 passed; not applicable: frozen, levels, faults

The worst functional path is still the command read into ``u_cmd.beat_data[49]``, now at
+0.402 ns, against +0.344 ns on ``release_2_1c``: the ECO route of this block differs. Hold is
+0.086 ns at fast in both modes, the shift mode's setup +0.769 ns, the worst SRAM read +0.604 ns
(slice 5, as before), the worst ``ohp_clk`` port input +0.474 ns (+0.492 ns before), and the
static drop 0.063% of ``VDD`` and 0.067% of ``VSS``. ``make clock-report`` gave the ``tx_clk``
insertion and skew of ``release_2_1c`` again (2.128 ns worst, 1.989 ns mean, 0.430 ns skew at
slow; 1.034, 0.964 and 0.228 ns at fast).

``make check-abstract`` passed all four runs:

==============================  ============  ============  ============  ============
figure (model less flat)        func slow     func fast     shift slow    shift fast
==============================  ============  ============  ============  ============
``spe_in`` setup, hold          +6.7, -0.9    +4.6, -2.0
``line_out`` setup, hold        -0.1, +6.4    -0.8, +4.3
``ohp_in`` setup, hold          +2.9, -0.0    +1.7, -0.5
``ohp_out`` setup, hold         +2.3, +0.4    +2.2, -0.7
``scan_in`` setup, hold                                     +6.7, -0.9    +4.6, -2.0
``scan_out`` setup, hold                                    +3.2, +3.3    +1.2, +1.7
``tx_rst_n`` on ``tx_clk``      -4.0          -3.4          +10.2         -0.7
``tx_rst_n`` on ``ohp_clk``     -1.7          -1.2          +9.6          +1.6
``ohp_rst_n`` on ``tx_clk``     -4.1          -3.5          -2.1          -3.5
``ohp_rst_n`` on ``ohp_clk``    -1.7          -1.3          +0.3          -1.2
==============================  ============  ============  ============  ============

Group worst figures in ps; every port of every group is within 25 ps. The flat rows agreed with
the facts in every run (9,967 clock arrivals, 12 or 1,418 reset paths, 1,711 or 906 port
figures). ``make check-abstract-crossed`` passed 4 of 4, each model failing the other mode's
facts at all four reset arcs, and the self-test passed:

.. code-block:: text

   FAIL flat.arrivals: 9967 clock arrivals of the facts, 9857 missing from the session or over 1 ps from it
   FAIL flat.resets: 12 reset paths of the facts, 12 missing from the session or over 1 ps from it
   FAIL flat.ports: 1711 port figures of the facts, 888 missing from the session or above the facts' by over 1 ps
   PASS check-abstract-flat-selftest: a flat session of the wrong corner fails the check

Of the other own checks this build ran ``make check-lef``, ``compare-lef``, ``scan-shift``,
``check-tm2``, ``check-power-sources``, ``check-ir-share``, ``check-mouths`` and
``clock-report``, and all passed; the release run runs every one.

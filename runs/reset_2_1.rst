tx_rst_n and the template in release 2.1
========================================

Up to the RTL of ``6792818`` the registers in front of the template macro pins (``address_q``,
``enable_q``, ``write_q``, ``read_q`` and the clock-gated ``write_word`` of
``txf_template_mem``) took no reset, but sampled, through the arbiter of ``txf_template_ctl``,
registers that ``tx_rst_n_tx`` cleared asynchronously. That net reaches about a thousand reset
pins over a tree several nanoseconds deep, so a ``tx_clk`` edge inside its spread could take a
write enable from before the reset with an address or data that the reset had cleared in part,
and write a word into an address that no host write named. The template is kept through
``tx_rst_n``, so the word stayed until the host wrote it again. Zero-delay simulation clears every
register at once and cannot show this, and sign-off's crossings item does not judge reset-domain
crossings.

Mend
----

Commit ``7b8f460``:

- ``u_tx_reset_sync`` asserts as well as releases on ``tx_clk``, so every ``tx_clk`` register is
  cleared from one clock edge (``tx_rst_n_tx``).
- ``txf_template_ctl`` holds the macro read and write enables off while that reset is low. At the
  edge at which it asserts the macro input registers take the access from before the reset, and
  after it none. The enable path is an ordinary timed path from the synchronizer.
- The line register and two new SPE port flag registers (copies of the timer's stage C flags)
  take a new asynchronous copy, ``u_tx_reset_sync_line``, so the line and SPE ports still fall at
  once, as the locked bench requires.
- Commands that reach the ``tx_clk`` side within three ``tx_clk`` edges of the pin now complete.
  The interface and the specification say so.

The locked bench passed 16 of 16 runs on it, and the model checks, the four-state run, coverage
and mutants (the same two survivors as before) passed.

Test
----

``make reset-sweep`` (``tests/reset_sweep``) simulates the routed netlist in Icarus with the slow
corner's cell delays and the block's extracted wires scaled by 1.12, the asynchronous clear arcs
included. It preloads the six macros with random words and asserts ``tx_rst_n`` at 97 phases
100 ps apart across the ``tx_clk`` period while host template writes are due in every cycle, at
12 phases each in the start sequence's zero writes and in row 1's insertion reads, and at 4
phases in a frame end's B2 copies. After each reset it reads all 6 x 1,024 words from the macro
models. A write accepted before the reset ended may hold its old or its new value, the B2 words
may hold anything once the line has run, and every other word must be unchanged.

On the routed block of the unmended RTL (a clone of ``6792818`` built with ``make final``, run
``unmended_2_1_dev``) it failed, 125 resets in 1,158 s:

.. code-block:: text

   WRONG host phase 53 (5.300 ns) slice 0 address 0 (page 0 row index 0 word 0): expected
         38b1fc716a58ecd4, found 0000411008000000
   WRONG host phase 66 (6.600 ns) slice 4 address 574 (page 1 row index 1 word 14): in flight,
         expected fc3f6bf89fc49d3f or 083d3e10f30bc5e6, found 083d3e10f30bc564
   WRONG copy phase 1 (3.617 ns, 9 cycles on) slice 4 address 0 (page 0 row index 0 word 0):
         expected dd355dba336ccc66, found 0000000000000000
   RESET SWEEP FAIL ... 125 resets, 14 wrong words

Nine host phases from 5.3 to 6.8 ns wrote a wrong word, either a cleared address with the write
still on or a word in flight with its data cleared in part, and at 3.617 ns a B2 copy landed in
address 0 of four slices. The start sequence and the insertion reads gave no wrong word.

The test does not cover the fast corner, ``ohp_rst_n`` or both resets together, the line cases
at every 100 ps, insertion reads of rows 2 to 9, or the line output and the registers. Icarus has
no timing checks, so a flop takes its input when its clock arrives and never goes unknown. Wire
delays into pins that have no path of their own (flop data up to 0.39 ns, clock gate enables up
to 0.48 ns, macro addresses up to 0.13 ns) are dropped, which the reset pins and gate inputs are
not. It also fails when a driver's wires are missing from the SPEF, and it did so on the first
mended block below.

Development build
-----------------

Run ``reset_2_1_dev`` built the mended RTL from an empty build folder with ``make final`` and
``make views``, beside the unmended build and the test's simulations. Global route left +0.628
and +0.105 ns after its repairs, and the routed block read +0.290 ns of setup at slow and
+0.010 ns of hold at fast before the ECO.

The ECO stage needed three changes on this block:

- The shift pass found no setup to mend, and two hold endpoints at +0.076 ns under its 0.085 ns
  margin. The router's connectivity check then stopped its route (DRT-0206) on two trunk nets,
  ``clock_trunk_crossing_0_clock`` and ``clock_trunk_strip1_1_gates_1_clock``. The shift pass now
  repairs hold only under the aim of +0.075 ns (``731bed8``), and here changes nothing.
- Those two nets had been cut, with no message, by the functional pass's route, which holds the
  trunk nets' wires with their rules lifted. Sign-off failed ``routing`` (two opens, two minimum
  area markers) and ``parasitics`` on them, and the reset sweep's own check of the SPEF stopped it
  too. The ECO now compares each held net's wire after the route with its wire before it, and
  routes a changed net again in a route of its own (``243d5c1``). The router writes every wire
  back without its rule entries, so those are left out of the comparison. It found exactly those
  two nets, and none after the second route.
- Routed again with their rule, the two nets broke the LEF's metal spacing 21 times at sign-off
  (Metal4 and Metal5), while the router counted no violation. They are now routed again without
  the rule, at the spacing that their neighbours already keep.

With the nets open the ECO's extraction read +0.344 ns of setup and +0.041 ns of hold; with them
routed again, +0.344 and +0.086 ns. The functional pass itself aimed at +0.56 ns and read
+0.538 ns on its estimate, but the command read (``u_cmd.beat_data[49]``), whose cells it resized,
came back from its route at +0.344 ns. The setup aim of +0.55 ns is missed in this build.

The reset sweep on the mended blocks:

==============================================================  ===========================================
block                                                           ``make reset-sweep``
==============================================================  ===========================================
trunk nets open                                                 failed on its check of the SPEF, before
                                                                any simulation. With that check turned off
                                                                in a scratch copy: 125 resets, no wrong
                                                                word, 953 s
trunk nets routed again with their rule                         passed, 125 resets, no wrong word, 1,421 s
trunk nets routed again without it (the block of ``898b6a7``)   passed, 125 resets, no wrong word, 1,325 s
==============================================================  ===========================================

.. code-block:: text

   RESET SWEEP PASS build/orfs/results/ihp-sg13g2/ipoh_txf_2_1/base: 125 resets, every template
   word as expected

Sign-off of the development database
------------------------------------

``signoff run signoff/ipoh_txf_2_1.toml`` on the final development database:

.. code-block:: text

   SIGNOFF FAIL ipoh_txf_2_1 (not signed off): 30 passed; failed: record; not applicable: frozen,
   levels, faults

``record`` fails because no ``--record`` row of 2.1 is committed, which only a release run writes.
Every other item passed, ``rebuilt`` included, and DRC gave 0 markers.

=================  ==============  ==============  ==============  ==============
figure             2.1 functional  2.1 shift       2.0 functional  2.0 shift
=================  ==============  ==============  ==============  ==============
setup, slow        +0.344          +0.789          +0.258          +0.517
hold, fast         +0.086          +0.086          +0.066          +0.066
hold, typical      +0.172          +0.172          +0.148          +0.148
hold, slow         +0.277          +0.277          +0.261          +0.261
recovery, slow     +3.448          +2.925
removal, fast      +0.569
=================  ==============  ==============  ==============  ==============

The worst functional setup path is the command read into ``u_cmd.beat_data[49]``, the worst hold
path a scan data pin of a B2 group register. Power is 50.1 mW, IR drop 0.06% on ``VDD`` and 0.07%
on ``VSS``. The routed clock report gives 2.128 ns of worst insertion and 0.430 ns of skew at
slow, and every SRAM read +0.659 ns or more on its own estimate (+0.604 ns at sign-off, slice 5).
``make check-abstract`` failed all four runs, on the ``ohp_in`` groups and ``scan_in[0]`` as on
``release_2_1a``, and in the shift models on the release of ``tx_rst_n`` (7.141 ns in the model
against 6.710 ns flat at slow, 2.397 against 2.206 ns at fast), which is new with this RTL.

Not run on this build: the clock report of the tree's database, the path classes, the kit
comparison, the scan shift and the other own checks, which the release run makes.

Release 1.2: line AIS by metal alone
====================================

Release 1.2 lets the host send line AIS (CONTROL bit 6, ``doc/interface.rst``) through a netlist patch on release 1.1's routed database (``eco/ais_patch.tcl``, ``make ais-eco``).
Two runs decided it. The development run ``ais_dev`` built the patch on the 1.1 database of run ``release_1_1`` and ran ``signoff run signoff/ipoh_txf_1_2.toml`` and the own checks of 1.2 on it, without ``--record``; the configuration's views were committed from it.
The whole run ``release_1_2`` then rebuilt the three releases from an empty build folder on commit ``1740f45`` and judged them (section Release run below).

.. image:: layout_1_2.png
   :alt: routed layout of release 1.2 with the five clusters whose spares line AIS uses marked

The five marked clusters are, from the south, 53 and 01 by the register block, then 08, 51 and 50 by the frame timer and the inserter (``make picture-1-2``).

The patch
---------

The smallest patch was tried first and held. It forces the SPE take and fill terms, which send 0xFF in all 48 lanes, and the slot's B2 update flag keeps the section overhead out.
It uses 16 spares in five clusters. The distance is the largest, over the spare's nets, of the distance from the spare to the nearest other cell on the net (``views/release_1_2/ipoh_txf_spares.csv``).

==================  ================  ========  =====================================================
spare               cell              distance  job
==================  ================  ========  =====================================================
``spare_53_flop0``  sdfrbpq_1         145 um    ``control[6]`` (clock from ``spare_01_clock``)
``spare_53_mux2``   mux2_1            55 um     its hold or load, on the CONTROL write decode
``spare_53_inv0``   inv_1             37 um     CONTROL's index term, inverted back
``spare_53_nand2``  nand2_1           24 um     index and bit 6
``spare_53_and2``   and2_1            113 um    into the read mux's bit 6 term
``spare_01_clock``  buf_16            145 um    leaf buffer on ``clock_leaf_main0_1_registers_1_0``
``spare_51_flop1``  sdfrbpq_1         261 um    ``frame_ais`` (its scan input from ``frame_b2_source``)
``spare_08_mux2``   mux2_1            521 um    its hold or load, on the frame set's hold select
``spare_51_flop0``  sdfrbpq_1         65 um     ``select_ais``
``spare_51_mux2``   mux2_1            200 um    its load on the first-word flag at stage C
``spare_51_clock``  buf_16            40 um     leaf buffer on ``clock_leaf_main0_0_registers_1_6``
``spare_50_nor2``   nor2_1            64 um     fill term
``spare_50_inv0``   inv_1             46 um     fill term, into ``fanout13493``
``spare_50_aoi``    a21oi_1           152 um    take term with the B2 update flag
``spare_50_inv1``   inv_1             16 um     take term
``spare_50_buf``    buf_4             52 um     take term, into the three fanout buffers
==================  ================  ========  =====================================================

The 521 um is the control bit's way from the register block to the frame timer, which one net or the other must cover.
No antenna diode was needed: the router's ``check_antennas`` and the sign-off's antenna check found no net over.

Routing
-------

Three routing trials decided the final nets. The first patch left four router violations after 64 iterations, all where a rerouted net had to reach a pin of an existing cell again beside a fixed neighbour:

.. code-block:: text

   violation type: Short           srcs: net:net12756 net:ais_take_term        (1693.34, 798.28) Metal2
   violation type: Metal Spacing   srcs: net:reg_wr_data\[13\] net:_14450_     (1928.26, 153.62) Metal2
   violation type: Metal Spacing   srcs: net:_15853_ net:net11236              (1855.78, 220.99) Metal2

The second took other nets and cells for those three (``_14831_`` for the write select, ``_14448_`` through a spare inverter for the index, an AOI and an inverter for the take term) and left one, ``_14448_`` at ``_30605_/A2`` beside ``_00498_``.
The third routes that neighbour again with the patch. It converged in six iterations:

.. code-block:: text

   hold_nets: 45 nets to route, 40547 held as special nets, 407360 rectangles and 346121 vias
   [INFO DRT-0199]   Number of violations = 185.
   [INFO DRT-0199]   Number of violations = 84.
   [INFO DRT-0199]   Number of violations = 77.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   splice_ties: 45 nets spliced, 0 generated vias added

The patch changes 51 nets: 45 routed, and six tie nets left without a load. The route script now fails on any router violation, which the first trial's script did not.
The new wires keep to Metal2 to Metal4, but nine of the rerouted nets had Metal5 wires in 1.1, which are gone. A first sign-off run with Metal5 and Via4 in the frozen layers failed on them, so the configuration holds TopMetal1 and its vias only:

.. code-block:: text

   fail layer/Via4: 9 changes: _00498_ (Via4_YX gone from 1652.64 462.84), a1a2_mask[4] (Via4_YX gone from 1873.92 378.42), ...

That run also failed every timing check on ``constraints/spares_1_2.sdc``, which asked a pin for an ``instance`` property. The file now takes the cells.

Sign-off of ``ais_dev``
-----------------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        39 of 39 items passed
   ERROR equiv        5 of 6 items passed
           error registers: 7 of 9852 registers' next states are undecided: u_b1.parity[0], u_b1.parity[1], u_b1.parity[2], u_b1.parity[3], u_b1.parity[5] and 2 more
   PASS  drc          3 of 3 items passed, 2136 s
   PASS  goals        11 of 11 items passed
   SIGNOFF FAIL ipoh_txf_1_2 (not signed off): 29 passed; failed: equiv, rebuilt, record; not applicable: levels, faults

``rebuilt`` failed because the 1.2 views were not yet committed, and ``record`` because the run had no ``--record``.
The undecided registers are the B1 parity bits. Their next state folds the 48 bytes of the line word, an XOR tree over the same 51 register outputs in both netlists, but the fresh synthesis of the patched RTL associates that tree otherwise than release 1.0's synthesis, which the layout keeps, and a miter of two such trees is not decided at the check's conflict limit (bit 4's trees happen to agree).
We list it as a ``tool:`` row in ``signoff/pending``, and ``tests/prove_points.py`` (``make prove-points``) stands in: it writes each next state in algebraic normal form over the register outputs, where equal functions have equal forms whatever the tree.

.. code-block:: text

   prove_points: u_regs.control[6]: equal, 257 and 257 products over 11 variables
   prove_points: u_frame_timer.frame_ais: equal, 259 and 259 products over 25 variables
   prove_points: u_frame_timer.select_ais: equal, 3 and 3 products over 3 variables
   prove_points: u_b1.parity[0]: equal, 100 and 100 products over 51 variables
   ...
   prove_points: 10 of 10 next states proved equal

Given ``u_b1.parity[1]`` of the final netlist against ``u_b1.parity[0]``, it prints ``DIFFERENT`` and ``PROVE FAIL``.
The rtl check passed, with those eight points resting on random runs.

Own checks of ``ais_dev``
-------------------------

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 9852 flops, 874 shift cycles
   XCHECK PASS
   clock tx_clk slow: 9250 sinks (6 macro), insertion worst 2.247 mean 2.095 ns, skew 0.515 ns, limits 2.70 and 0.60 ns, spef: pass
   clock tx_clk fast: 9250 sinks (6 macro), insertion worst 1.115 mean 1.015 ns, skew 0.281 ns, limits 2.70 and 0.60 ns, spef: pass
   TM2 PASS
   38880 line words in 3 frames are equal      (workload, 1.2 netlist against the patched RTL's sky130 netlist)
   line AIS in frames 1 2
   64800 line words in 5 frames are equal      (AIS set, held two frames, cleared)
   COMPARE LEF PASS: size, pins, pin layers, pin shapes and obstructions identical
   mask_layers: 9 of 34 layers differ: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
   ais_paths: func slow_1p08V_125C, 0 failures   (and at typ and fast, in both modes)

With the 1.1 netlist on the IHP side, the AIS comparison fails at the first forced word (``line words differ, first in frame 1 word 48``).
The chains hold 615 to 618 flops: ``control[6]`` is in chain 6 after ``u_regs.mask[4]``, and ``frame_ais`` and ``select_ais`` are in chain 5.
The mask comparison reads every base layer, TopVia1 and TopMetal1 as unchanged. Metal1 and Via1 differ by 24 and 89 small shapes, the pin patches of the rerouted nets.

Before and after
----------------

=============================  ===============  =================  ==============================================
figure                         1.1              1.2, ``ais_dev``   cause of a change
=============================  ===============  =================  ==============================================
setup, slow                    +0.549895 ns       +0.549895 ns     the same SRAM read path
hold, every corner and mode    +0.075278 ns       +0.021028 ns     ``spe_fill`` to ``slot_a[15]/SCD`` at fast
hold, functional, slow         +0.174024 ns       +0.145715 ns     the same scan link
insertion, skew at slow        2.247, 0.515 ns    2.247, 0.515 ns
clock sinks                    9,247              9,250            the three flops
IR drop, VDD                   0.0753%            0.0754%
power, workload                51.41 mW           51.47 mW
cells added, removed, moved    1,140, 0, 0        0, 0, 0
nets rerouted                  405                51
simulated bench time           11.2 s             16.0 s           the AIS cases (limit 40 s)
=============================  ===============  =================  ==============================================

The hold figure fell because the scan path out of the SPE fill flag now leaves from the flag itself, with no buffer between, so that shifting does not pass through the new fill gate. That flag is the tree's earliest sink (behind the SPE clock gate, at depth 12), so its path to ``slot_a[15]`` is the shortest in time. A spare OR2 with both inputs on the flag would add some 60 ps there. It was not tried, since the hold is met at every corner.
The slowest paths through each changed net are in ``build/ais_eco/paths_*.txt`` (``make ais-paths``). The least setup slack through one is 3.30 ns (``select_ais`` and the fill term into ``insert_data[60]`` at slow), and every hold slack but the scan link above is at least 0.54 ns at slow and 0.18 ns at fast.

Three model ports moved by over 10 ps. ``scan_in[10]``, ``scan_out[9]`` and ``scan_out[10]`` changed by up to 16.5 ps at slow (2.7 ps at fast): the first flop of chain 10 and the last flops of chains 9 and 10 sit below ``clock_leaf_main0_1_registers_1_0_clock``, which now also drives ``spare_01_clock`` over 145 um of wire, and their clock comes 15.6 ps later at slow (``u_resp_fifo.wr_lap`` 1.9520 to 1.9676 ns). Every functional port moved by at most 1.5 ps.

Each new check of the project was made to fail once on a bad input:

=================================  ==========================================  ==================================================
check                              bad input                                   what it printed
=================================  ==========================================  ==================================================
``eco/route_ais.tcl``              the second routing trial                    ``route_ais: 1 routing violations, see route_drc.rpt``
``tests/prove_points.py``          ``parity[1]`` of the final netlist against  ``DIFFERENT``, ``PROVE FAIL``
                                   ``parity[0]``
``eco/ais_chains.py``              the 1.2 netlist with ``frame_b1_source``'s  ``frame_b1_source ... does not follow spare_51_flop1``
                                   scan input put back on ``frame_b2_source``
``eco/spare_list_1_2.tcl``         the 1.2 database with ``spare_53_flop0``    ``FAIL spare_53_flop0 is on ..._0_20_clock, 9 sinks``
                                   moved to a full ungated leaf
``eco/ais_paths.tcl``              a net list with a name that does not exist  ``FAIL no net no_such_net``, exit 1
``eco/mask_layers.py``             a GDS file that does not exist              ``mask_layers: cannot run: Unable to open file``
``tests/compare_kits`` with AIS    the 1.1 netlist on the IHP side             ``line words differ, first in frame 1 word 48``
``make model-check-ais``           the model asked for three AIS frames, the   a mismatch in frame 3
                                   bench ran two
=================================  ==========================================  ==================================================

Not run in ``ais_dev``: ``check-abstract`` and ``model-check-ais`` on this database, and the whole run from an empty build folder.

Release run
-----------

``release_1_2`` is ``make signoff`` on commit ``1740f45`` from an empty build folder, with ``SIGNOFF_ARGS=--record``.
Its stages rebuilt every release exactly: release 1.0's routed database is byte-identical to that of run ``release_1_1``, as are 1.1's and 1.2's to those of ``release_1_1`` and ``ais_dev``, and the 1.2 spare list equals the committed one.
The stages took 74 minutes, with the independent ones three at a time.

The judging did not run as the commit's Makefile planned. It started the four configurations side by side, and after about 18 minutes, with the DRC decks of three IHP runs at about 40 GB together, the kernel stopped the 1.2 run:

.. code-block:: text

   Out of memory: Killed process 9119 (python3) total-vm:11373492kB, anon-rss:6326456kB, file-rss:16kB, shmem-rss:0kB, UID:0 pgtables:13596kB oom_score_adj:0

Some 45 minutes later, ``make -n signoff`` in the development checkout ran that recipe's judging line, which names ``$(MAKE)`` and so runs under ``-n``, and started four more sign-off runs on the development build. The shell that held both was restarted, which ended the release run's 1.0 and 1.1 runs as well.
We then ran the command again on the same build folder, each configuration with ``--record``: 1.0, 1.2 and the sky130 reference side by side, 1.1 once 1.0's DRC neared its end, and the project's own checks by their make targets, each release's in a folder of its own.
The Makefile now judges two IHP releases at a time (commit ``4e2cbc3``).

.. code-block:: text

   SIGNOFF PASS ipoh_txf: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF OPEN ipoh_txf_sky130 (not signed off): 5 passed; open: gatesim, equiv, ... (its pending rows)
   SIGNOFF PASS ipoh_txf_1_1: 30 passed; not applicable: lock, levels, faults, record
   SIGNOFF OPEN ipoh_txf_1_2 (not signed off): 29 passed; open: equiv; not applicable: lock, levels, faults, record
   OPEN  equiv        5 of 6 items passed, 255 s

Every own check passed on each database. On 1.2:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 9852 flops, 874 shift cycles
   XCHECK PASS
   clock tx_clk slow: 9250 sinks (6 macro), insertion worst 2.247 mean 2.095 ns, skew 0.515 ns, limits 2.70 and 0.60 ns, spef: pass
   clock tx_clk fast: 9250 sinks (6 macro), insertion worst 1.115 mean 1.015 ns, skew 0.281 ns, limits 2.70 and 0.60 ns, spef: pass
   TM2 PASS
   LEF PASS
   ABSTRACT PASS (slow and fast)
   38880 line words in 3 frames are equal
   line AIS in frames 1 2
   64800 line words in 5 frames are equal
   COMPARE LEF PASS: size, pins, pin layers, pin shapes and obstructions identical
   MODEL CHECK PASS
   mask_layers: 9 of 34 layers differ: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
   ais_paths: func and shift, slow, typ and fast, 0 failures
   PROVE PASS (10 of 10 next states proved equal)

On 1.0 and 1.1 the scan shift (9,849 flops), four-state, clock report (9,247 sinks, the figures above), TopMetal2, LEF, timing-model and kit comparisons passed, and on 1.1 also the LEF comparison with 1.0 and the spare list.

The only open item of 1.2 is the ``tool:`` row for the seven B1 parity registers, and ``make prove-points`` proved them again on this build.
``signoff run signoff/ipoh_txf_1_2.toml --release`` on that build, where no pending row counts, ended as the row says it must:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 148 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL ipoh_txf_1_2 (not signed off): 30 passed; failed: equiv; not applicable: lock, levels, faults

Its DRC did not run the kit's extra rules at this size, which the whole run had run with no marker.
Every figure of 1.2 equals that of ``ais_dev``: setup +0.549895 ns, hold +0.021028 ns, 51 nets rerouted and no cell changed, DRC and LVS clean, 16.5 s of simulated bench time.

CI (``.ci/run`` in a fresh clone with an empty HOME, which now also runs the patched bench and the model check with AIS frames) passed 16 of 16 steps on ``1740f45`` (784 s of steps) and on ``5169d8a`` (809 s).

The equivalence row tried again
-------------------------------

Run ``equiv_1_2_retry`` tried the ``tool:`` row again with the machine's signoff 1.6d: ``make rebuild-1-2`` in a fresh clone of ``a0921d5`` rebuilt releases 1.0, 1.1 and 1.2 from their own commits (``releases.mk``, 8 threads, 102 minutes), and ``signoff run signoff/ipoh_txf_1_2.toml --only equiv --out build/signoff/equiv_retry`` ran in the 1.2 tree.
The final databases were byte-identical to those of run ``release_1_2`` (sha256 ``6dfae553``, ``19cf0528`` and ``a706f0b4``).
The check left the same seven registers undecided, so the row stays:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 26 s
           error registers: 7 of 9852 registers' next states are undecided: u_b1.parity[0], u_b1.parity[1], u_b1.parity[2], u_b1.parity[3], u_b1.parity[5] and 2 more [open: tool: ...]
           note: compared only with scan_en = 0
   SIGNOFF PARTIAL ipoh_txf_1_2 (not signed off): 0 passed; open: equiv; not run: ...

``tests/prove_points.py`` of the 1.2 tree, with the arguments of its ``make prove-points`` and the points file of that run, proved the ten next states equal again (``PROVE PASS``, 10 of 10, 9 s).
Only the equivalence check was run; the rest of the 1.2 sign-off was not repeated.

Releases 1.0, 1.1 and 1.2 rebuilt from their release commits
=============================================================

Now that the mainline carries line AIS and the 2.0 flow, it can no longer build the 1.x releases.
Each one is therefore built from its own release commit, extracted with ``git archive`` into ``build/releases/1_0``, ``1_1`` and ``1_2`` (commits ``4e92598``, ``b38e628`` and ``1740f45``), with that tree's Makefile, configuration and sources (``releases.mk``).
The 1.1 tree starts from a copy of the 1.0 tree's build folder and the 1.2 tree from a copy of the 1.1 one, as the ECOs start from the database before them.

The run ``release_trees`` is ``make release-trees rebuild-1-0 rebuild-1-1 rebuild-1-2 compare-releases`` on commit ``8a03709`` at 8 threads (``CORES=8`` in each tree's environment, ``NUM_CORES=8`` in its configuration).
It ran ``releases.mk`` as it stood just before commit ``e28be5d``, which changed only how the tree logs are written and how the stamp lists are found.
The tools were OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8, GNU Make 4.4.1 and signoff 1.6d.

Stage keys
----------

Every stage stamp of the three trees has the name that run ``release_1_2`` gave it from a single checkout of ``1740f45``, so the inputs of every stage are the same:

.. code-block:: text

   synth.feafa5e82de3d9a9  floorplan.4df3559c84e73789  place.620d251c9654b320  cts.3b073b25065922d7
   route.8361dcbeafb30786  eco.c24c13e6daeca5d7  final.783f3cc81e9113ff  views.85f5bbfdc6867cd4
   synth-sky130.809ae5b101ca4395  spares.d9c8b58cd80104a0  views-1-1.3c39a1b7068d86d8
   ais-sources.61c5598ed37fd743  synth-ais.501858d1f073abdd  ais-eco.782a6cd600f2c7ae
   views-1-2.58b1cf865532236b  synth-sky130-ais.27b152ddccf626f7

After each copy, ``make -q`` in the new tree found the earlier releases' targets current (``final views synth-sky130``, and for 1.2 also ``spares views-1-1``), and their stamps kept their names and times through the new tree's build:

.. code-block:: text

   release tree 1_0: final views synth-sky130 done in 3490 s
   release tree 1_1: build folder copied from 1_0
   release tree 1_1: spares views-1-1 done in 560 s
   release tree 1_2: build folder copied from 1_1
   release tree 1_2: ais-sources synth-ais ais-eco views-1-2 synth-sky130-ais done in 575 s

Each guard was made to fail once on a bad input:

================================  ==============================================  =====================================================
check                             bad input                                       what it printed
================================  ==============================================  =====================================================
commit in the clone               a tree for commit ``0123abc``                   ``release tree 9_9: commit 0123abc is not in this clone``
earlier stages current            a 1.1 tree with a line added to                 ``final views synth-sky130 are not current, a stage of
                                  ``flow/pdn.tcl``, 1.0 stamps copied in          1_0 would be rebuilt``
earlier stamps unchanged          one copied 1.0 stamp touched after the check    ``release tree 1_1: an inherited stage was rebuilt``
================================  ==============================================  =====================================================

Comparison
----------

``signoff run signoff/<configuration>.toml --only rebuilt`` in each tree passed (3 of 3 items on 1.0, 4 of 4 on 1.1 and 1.2).
The rebuilt LEF, both Liberty models and the spare lists are also byte-identical to the committed ones, and those equal the mainline's ``views/release_1_0``, ``release_1_1`` and ``release_1_2``.
Against the build of run ``release_1_2``:

=============================  ================================================================
item                           rebuilt against run ``release_1_2``
=============================  ================================================================
final databases                byte-identical for base, spares and ais (sha256 ``6dfae553``,
                               ``19cf0528`` and ``a706f0b4``)
final GDS                      equal once the dates in the library and structure records (200,
                               201 and 201 records) are masked, and different in those dates
                               alone
1.0 routed database, DEF and   byte-identical (``5_route.odb``, ``6_final.def``, ``6_final.v``)
netlist
1.2 netlist                    byte-identical (``6_final.v``)
views of 1.0, 1.1 and 1.2      LEF, Liberty, netlist, SDC and model files byte-identical, SPEF
                               equal but for its ``*DATE`` line, GDS as above
spare lists of 1.1 and 1.2     byte-identical
1.2 scan chain report          byte-identical
synthesis netlists             sky130, sky130 with AIS and IHP with AIS equal but for the source
                               paths in their ``src`` attributes
=============================  ================================================================

The GDS files were compared record by record with those dates masked, by a short script that is not part of the repository. Given 1.0's GDS against 1.1's, it reported them different.
``build/releases/checksums.txt`` holds the sha256 of the six databases and GDS files.

Stage times
-----------

The machine was shared with other runs (load up to 21 on 15 cores), so the times are long.

==================  ========  ==================  ========
stage (1.0)         time      stage (1.1, 1.2)    time
==================  ========  ==================  ========
synth               1:06      copy of 1.0 build   0:02
floorplan           0:45      spares              7:03
place               4:54      views-1-1           2:17
cts                 3:50      copy of 1.1 build   0:03
route               48:10     synth-ais           1:01
eco                 3:39      ais-eco             5:32
final               3:38      views-1-2           2:29
views               2:11      synth-sky130-ais    0:32
synth-sky130        0:33      compare-releases    0:04
==================  ========  ==================  ========

The first attempt at 1.0's routing stage was ended from outside the run by a signal after 11:35, during global routing (``make[2]: *** [do-5_1_grt] Terminated``).
We started the run again. The stamps through ``cts`` stood and routing ran again from ``clean_route``, so the 48:10 is the second attempt. 1.0 took 72 minutes of stage time, 1.1 9 minutes and 1.2 10 minutes.

Not run
-------

The judging (``make signoff-releases``) was not part of this run. The trees' own sign-off runs and own checks, and ``--release``, are therefore not recorded here.
The first run's tree logs under ``build/releases`` were overwritten by a later run that had nothing to build. ``releases.mk`` now adds to them, and the build lines above come from the run's own log and the stamp times.

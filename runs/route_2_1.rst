Development route of release 2.1
================================

The first 2.1 placement (``runs/first_placement_2_1.rst``) was taken through the tree, global
route, detailed route, the ECO stage and the finish in a development build, and judged with
``make signoff-2-1`` without ``--record`` (run ``route_2_1``). Three changes to the ECO stage were
tried on copies of its routed database, and two changes to global route and placement in scratch
builds from its floorplan and tree. Every session ran with 8 threads unless noted, beside other
runs on the machine.

Slack by stage
--------------

Worst setup at slow and hold at fast, read by each stage on its own parasitics (the ECO figures
on the sign-off's scaling of the extraction):

==========================================  ==========  ==========  ====================================
stage                                       setup, ns   hold, ns    worst setup endpoint
==========================================  ==========  ==========  ====================================
2.0, global route                           +0.345      +0.093      command read
2.0, sign-off (``release_2_0``)             +0.258      +0.066      command read
2.1, tree (flow's estimate)                 +0.283      +0.086
2.1, global route after its repairs         +0.540      +0.101      ``u_ohp_rx.reads_lost[7]``
2.1, routed, extracted before the ECO       +0.440      +0.069      ``u_ohp_rx.reads_lost[6]``
ECO with pin swaps, as the stage read it    +0.571      +0.086
ECO with pin swaps, extracted again         +0.426      +0.080      ``u_cmd.beat_data[49]``
ECO resizing only, extracted again          +0.454      +0.080      ``u_ohp_rx.reads_lost[6]``
ECO resizing only, trunk rule held          +0.455      +0.086      ``u_ohp_rx.reads_lost[6]``
==========================================  ==========  ==========  ====================================

The global route gained 0.195 ns over 2.0's, and the routed block read 0.100 ns of setup and
0.032 ns of hold less than its global route, close to 2.0's 0.087 and 0.027 ns.

The ECO stage
-------------

With its first margins (+0.56 and +0.085 ns) the stage found four endpoints under the setup
margin and mended them by six pin swaps alone, and five hold endpoints by five buffers. Routed
and extracted again, the block read +0.426 ns, 0.014 ns less than before the stage. Two things
went wrong:

- A swapped pin takes the place of another in the extraction that the stage reads, so the stage
  timed the swapped nets on wires that were no longer theirs. On the command read the data path
  came out 0.071 ns slower than the stage expected.
- The detailed router ripped up and routed again every net with a non-default rule. The trunk
  of the ``tx_clk`` tree came out 0.155 ns faster at the launching and 0.145 ns faster at the
  capturing register of the command read, and 13 trunk nets were left open. Sign-off failed
  ``routing`` (13 opens, 25 minimum-area markers on Metal4 and Metal5), ``lvs`` (the same opens),
  ``drc`` (the same 25 markers) and ``parasitics`` (13 nets without a full extraction).

The stage now resizes only, and lifts the rule from every net that keeps its wires for its route
and sets it again after it (59 nets). Tried on the same routed database, the routing check of
sign-off then passed 6 of 6 items, and hold came out as the stage read it (+0.086 ns). Setup came
out at +0.455 ns against +0.557 ns in the stage: the four resized cells on the overhead port's
input paths were legalized away from their places, and the gain that the stage saw on their old
wires was lost.

Two more attempts
-----------------

- Timing-driven global placement (``GPL_TIMING_DRIVEN = 1``), which would weigh the command
  read and the port inputs against the rest of the port fence, stopped in its first timing
  iteration with ``[CRITICAL RSZ-2008] buffering pin _29229_/X: wire step options empty``.
- Repeaters on the long nets of the paths under the global-route margin (six nets over 500 um,
  eight buffers, every other net held) took the global-route repair to +0.659 ns with every
  endpoint above its margin, but the repair warned that repeaters closer than 1,388 um add
  delay on this kit (RSZ-0065), and the limit repair after the antenna diodes then stopped with
  ``[ERROR EST-0104] inconsistent parasitics state``. It did not reach detailed routing.

Neither is in the flow.

Sign-off of the development database
------------------------------------

``make signoff-2-1`` on the first ECO's database gave
``SIGNOFF FAIL ipoh_txf_2_1 (not signed off): 23 passed; failed: crossings, routing, drc, lvs,
parasitics, clocks, rebuilt, record``. Besides the trunk opens:

- ``crossings``: scan chain 0 ran from ``u_tx_reset_sync_ohp.stages[0]`` into its lockup latch.
  The stitch kept synchronizer stages from the end of a chain but not from the end of a piece
  before a lockup latch, and 2.0's placement never put one there. ``flow/scan_stitch.tcl`` now
  keeps them from the end of every piece.
- ``clocks``: one ``ohp_clk`` clock pin, ``u_cmd_fifo.storage[5][24]``, had 188.6 ps of slew at
  typical against 150 ps. Its net came from a tree buffer in strip 0, at (182, 257) um, across
  macro row 0, because ``u_tx_reset_sync_ohp``, an ``ohp_clk`` synchronizer of ``tx_rst_n`` that
  belonged to no fence, was placed at (405, 103) um in strip 0, towards the ``tx_rst_n`` pin. The
  two ``ohp_clk`` reset synchronizers now belong to the port fence, and in the release run's tree
  every ``ohp_clk`` buffer lies in strip 1.
- ``rebuilt``: no committed 2.1 views existed yet. ``record``: no run with ``--record``.

Of the own checks, the scan shift through all 16 chains, the four-state run, the clock report
(insertion 2.081 ns worst and skew 0.429 ns at slow, 1.000 and 0.254 ns at fast), TopMetal2, the
kit comparison on the workload and with line AIS, the LEF check, the LEF comparison with 2.0 and
its self-test, the crossed model check (each model fails the other mode's facts at the reset
arcs), the spare list, the trial routes by mouth on the placed and the tree's database (no
overflow), the feed points and the IR share (0.071% of ``VDD`` and 0.074% of ``VSS``) passed.
``make check-abstract`` failed in three of its four runs:

- Every arc that ``ohp_clk`` clocks differs from the flat run by 37 to 44 ps at slow, over the
  check's 25 ps (the ``ohp_in`` and ``ohp_out`` groups and the two reset arcs on ``ohp_clk``),
  while every ``tx_clk`` arc agrees within 7 ps. In 2.0 the ``ohp_clk`` reset arcs were 12 to
  19 ps apart. The ``ohp_clk`` tree of 2.1 is longer (mean arrival 1.337 ns at slow against
  0.999 ns in 2.0), with about 1.4 mm of wire from the pin to the tree's root. The cause was not
  found in this run.
- At fast, the flat facts hold the hold figure of one ``ohp_in`` port, or none, since the flat run
  lists only each endpoint's worst path and the port paths are no longer any endpoint's worst,
  so the check cannot compare the group and fails.

The development database also carries the strip-0 ``ohp_clk`` branch and the scan order that
the release commit changed, so these figures are not the release's.

Own leaves and balance
======================

From here ``flow/cts_trunk.tcl`` builds the whole ``tx_clk`` tree: gate copies, trunk, taps,
leaves in groups of eight, then padding buffers in front of the early taps until every tap's
mean sink arrival at slow is within one padding step of the latest. The tree builder only
builds ``ohp_clk``. Each step below was judged in a plain session on the first placed database,
before legalization, at the slow corner with the platform's clock RC.

Steps
-----

- First run: 3.952 ns worst. The latest tap was gated (3.58 ns mean): a copy of
  ``sg13g2_slgcp_1``, an X1 cell, drove eight buffers over its cluster. Each gate now drives
  one ``sg13g2_buf_16`` beside it: 3.083 ns.
- A gate copy could still hold all 384 registers of a group in one cluster, so copies hold at
  most 64 registers (two buffer levels), cut along the longer side of their box: 2.943 ns.
- The region hub stood at the region's centroid, so the west cluster of the main region was
  reached over a 1.4 mm detour. It now stands where the branch enters the box of the cluster
  hubs: 2.853 ns.
- The two macro halos meet exactly at the middle of the gap, so a buffer placed there counted
  as free and sat inside the blockage. The test now includes the edge.
- ``sg13g2_buf_16`` costs 0.13 ns even when lightly loaded. Pairs of ``sg13g2_inv_16`` at
  400 um in place of buffers at 800 um: 2.627 ns.
- The strips were reached from the root, which lies 480 um east of the gap, so their branches
  ran back west. They now leave the trunk where it comes out of the gap, and the root feeds the
  main region: 2.406 ns.

=================================  ===========  ==========  ==========
step (slow, before legalization)   worst, ns    mean, ns    skew, ns
=================================  ===========  ==========  ==========
own leaves, gate drives leaves     3.952        3.608       0.863
buffer after each gate             3.083        2.763       0.692
copies of 64 registers at most     2.943        2.738       0.544
region hub at the entry            2.853        2.714       0.512
inverter trunk                     2.627        2.481       0.518
strips fed from the gap            2.406        2.290       0.385
=================================  ===========  ==========  ==========

The macro target was also moved from 0.3 to 0.2 ns ahead of the latest tap, which put the six
SRAM clock pins just below the earliest registers rather than 0.2 ns under them.

On the second placed database (9,174 sinks) three more steps followed, each after reading the
latest taps:

- The lowest band of the main region was the latest, since from the root its branch runs
  south again over 800 um. It now leaves the trunk where the trunk enters the gap from strip 0.
- A cluster whose hub stood within 100 um of the region hub got a buffer level of its own for
  nothing. It now shares the region hub while the fanout allows.
- The worst sink was a B2 copy register 550 um from its gate: clusters with fewer than 16 of a
  gate's registers had joined the nearest copy. Four registers now earn a copy (180 copies).

=================================  ===========  ==========  ==========
step (slow, second database)       worst, ns    mean, ns    skew, ns
=================================  ===========  ==========  ==========
structure above                    2.506        2.327       0.390
lowest band from the gap entry     2.392        2.230       0.425
shared region hub                  2.392        2.195       0.448
copies from four registers         2.324        2.212       0.380
=================================  ===========  ==========  ==========

The flow runs of this structure, with legalization, repair and the fast corner, are in the next
note.

run,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,standard cell area without the six macros (um2)
first_synthesis (depth 16),synthesis,,,,,,654294
trial synthesis (depth 8),synthesis,,,,,,610817
trial synthesis (depth 24),synthesis,,,,,,698891
first_placement,detailed placement,-4.061,-5099.0,-0.69,,,918872
first_placement with one repair_timing pass,placement repair and global route,-0.053,-0.05,0.00,130,,928301
second_placement,detailed placement,-2.496,-1650.3,-0.69,,,947450
second_placement with one repair_timing pass,placement repair and global route,0.031,0.0,0.00,27,,955846
cts_stock (stock builder; place 1),clock tree,,,,,,1078276
cts_trunk_builder_leaves (own trunk; builder leaves; place 1),clock tree,,,,,,1072425
cts_trunk_builder_leaves (gate copies; place 1),clock tree,,,,,,1072457
cts_trunk_flow (inverters copied by the flow; place 1),clock tree and post-tree repair,-0.160,-0.636,0.030,,,986736
cts_trunk_flow (inverters copied; later shape; place 2),clock tree and post-tree repair,0.028,0.000,0.022,,,1035712
cts_trunk_flow (inverters kept; place 2),clock tree and post-tree repair,0.069,0.000,0.022,,,1035921
cts_trunk_flow (inverters kept; balanced at Metal4 RC; place 2),clock tree and post-tree repair,0.027,0.000,0.028,,,1034680
cts_trunk_flow (last three steps; place 2),clock tree and post-tree repair,0.041,0.000,0.028,,,1038145
cts_trunk_flow (legalized before balance; place 2),clock tree and post-tree repair,0.038,0.000,0.029,,,1039582
cts_trunk_flow (final; crossing head; place 2),clock tree and post-tree repair,0.005,0.000,0.026,,,1039912
cts_trunk_flow (final; balanced at Metal4 RC; place 2),clock tree and post-tree repair,0.005,0.000,0.028,,,1039486
third_placement (new netlist; no fences),detailed placement and global route,0.829,0.0,-0.68,0,,897959
third_placement (fences),detailed placement and global route,0.359,0.0,-0.70,0,,905688
third_placement (fences; lane muxes and selects),detailed placement and global route,0.559,0.0,-0.69,0,,891531
cts_trunk_flow (final hook; place 2),clock tree and post-tree repair,0.005,0.000,0.026,,,1039482
cts_trunk_flow (final hook; third placement),clock tree and post-tree repair,0.040,0.000,0.009,,,993398
cts_fenced (before; third placement),clock tree and post-tree repair,0.863,0.000,-0.018,,,974808
cts_fenced (gate copies of eight; tree alone),clock tree,,,,,,
cts_fenced (trunk step 800 um; tree alone),clock tree,,,,,,
cts_fenced (north-east branch from the gap entry),clock tree and post-tree repair,0.745,0.000,0.024,,,971119
cts_fenced (final; a gate copy for every cluster),clock tree and post-tree repair,0.745,0.000,0.024,,,971223
first_route (tree of the third placement; earlier netlist),global route and repair,-0.298,-0.440,0.021,0,,998043
first_route (fourth placement),global route and repair,0.553,0.000,-0.014,0,,979463
first_route (fourth placement),detailed route and final report,0.215,0.000,-0.146,0,0,983523
first_route (fourth placement; sign-off at slow),sign-off,-0.522,-0.708,-0.139,0,0,983523
first_route (route repair 1),route repair and final report,-0.742,-3.648,-0.050,0,0,988803
sky130_reference (whole sign-off),synthesis,,,,,,290654
first_route (route repair 1; sign-off at slow),sign-off without DRC,-1.522,-17.54,-0.034,0,0,988803
first_route (fitted layer RC; fourth placement),global route and repair,0.044,0.000,0.030,0,,984473
second_route (fitted layer RC; rebalanced tree; sign-off without decks),sign-off,-0.601,-2.118,-0.024,0,,988500
third_route (per-slice copy selects; global route),global route and repair,0.79,0.000,,0,,
third_route (ECO with repair_design; own extraction),route repair,0.721,0.000,0.069,0,,
third_route (ECO with repair_design; sign-off stopped in DRC),sign-off,met,0.000,met,0,9809 routing markers,1022554
third_route_eco (ECO upsizes and buffers; own extraction),route repair,0.761,0.000,0.050,0,,
third_route_eco (whole sign-off; OPEN on electrical),sign-off,0.761,0.000,0.050,0,0,1021543
fourth_route (margins of 35%; stopped at the limit check),global route and limit check,,,,0,,
fourth_route (wires 1.5 times as heavy; stopped at the limit check),global route and limit check,,,,0,,
fourth_route (second repair after hold; stopped at the limit check),global route and limit check,,,,0,,
fourth_route (mending by driver; stopped after the antenna repair),global route and limit check,,,,0,,
fourth_route (mending after the antenna repair),global route and limit check,0.583,0.000,0.094,0,,
fourth_route (router database; own extraction; ECO changed nothing),detailed route and ECO stage,0.562,0.000,0.056,0,0,
fourth_route (whole sign-off without --record; only record failed),sign-off,0.562,0.000,0.046,0,0,987015
closure (whole make signoff from an empty build folder; --record; SIGNOFF PASS),sign-off,0.562,0.000,0.046,0,0,987015
second whole run (make signoff from an empty build folder; no --record; SIGNOFF PASS with record and rebuilt),sign-off,0.562,0.000,0.046,0,0,987015
buffers_trial (input buffers at their pins; own build folder; signoff --only timing),sign-off timing items,0.550,0.000,0.075,0,,
release (whole make signoff from an empty build folder on 4e92598; --record; SIGNOFF PASS; every own check passes),sign-off,0.550,0.000,0.075,0,0,986565
release_1_1 (whole make signoff from an empty build folder on b38e628; --record; rebuilt 1.0 exactly then the spare ECO; SIGNOFF PASS on 1.0 and on 1.1),sign-off,0.550,0.000,0.075,0,0,1003684
ais_dev (1.2 ECO and signoff run signoff/ipoh_txf_1_2.toml on the release_1_1 build; development; 29 passed; equiv undecided on 7 B1 parity registers; rebuilt and record not yet),sign-off,0.550,0.000,0.021,0,0,1003684
release_1_2 (whole make signoff from an empty build folder on 1740f45; --record; rebuilt 1.0 and 1.1 exactly then the AIS ECO; sign-off runs repeated on that build after an out-of-memory stop; SIGNOFF PASS on 1.0 and 1.1; SIGNOFF OPEN on 1.2 with equiv a tool: row),sign-off,0.550,0.000,0.021,0,0,1003684
first_placement_2_0 (2.0 slot; inserter in the strips; trial route of the placed database),global placement,,,,0,,838534
place_2_0_1 (first 2.0 placement to the global route; strip 0 overflowed and the stage was stopped),global route,0.220,0.000,0.096,not converged,,
place_2_0_2 (decoder and registers in the control fence; trial route of the tree's database),clock tree,0.455,0.000,0.097,37,,
route_2_0 (gap of 80 um and Metal3 at 0.4; spares; routed to GDS),final,0.680,0.000,,0,0,977071
signoff_2_0_dev (signoff run signoff/ipoh_txf_2_0.toml on route_2_0; 30 passed; failed: record),sign-off,0.258,0.000,0.066,0,0,977071
release_2_0 (make signoff-2-0 from an empty build folder in a fresh clone of 58bdd8e; --record; SIGNOFF PASS ipoh_txf_2_0; routed database byte-identical to route_2_0),sign-off,0.258,0.000,0.066,0,0,977071
release_2_0 --release (signoff --release on the release_2_0 build; SIGNOFF PASS ipoh_txf_2_0: 30 passed; record 21 of 21),sign-off,0.258,0.000,0.066,0,0,977071
release_2_0_b (make signoff-releases; --record; 1.0 1.1 1.2 judged in their own trees of release_trees; PASS PASS and OPEN on the equiv tool: row; figures of 1.2),sign-off,0.550,0.000,0.021,0,0,1003684
first_placement_2_1 (port fence in strip 1; trial route of the placed and the tree's database),global placement,,,,0,,861923
route_2_1 (first 2.1 placement to GDS; ECO with pin swaps; development sign-off failed crossings routing drc lvs parasitics clocks rebuilt record),sign-off,0.426,0.000,0.080,0,25,
eco_2_1_b (ECO resizing only with the trunk rule held; on route_2_1's routed database; routing check passed),ECO,0.455,0.000,0.086,0,0,
rebuild_2_0_dev (2.0 from 58bdd8e in its own tree; database byte-identical to release_2_0; GDS digest equal; views 5 of 5),final,0.258,0.000,0.066,0,0,977071
release_2_1_first (make signoff on 985e095; stopped at global route with 5 gcells of overflow),global route,,,,5,,
release_2_1a (make signoff on b3a23c5 with --record; functional setup +0.632 hold +0.087; shift setup -0.236; slack and rebuilt failed),sign-off,-0.236,-0.236,0.087,0,,
eco_shift_trial (shift-mode ECO pass on a copy of release_2_1a's routed block; signoff run --only slack 39 of 39),ECO,0.024,0.000,0.087,0,,
unmended_2_1_dev (make final on 6792818's RTL for the reset sweep; make reset-sweep failed: 125 resets and 14 wrong words),final,,,,0,,
reset_2_1_dev (make final and make views on 898b6a7's flow inputs; tx_clk logic reset on an edge; sign-off 30 passed and record failed; make reset-sweep passed),sign-off,0.344,0.000,0.086,0,0,978150
abstract_2_1_dev (make final and make views on 50a7d1a's flow inputs; ohp_clk buffered at its pin in the ECO; sign-off 31 passed; make check-abstract 4 of 4 passed),sign-off,0.402,0.000,0.086,0,0,978190
release_2_1d (make signoff on 50a7d1a with --record; sign-off 29 passed and --release 30 passed; every own check passed; make signoff exited 0),sign-off,0.402,0.000,0.086,0,0,978190
equiv_1_2_retry (make rebuild-1-2 on a0921d5 and signoff --only equiv in the 1.2 tree; databases byte-identical to release_1_2; equiv OPEN on its tool: row; prove-points passed),sign-off,,,,,,

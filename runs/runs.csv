run,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
first_synthesis (depth 16),synthesis,,,,,,2237971
trial synthesis (depth 8),synthesis,,,,,,2194494
trial synthesis (depth 24),synthesis,,,,,,2282568
first_placement,detailed placement,-4.061,-5099.0,-0.69,,,2502549
first_placement with one repair_timing pass,placement repair and global route,-0.053,-0.05,0.00,130,,2511978
second_placement,detailed placement,-2.496,-1650.3,-0.69,,,2531127
second_placement with one repair_timing pass,placement repair and global route,0.031,0.0,0.00,27,,2539523
cts_stock (stock builder; place 1),clock tree,,,,,,2661953
cts_trunk_builder_leaves (own trunk; builder leaves; place 1),clock tree,,,,,,2656102
cts_trunk_builder_leaves (gate copies; place 1),clock tree,,,,,,2656134
cts_trunk_flow (inverters copied by the flow; place 1),clock tree and post-tree repair,-0.160,-0.636,0.030,,,2570413
cts_trunk_flow (inverters copied; later shape; place 2),clock tree and post-tree repair,0.028,0.000,0.022,,,2619389
cts_trunk_flow (inverters kept; place 2),clock tree and post-tree repair,0.069,0.000,0.022,,,2619598
cts_trunk_flow (inverters kept; balanced at Metal4 RC; place 2),clock tree and post-tree repair,0.027,0.000,0.028,,,2618357
cts_trunk_flow (last three steps; place 2),clock tree and post-tree repair,0.041,0.000,0.028,,,2621822
cts_trunk_flow (legalized before balance; place 2),clock tree and post-tree repair,0.038,0.000,0.029,,,2623259
cts_trunk_flow (final; crossing head; place 2),clock tree and post-tree repair,0.005,0.000,0.026,,,2623589
cts_trunk_flow (final; balanced at Metal4 RC; place 2),clock tree and post-tree repair,0.005,0.000,0.028,,,2623163
third_placement (new netlist; no fences),detailed placement and global route,0.829,0.0,-0.68,0,,2481636
third_placement (fences),detailed placement and global route,0.359,0.0,-0.70,0,,2489365
third_placement (fences; lane muxes and selects),detailed placement and global route,0.559,0.0,-0.69,0,,2475208
cts_trunk_flow (final hook; place 2),clock tree and post-tree repair,0.005,0.000,0.026,,,2623159
cts_trunk_flow (final hook; third placement),clock tree and post-tree repair,0.040,0.000,0.009,,,2577075
cts_fenced (before; third placement),clock tree and post-tree repair,0.863,0.000,-0.018,,,2558485
cts_fenced (gate copies of eight; tree alone),clock tree,,,,,,
cts_fenced (trunk step 800 um; tree alone),clock tree,,,,,,
cts_fenced (north-east branch from the gap entry),clock tree and post-tree repair,0.745,0.000,0.024,,,2554796
cts_fenced (final; a gate copy for every cluster),clock tree and post-tree repair,0.745,0.000,0.024,,,2554900
first_route (tree of the third placement; earlier netlist),global route and repair,-0.298,-0.440,0.021,0,,2581720
first_route (fourth placement),global route and repair,0.553,0.000,-0.014,0,,2563140
first_route (fourth placement),detailed route and final report,0.215,0.000,-0.146,0,0,2567200
first_route (fourth placement; sign-off at slow),sign-off,-0.522,-0.708,-0.139,0,0,2567200
first_route (route repair 1),route repair and final report,-0.742,-3.648,-0.050,0,0,2572480
sky130_reference (whole sign-off),synthesis,,,,,,
first_route (route repair 1; sign-off at slow),sign-off without DRC,-1.522,-17.54,-0.034,0,0,2572480
first_route (fitted layer RC; fourth placement),global route and repair,0.044,0.000,0.030,0,,2568150
second_route (fitted layer RC; rebalanced tree; sign-off without decks),sign-off,-0.601,-2.118,-0.024,0,,2569000
third_route (per-slice copy selects; global route),global route and repair,0.79,0.000,,0,,
third_route (ECO with repair_design; own extraction),route repair,0.721,0.000,0.069,0,,
third_route (ECO with repair_design; sign-off stopped in DRC),sign-off,met,0.000,met,0,9809 routing markers,
third_route_eco (ECO upsizes and buffers; own extraction),route repair,0.761,0.000,0.050,0,,
third_route_eco (whole sign-off; OPEN on electrical),sign-off,0.761,0.000,0.050,0,0,1021543

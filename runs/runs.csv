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
cts_trunk_flow (final shape; inverters copied; place 2),clock tree and post-tree repair,0.028,0.000,0.022,,,2619389
cts_trunk_flow (final; place 2),clock tree and post-tree repair,0.069,0.000,0.022,,,2619598
cts_trunk_flow (final; balanced at Metal4 RC; place 2),clock tree and post-tree repair,0.027,0.000,0.028,,,2618357

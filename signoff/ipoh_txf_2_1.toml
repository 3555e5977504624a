include = "signoff/ipoh_txf_2_0.limits.toml"
design = "designs/ipoh_txf_2_1.json"

# The routed block has about 46,000 cells, so every tool gets four times its time.
patience = 4

[vars]
results = "build/orfs/results/ihp-sg13g2/ipoh_txf_2_1/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# RELEASED VIEWS
# The LEF, the Liberty models, the spare list and the pin positions are committed as generated
# files (flow/views.tcl, flow/spare_list.tcl, flow/pin_positions.py, make views), and every whole
# run compares them with the views that it rebuilds.
[[rebuilt]]
committed = "views/release_2_1/lef/ipoh_txf.lef"
built = "build/views/lef/ipoh_txf.lef"

[[rebuilt]]
committed = "views/release_2_1/lib/ipoh_txf_slow_func.lib"
built = "build/views/lib/ipoh_txf_slow_func.lib"

[[rebuilt]]
committed = "views/release_2_1/lib/ipoh_txf_slow_shift.lib"
built = "build/views/lib/ipoh_txf_slow_shift.lib"

[[rebuilt]]
committed = "views/release_2_1/lib/ipoh_txf_fast_func.lib"
built = "build/views/lib/ipoh_txf_fast_func.lib"

[[rebuilt]]
committed = "views/release_2_1/lib/ipoh_txf_fast_shift.lib"
built = "build/views/lib/ipoh_txf_fast_shift.lib"

[[rebuilt]]
committed = "views/release_2_1/ipoh_txf_spares.csv"
built = "build/views/ipoh_txf_spares.csv"

[[rebuilt]]
committed = "views/release_2_1/ipoh_txf_pins.csv"
built = "build/views/ipoh_txf_pins.csv"

# POWER
# Feed points where the chip's TopMetal2 straps, as the integration notes give them for the 2.0
# slot, cross the block's TopMetal1 straps. Printed by flow/power_sources.tcl from the floorplan
# database, which holds the final grid; the same script holds the routed grid to them.
[power]
sources.VDD = [
  ["TopMetal1", 72.06, 65.12], ["TopMetal1", 147.66, 65.12], ["TopMetal1", 223.26, 65.12], ["TopMetal1", 298.86, 65.12],
  ["TopMetal1", 374.46, 65.12], ["TopMetal1", 450.06, 65.12], ["TopMetal1", 525.66, 65.12], ["TopMetal1", 601.26, 65.12],
  ["TopMetal1", 676.86, 65.12], ["TopMetal1", 752.46, 65.12], ["TopMetal1", 828.06, 65.12], ["TopMetal1", 903.66, 65.12],
  ["TopMetal1", 979.26, 65.12], ["TopMetal1", 1054.86, 65.12], ["TopMetal1", 1130.46, 65.12], ["TopMetal1", 1206.06, 65.12],
  ["TopMetal1", 1281.66, 65.12], ["TopMetal1", 1357.26, 65.12], ["TopMetal1", 1432.86, 65.12], ["TopMetal1", 1508.46, 65.12],
  ["TopMetal1", 1584.06, 65.12], ["TopMetal1", 1659.66, 65.12], ["TopMetal1", 1735.26, 65.12], ["TopMetal1", 1810.86, 65.12],
  ["TopMetal1", 1886.46, 65.12], ["TopMetal1", 1962.06, 65.12], ["TopMetal1", 2037.66, 65.12], ["TopMetal1", 2113.26, 65.12],
  ["TopMetal1", 2188.86, 65.12], ["TopMetal1", 2264.46, 65.12], ["TopMetal1", 72.06, 265.12], ["TopMetal1", 147.66, 265.12],
  ["TopMetal1", 223.26, 265.12], ["TopMetal1", 298.86, 265.12], ["TopMetal1", 374.46, 265.12], ["TopMetal1", 450.06, 265.12],
  ["TopMetal1", 525.66, 265.12], ["TopMetal1", 601.26, 265.12], ["TopMetal1", 676.86, 265.12], ["TopMetal1", 752.46, 265.12],
  ["TopMetal1", 828.06, 265.12], ["TopMetal1", 903.66, 265.12], ["TopMetal1", 979.26, 265.12], ["TopMetal1", 1054.86, 265.12],
  ["TopMetal1", 1130.46, 265.12], ["TopMetal1", 1206.06, 265.12], ["TopMetal1", 1281.66, 265.12], ["TopMetal1", 1357.26, 265.12],
  ["TopMetal1", 1432.86, 265.12], ["TopMetal1", 1508.46, 265.12], ["TopMetal1", 1584.06, 265.12], ["TopMetal1", 1659.66, 265.12],
  ["TopMetal1", 1735.26, 265.12], ["TopMetal1", 1810.86, 265.12], ["TopMetal1", 1886.46, 265.12], ["TopMetal1", 1962.06, 265.12],
  ["TopMetal1", 2037.66, 265.12], ["TopMetal1", 2113.26, 265.12], ["TopMetal1", 2188.86, 265.12], ["TopMetal1", 2264.46, 265.12],
  ["TopMetal1", 72.06, 465.12], ["TopMetal1", 147.66, 465.12], ["TopMetal1", 223.26, 465.12], ["TopMetal1", 298.86, 465.12],
  ["TopMetal1", 374.46, 465.12], ["TopMetal1", 450.06, 465.12], ["TopMetal1", 525.66, 465.12], ["TopMetal1", 601.26, 465.12],
  ["TopMetal1", 676.86, 465.12], ["TopMetal1", 752.46, 465.12], ["TopMetal1", 828.06, 465.12], ["TopMetal1", 903.66, 465.12],
  ["TopMetal1", 979.26, 465.12], ["TopMetal1", 1054.86, 465.12], ["TopMetal1", 1130.46, 465.12], ["TopMetal1", 1206.06, 465.12],
  ["TopMetal1", 1281.66, 465.12], ["TopMetal1", 1357.26, 465.12], ["TopMetal1", 1432.86, 465.12], ["TopMetal1", 1508.46, 465.12],
  ["TopMetal1", 1584.06, 465.12], ["TopMetal1", 1659.66, 465.12], ["TopMetal1", 1735.26, 465.12], ["TopMetal1", 1810.86, 465.12],
  ["TopMetal1", 1886.46, 465.12], ["TopMetal1", 1962.06, 465.12], ["TopMetal1", 2037.66, 465.12], ["TopMetal1", 2113.26, 465.12],
  ["TopMetal1", 2188.86, 465.12], ["TopMetal1", 2264.46, 465.12], ["TopMetal1", 72.06, 665.12], ["TopMetal1", 147.66, 665.12],
  ["TopMetal1", 223.26, 665.12], ["TopMetal1", 298.86, 665.12], ["TopMetal1", 374.46, 665.12], ["TopMetal1", 450.06, 665.12],
  ["TopMetal1", 525.66, 665.12], ["TopMetal1", 601.26, 665.12], ["TopMetal1", 676.86, 665.12], ["TopMetal1", 752.46, 665.12],
  ["TopMetal1", 828.06, 665.12], ["TopMetal1", 903.66, 665.12], ["TopMetal1", 979.26, 665.12], ["TopMetal1", 1054.86, 665.12],
  ["TopMetal1", 1130.46, 665.12], ["TopMetal1", 1206.06, 665.12], ["TopMetal1", 1281.66, 665.12], ["TopMetal1", 1357.26, 665.12],
  ["TopMetal1", 1432.86, 665.12], ["TopMetal1", 1508.46, 665.12], ["TopMetal1", 1584.06, 665.12], ["TopMetal1", 1659.66, 665.12],
  ["TopMetal1", 1735.26, 665.12], ["TopMetal1", 1810.86, 665.12], ["TopMetal1", 1886.46, 665.12], ["TopMetal1", 1962.06, 665.12],
  ["TopMetal1", 2037.66, 665.12], ["TopMetal1", 2113.26, 665.12], ["TopMetal1", 2188.86, 665.12], ["TopMetal1", 2264.46, 665.12],
  ["TopMetal1", 72.06, 865.12], ["TopMetal1", 147.66, 865.12], ["TopMetal1", 223.26, 865.12], ["TopMetal1", 298.86, 865.12],
  ["TopMetal1", 374.46, 865.12], ["TopMetal1", 450.06, 865.12], ["TopMetal1", 525.66, 865.12], ["TopMetal1", 601.26, 865.12],
  ["TopMetal1", 676.86, 865.12], ["TopMetal1", 752.46, 865.12], ["TopMetal1", 828.06, 865.12], ["TopMetal1", 903.66, 865.12],
  ["TopMetal1", 979.26, 865.12], ["TopMetal1", 1054.86, 865.12], ["TopMetal1", 1130.46, 865.12], ["TopMetal1", 1206.06, 865.12],
  ["TopMetal1", 1281.66, 865.12], ["TopMetal1", 1357.26, 865.12], ["TopMetal1", 1432.86, 865.12], ["TopMetal1", 1508.46, 865.12],
  ["TopMetal1", 1584.06, 865.12], ["TopMetal1", 1659.66, 865.12], ["TopMetal1", 1735.26, 865.12], ["TopMetal1", 1810.86, 865.12],
  ["TopMetal1", 1886.46, 865.12], ["TopMetal1", 1962.06, 865.12], ["TopMetal1", 2037.66, 865.12], ["TopMetal1", 2113.26, 865.12],
  ["TopMetal1", 2188.86, 865.12], ["TopMetal1", 2264.46, 865.12], ["TopMetal1", 72.06, 1065.12], ["TopMetal1", 147.66, 1065.12],
  ["TopMetal1", 223.26, 1065.12], ["TopMetal1", 298.86, 1065.12], ["TopMetal1", 374.46, 1065.12], ["TopMetal1", 450.06, 1065.12],
  ["TopMetal1", 525.66, 1065.12], ["TopMetal1", 601.26, 1065.12], ["TopMetal1", 676.86, 1065.12], ["TopMetal1", 752.46, 1065.12],
  ["TopMetal1", 828.06, 1065.12], ["TopMetal1", 903.66, 1065.12], ["TopMetal1", 979.26, 1065.12], ["TopMetal1", 1054.86, 1065.12],
  ["TopMetal1", 1130.46, 1065.12], ["TopMetal1", 1206.06, 1065.12], ["TopMetal1", 1281.66, 1065.12], ["TopMetal1", 1357.26, 1065.12],
  ["TopMetal1", 1432.86, 1065.12], ["TopMetal1", 1508.46, 1065.12], ["TopMetal1", 1584.06, 1065.12], ["TopMetal1", 1659.66, 1065.12],
  ["TopMetal1", 1735.26, 1065.12], ["TopMetal1", 1810.86, 1065.12], ["TopMetal1", 1886.46, 1065.12], ["TopMetal1", 1962.06, 1065.12],
  ["TopMetal1", 2037.66, 1065.12], ["TopMetal1", 2113.26, 1065.12], ["TopMetal1", 2188.86, 1065.12], ["TopMetal1", 2264.46, 1065.12],
  ["TopMetal1", 72.06, 1265.12], ["TopMetal1", 147.66, 1265.12], ["TopMetal1", 223.26, 1265.12], ["TopMetal1", 298.86, 1265.12],
  ["TopMetal1", 374.46, 1265.12], ["TopMetal1", 450.06, 1265.12], ["TopMetal1", 525.66, 1265.12], ["TopMetal1", 601.26, 1265.12],
  ["TopMetal1", 676.86, 1265.12], ["TopMetal1", 752.46, 1265.12], ["TopMetal1", 828.06, 1265.12], ["TopMetal1", 903.66, 1265.12],
  ["TopMetal1", 979.26, 1265.12], ["TopMetal1", 1054.86, 1265.12], ["TopMetal1", 1130.46, 1265.12], ["TopMetal1", 1206.06, 1265.12],
  ["TopMetal1", 1281.66, 1265.12], ["TopMetal1", 1357.26, 1265.12], ["TopMetal1", 1432.86, 1265.12], ["TopMetal1", 1508.46, 1265.12],
  ["TopMetal1", 1584.06, 1265.12], ["TopMetal1", 1659.66, 1265.12], ["TopMetal1", 1735.26, 1265.12], ["TopMetal1", 1810.86, 1265.12],
  ["TopMetal1", 1886.46, 1265.12], ["TopMetal1", 1962.06, 1265.12], ["TopMetal1", 2037.66, 1265.12], ["TopMetal1", 2113.26, 1265.12],
  ["TopMetal1", 2188.86, 1265.12], ["TopMetal1", 2264.46, 1265.12], ["TopMetal1", 72.06, 1465.12], ["TopMetal1", 147.66, 1465.12],
  ["TopMetal1", 223.26, 1465.12], ["TopMetal1", 298.86, 1465.12], ["TopMetal1", 374.46, 1465.12], ["TopMetal1", 450.06, 1465.12],
  ["TopMetal1", 525.66, 1465.12], ["TopMetal1", 601.26, 1465.12], ["TopMetal1", 676.86, 1465.12], ["TopMetal1", 752.46, 1465.12],
  ["TopMetal1", 828.06, 1465.12], ["TopMetal1", 903.66, 1465.12], ["TopMetal1", 979.26, 1465.12], ["TopMetal1", 1054.86, 1465.12],
  ["TopMetal1", 1130.46, 1465.12], ["TopMetal1", 1206.06, 1465.12], ["TopMetal1", 1281.66, 1465.12], ["TopMetal1", 1357.26, 1465.12],
  ["TopMetal1", 1432.86, 1465.12], ["TopMetal1", 1508.46, 1465.12], ["TopMetal1", 1584.06, 1465.12], ["TopMetal1", 1659.66, 1465.12],
  ["TopMetal1", 1735.26, 1465.12], ["TopMetal1", 1810.86, 1465.12], ["TopMetal1", 1886.46, 1465.12], ["TopMetal1", 1962.06, 1465.12],
  ["TopMetal1", 2037.66, 1465.12], ["TopMetal1", 2113.26, 1465.12], ["TopMetal1", 2188.86, 1465.12], ["TopMetal1", 2264.46, 1465.12],
  ["TopMetal1", 72.06, 1665.12], ["TopMetal1", 147.66, 1665.12], ["TopMetal1", 223.26, 1665.12], ["TopMetal1", 298.86, 1665.12],
  ["TopMetal1", 374.46, 1665.12], ["TopMetal1", 450.06, 1665.12], ["TopMetal1", 525.66, 1665.12], ["TopMetal1", 601.26, 1665.12],
  ["TopMetal1", 676.86, 1665.12], ["TopMetal1", 752.46, 1665.12], ["TopMetal1", 828.06, 1665.12], ["TopMetal1", 903.66, 1665.12],
  ["TopMetal1", 979.26, 1665.12], ["TopMetal1", 1054.86, 1665.12], ["TopMetal1", 1130.46, 1665.12], ["TopMetal1", 1206.06, 1665.12],
  ["TopMetal1", 1281.66, 1665.12], ["TopMetal1", 1357.26, 1665.12], ["TopMetal1", 1432.86, 1665.12], ["TopMetal1", 1508.46, 1665.12],
  ["TopMetal1", 1584.06, 1665.12], ["TopMetal1", 1659.66, 1665.12], ["TopMetal1", 1735.26, 1665.12], ["TopMetal1", 1810.86, 1665.12],
  ["TopMetal1", 1886.46, 1665.12], ["TopMetal1", 1962.06, 1665.12], ["TopMetal1", 2037.66, 1665.12], ["TopMetal1", 2113.26, 1665.12],
  ["TopMetal1", 2188.86, 1665.12], ["TopMetal1", 2264.46, 1665.12],
]
sources.VSS = [
  ["TopMetal1", 34.26, 85.12], ["TopMetal1", 109.86, 85.12], ["TopMetal1", 185.46, 85.12], ["TopMetal1", 261.06, 85.12],
  ["TopMetal1", 336.66, 85.12], ["TopMetal1", 412.26, 85.12], ["TopMetal1", 487.86, 85.12], ["TopMetal1", 563.46, 85.12],
  ["TopMetal1", 639.06, 85.12], ["TopMetal1", 714.66, 85.12], ["TopMetal1", 790.26, 85.12], ["TopMetal1", 865.86, 85.12],
  ["TopMetal1", 941.46, 85.12], ["TopMetal1", 1017.06, 85.12], ["TopMetal1", 1092.66, 85.12], ["TopMetal1", 1168.26, 85.12],
  ["TopMetal1", 1243.86, 85.12], ["TopMetal1", 1319.46, 85.12], ["TopMetal1", 1395.06, 85.12], ["TopMetal1", 1470.66, 85.12],
  ["TopMetal1", 1546.26, 85.12], ["TopMetal1", 1621.86, 85.12], ["TopMetal1", 1697.46, 85.12], ["TopMetal1", 1773.06, 85.12],
  ["TopMetal1", 1848.66, 85.12], ["TopMetal1", 1924.26, 85.12], ["TopMetal1", 1999.86, 85.12], ["TopMetal1", 2075.46, 85.12],
  ["TopMetal1", 2151.06, 85.12], ["TopMetal1", 2226.66, 85.12], ["TopMetal1", 2302.26, 85.12], ["TopMetal1", 34.26, 285.12],
  ["TopMetal1", 109.86, 285.12], ["TopMetal1", 185.46, 285.12], ["TopMetal1", 261.06, 285.12], ["TopMetal1", 336.66, 285.12],
  ["TopMetal1", 412.26, 285.12], ["TopMetal1", 487.86, 285.12], ["TopMetal1", 563.46, 285.12], ["TopMetal1", 639.06, 285.12],
  ["TopMetal1", 714.66, 285.12], ["TopMetal1", 790.26, 285.12], ["TopMetal1", 865.86, 285.12], ["TopMetal1", 941.46, 285.12],
  ["TopMetal1", 1017.06, 285.12], ["TopMetal1", 1092.66, 285.12], ["TopMetal1", 1168.26, 285.12], ["TopMetal1", 1243.86, 285.12],
  ["TopMetal1", 1319.46, 285.12], ["TopMetal1", 1395.06, 285.12], ["TopMetal1", 1470.66, 285.12], ["TopMetal1", 1546.26, 285.12],
  ["TopMetal1", 1621.86, 285.12], ["TopMetal1", 1697.46, 285.12], ["TopMetal1", 1773.06, 285.12], ["TopMetal1", 1848.66, 285.12],
  ["TopMetal1", 1924.26, 285.12], ["TopMetal1", 1999.86, 285.12], ["TopMetal1", 2075.46, 285.12], ["TopMetal1", 2151.06, 285.12],
  ["TopMetal1", 2226.66, 285.12], ["TopMetal1", 2302.26, 285.12], ["TopMetal1", 34.26, 485.12], ["TopMetal1", 109.86, 485.12],
  ["TopMetal1", 185.46, 485.12], ["TopMetal1", 261.06, 485.12], ["TopMetal1", 336.66, 485.12], ["TopMetal1", 412.26, 485.12],
  ["TopMetal1", 487.86, 485.12], ["TopMetal1", 563.46, 485.12], ["TopMetal1", 639.06, 485.12], ["TopMetal1", 714.66, 485.12],
  ["TopMetal1", 790.26, 485.12], ["TopMetal1", 865.86, 485.12], ["TopMetal1", 941.46, 485.12], ["TopMetal1", 1017.06, 485.12],
  ["TopMetal1", 1092.66, 485.12], ["TopMetal1", 1168.26, 485.12], ["TopMetal1", 1243.86, 485.12], ["TopMetal1", 1319.46, 485.12],
  ["TopMetal1", 1395.06, 485.12], ["TopMetal1", 1470.66, 485.12], ["TopMetal1", 1546.26, 485.12], ["TopMetal1", 1621.86, 485.12],
  ["TopMetal1", 1697.46, 485.12], ["TopMetal1", 1773.06, 485.12], ["TopMetal1", 1848.66, 485.12], ["TopMetal1", 1924.26, 485.12],
  ["TopMetal1", 1999.86, 485.12], ["TopMetal1", 2075.46, 485.12], ["TopMetal1", 2151.06, 485.12], ["TopMetal1", 2226.66, 485.12],
  ["TopMetal1", 2302.26, 485.12], ["TopMetal1", 34.26, 685.12], ["TopMetal1", 109.86, 685.12], ["TopMetal1", 185.46, 685.12],
  ["TopMetal1", 261.06, 685.12], ["TopMetal1", 336.66, 685.12], ["TopMetal1", 412.26, 685.12], ["TopMetal1", 487.86, 685.12],
  ["TopMetal1", 563.46, 685.12], ["TopMetal1", 639.06, 685.12], ["TopMetal1", 714.66, 685.12], ["TopMetal1", 790.26, 685.12],
  ["TopMetal1", 865.86, 685.12], ["TopMetal1", 941.46, 685.12], ["TopMetal1", 1017.06, 685.12], ["TopMetal1", 1092.66, 685.12],
  ["TopMetal1", 1168.26, 685.12], ["TopMetal1", 1243.86, 685.12], ["TopMetal1", 1319.46, 685.12], ["TopMetal1", 1395.06, 685.12],
  ["TopMetal1", 1470.66, 685.12], ["TopMetal1", 1546.26, 685.12], ["TopMetal1", 1621.86, 685.12], ["TopMetal1", 1697.46, 685.12],
  ["TopMetal1", 1773.06, 685.12], ["TopMetal1", 1848.66, 685.12], ["TopMetal1", 1924.26, 685.12], ["TopMetal1", 1999.86, 685.12],
  ["TopMetal1", 2075.46, 685.12], ["TopMetal1", 2151.06, 685.12], ["TopMetal1", 2226.66, 685.12], ["TopMetal1", 2302.26, 685.12],
  ["TopMetal1", 34.26, 885.12], ["TopMetal1", 109.86, 885.12], ["TopMetal1", 185.46, 885.12], ["TopMetal1", 261.06, 885.12],
  ["TopMetal1", 336.66, 885.12], ["TopMetal1", 412.26, 885.12], ["TopMetal1", 487.86, 885.12], ["TopMetal1", 563.46, 885.12],
  ["TopMetal1", 639.06, 885.12], ["TopMetal1", 714.66, 885.12], ["TopMetal1", 790.26, 885.12], ["TopMetal1", 865.86, 885.12],
  ["TopMetal1", 941.46, 885.12], ["TopMetal1", 1017.06, 885.12], ["TopMetal1", 1092.66, 885.12], ["TopMetal1", 1168.26, 885.12],
  ["TopMetal1", 1243.86, 885.12], ["TopMetal1", 1319.46, 885.12], ["TopMetal1", 1395.06, 885.12], ["TopMetal1", 1470.66, 885.12],
  ["TopMetal1", 1546.26, 885.12], ["TopMetal1", 1621.86, 885.12], ["TopMetal1", 1697.46, 885.12], ["TopMetal1", 1773.06, 885.12],
  ["TopMetal1", 1848.66, 885.12], ["TopMetal1", 1924.26, 885.12], ["TopMetal1", 1999.86, 885.12], ["TopMetal1", 2075.46, 885.12],
  ["TopMetal1", 2151.06, 885.12], ["TopMetal1", 2226.66, 885.12], ["TopMetal1", 2302.26, 885.12], ["TopMetal1", 34.26, 1085.12],
  ["TopMetal1", 109.86, 1085.12], ["TopMetal1", 185.46, 1085.12], ["TopMetal1", 261.06, 1085.12], ["TopMetal1", 336.66, 1085.12],
  ["TopMetal1", 412.26, 1085.12], ["TopMetal1", 487.86, 1085.12], ["TopMetal1", 563.46, 1085.12], ["TopMetal1", 639.06, 1085.12],
  ["TopMetal1", 714.66, 1085.12], ["TopMetal1", 790.26, 1085.12], ["TopMetal1", 865.86, 1085.12], ["TopMetal1", 941.46, 1085.12],
  ["TopMetal1", 1017.06, 1085.12], ["TopMetal1", 1092.66, 1085.12], ["TopMetal1", 1168.26, 1085.12], ["TopMetal1", 1243.86, 1085.12],
  ["TopMetal1", 1319.46, 1085.12], ["TopMetal1", 1395.06, 1085.12], ["TopMetal1", 1470.66, 1085.12], ["TopMetal1", 1546.26, 1085.12],
  ["TopMetal1", 1621.86, 1085.12], ["TopMetal1", 1697.46, 1085.12], ["TopMetal1", 1773.06, 1085.12], ["TopMetal1", 1848.66, 1085.12],
  ["TopMetal1", 1924.26, 1085.12], ["TopMetal1", 1999.86, 1085.12], ["TopMetal1", 2075.46, 1085.12], ["TopMetal1", 2151.06, 1085.12],
  ["TopMetal1", 2226.66, 1085.12], ["TopMetal1", 2302.26, 1085.12], ["TopMetal1", 34.26, 1285.12], ["TopMetal1", 109.86, 1285.12],
  ["TopMetal1", 185.46, 1285.12], ["TopMetal1", 261.06, 1285.12], ["TopMetal1", 336.66, 1285.12], ["TopMetal1", 412.26, 1285.12],
  ["TopMetal1", 487.86, 1285.12], ["TopMetal1", 563.46, 1285.12], ["TopMetal1", 639.06, 1285.12], ["TopMetal1", 714.66, 1285.12],
  ["TopMetal1", 790.26, 1285.12], ["TopMetal1", 865.86, 1285.12], ["TopMetal1", 941.46, 1285.12], ["TopMetal1", 1017.06, 1285.12],
  ["TopMetal1", 1092.66, 1285.12], ["TopMetal1", 1168.26, 1285.12], ["TopMetal1", 1243.86, 1285.12], ["TopMetal1", 1319.46, 1285.12],
  ["TopMetal1", 1395.06, 1285.12], ["TopMetal1", 1470.66, 1285.12], ["TopMetal1", 1546.26, 1285.12], ["TopMetal1", 1621.86, 1285.12],
  ["TopMetal1", 1697.46, 1285.12], ["TopMetal1", 1773.06, 1285.12], ["TopMetal1", 1848.66, 1285.12], ["TopMetal1", 1924.26, 1285.12],
  ["TopMetal1", 1999.86, 1285.12], ["TopMetal1", 2075.46, 1285.12], ["TopMetal1", 2151.06, 1285.12], ["TopMetal1", 2226.66, 1285.12],
  ["TopMetal1", 2302.26, 1285.12], ["TopMetal1", 34.26, 1485.12], ["TopMetal1", 109.86, 1485.12], ["TopMetal1", 185.46, 1485.12],
  ["TopMetal1", 261.06, 1485.12], ["TopMetal1", 336.66, 1485.12], ["TopMetal1", 412.26, 1485.12], ["TopMetal1", 487.86, 1485.12],
  ["TopMetal1", 563.46, 1485.12], ["TopMetal1", 639.06, 1485.12], ["TopMetal1", 714.66, 1485.12], ["TopMetal1", 790.26, 1485.12],
  ["TopMetal1", 865.86, 1485.12], ["TopMetal1", 941.46, 1485.12], ["TopMetal1", 1017.06, 1485.12], ["TopMetal1", 1092.66, 1485.12],
  ["TopMetal1", 1168.26, 1485.12], ["TopMetal1", 1243.86, 1485.12], ["TopMetal1", 1319.46, 1485.12], ["TopMetal1", 1395.06, 1485.12],
  ["TopMetal1", 1470.66, 1485.12], ["TopMetal1", 1546.26, 1485.12], ["TopMetal1", 1621.86, 1485.12], ["TopMetal1", 1697.46, 1485.12],
  ["TopMetal1", 1773.06, 1485.12], ["TopMetal1", 1848.66, 1485.12], ["TopMetal1", 1924.26, 1485.12], ["TopMetal1", 1999.86, 1485.12],
  ["TopMetal1", 2075.46, 1485.12], ["TopMetal1", 2151.06, 1485.12], ["TopMetal1", 2226.66, 1485.12], ["TopMetal1", 2302.26, 1485.12],
  ["TopMetal1", 34.26, 1685.12], ["TopMetal1", 109.86, 1685.12], ["TopMetal1", 185.46, 1685.12], ["TopMetal1", 261.06, 1685.12],
  ["TopMetal1", 336.66, 1685.12], ["TopMetal1", 412.26, 1685.12], ["TopMetal1", 487.86, 1685.12], ["TopMetal1", 563.46, 1685.12],
  ["TopMetal1", 639.06, 1685.12], ["TopMetal1", 714.66, 1685.12], ["TopMetal1", 790.26, 1685.12], ["TopMetal1", 865.86, 1685.12],
  ["TopMetal1", 941.46, 1685.12], ["TopMetal1", 1017.06, 1685.12], ["TopMetal1", 1092.66, 1685.12], ["TopMetal1", 1168.26, 1685.12],
  ["TopMetal1", 1243.86, 1685.12], ["TopMetal1", 1319.46, 1685.12], ["TopMetal1", 1395.06, 1685.12], ["TopMetal1", 1470.66, 1685.12],
  ["TopMetal1", 1546.26, 1685.12], ["TopMetal1", 1621.86, 1685.12], ["TopMetal1", 1697.46, 1685.12], ["TopMetal1", 1773.06, 1685.12],
  ["TopMetal1", 1848.66, 1685.12], ["TopMetal1", 1924.26, 1685.12], ["TopMetal1", 1999.86, 1685.12], ["TopMetal1", 2075.46, 1685.12],
  ["TopMetal1", 2151.06, 1685.12], ["TopMetal1", 2226.66, 1685.12], ["TopMetal1", 2302.26, 1685.12],
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/spares.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/spares.sdc"]

# SPARE FLOP CLOCK
# The unused spare flops' clock pins are tied low. The timer counts a register without a clock as
# unconstrained, so constraints/spares.sdc declares a clock at those pins, held to tx_clk's period
# and uncertainties in each mode. No path starts or ends at a spare flop.
[[timing.clock]]
name = "spare_flops"
modes = ["func"]
period_ns = 9.645
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spare_flops"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.wr_code", "u_cmd_fifo.rd_code", "u_resp_fifo.wr_code", "u_resp_fifo.rd_code"]
reason = "Gray-coded FIFO pointers, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.storage", "u_resp_fifo.storage"]
reason = "FIFO words held in the writer's array and read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n", "ohp_rst_n"]
modes = ["func"]
reason = "each reset reaches both domains only through two-flop reset synchronizers: tx_rst_n reaches the tx_clk logic through one that asserts and releases on tx_clk, so that no register behind the template macro inputs changes between edges, and only the line register and the SPE port flags through one that asserts at once; ohp_rst_n reaches the ohp_clk logic through one that asserts at once; each reaches the other domain through one that asserts and releases on that clock"

[[crossing]]
scheme = "other"
from = ["tx_rst_n", "ohp_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets released while it shifts"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ALLOWED STRUCTURES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where scan chain 0 passes from ohp_clk to tx_clk holds the last ohp_clk bit through the tx_clk edge; it is open only in shift"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# PORTS WITHOUT A BUDGET OF THE SPECIFICATION
# Scan ports in functional mode, functional ports in shift mode, clocks,
# resets and test controls: only the driver and load are given.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 20

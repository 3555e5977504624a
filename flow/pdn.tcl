# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 and Metal5 both run east to west, so the cells draw their current through the via
# stacks under each TopMetal1 strap. At the planned 100 mW a 75.6 um strap pitch leaves about
# 3 mA a strap and under 1 mV in the rails and stacks, so the drop budget goes to the chip's
# TopMetal2 feeds. Metal5 over the cells is sparse, because the strips route their buses there,
# and it lies between two rails (offset 5.5 rows), since a strap over a rail of the other net
# blocks that rail's via stacks and pdngen then fails on unrepaired channels.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 75.6 -offset 20.79
add_pdn_stripe -grid core -layer TopMetal1 -width 3.6 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The supply pins are upright Metal4 stripes: VDD! only in the bottom 38.8 um (periphery),
# VDDARRAY! above 45.5 um, VSS! over the full height. An offset of 12 um puts one VDD strap
# across the periphery, and the 40 um pitch gives every array stripe eight crossings a net.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

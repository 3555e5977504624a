# SIGNAL LAYER RC
# Fitted to the extracted first route of this block (12,095 nets over 50 um, per-layer wire
# length against each net's extracted capacitance and resistance). The platform's values give
# Metal5 less than half its extracted capacitance, where the strip buses run over the macros,
# so the repairs before routing missed some 300 slew and capacitance limits.
set_layer_rc -layer Metal2 -resistance 2.33E-03 -capacitance 1.45E-04
set_layer_rc -layer Metal3 -resistance 0.78E-03 -capacitance 1.61E-04
set_layer_rc -layer Metal4 -resistance 1.05E-03 -capacitance 1.64E-04
set_layer_rc -layer Metal5 -resistance 0.71E-03 -capacitance 1.95E-04

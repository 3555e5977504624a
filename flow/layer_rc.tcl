# SIGNAL LAYER RC
# Fitted to the extracted first route of this block (12,095 nets over 50 um, per-layer wire
# length against each net's extracted capacitance and resistance). The platform's values give
# Metal5 less than half its extracted capacitance, where the strip buses run over the macros,
# so the repairs before routing missed some 300 slew and capacitance limits. Sign-off scales
# the extracted capacitance by 1.12 at slow and 0.88 at fast, and so does each corner here.
# Nets that a repair makes have no guides until the next global route, and are estimated from
# the platform's signal wire values, scaled alike.
proc set_signal_layer_rc { factor } {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set_wire_rc -signal -corner $corner -resistance 2.07259E-03 \
      -capacitance [expr { 1.73072E-04 * $scale * $factor }]
    foreach {layer resistance capacitance} {
      Metal2 2.33E-03 1.45E-04
      Metal3 0.78E-03 1.61E-04
      Metal4 1.05E-03 1.64E-04
      Metal5 0.71E-03 1.95E-04
    } {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr { $capacitance * $scale * $factor }]
    }
  }
}
set_signal_layer_rc 1.0

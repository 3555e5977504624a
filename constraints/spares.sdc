# SPARE FLOPS
# The spare flops hold no function, and their clock pins stay tied low until a change joins one
# to a tx_clk leaf. The timer takes a register without a clock as unconstrained, so the tied
# clock pins get a clock of their own with tx_clk's period, which never toggles in the layout.
# Their data, scan and reset pins are tied as well and their outputs open, so no path starts or
# ends at them. A flop that a change has joined to the tree no longer hangs on a tie cell and
# drops out here.
set spare_clock_pins {}
foreach pin [get_pins -quiet spare_*/CLK] {
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if { [llength $driver] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]] } {
    lappend spare_clock_pins $pin
  }
}

if { [llength $spare_clock_pins] } {
  # Clock on the tied spare flop clock pins, at tx_clk's period and uncertainties
  create_clock -name spare_flops -period [get_property [get_clocks tx_clk] period] $spare_clock_pins
  set_clock_uncertainty -setup 0.3 [get_clocks spare_flops]
  set_clock_uncertainty -hold 0.05 [get_clocks spare_flops]
}

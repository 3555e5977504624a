# SPARE FLOPS
# The spare flops of release 1.1 hold no function, and their clock pins are tied low until a
# change joins them to a tx_clk leaf. The timer takes a register without a clock as unconstrained,
# so each spare flop's clock pin gets a clock of tx_clk's period of its own, which never toggles in
# the layout. Their data pins are tied low and their outputs open, so no path starts or ends there.
set spare_flops [get_pins -quiet spare_*_flop*/CLK]
if {[llength $spare_flops]} {
  create_clock -name spare_flops -period 9.645 $spare_flops
  set_clock_uncertainty -setup 0.3 [get_clocks spare_flops]
  set_clock_uncertainty -hold 0.05 [get_clocks spare_flops]
}

# SPARE FLOPS
# The spare flops that release 1.2 leaves unused keep their clock pins tied low. The timer takes a
# register without a clock as unconstrained, so each unused spare flop's clock pin gets a clock of
# tx_clk's period of its own, which never toggles in the layout. The three flops that line AIS uses
# are on tx_clk leaves and are left out.
set used_flops {spare_53_flop0 spare_51_flop0 spare_51_flop1}
set spare_flops {}
foreach flop [get_cells -quiet spare_*_flop*] {
  if { [lsearch -exact $used_flops [get_full_name $flop]] < 0 } {
    lappend spare_flops [get_pins [get_full_name $flop]/CLK]
  }
}
if {[llength $spare_flops]} {
  create_clock -name spare_flops -period 9.645 $spare_flops
  set_clock_uncertainty -setup 0.3 [get_clocks spare_flops]
  set_clock_uncertainty -hold 0.05 [get_clocks spare_flops]
}

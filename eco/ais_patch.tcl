# NETLIST PATCH FOR LINE AIS
# Release 1.2 rewires release 1.1's spare cells by metal alone. Each entry joins one pin of a placed
# cell to a net, which is made if it does not exist yet. A pin that was on another net leaves it, so
# the spares leave their tie nets and moved pins leave their old nets. No cell is added or removed.
set patch {
  # REGISTER BLOCK: CONTROL[6], ITS READ-BACK AND SCAN
  {spare_53_mux2   A0      reg_wr_data[6]}
  {spare_53_mux2   A1      ais_line}
  {spare_53_mux2   S       _14831_}
  {spare_53_flop0  D       ais_line_next}
  {spare_53_mux2   X       ais_line_next}
  {spare_53_flop0  Q       ais_line}
  {spare_53_inv0   A       _14448_}
  {spare_53_inv0   Y       ais_index}
  {spare_53_nand2  A       ais_index}
  {spare_53_nand2  B       ais_line}
  {spare_53_nand2  Y       ais_read_n}
  {spare_53_and2   A       ais_read_n}
  {spare_53_and2   B       _14442_}
  {spare_53_and2   X       ais_read_mask}
  {_30573_         B1      ais_read_mask}
  {spare_01_clock  A       clock_leaf_main0_1_registers_1_0_clock}
  {spare_01_clock  X       ais_line_clock}
  {spare_53_flop0  CLK     ais_line_clock}
  {spare_53_flop0  RESET_B net12257}
  {spare_53_flop0  SCE     net15826}
  {spare_53_flop0  SCD     a1a2_mask[4]}
  {u_regs.control[3]$_DFFE_PN0P_ SCD ais_line}

  # FRAME TIMER: THE FRAME SET COPY AND THE COPY AT THE SELECT STAGE
  {spare_08_mux2   A0      ais_line}
  {spare_08_mux2   A1      u_frame_timer.frame_ais}
  {spare_08_mux2   S       net10970}
  {spare_08_mux2   X       u_frame_timer.frame_ais_next}
  {spare_51_flop1  D       u_frame_timer.frame_ais_next}
  {spare_51_flop1  Q       u_frame_timer.frame_ais}
  {spare_51_mux2   A0      select_ais}
  {spare_51_mux2   A1      u_frame_timer.frame_ais}
  {spare_51_mux2   S       u_frame_timer.slot_c[2]}
  {spare_51_mux2   X       select_ais_next}
  {spare_51_flop0  D       select_ais_next}
  {spare_51_flop0  Q       select_ais}
  {spare_51_clock  A       clock_leaf_main0_0_registers_1_6_clock}
  {spare_51_clock  X       ais_timer_clock}
  {spare_51_flop1  CLK     ais_timer_clock}
  {spare_51_flop0  CLK     ais_timer_clock}
  {spare_51_flop1  RESET_B net12285}
  {spare_51_flop0  RESET_B net12285}
  {spare_51_flop1  SCE     net15791}
  {spare_51_flop0  SCE     net15791}
  {spare_51_flop1  SCD     u_frame_timer.frame_b2_source}
  {u_frame_timer.frame_b1_source$_DFFE_PN0P_ SCD u_frame_timer.frame_ais}
  {spare_51_flop0  SCD     net14005}
  {u_frame_timer.frame_b1_mask[7]$_DFFE_PN0P_ SCD select_ais}

  # INSERTER: SPE TAKE AND FILL TERMS
  # The scan path out of each term's register keeps to the register itself, ahead of the new gate.
  {spare_50_aoi    A1      select_ais}
  {spare_50_aoi    A2      b2_update}
  {spare_50_aoi    B1      u_inserter.take_spe}
  {spare_50_aoi    Y       ais_take_n}
  {spare_50_inv1   A       ais_take_n}
  {spare_50_inv1   Y       ais_take}
  {spare_50_buf    A       ais_take}
  {spare_50_buf    X       ais_take_lanes}
  {fanout14216     A       ais_take_lanes}
  {fanout14234     A       ais_take_lanes}
  {fanout14262     A       ais_take_lanes}
  {u_frame_timer.spe_fp$_DFF_PN0_ SCD u_inserter.take_spe}
  {spare_50_nor2   A       spe_fill}
  {spare_50_nor2   B       select_ais}
  {spare_50_nor2   Y       ais_fill_n}
  {spare_50_inv0   A       ais_fill_n}
  {spare_50_inv0   Y       ais_fill}
  {fanout13493     A       ais_fill}
  {u_frame_timer.slot_a[15]$_DFF_PN0_ SCD spe_fill}
}

# The frame set copy's hold select is the frame set's own (net10970, frame start inverted), the
# register's is the write decode's (_14831_, a CONTROL write inverted), and the read-back inverts
# the read mux's own term for CONTROL's index (_14448_). Nets whose old wires reach pins of other
# cells among fixed neighbours are avoided: where the router could not reach such a pin again
# (_14450_ at _30586_, net11236 at _32885_, and the and2 output in cluster 50) the patch takes
# another net or cell.

# NEIGHBOURS ROUTED AGAIN
# The router could not reach _30605_/A2 of the rerouted _14448_ beside the fixed wire of _00498_
# (Metal2 spacing), so that neighbour is routed again with the patch's nets.
set neighbours {_00498_}

# APPLY
read_db $::env(AIS_START)
set block [ord::get_db_block]
set changed [dict create]
foreach net_name $neighbours {
  if { [$block findNet $net_name] == "NULL" } {
    error "ais_patch: no net $net_name"
  }
  dict set changed $net_name 1
}

set entries {}
foreach line [split $patch "\n"] {
  set line [string trim $line]
  if { $line ne "" && ![string match "#*" $line] } {
    lappend entries [lindex $line 0]
  }
}

# The database keeps a name's brackets escaped, as the DEF writes them.
foreach entry $entries {
  lassign $entry inst_name pin_name net_name
  set inst_name [string map {[ \\[ ] \\]} $inst_name]
  set net_name [string map {[ \\[ ] \\]} $net_name]
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    error "ais_patch: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm == "NULL" } {
    error "ais_patch: $inst_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  # The spares are held against repair, and odb refuses to rewire a held cell.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old != "NULL" } {
    if { [$old getName] eq $net_name } {
      error "ais_patch: $inst_name/$pin_name is already on $net_name"
    }
    $iterm disconnect
    dict set changed [$old getName] 1
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set changed $net_name 1
}

# CHECKS
# Every changed net has one driver and at most eight loads. A tie net that has lost all its loads
# keeps its tie cell and needs no wire.
set nets_file [open $::env(AIS_DIR)/ais_nets.txt w]
set route_file [open $::env(AIS_DIR)/ais_route.txt w]
foreach net_name [lsort [dict keys $changed]] {
  set net [$block findNet $net_name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $drivers != 1 || ($loads == 0 && ![string match spare_*_tie* $net_name]) || $loads > 8 } {
    error "ais_patch: $net_name has $drivers drivers and $loads loads"
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  $net setWireOrdered 0
  puts $nets_file $net_name
  if { $loads > 0 } {
    puts $route_file $net_name
  }
  puts [format "ais_patch: %-45s %d loads" $net_name $loads]
}
close $nets_file
close $route_file
puts "ais_patch: [llength $entries] pins joined, [dict size $changed] nets changed"

write_def $::env(AIS_DIR)/ais_patched.def
write_db $::env(AIS_DIR)/ais_patched.odb

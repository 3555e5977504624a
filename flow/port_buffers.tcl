# INPUT BUFFERS AT THEIR PINS
# Every input but the clocks reaches the block through one buffer of its own, from buffer_ports
# or the scan stitch. Global placement leaves that buffer where its loads pull it, up to 1.5 mm
# from its pin, and the net across the block's edge then holds up to 0.3 pF of wire. The top
# drives that wire, and the timing model can give it only as a lumped pin capacitance, which
# times it wrongly there. Each such buffer therefore moves to its pin, just inside the core, so
# that the net across the edge stays short and the wire beyond the buffer belongs to the block.
# Detailed placement then legalizes it, and repair_design buffers the long nets behind it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr { 2 * $dbu }]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set moved 0
set kept {}
set distance_before 0.0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getName] in $clock_ports } {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  set buffer ""
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if { [$master getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} } {
      set buffer $inst
    }
  }
  if { $buffer eq "" } {
    lappend kept [$bterm getName]
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr { min(max($pin_x - $width / 2, [$core xMin] + $inset), [$core xMax] - $inset - $width) }]
  set y [expr { min(max($pin_y - $height / 2, [$core yMin] + $inset), [$core yMax] - $inset - $height) }]
  lassign [$buffer getLocation] old_x old_y
  set distance_before [expr { $distance_before + (abs($old_x - $x) + abs($old_y - $y)) / double($dbu) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
if { $moved == 0 } {
  error "port_buffers: no input buffer found"
}
puts [format "port_buffers: %d input buffers moved to their pins, %.0f um on average; inputs left as they were: %s" \
        $moved [expr { $distance_before / $moved }] [expr { [llength $kept] ? [join $kept] : "none" }]]

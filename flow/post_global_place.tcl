# chains are stitched by location once the cells have places
set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $scan_stitch]} {
  source $scan_stitch
}

# the stitch takes a scan output from the last flop of its chain, whose
# output may also feed logic; such a port gets a buffer of its own, since
# port buffering ran before the stitch
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} continue
  set port_net [odb::dbNet_create $block output_port_$buffered]
  $bterm disconnect
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $port_buffer output_port_buffer_$buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "post_global_place: $buffered output ports given a buffer of their own"

# spare-cell clusters, where the level asks for them
if {[info exists ::env(SPARE_GRID)] && $::env(SPARE_GRID) ne ""} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}

# cells that the hooks added take their supplies
global_connect

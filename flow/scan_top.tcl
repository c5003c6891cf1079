# Scan insertion at the top
# The chains are stitched as in the partition (flow/scan.tcl), which moves each chain's scan_out port from its
# tie to the chain's last flop and takes the floorplan's port buffer away with the tie. Sign-off wants a buffer
# between each switching port and the logic behind it, and in release 1.0 and the early builds of run r07 the
# repairs had put one on those nets by chance; the build at c69a500 left scan_out[8] on its flop's QN and
# failed sign-off's electrical check. Each of the top's own scan outputs gets a port buffer of its own here,
# kept from repairs like the floorplan's.

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $scan_out_buffer]
if {$master eq "NULL"} {
  error "flow: no master $scan_out_buffer"
}
set core [$block getCoreArea]
set added 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bit [expr {$scan_first_bit + $chain}]
  set bterm [$block findBTerm "scan_out\[$bit\]"]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "flow: scan_out\[$bit\] has no driver after stitching"
  }
  set name output${bit}99999
  if {[$block findInst $name] ne "NULL"} {
    error "flow: $name exists already"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set port_net [odb::dbNet_create $block scan_out_${bit}_port]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm Y] connect $port_net
  [$buffer findITerm A] connect $net
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr added
}
puts "flow: $added scan outputs buffered"

write_stage scan scan
write_verilog [stage_dir scan]/scan.v

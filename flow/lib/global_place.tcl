# Jute-RSG after global placement

source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]

# Put every output port buffer at its pin
# Global placement pulled some of them toward their logic, up to 70 um from the pin in
# run 010. The Liberty view leaves out the wire between a port buffer and its pin, so its
# clock-to-output arcs came out up to 21.8 ps short at SS. At the pin, that wire is a few
# microns. Detailed placement legalizes the buffers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 930 "output [$port getName] has no driver"
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]] || [$buffer isFixed]} {
    continue
  }
  set pin [$port getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "global_place: $moved output buffers placed at their pins"

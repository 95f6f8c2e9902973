# Jute-RSG macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the SRAMs by master and name
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc place_fixed {pattern x y orientation} {
  set inst [find_macro $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Size the pairs
# The two macros of a pair face each other across a channel that holds the bank registers.
# Pairs stand 18 um apart, so the rows between them are long enough to take taps.
set master [[find_macro *u_bank_a0*] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set channel 10.0
set pair_gap 18.0
set pair_pitch [expr {2 * $macro_width + $channel + $pair_gap}]

# Place the north row: twiddle stores at the west corner, then buffer A
# MY on the left of each pair and R0 on the right turn the pins into the channel.
set north_y [expr {$core_top - $macro_height - 0.048}]
set x $core_left
foreach {left right} {*u_store0* *u_store1* *u_bank_a0* *u_bank_a1* *u_bank_a2* *u_bank_a3*} {
  place_fixed $left $x $north_y MY
  place_fixed $right [expr {$x + $macro_width + $channel}] $north_y R0
  set x [expr {$x + $pair_pitch}]
}

# Place the south row: buffer B under buffer A
# R180 and MX flip the pairs, so rd_out at the low end of each macro faces the middle band.
set x [expr {$core_left + $pair_pitch}]
foreach {left right} {*u_bank_b0* *u_bank_b1* *u_bank_b2* *u_bank_b3*} {
  place_fixed $left $x $core_bottom R180
  place_fixed $right [expr {$x + $macro_width + $channel}] $core_bottom MX
  set x [expr {$x + $pair_pitch}]
}

# Keep logic out of the channels between facing SRAMs
# Each channel is fed by one strap of each net on M5 and M7 between the macros' halos, and
# in run 010 its logic and a BUFx12f tree buffer dropped 17.4 mV (2.48%) on VDD there, against
# about 10 mV in the open rows. Soft blockages over the whole channel keep global placement
# out, while the legalizer can still put clock, repair and hold buffers beside the pins.
set mouth 6.0
set x [expr {$core_left + $macro_width}]
for {set pair 0} {$pair < 3} {incr pair} {
  create_blockage -soft -region [list $x [expr {$north_y - $mouth}] [expr {$x + $channel}] $core_top]
  if {$pair > 0} {
    set south_top [expr {$core_bottom + $macro_height}]
    create_blockage -soft -region [list $x $core_bottom [expr {$x + $channel}] [expr {$south_top + $mouth}]]
  }
  set x [expr {$x + $pair_pitch}]
}

# Check that every SRAM is fixed inside the core and clear of the others
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  set inside [expr {$left >= [$core xMin] && $right <= [$core xMax] \
    && $bottom >= [$core yMin] && $top <= [$core yMax]}]
  if {[$inst getPlacementStatus] ne "FIRM" || !$inside} {
    utl::error FLW 903 "macro [$inst getName] is not fixed inside the core"
  }
  foreach other $placed {
    lassign $other other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      utl::error FLW 904 "macro [$inst getName] overlaps another macro"
    }
  }
  lappend placed [list $left $bottom $right $top]
}

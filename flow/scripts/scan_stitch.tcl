# Scan chain stitching by placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count 16

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: only $flop_count scan flops for $chain_count chains"
}
puts "scan_stitch: $flop_count scan flops"

# Find the scan ports
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach {direction ports} {in scan_inputs out scan_outputs} {
    set port [$block findBTerm "scan_$direction\[$chain\]"]
    if {$port eq "NULL"} {
      error "scan_stitch: the design has no port scan_$direction\[$chain\]"
    }
    lappend $ports $port
  }
}

# Order the chains by their ports from west to east
# Each chain takes one vertical strip of the core, so the chain whose ports
# lie furthest west takes the western strip.
set chain_keys {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_box [[lindex $scan_inputs $chain] getBBox]
  set out_box [[lindex $scan_outputs $chain] getBBox]
  lappend chain_keys [list [expr {[$in_box xMin] + [$out_box xMin]}] $chain]
}
set strip_chains {}
foreach key [lsort -integer -index 0 [lsort -integer -index 1 $chain_keys]] {
  lappend strip_chains [lindex $key 1]
}

# Split the flops into strips of equal count, west to east
set flops [lsort -integer -index 0 $flops]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set strips {}
set first 0
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set length [expr {$base + ($strip < $extra ? 1 : 0)}]
  lappend strips [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
}

# Reserve a register that a functional reset sets to end each chain
# scan_out is then known after a functional reset, with no gate between a port and a port.
# scan_ends.tcl finds the registers that a unit reset register of reset_sync sets. Each
# chain takes the one of its own strip nearest its scan_out port, so that its end lies
# beside the rest of its chain. A strip without one takes the nearest of a neighbour's
# and gives that strip its own flop nearest the one taken, so that the chains keep their
# lengths.
source [file join [file dirname [info script]] scan_ends.tcl]
set reset_set [scan_ends_reset_set $block]
puts "scan_stitch: [dict get $::scan_ends_counts reset] of [dict get $::scan_ends_counts registers]\
  registers are set by the unit reset registers\
  ([join [dict get $::scan_ends_counts unit_names] {, }]);\
  [dict get $::scan_ends_counts constant] more are constant without them and are not taken"
set end_flops [dict create]
set borrowed 0
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set chain [lindex $strip_chains $strip]
  set port_box [[lindex $scan_outputs $chain] getBBox]
  set members [lindex $strips $strip]
  lassign [scan_end_candidate $members $port_box $reset_set] best best_distance
  if {$best >= 0} {
    dict set end_flops $chain [lindex $members $best]
    lset strips $strip [lreplace $members $best $best]
    continue
  }
  set donor -1
  foreach other [list [expr {$strip - 1}] [expr {$strip + 1}]] {
    if {$other < 0 || $other >= $chain_count} continue
    lassign [scan_end_candidate [lindex $strips $other] $port_box $reset_set] index distance
    if {$index >= 0 && ($donor < 0 || $distance < $donor_distance)} {
      set donor $other
      set donor_index $index
      set donor_distance $distance
    }
  }
  if {$donor < 0} {
    error "scan_stitch: no register set by a unit reset in strip $strip or beside it to end chain $chain"
  }
  set donor_members [lindex $strips $donor]
  set end [lindex $donor_members $donor_index]
  set donor_members [lreplace $donor_members $donor_index $donor_index]
  set nearest 0
  set nearest_distance -1
  set index 0
  foreach member $members {
    set distance [expr {abs([lindex $member 0] - [lindex $end 0]) + abs([lindex $member 1] - [lindex $end 1])}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  lappend donor_members [lindex $members $nearest]
  lset strips $donor $donor_members
  lset strips $strip [lreplace $members $nearest $nearest]
  dict set end_flops $chain $end
  incr borrowed
}
puts "scan_stitch: each chain ends at a register set by a unit reset in its own strip,\
  [expr {$chain_count - $borrowed}] of $chain_count without a trade with a neighbour"

# Walk each strip
# Global placement leaves cells off the rows, so each half strip is walked
# in bands of one row height.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chains [dict create]
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set members [lsort -integer -index 0 [lindex $strips $strip]]
  set length [llength $members]

  # Run up the western half of the strip and back down the eastern half
  # so that both ends of the chain come out at the south edge, where its
  # ports are. Each half is walked band by band, alternating in x.
  set half [expr {($length + 1) / 2}]
  set order {}
  foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] direction {increasing decreasing} {
    set rows [dict create]
    foreach member $part {
      dict lappend rows [expr {[lindex $member 1] / $row_height}] $member
    }
    set row_index 0
    foreach y [lsort -integer -$direction [dict keys $rows]] {
      set sense [expr {$row_index % 2 ? "-decreasing" : "-increasing"}]
      foreach member [lsort -integer $sense -index 0 [dict get $rows $y]] {
        lappend order $member
      }
      incr row_index
    }
  }
  set chain [lindex $strip_chains $strip]
  lappend order [dict get $end_flops $chain]
  dict set chains $chain $order
}

# Find the net behind an input port's buffers
proc scan_port_input_net {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$port getName]]
    $port connect $net
  }
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      return $net
    }
    set load [lindex $loads 0]
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
      return $net
    }
    set output_net ""
    foreach term [[$load getInst] getITerms] {
      if {[$term isOutputSignal]} {
        set output_net [$term getNet]
      }
    }
    if {$output_net eq "" || $output_net eq "NULL"} {
      return $net
    }
    set net $output_net
  }
}

# Detach an output port from its tie, keeping its buffers
# The RTL ties scan_out low. Returns the buffer input or port to drive.
proc scan_port_output_sink {port} {
  set sink $port
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      break
    }
    set driver_inst [$driver getInst]
    set driver_cell [[$driver_inst getMaster] getName]
    set sinks [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {[string match BUF* $driver_cell] && $sinks == 1} {
      set sink [$driver_inst findITerm A]
      set net [$sink getNet]
      continue
    }
    if {![string match TIE* $driver_cell]} {
      error "scan_stitch: [$port getName] is driven by $driver_cell [$driver_inst getName], not by a tie"
    }
    $sink disconnect
    if {$sinks == 1} {
      odb::dbInst_destroy $driver_inst
      odb::dbNet_destroy $net
    }
    return $sink
  }
  if {$net ne "NULL"} {
    $sink disconnect
  }
  return $sink
}

# Connect each chain: scan_in, then QN to SI from flop to flop, then scan_out
set longest 0
set total 0
foreach chain [lsort -integer [dict keys $chains]] {
  set net [scan_port_input_net [lindex $scan_inputs $chain]]
  set previous ""
  foreach member [dict get $chains $chain] {
    lassign $member x y inst
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    if {$previous ne ""} {
      set link [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      set longest [expr {max($longest, $link)}]
      incr total $link
    }
    set net [[$inst findITerm QN] getNet]
    set previous $member
  }
  set sink [scan_port_output_sink [lindex $scan_outputs $chain]]
  $sink connect $net
}

# Give every scan port a buffer of its own
# The scan ports have no load in the RTL, so the flow's port buffering at the floorplan
# passed them by. Each scan_in now drives one buffer beside its pin, and each scan_out is
# driven by one, as every functional port is. Detailed placement legalizes them. The net
# between port and buffer is marked do-not-touch, because timing repair removed some port
# buffers in run 008; the buffer itself stays free, since hold repair must buffer its output.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
proc scan_port_buffer {port master core index} {
  set block [ord::get_db_block]
  set box [$port getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  set name "scan_port_buffer_$index"
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  set port_net [$port getNet]
  if {[$port getIoType] eq "INPUT"} {
    # The loads move to the buffer's output
    foreach load [$port_net getITerms] {
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    # The port moves to the buffer's output. The buffer's input net is the end flop's
    # output, which its functional loads share, so only the net to the port is held.
    $port disconnect
    $port connect $net
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set port_net $net
  }
  $port_net setDoNotTouch 1
}
proc scan_port_buffered {port} {
  set net [$port getNet]
  set iterms [$net getITerms]
  if {[$port getIoType] eq "INPUT"} {
    if {[llength $iterms] != 1} {
      return 0
    }
    set term [lindex $iterms 0]
  } else {
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
      return 0
    }
    set term [lindex $iterms 0]
  }
  if {![string match BUF* [[[$term getInst] getMaster] getName]]} {
    return 0
  }
  $net setDoNotTouch 1
  return 1
}
set port_buffers 0
foreach port [concat $scan_inputs $scan_outputs] {
  if {![scan_port_buffered $port]} {
    scan_port_buffer $port $port_buffer_master $core $port_buffers
    incr port_buffers
  }
}
puts "scan_stitch: $port_buffers scan ports given a buffer of their own"

# Write the chain order
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set stream [open $chain_file w]
puts $stream "# Generated by flow/scripts/scan_stitch.tcl"
puts $stream "# Chain i runs from scan_in\[i\] to scan_out\[i\]. Position 0 is next to"
puts $stream "# scan_in, and every flop inverts, since the scan flop has only QN."
puts $stream "# Names are as in the database: without the backslashes they are the"
puts $stream "# escaped identifiers of the Verilog netlist."
puts $stream "# chain position instance"
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach member [dict get $chains $chain] {
    puts $stream "$chain $position [[lindex $member 2] getName]"
    incr position
  }
  lappend lengths $position
}
close $stream

set lengths [lsort -integer $lengths]
puts "scan_stitch: $chain_count chains of [lindex $lengths 0] to [lindex $lengths end] flops,\
  link length [format %.0f [expr {double($total) / $dbu}]] um in all,\
  longest [format %.1f [expr {double($longest) / $dbu}]] um"
puts "scan_stitch: chain order in $chain_file"

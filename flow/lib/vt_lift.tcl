# Jute-RSG flavour lift on critical cones

# Swap RVT cells on critical cones to their LVT twins
# Synthesis maps with LVT and RVT and leaves RVT wherever its own delay model saw slack. On
# release 1.1's layout at 833 ps the worst paths held RVT on a third of their cells (an
# XNOR2x2 at SS takes 48.4 ps in RVT and 37.4 ps in LVT). Each cell whose worst setup slack
# is below the threshold takes the LVT twin of the same footprint, so neither placement nor
# wiring changes and no SLVT is spent. Rounds repeat because each swap moves the slack of the
# cells around it. Hold buffers and clock cells are left alone.
proc vt_lift {threshold rounds} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set lifted {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$master getName]
      if {![string match *_ASAP7_75t_R $name] || [$inst isDoNotTouch]} continue
      if {[regexp {(^|/)hold[0-9_]} [$inst getName]]} continue
      set worst ""
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL" || [[$term getNet] getSigType] eq "CLOCK"} continue
        set pin [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"]
        if {$pin eq "" || $pin eq "NULL"} {
          utl::error FLW 980 "vt_lift: no timing pin for [$inst getName]"
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      if {$worst eq "" || $worst >= $threshold} continue
      set twin [$db findMaster [regsub {_R$} $name {_L}]]
      if {$twin eq "NULL"} continue
      lappend lifted [list $inst $twin]
    }
    foreach item $lifted {
      lassign $item inst twin
      if {![$inst swapMaster $twin]} {
        utl::error FLW 981 "vt_lift: swapMaster refused [$inst getName]"
      }
    }
    incr total [llength $lifted]
    puts "vt_lift: round $round, [llength $lifted] RVT cells below $threshold ps lifted to LVT"
    if {[llength $lifted] == 0} break
    estimate_parasitics -placement
  }
  return $total
}

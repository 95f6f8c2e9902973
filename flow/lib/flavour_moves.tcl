# Jute-RSG flavour moves on setup paths

# Move the cells of paths under a setup margin one flavour faster
# Every cell of a path under the margin (ps) at the corner moves one flavour faster (RVT to
# LVT, LVT to SLVT), for up to the given rounds, judged on the parasitics that are loaded.
# Registers, hold buffers, clock cells and the cells named in keep are left. The flavours
# share their footprint and pins, so no wire changes. Returns a dict of each moved cell's
# name to its new master.
proc setup_flavour_moves {corner margin rounds keep} {
  set db [ord::get_db]
  set moves [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin]
    set this_round [dict create]
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [$inst getName]
        set old [[$inst getMaster] getName]
        if {[dict exists $this_round $name] || $name in $keep || [[$inst getMaster] isSequential]} continue
        if {[regexp {(^|/)hold} $name] || [string match ICG* $old]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        if {[string match *_ASAP7_75t_R $old]} {
          set new [regsub {_R$} $old {_L}]
        } elseif {[string match *_ASAP7_75t_L $old]} {
          set new [regsub {_L$} $old {_SL}]
        } else {
          continue
        }
        set target [$db findMaster $new]
        if {$target ne "NULL"} {
          dict set this_round $name [list $inst $target $new]
        }
      }
    }
    if {[dict size $this_round] == 0} break
    dict for {name entry} $this_round {
      lassign $entry inst target new
      if {![$inst swapMaster $target]} {
        utl::error FLW 984 "flavour moves: swapMaster refused $name to $new"
      }
      dict set moves $name $new
    }
    puts [format "flavour moves: round %d, %d cells on %d endpoints under %.1f ps, worst setup %.2f ps" $round \
      [dict size $this_round] [llength $ends] $margin \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]
  }
  return $moves
}

# Jute-RSG supply check

# Stop on a supply pin that is off its net
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose} {
  utl::error FLW 905 "$loose supply pins are not connected"
}

# Stop on a grid that is not in one piece
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 906 "supply net $net is not connected in one piece"
  }
}
puts "supply: every supply pin is on its net and both grids are in one piece"

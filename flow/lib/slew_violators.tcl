# Jute-RSG pins over their slew limit

# List the pins over their slew limit, as database terminals
# report_check_types names a pin without the escapes that the database keeps before the
# brackets of an instance name (u_engine/first_capture\[2\]$_SDFF_PP0_ in the database), so
# each instance is looked up as written and then with its brackets escaped. In run 020 the
# tree stage's guard looked up only the first form and passed over 38 such pins (FLW-0913).
# The result maps each pin to {cell ITERM SLEW} or {port BTERM SLEW}. A violation line that
# does not parse, or a pin found neither way, stops the stage.
proc slew_violator_pins {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found [dict create]
  set violations 0
  foreach line [split $text "\n"] {
    if {![string match {*(VIOLATED)*} $line]} continue
    incr violations
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} {
      utl::error FLW 916 "slew check: unparsed violation line: $line"
    }
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm]} {
      set port [$block findBTerm $pin_name]
      if {$port eq "NULL"} {
        utl::error FLW 917 "slew check: no port $pin_name"
      }
      dict set found $pin_name [list port $port $slew]
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
    }
    if {$inst eq "NULL" || [$inst findITerm $mterm] eq "NULL"} {
      utl::error FLW 913 "slew check: no cell pin $pin_name in the database"
    }
    dict set found $pin_name [list cell [$inst findITerm $mterm] $slew]
  }
  if {[dict size $found] == 0 && $violations > 0} {
    utl::error FLW 918 "slew check: $violations violations, none read"
  }
  return $found
}

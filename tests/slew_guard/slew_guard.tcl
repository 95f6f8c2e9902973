# Slew guard on bracketed pin names

# Load the design at SS with a slew limit that most pins miss
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
source scripts/corner_libraries.tcl
read_corner_libraries SS
read_db $::env(GUARD_DB)
set ::clock_tree_built 1
read_sdc constraints/jute_rsg_flow.sdc
source flow/lib/setup.tcl
estimate_parasitics -placement
set_max_transition $::env(GUARD_LIMIT) [current_design]
source flow/lib/slew_violators.tcl
set block [ord::get_db_block]

# Find the misses through the guard's lookup
set pins [slew_violator_pins]
set bracketed 0
set missed_before 0
dict for {pin_name entry} $pins {
  if {![string match {*\[*} $pin_name] || [lindex $entry 0] ne "cell"} continue
  incr bracketed
  if {[$block findITerm $pin_name] eq "NULL"} {
    incr missed_before
  }
}
puts "slew_guard: [dict size $pins] pins over $::env(GUARD_LIMIT) ps, $bracketed with bracketed instance names"
puts "slew_guard: $missed_before of them are not found by the name as reported, as the guard of release 1.1 looked them up"
if {$bracketed == 0 || $missed_before == 0} {
  puts "slew_guard: FAIL, no bracketed pin to show the lookup on"
  exit 1
}

# Feed the guard a violation line that does not parse
rename report_check_types report_check_types_real
proc report_check_types {args} {
  puts "u_engine/first_capture\[2\]\$_SDFF_PP0_/SI 320.0 (VIOLATED)"
}
if {![catch {slew_violator_pins} message]} {
  puts "slew_guard: FAIL, an unparsed violation line passed"
  exit 1
}
puts "slew_guard: an unparsed violation line stops the guard ($message)"

# Feed it a pin that is not in the database
proc report_check_types {args} {
  puts "u_engine/no_such_register\[2\]\$_SDFF_PP0_/SI   320.00   330.00   -10.00 (VIOLATED)"
}
if {![catch {slew_violator_pins} message]} {
  puts "slew_guard: FAIL, an unknown pin passed"
  exit 1
}
puts "slew_guard: an unknown pin stops the guard ($message)"
puts "slew_guard: PASS"

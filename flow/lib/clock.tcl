# Jute-RSG clock tree settings

# Take the SRAM clock pins off the clock net
# The tree builder would put the ten macros on a tree of their own, balanced apart from the
# registers. post_cts.tcl hangs each pin on a leaf of the register tree once the tree is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
if {[llength $::sram_clock_pins] != 10} {
  utl::error FLW 910 "expected 10 SRAM clock pins, found [llength $::sram_clock_pins]"
}

# Bound the leaf clusters
# The builder's own choice of 20 sinks within 50 um let one leaf of the bank registers span
# 76 um, and its far pin reached 64.2 ps of slew at TT in run 010, over the 60 ps limit. Leaves
# of at most 35 um keep every clock pin near 50 ps at TT.
set ::env(CTS_CLUSTER_SIZE) 20
set ::env(CTS_CLUSTER_DIAMETER) 35

# The tree is routed on M5 and M6, whose resistance is under half the platform's average clock wire
# (51 ohm/um), so the tree builder and the repairs after it see the delays that routing will give.
set_wire_rc -clock -layer M5

# MACRO CLOCK GATES
# The tree builder gives gates that drive a macro a tree of their own and then delays the register tree
# by over 100 ps to match it. The gates are taken off the clock here and hung on the register tree after.
set block [ord::get_db_block]
set ::macro_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set drives_macro 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {$drives_macro} {
    set clock_pin [$inst findITerm CLK]
    lappend ::macro_gates [list [$inst getName] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
puts "pre_cts: [llength $::macro_gates] macro clock gates taken off the clock"

# Lists the die, the macros and every placed cell with its unit, for flow/picture.py.
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(RECTS) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit eq [$inst getName]} {
    set unit top
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] $unit"
}
close $out

# Stitches the SDFH flops into SCAN_CHAINS chains by location: flops are sorted into horizontal bands,
# walked in alternating directions, and cut into chains of equal length. Chain k runs from scan_in[k]
# to scan_out[k]. SDFH has only QN, so every chain inverts at each flop.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set chain_limit 450

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set count [llength $flops]
if {$count == 0} {
  error "scan_stitch: no scan flops"
}
if {$count > $chains * $chain_limit} {
  error "scan_stitch: $count flops need more than $chains chains of $chain_limit"
}

# BAND ORDER
set die [$block getDieArea]
set band_height [expr {int(10.0 * $dbu)}]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set band [expr {($y - [$die yMin]) / $band_height}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list $band $along [$inst getName] $inst]
}
set ordered {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
  lappend ordered [lindex $entry 3]
}

# CHAINS
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

set length [expr {($count + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  if {![llength $members]} {
    error "scan_stitch: chain $chain is empty"
  }
  set input [scan_port_net $block "scan_in\[$chain\]"]
  set previous_net [$input getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $previous_net
  }
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_chain_${chain}_[llength $members]"]
      [$inst findITerm QN] connect $previous_net
    }
  }

  # The RTL ties scan_out low: its tie cell goes, and the port joins the last flop's output net.
  set output [scan_port_net $block "scan_out\[$chain\]"]
  set old_net [$output getNet]
  if {$old_net ne "NULL"} {
    $output disconnect
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $output connect $previous_net
  puts "scan_stitch: chain $chain has [llength $members] flops"
}

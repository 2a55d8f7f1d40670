# Stitches the SDFH flops into SCAN_CHAINS chains by location: flops are sorted into horizontal bands,
# walked in alternating directions, and cut into chains of equal length. Chain k runs from scan_in[k + first]
# to scan_out[k + first], where first is SCAN_FIRST_PORT (0 by default). SDFH has only QN, so every chain
# inverts at each flop.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set chain_limit 450
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]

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
# A net that drives no load loses its driver, and a buffer's input net is then looked at in turn.
proc remove_tie_cone {net} {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] == 0 && [llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
    set driver [[lindex $iterms 0] getInst]
    set cell [[$driver getMaster] getName]
    if {[string match TIE* $cell] || [string match BUF* $cell]} {
      set input_net "NULL"
      if {[string match BUF* $cell]} {
        set input_net [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
      if {$input_net ne "NULL"} {
        remove_tie_cone $input_net
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

# Joins a port buffer from net a to net y and sets it down at the port, inside the core.
proc place_port_buffer {buffer a y port core} {
  [$buffer findITerm A] connect $a
  [$buffer findITerm Y] connect $y
  set master [$buffer getMaster]
  set pin [$port getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set length [expr {($count + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  if {![llength $members]} {
    error "scan_stitch: chain $chain is empty"
  }
  set port [expr {$chain + $first_port}]
  # A buffer of the chain's own takes the port, so that no flop hangs on a port directly.
  set input [scan_port_net $block "scan_in\[$port\]"]
  set input_net [$input getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$port\]"]
    $input connect $input_net
  }
  set previous_net [odb::dbNet_create $block "scan_in_chain_$port"]
  place_port_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$port"] $input_net $previous_net $input $core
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

  # The RTL ties scan_out low. The tie, and the port buffer that it may drive, go, and a buffer of the
  # chain's own drives the port from the last flop's output, so that the port never shares a net with
  # the function.
  set output [scan_port_net $block "scan_out\[$port\]"]
  set old_net [$output getNet]
  if {$old_net ne "NULL"} {
    $output disconnect
    remove_tie_cone $old_net
  }
  set port_net [odb::dbNet_create $block "scan_out_port_$port"]
  $output connect $port_net
  place_port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"] $previous_net $port_net $output $core
  puts "scan_stitch: chain $chain (scan_in\[$port\] to scan_out\[$port\]) has [llength $members] flops"
}
global_connect

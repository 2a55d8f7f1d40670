read_db $::env(ODB)
set block [ord::get_db_block]
set out $::env(OUT)
set chain_limit 450

# LANE CHAINS
# At the top, a chain that passes through a hardened lane takes the lane's own chain table for that part.
set block_chains {}
if {[info exists ::env(BLOCK_CHAINS)] && $::env(BLOCK_CHAINS) ne ""} {
  set table [open $::env(BLOCK_CHAINS)]
  foreach line [split [read $table] \n] {
    if {[regexp {^chain (\d+) length (\d+) inversions (\d+)} $line -> chain length inversions]} {
      dict set block_chains $chain [list $length $inversions]
    }
  }
  close $table
  if {![dict size $block_chains]} {
    error "scan_chains: no chains in $::env(BLOCK_CHAINS)"
  }
}

# BACKWARD TRACE
proc drivers {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [list pin $iterm]
    }
  }
  return $found
}

# Walks back from a net through buffers and inverters to the port, scan flop or block pin that drives it.
proc scan_source {net} {
  set inversions 0
  set buffers 0
  while {1} {
    if {$net eq "NULL"} {
      return [list open {} $inversions $buffers]
    }
    set found [drivers $net]
    if {[llength $found] != 1} {
      return [list open "[llength $found] drivers on [$net getName]" $inversions $buffers]
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      return [list port $object $inversions $buffers]
    }
    set inst [$object getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$object getMTerm] getName]
    if {[$master isBlock]} {
      return [list block [list $inst $pin] $inversions $buffers]
    }
    if {[$master findMTerm SI] ne "NULL"} {
      return [list flop [list $inst $pin] $inversions $buffers]
    }
    if {[regexp {^(INV|CKINV)} $cell]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB|CKBUF)} $cell]} {
      return [list logic "$cell [$inst getName]" $inversions $buffers]
    }
    incr buffers
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return [list logic "$cell [$inst getName]" $inversions $buffers]
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# CHAINS
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}

set outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend outputs $chain
  }
}
set outputs [lsort -integer $outputs]
if {![llength $outputs]} {
  error "scan_chains: no scan_out ports"
}

set errors 0
set table [open $out/chains.txt w]
set lengths {}
set own_lengths {}
set total_buffers 0
foreach chain $outputs {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set top_flops 0
  set inversions 0
  set buffers 0
  set segments 0
  set members {}
  set status ok
  while {1} {
    lassign [scan_source $net] kind object path_inversions path_buffers
    incr inversions $path_inversions
    incr buffers $path_buffers
    if {$kind eq "flop"} {
      lassign $object inst pin
      set name [$inst getName]
      if {[dict get $scan_flops $name]} {
        set status "flop $name seen twice"
        break
      }
      dict set scan_flops $name 1
      incr length
      incr top_flops
      if {$pin eq "QN"} {
        incr inversions
      }
      set members [linsert $members 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {$kind eq "block"} {
      lassign $object inst pin
      if {![regexp {^scan_out\[(\d+)\]$} $pin -> block_chain] || ![dict exists $block_chains $block_chain]} {
        set status "block pin [$inst getName]/$pin has no chain in the block table"
        break
      }
      lassign [dict get $block_chains $block_chain] block_length block_inversions
      incr length $block_length
      incr inversions $block_inversions
      incr segments
      set net [[$inst findITerm "scan_in\[$block_chain\]"] getNet]
    } elseif {$kind eq "port"} {
      if {$object ne "scan_in\[$chain\]"} {
        set status "starts at port $object"
      }
      break
    } else {
      set status "broken after $length flops from scan_out: $kind $object"
      break
    }
  }
  if {$status eq "ok" && $length == 0} {
    set status "no flops"
  }
  if {$status eq "ok" && $top_flops > $chain_limit} {
    set status "$top_flops flops, over the limit of $chain_limit"
  }
  if {$status ne "ok"} {
    incr errors
    puts "SCAN FAIL chain $chain $status"
  }
  lappend lengths $length
  incr total_buffers $buffers
  if {$segments == 0} {
    lappend own_lengths $length
  }
  dict set chain_members $chain $members
  set verdict [expr {$status eq "ok" ? "ok" : "broken"}]
  puts $table "chain $chain length $length inversions $inversions blocks $segments flops $top_flops buffers $buffers status $verdict"
}
close $table

set orphans 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr orphans
    if {$orphans <= 10} {
      puts "SCAN FAIL scan flop $name is on no chain"
    }
  }
}
if {$orphans} {
  incr errors
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan chains [llength $outputs] scan flops [dict size $scan_flops] buffers $total_buffers length min $shortest max $longest"

# BALANCE
# The level's own chains are cut to equal lengths, so they differ by less than one flop per chain.
if {[llength $own_lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$own_lengths] - [tcl::mathfunc::min {*}$own_lengths]}]
  if {$spread >= [llength $own_lengths]} {
    incr errors
    puts "SCAN FAIL own chains differ by $spread flops in length"
  }
}

# FAULT INJECTION
# BAD=cut opens the scan input of one flop in the middle of chain BAD_CHAIN, BAD=skip joins it to the
# chain one flop earlier. Only the netlist written below changes, the chain table stays as traced.
if {[info exists ::env(BAD)] && $::env(BAD) ne ""} {
  set chain [expr {[info exists ::env(BAD_CHAIN)] ? $::env(BAD_CHAIN) : [lindex $outputs 0]}]
  set members [dict get $chain_members $chain]
  if {[llength $members] < 3} {
    error "scan_chains: chain $chain has too few flops of its own for BAD=$::env(BAD)"
  }
  set middle [expr {[llength $members] / 2}]
  set victim [[lindex $members $middle] findITerm SI]
  set earlier_net [[[lindex $members [expr {$middle - 1}]] findITerm SI] getNet]
  $victim disconnect
  switch $::env(BAD) {
    cut {}
    skip {
      $victim connect $earlier_net
    }
    default {
      error "scan_chains: BAD must be cut or skip"
    }
  }
  set position [expr {$middle + 1}]
  puts "fault: $::env(BAD) at the scan input of [[lindex $members $middle] getName], flop $position of chain $chain"
}

# NETLIST
# Cells without signal pins (taps, fill, decap) have no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/netlist.v

if {$errors} {
  puts "SCAN FAIL trace found $errors broken chains or orphan flops"
  exit 1
}

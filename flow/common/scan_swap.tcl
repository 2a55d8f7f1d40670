# Every DFFHQN on the core clock becomes the SDFH of the same drive and threshold, with SE on scan_en
# and SI open until the chains are stitched after global placement. Flops on other clocks, and instances
# that match SCAN_EXCLUDE, stay unscanned.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

# CORE CLOCK NETS
# Shift runs on clk alone, so only flops behind it (through buffers and clock gates) are scanned.
set clock_nets [list [[$block findBTerm clk] getNet]]
set pending $clock_nets
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG|CKINV)} $cell]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $clock_nets} {
        lappend clock_nets [$output getNet]
        lappend pending [$output getNet]
      }
    }
  }
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
    continue
  }
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip || [[$inst findITerm CLK] getNet] ni $clock_nets} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_${flavour} in the libraries"
  }
  # SDFH has two pins more than DFFHQN, so swapMaster refuses it: the flop is rebuilt under its own name.
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Flops of other kinds on the core clock have no scan twin and would stay out of the chains unnoticed.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name] && ![regexp {^DFFHQNx} $name] && [[$inst findITerm CLK] getNet] in $clock_nets} {
    set skip 0
    foreach pattern $excluded {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    if {!$skip} {
      error "scan_swap: [$inst getName] is a $name, which has no scan twin"
    }
  }
}

puts "scan_swap: $swapped flops swapped to SDFH, $kept kept out of scan"

# The new flops need their supply pins on the grid.
global_connect

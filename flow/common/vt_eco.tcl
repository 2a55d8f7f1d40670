# Setup residue on the final ECO database by threshold-voltage swaps alone. A faster flavour of the same
# cell keeps its footprint and pins, so every wire stays as routed and the extraction still holds.

# The constraints are read after the extraction, so that the port budgets count from the mean register
# arrival on the routed clock tree, as sign-off counts them. Read before it, they count from an estimate and
# put the top's input paths 12 ps better and its output paths 12 ps worse than sign-off does (clean-1).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin $::env(VT_HOLD_MARGIN)

# EXTRACTION
source $::env(AESC_ROOT)/flow/common/extract.tcl
extract_routed vt

# SWAPS
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
set setup [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "vt start: setup %.1f ps, hold %.1f ps" $setup $hold_before]
# repair_timing's own threshold move (-sequence vt_swap) stopped on a segmentation fault here, so the cells on
# each path short of the margin are tried one by one, from the endpoint back. A swap stays only if it raises
# the endpoint's slack and leaves hold at the margin, or where it was if lower.
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $name -> stem]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
  return [expr {$master eq "NULL" ? "" : $master}]
}

set hold_floor [expr {min($hold_before, $hold_margin)}]
for {set pass 1} {$pass <= 10} {incr pass} {
  set kept 0
  # Path objects do not survive a swap, so every path is read before the first one.
  set targets {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
    set insts {}
    foreach point [lreverse [get_property $path_end points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {$name ni $insts} {
        lappend insts $name
      }
    }
    lappend targets [list [get_full_name [get_property $path_end endpoint]] $insts]
    puts [format "vt target %s %.1f ps, %d cells" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] [llength $insts]]
  }
  foreach target $targets {
    lassign $target endpoint_name names
    set endpoint [get_pins -quiet $endpoint_name]
    if {$endpoint eq ""} {
      puts "vt: output port $endpoint_name left as it is"
      continue
    }
    foreach name $names {
      set slack [get_property $endpoint slack_max]
      if {$slack >= $setup_margin} {
        break
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set faster [faster_master $inst]
      if {$faster eq ""} {
        continue
      }
      set master [$inst getMaster]
      $inst swapMaster $faster
      set new_slack [get_property $endpoint slack_max]
      set hold [worst_slack -min]
      if {$new_slack <= $slack || $hold < $hold_floor} {
        puts [format "vt tried %s to %s: slack %.1f to %.1f ps, hold %.1f ps; undone" $name [$faster getName] $slack $new_slack $hold]
        $inst swapMaster $master
      } else {
        incr kept
      }
    }
  }
  puts [format "vt pass %d: %d swaps kept, setup %.1f ps" $pass $kept [worst_slack -max]]
  if {$kept == 0 || [worst_slack -max] >= $setup_margin} {
    break
  }
}

# Every change must be a swap between flavours of one footprint on an existing instance.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "vt_eco: $name is a new instance"
  }
  set before [dict get $masters $name]
  set after [$inst getMaster]
  if {$before eq $after} {
    continue
  }
  set stem_before [regsub {_ASAP7_75t_(R|L|SL)$} [$before getName] {}]
  set stem_after [regsub {_ASAP7_75t_(R|L|SL)$} [$after getName] {}]
  if {$stem_before ne $stem_after || [$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight]} {
    error "vt_eco: $name went from [$before getName] to [$after getName], which is not a threshold swap"
  }
  puts "vt: $name [$before getName] to [$after getName]"
  incr swapped
}
if {[dict size $masters] != [llength [$block getInsts]]} {
  error "vt_eco: instances were removed"
}

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "vt end: %d cells swapped; setup %.1f ps, hold %.1f ps" $swapped $setup $hold]
# The swaps speed up paths that may also be short ones: hold must stay at the margin, or where it was if lower.
if {$hold < min($hold_before, $hold_margin)} {
  error [format "vt_eco: hold %.1f ps, from %.1f ps before the swaps" $hold $hold_before]
}

write_db $::env(RESULTS_DIR)/5_route_vt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route_vt.sdc

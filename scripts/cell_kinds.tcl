read_db $::env(KINDS_ODB)
set block [ord::get_db_block]

# The kind of a cell follows from its master, and for a buffer from the net that it drives: the
# tree builder marks its nets as clock nets, and every other buffer comes from repair.
proc kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return ties
  }
  if {[string match sg13g2_dlygate* $master] || [string match hold* [$inst getName]]} {
    return hold
  }
  if {[string match sg13g2_antenna* $master]} {
    return antenna
  }
  if {[string match sg13g2_buf_* $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return tree
      }
    }
    return repair
  }
  return logic
}

# CELLS BY KIND
# Fill, decap and tap cells are left out, as in the layout check.
set counts [dict create logic 0 ties 0 hold 0 tree 0 repair 0 antenna 0]
set areas [dict create logic 0.0 ties 0.0 hold 0.0 tree 0.0 repair 0.0 antenna 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set kind [kind $inst]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

puts "database $::env(KINDS_ODB)"
puts [format "%-8s %8s %12s" kind cells "area um2"]
set total 0
set total_area 0.0
dict for {kind count} $counts {
  puts [format "%-8s %8d %12.0f" $kind $count [dict get $areas $kind]]
  incr total $count
  set total_area [expr {$total_area + [dict get $areas $kind]}]
}
puts [format "%-8s %8d %12.0f" total $total $total_area]

set tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
set ::clock_tree_built $tree_built
source flow/setup.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$flow_dir/4_place.odb"}]
read_stage $odb

# A routed database is timed on its extraction for each corner, anything earlier on the
# placement estimate. The clocks are propagated first, so that the port budgets and the
# arrivals below come from the tree with its wires.
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(CHECK_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(CHECK_SPEF)]
  }
  puts "parasitics from [string map {CORNER *} $::env(CHECK_SPEF)]"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

# Before the clock tree the advance is the planned one, set as a latency on each macro clock
# pin, and every figure below is an estimate. With a built tree the arrivals are measured.
set planned_advance 1.0
set minimum_advance 0.5                    ;# ns, below this the macro inputs need delay cells
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {$tree_built} {
  puts "macro clock advance, measured on the built tree"
} else {
  foreach macro $macros {
    set_clock_latency -$planned_advance [get_pins $macro/A_CLK]
  }
  set_clock_transition 0.15 [all_clocks]
  puts "macro clock advance, ESTIMATE before the clock tree (planned advance $planned_advance ns as pin latency)"
}

# Mean of the early and late clock arrival at a clock pin, at one corner, in ns.
proc arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $arrivals {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e9}]
    }
  }
  return 0.0
}

proc mean_arrival {pins corner} {
  if {[llength $pins] == 0} {
    return 0.0
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc worst_hold {pins scene} {
  set paths [find_timing_paths -path_delay min -scenes $scene -to $pins]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# MACROS
set failures 0
puts [format "%-40s %8s %9s %9s %9s %9s %9s %9s" macro corner clock_pin address capture advance hold_slow hold_fast]
foreach macro $macros {
  set clock_pin [get_pins $macro/A_CLK]
  set inputs [get_pins -quiet "$macro/A_ADDR* $macro/A_DIN* $macro/A_WEN $macro/A_REN $macro/A_MEN"]
  set address_registers {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    set address_registers [concat $address_registers [get_pins -quiet [get_full_name $cell]/CLK]]
  }
  set capture_registers {}
  foreach cell [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -only_cells] {
    set capture_registers [concat $capture_registers [get_pins -quiet [get_full_name $cell]/CLK]]
  }
  set hold_slow [worst_hold $inputs slow]
  set hold_fast [worst_hold $inputs fast]
  foreach corner {slow fast} {
    if {$tree_built} {
      set macro_arrival [arrival $clock_pin $corner]
      set address_mean [mean_arrival $address_registers $corner]
      set capture_mean [mean_arrival $capture_registers $corner]
    } else {
      set macro_arrival -$planned_advance
      set address_mean 0.0
      set capture_mean 0.0
    }
    set advance [expr {min($address_mean, $capture_mean) - $macro_arrival}]
    puts [format "%-40s %8s %9.3f %9.3f %9.3f %9.3f %9s %9s" $macro $corner $macro_arrival \
      $address_mean $capture_mean $advance $hold_slow $hold_fast]
    # The advance is sized from the slow-corner hold. At the fast corner the branch, being
    # mostly wire, gains less than the tree, and only the hold slack there is held to a target.
    if {$corner eq "slow" && $advance < $minimum_advance} {
      incr failures
    }
  }
  foreach slack [list $hold_slow $hold_fast] {
    if {$slack ne "none" && $slack < 0.0} {
      incr failures
    }
  }
}
puts "$failures macro figures off target (advance below $minimum_advance ns at the slow corner or hold slack below 0)"
if {$failures} {
  exit 1
}

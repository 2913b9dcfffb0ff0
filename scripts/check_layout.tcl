# Figures of the routed layout that sign-off does not measure: cell count, utilization by the
# plan's definition, delay cells at the macro inputs, clock insertion delay and skew over every
# register and macro clock pin, and global-route overflow in each macro channel.
source flow/setup.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$flow_dir/6_final.odb"}]
set congestion [expr {[info exists ::env(CHECK_CONGESTION)] ? $::env(CHECK_CONGESTION) : "$report_dir/congestion.rpt"}]
read_stage $odb
set block [ord::get_db_block]
set failures 0

proc result {ok text} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
  if {!$ok} {
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# CELLS AND UTILIZATION
# Placed cells exclude fill, decap and tap cells; macros count for utilization, not for cells.
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name] || [$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {([um [$core xMax]] - [um [$core xMin]]) * ([um [$core yMax]] - [um [$core yMin]])}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2" $cells $cell_area $macro_area $core_area]
# The plan's corrected estimate for this grade, within 10%, and the specification's ceiling
set estimate $::env(PLACED_ESTIMATE)
result [expr {abs($cells - $estimate) <= 0.1 * $estimate}] "placed cells $cells (estimate $estimate, within 10%)"
result [expr {$cells <= 62000}] "placed cells $cells (ceiling 62,000)"
result [expr {abs($utilization - 52.0) <= 2.0}] [format "utilization %.1f%% (target 52%%, within 2 points)" $utilization]

# DELAY CELLS AT MACRO INPUTS
# Hold repair puts delay cells in front of the macro inputs where the clock advance falls short.
# Each input's driver chain is walked back through buffers and delay cells.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set delay_cells [dict create]
set chain_buffers [dict create]
set macro_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || ![regexp {^A_(ADDR|DIN|WEN|REN|MEN)} $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    incr macro_inputs
    set driver [driver_inst $net]
    while {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_dly* $master]} {
        dict set delay_cells [$driver getName] 1
      } elseif {[string match sg13g2_buf_* $master]} {
        dict set chain_buffers [$driver getName] 1
      } else {
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set driver [driver_inst [$input getNet]]
    }
  }
}
result [expr {$macro_inputs > 0}] "macro address, data and control inputs found: $macro_inputs"
result [expr {[dict size $delay_cells] <= 760}] \
  "delay cells in front of macro inputs: [dict size $delay_cells] (planned at most 760), buffers there: [dict size $chain_buffers]"

# CLOCK INSERTION AND SKEW
# The latest arrival of the active edge at each sink, per clock and corner. Macro clock pins
# are reported apart, since the plan clocks them about 0.7 ns ahead of their registers.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[file exists $flow_dir/6_final.spef] && $odb eq "$flow_dir/6_final.odb"} {
  read_spef $flow_dir/6_final.spef
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

proc sink_arrivals {pins corner} {
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> path_corner clock]} continue
      if {$path_corner ne $corner} continue
      dict lappend found $clock [$path arrival]
    }
    $paths finish
  }
  return $found
}

set register_pins [sta::all_registers -clock_pins]
set macro_pins [get_pins -hierarchical */A_CLK]
result [expr {[llength $macro_pins] == 10}] "macro clock pins found: [llength $macro_pins] of 10"
foreach corner {slow fast} {
  dict for {clock times} [sink_arrivals $register_pins $corner] {
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "%s %s registers: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns" \
      $corner $clock [llength $times] [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {($latest - $earliest) * 1e9}]]
  }
  dict for {clock times} [sink_arrivals $macro_pins $corner] {
    puts [format "%s %s macros: %d sinks, insertion %.3f to %.3f ns" \
      $corner $clock [llength $times] [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
  }
}

# GLOBAL-ROUTE OVERFLOW IN MACRO CHANNELS
# A channel is the space between two stacked macros of a column (the north and south channels,
# not the middle band) and the column gap beside each bank row: eight in the planned floorplan. Overflow boxes come from global_route -congestion_report_file.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set channels {}
foreach lower $macros {
  foreach upper $macros {
    lassign $lower left bottom right top
    lassign $upper upper_left upper_bottom upper_right upper_top
    if {abs($left - $upper_left) < 1.0 && $upper_bottom > $top && $upper_bottom - $top < 200.0} {
      lappend channels [list $left $top $right $upper_bottom]
    }
    if {abs($bottom - $upper_bottom) < 1.0 && $upper_left > $right && $upper_left - $right < 200.0} {
      lappend channels [list $right $bottom $upper_left $top]
    }
  }
}
puts "macro channels: [llength $channels]"
result [expr {[llength $channels] == 8}] "macro channels found: [llength $channels]"

if {![file exists $congestion]} {
  result 0 "global-route congestion report $congestion is missing"
} else {
  set overflowing {}
  set source [open $congestion]
  set boxes 0
  while {[gets $source line] >= 0} {
    if {![regexp {bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} continue
    incr boxes
    foreach channel $channels {
      lassign $channel left bottom right top
      if {$x2 > $left && $x1 < $right && $y2 > $bottom && $y1 < $top} {
        lappend overflowing [format "(%.0f %.0f %.0f %.0f)" $x1 $y1 $x2 $y2]
        break
      }
    }
  }
  close $source
  puts "congestion report: $boxes overflow boxes"
  result [expr {[llength $overflowing] == 0}] "no global-route overflow in a macro channel ([llength $overflowing] boxes [lrange $overflowing 0 3])"
}

puts "check_layout: $failures failed"
exit [expr {$failures > 0}]

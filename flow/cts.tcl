source flow/setup.tcl
read_stage $flow_dir/4_place.odb
set block [ord::get_db_block]

# MACRO CLOCK PINS OFF THE TREE
# The SRAMs are clocked ahead of their registers by a branch of their own, built after the tree.
# Left on the net, they would be balanced against the registers like any other sink.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    [$inst findITerm A_CLK] disconnect
  }
}

# REGISTER TREE
# Leaves take seven sinks at most, so that every leaf keeps one free load for the tap-select
# change. Buffers every 400 um keep the insertion delay down on this die. Dummy loads are left
# out, since they would serve no function.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 400 -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# CLOCK FANOUT
# The tree builder lets the root of a small gated subtree drive up to 32 leaf buffers, past the
# kit's fanout limit of 8. Such loads are split by position into groups of four behind new
# buffers. Groups of eight spread over half the tap selector, and their nets reached 0.47 pF at
# global route.
proc split_clock_net {net limit} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [$iterm getInst] [$iterm getMTerm]]
    }
  }
  set size [expr {max(4, int(ceil([llength $loads] / double($limit))))}]
  set groups [expr {int(ceil([llength $loads] / double($size)))}]
  set loads [lsort -integer -index 0 $loads]
  set index 0
  for {set group 0} {$group < $groups} {incr group} {
    set members [lsort -integer -index 1 [lrange $loads $index [expr {$index + $size - 1}]]]
    incr index $size
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $members {
      lassign $load x y inst mterm
      lappend pins [get_pins "[$inst getName]/[$mterm getName]"]
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $members]}]] \
                       [ord::dbu_to_microns [expr {$sum_y / [llength $members]}]]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $pins -location $location \
      -buffer_name clkbuf_split_[$net getId]_$group -net_name clknet_split_[$net getId]_$group
  }
}

set crowded {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] - 1 > 8} {
    lappend crowded $net
  }
}
foreach net $crowded {
  split_clock_net $net 8
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTERS OF EACH MACRO
# The registers that drive a macro's inputs and those that capture its read data.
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
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin $corner]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

set registers {}
foreach macro $macros {
  set name [$macro getName]
  set inputs [get_pins -quiet "$name/A_ADDR* $name/A_DIN* $name/A_WEN $name/A_REN $name/A_MEN"]
  set address {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    lappend address {*}[get_pins -quiet [get_full_name $cell]/CLK]
  }
  set capture {}
  foreach cell [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -only_cells] {
    lappend capture {*}[get_pins -quiet [get_full_name $cell]/CLK]
  }
  dict set registers $name [list $address $capture]
}

# MACRO BRANCH
# The column gap above the clock pin is full of result buses, and the keep-out closes it at
# mid-height. Global routing sent a trunk there 860 um west and back, and the macros were then
# clocked 0.7 ns after their registers. The trunk therefore leaves the gap at the first clear
# height and runs west to a corridor 40 um west of the line banks, then up along it, with a
# buffer every 600 um. At the height of each macro's pin face a branch leaves the trunk along the
# face to the clock pin, with a buffer at the tap and every 600 um after it. A face that is
# blocked by another macro is reached from the nearest clear height.
set buffer_distance 600.0
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set obstacles {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend obstacles [list [expr {[ord::dbu_to_microns [$box xMin]] - 5.0}] [expr {[ord::dbu_to_microns [$box yMin]] - 5.0}] \
                          [expr {[ord::dbu_to_microns [$box xMax]] + 5.0}] [expr {[ord::dbu_to_microns [$box yMax]] + 5.0}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc blocked {x1 y1 x2 y2} {
  global obstacles
  foreach box $obstacles {
    lassign $box left bottom right top
    if {max($x1, $x2) > $left && min($x1, $x2) < $right && max($y1, $y2) > $bottom && min($y1, $y2) < $top} {
      return 1
    }
  }
  return 0
}

# The nearest height to a wanted one, at or above a floor, where a straight leg is clear.
proc clear_height {wanted floor x1 x2} {
  global core_bottom core_top
  for {set offset 0.0} {$offset < $core_top} {set offset [expr {$offset + 5.0}]} {
    foreach y [list [expr {$wanted - $offset}] [expr {$wanted + $offset}]] {
      if {$y >= $floor && $y > $core_bottom && $y < $core_top && ![blocked $x1 $y $x2 $y]} {
        return $y
      }
    }
  }
  error "no clear height for a leg from $x1 to $x2 near $wanted"
}

# Buffer positions along one straight leg, none inside an obstacle.
proc stops {x1 y1 x2 y2} {
  global buffer_distance
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set count [expr {int(ceil($length / $buffer_distance))}]
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x1 + ($x2 - $x1) * $step / double($count)}]
    set y [expr {$y1 + ($y2 - $y1) * $step / double($count)}]
    while {[blocked $x $y $x $y] && ($x != $x2 || $y != $y2)} {
      set x [expr {$x2 > $x1 ? min($x + 5.0, $x2) : ($x2 < $x1 ? max($x - 5.0, $x2) : $x)}]
      set y [expr {$y2 > $y1 ? min($y + 5.0, $y2) : ($y2 < $y1 ? max($y - 5.0, $y2) : $y)}]
    }
    lappend points [list $x $y]
  }
  return $points
}

proc buffer_pins {pins point name} {
  set net {}
  if {[llength $pins] > 1} {
    set net [list -net [get_nets -of_objects [lindex $pins 0]]]
  }
  insert_buffer -buffer_cell sg13g2_buf_16 {*}$net -load_pins $pins -location $point -buffer_name $name -net_name ${name}_net
}

# trunk path
set port [$block findBTerm clk_core]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set bank_west [ord::dbu_to_microns [$core xMax]]
foreach inst $macros {
  if {[string match u_line_banks.* [$inst getName]]} {
    set bank_west [expr {min($bank_west, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
  }
}
set trunk_x [expr {$bank_west - 40.0}]
set root_y [expr {$core_bottom + 10.0}]
set turn_y [clear_height $root_y $root_y $port_x $trunk_x]
if {[blocked $port_x $root_y $port_x $turn_y]} {
  error "the clock pin at x $port_x has no clear way up to height $turn_y"
}

set branches {}
foreach macro $macros {
  set pin [$macro findITerm A_CLK]
  $pin connect [$port getNet]
  lassign [$pin getAvgXY] found x y
  set pin_x [ord::dbu_to_microns $x]
  set pin_y [ord::dbu_to_microns $y]
  set macro_box [$macro getBBox]
  set face_y [expr {abs($y - [$macro_box yMin]) < abs($y - [$macro_box yMax]) ? $pin_y - 6.0 : $pin_y + 6.0}]
  set leg_y [clear_height $face_y $turn_y $trunk_x $pin_x]
  lappend branches [list $leg_y [get_pins [$macro getName]/A_CLK] $pin_x $face_y]
}
set branches [lsort -real -index 0 $branches]
estimate_parasitics -placement

# Trunk buffers go by distance along the path: up from the pin, west to the corridor, then up.
proc trunk_point {distance} {
  global port_x root_y turn_y trunk_x
  set rise [expr {$turn_y - $root_y}]
  set run [expr {abs($port_x - $trunk_x)}]
  if {$distance <= $rise} {
    return [list $port_x [expr {$root_y + $distance}]]
  }
  if {$distance <= $rise + $run} {
    return [list [expr {$port_x + ($trunk_x > $port_x ? 1 : -1) * ($distance - $rise)}] $turn_y]
  }
  return [list $trunk_x [expr {$turn_y + $distance - $rise - $run}]]
}

set ahead [lmap branch $branches {lindex $branch 1}]
buffer_pins $ahead [list $port_x $root_y] macro_clock_root
set trunk_distance 0.0
set stop 0
foreach branch $branches {
  lassign $branch leg_y pin pin_x face_y
  set tap_distance [expr {$turn_y - $root_y + abs($port_x - $trunk_x) + $leg_y - $turn_y}]
  while {$tap_distance - $trunk_distance > $buffer_distance} {
    set trunk_distance [expr {$trunk_distance + $buffer_distance}]
    set point [trunk_point $trunk_distance]
    while {[blocked {*}$point {*}$point]} {
      set trunk_distance [expr {$trunk_distance + 5.0}]
      set point [trunk_point $trunk_distance]
    }
    buffer_pins $ahead $point macro_clock_trunk_$stop
    incr stop
  }
  set ahead [lrange $ahead 1 end]

  # the last buffer of a branch also covers the step from the clear height to the pin face
  set points [concat [list [list $trunk_x $leg_y]] [stops $trunk_x $leg_y $pin_x $leg_y]]
  if {[llength $points] > 1} {
    lset points end [list $pin_x $face_y]
  } elseif {abs($face_y - $leg_y) > 1.0} {
    lappend points [list $pin_x $face_y]
  }
  set name [string map {. _} [get_full_name [get_cells -of_objects $pin]]]
  set index 0
  foreach point $points {
    buffer_pins [list $pin] $point macro_clock_branch_${index}_$name
    incr index
  }
}

# MACRO ADVANCE
# Each macro is clocked 1.0 ns ahead of the earlier of its address and capture register groups at
# the slow corner on the placement estimate, and buffers at the clock pin make up the difference
# one at a time. Being mostly wire, the branch gains less than the tree at the fast corner, where
# the advance is about half. With 0.8 ns the A_DIN pins, whose registers sit at the pins and
# need up to 1.05 ns of hold, took 832 delay cells against the planned 760. The address and
# write-data paths have several ns of setup to give.
set advance_target 1.0
set advance_tolerance 0.05
for {set round 0} {$round < 40} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set padded 0
  foreach macro $macros {
    set name [$macro getName]
    set pin [get_pins $name/A_CLK]
    lassign [dict get $registers $name] address capture
    set target [expr {min([mean_arrival $address slow], [mean_arrival $capture slow]) - $advance_target}]
    if {[arrival $pin slow] < $target - $advance_tolerance} {
      set location [lmap value [lrange [[$macro findITerm A_CLK] getAvgXY] 1 2] {ord::dbu_to_microns $value}]
      set pad macro_clock_pad_${round}_[string map {. _} $name]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location $location -buffer_name $pad -net_name ${pad}_net
      incr padded
    }
  }
  if {$padded == 0} break
}

# LATE REGISTER LEAVES
# Padding only delays a macro's clock, so a macro whose branch already arrives late keeps a small
# advance. Where the advance is still under 0.6 ns, each clock leaf of that macro's address and
# capture registers gets a delay gate instead (useful skew), which moves the registers later.
# Their paths to and from the logic had several ns of setup to give at the tree stage.
if {$::env(MACRO_LEAF_DELAY_CELL) ne ""} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach macro $macros {
    set name [$macro getName]
    lassign [dict get $registers $name] address capture
    set advance [expr {min([mean_arrival $address slow], [mean_arrival $capture slow]) - [arrival [get_pins $name/A_CLK] slow]}]
    if {$advance >= 0.6} continue
    set leaves [dict create]
    foreach clock_pin [concat $address $capture] {
      dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    set index 0
    dict for {net pins} $leaves {
      set gate macro_leaf_delay_${index}_[string map {. _} $name]
      insert_buffer -buffer_cell $::env(MACRO_LEAF_DELAY_CELL) -load_pins $pins -buffer_name $gate -net_name ${gate}_net
      incr index
    }
    puts "late register leaves of $name: $index delay gates, advance [format %.3f $advance] ns before"
  }
}

detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
puts [format "%-40s %6s %9s %9s %9s %9s" macro corner clock_pin address capture advance]
foreach macro $macros {
  set name [$macro getName]
  lassign [dict get $registers $name] address capture
  foreach corner {slow fast} {
    set macro_arrival [arrival [get_pins $name/A_CLK] $corner]
    set address_mean [mean_arrival $address $corner]
    set capture_mean [mean_arrival $capture $corner]
    puts [format "%-40s %6s %9.3f %9.3f %9.3f %9.3f" $name $corner $macro_arrival $address_mean $capture_mean \
      [expr {min($address_mean, $capture_mean) - $macro_arrival}]]
  }
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the registers' mean arrival. The two scan_en lines repeat those of
# read_stage, which the new SDC would otherwise undo.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Setup repair strings chains of rebuffer cells on side paths of the unpacker and then fails on
# them, which cost up to 0.5 ns at the slow corner. Every rebuffer that drives one rebuffer, or
# is driven by one, is removed again before hold repair. The list is never empty when passed,
# since remove_buffers with no argument strips every buffer, the clock tree too.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set driver [driver_of $input_net]
  if {$driver eq "NULL" || ![string match rebuffer* [$driver getName]]} continue
  if {[llength [$input_net getITerms]] == 2 && [llength [[[$inst findITerm X] getNet] getITerms]] == 2} {
    lappend chained [$inst getName] [$driver getName]
  }
}
set chained [lsort -unique $chained]
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}

estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect
write_db $flow_dir/5_cts.odb

# REPORTS
estimate_parasitics -placement
set summary [open $report_dir/5_cts_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel "setup WNS slow: [format %.3f [sta::worst_slack -max -corner slow]] ns"
  puts $channel "setup TNS slow: [format %.3f [sta::total_negative_slack -max -corner slow]] ns"
  puts $channel "hold WNS fast:  [format %.3f [sta::worst_slack -min -corner fast]] ns"
  puts $channel "hold WNS slow:  [format %.3f [sta::worst_slack -min -corner slow]] ns"
}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      lappend times [expr {[dict get $corners $corner] * 1e9}]
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach channel [list stdout $summary] {
      puts $channel [format "%s %s: %d registers, insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
        $clock $corner [llength $times] $earliest $latest $mean [expr {$latest - $earliest}]]
    }
  }
}
close $summary
report_cell_usage
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $report_dir/5_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 > $report_dir/5_cts_hold.rpt

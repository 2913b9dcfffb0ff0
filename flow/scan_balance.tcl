proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# The output that drives the net on a pin: a flop's Q or the last hold buffer in front of it.
proc feed_point {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [pin_point $other]
    }
  }
  return [pin_point $iterm]
}

proc manhattan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# SCAN CHAIN BALANCE
# Flops move one at a time between clk_core chains that run near each other (scan pins within
# 100 um), from chains longer than their target toward shorter ones, through other chains where
# no long chain is near a short one. A flop leaves and enters only the inside of a chain, so the
# ports and chain ends stay as stitched.
proc balance_scan_chains {chains {hold_margin 0.03}} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set reach [expr {100 * $microns}]
  # Each move is charged 100 um on top of its wire, so a detour through another chain is taken
  # only where it saves more wire than the extra move costs.
  set move_charge [expr {100 * $microns}]

  # TARGET LENGTHS
  # The longest chains keep the flops left over by an even split, so the fewest leave them.
  set core [lsearch -all -index 0 -regexp $chains {^chain \d+ clk_core }]
  set total 0
  foreach chain $core {
    set members($chain) [lindex $chains $chain 1]
    incr total [llength $members($chain)]
  }
  set low [expr {$total / [llength $core]}]
  set extra [expr {$total % [llength $core]}]
  set rank 0
  foreach entry [lsort -integer -decreasing -index 1 [lmap chain $core {list $chain [llength $members($chain)]}]] {
    set target([lindex $entry 0]) [expr {$low + ([incr rank] <= $extra)}]
  }

  # FLOP PLACES
  foreach chain $core {
    foreach name $members($chain) {
      set inst [$block findInst $name]
      set flop($name) $inst
      set scd($name) [pin_point [$inst findITerm SCD]]
      set q($name) [pin_point [$inst findITerm Q]]
      set feed($name) [feed_point [$inst findITerm SCD]]
      lassign $scd($name) x y
      lappend bins([expr {$x / $reach}],[expr {$y / $reach}]) $name
    }
  }
  foreach name [array names flop] {
    lassign $scd($name) x y
    set near($name) {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$x / $reach + $dx}],[expr {$y / $reach + $dy}]
        if {![info exists bins($key)]} continue
        foreach other $bins($key) {
          if {[manhattan_distance $scd($name) $scd($other)] <= $reach} {
            lappend near($name) $other
          }
        }
      }
    }
  }

  set moves 0
  set changed {}
  while {1} {
    foreach chain $core {
      set position 0
      foreach name $members($chain) {
        set place($name) [list $chain $position]
        incr position
      }
    }

    # CHEAPEST MOVE PER CHAIN PAIR
    # A flop X between P and S qualifies when it drives S's SCD straight from its Q, so no hold
    # buffer is left without a load. It goes in front of a flop N of another chain within reach.
    array unset best
    foreach chain $core {
      set list $members($chain)
      for {set position 1} {$position < [llength $list] - 1} {incr position} {
        lassign [lrange $list $position [expr {$position + 1}]] name next
        if {[info exists moved($name)] ||
            [[$flop($name) findITerm Q] getNet] ne [[$flop($next) findITerm SCD] getNet]} continue
        set removal [expr {[manhattan_distance $feed($name) $scd($next)] - [manhattan_distance $feed($name) $scd($name)] -
                           [manhattan_distance $q($name) $scd($next)]}]
        foreach other $near($name) {
          lassign $place($other) sink at
          if {$sink == $chain} continue
          foreach spot [list $at [expr {$at + 1}]] {
            if {$spot < 1 || $spot >= [llength $members($sink)]} continue
            set after [lindex $members($sink) $spot]
            set wire [expr {$removal + [manhattan_distance $feed($after) $scd($name)] + [manhattan_distance $q($name) $scd($after)] -
                            [manhattan_distance $feed($after) $scd($after)]}]
            if {![info exists best($chain,$sink)] || $wire < [lindex $best($chain,$sink) 0]} {
              set best($chain,$sink) [list $wire $name $next $chain $sink $after]
            }
          }
        }
      }
    }

    # MOVE PLAN
    # Flops to move per chain pair, as a minimum-cost flow from the long chains to the short ones
    # over the pairs that run near each other. Each unit takes the cheapest path of the residual
    # graph, which may undo part of an earlier path.
    if {![info exists flow]} {
      foreach pair [array names best] {
        set flow($pair) 0
        set weight($pair) [expr {max(0, [lindex $best($pair) 0]) + $move_charge}]
      }
      foreach chain $core {
        set excess($chain) [expr {[llength $members($chain)] - $target($chain)}]
      }
      while {[tcl::mathfunc::max {*}[lmap chain $core {set excess($chain)}]] > 0} {
        foreach chain $core {
          set cost($chain) [expr {$excess($chain) > 0 ? 0 : Inf}]
          set previous($chain) {}
        }
        foreach round $core {
          foreach pair [array names best] {
            lassign [split $pair ,] from to
            if {$cost($from) + $weight($pair) < $cost($to)} {
              set cost($to) [expr {$cost($from) + $weight($pair)}]
              set previous($to) [list $from 1]
            }
            if {$flow($pair) > 0 && $cost($to) - $weight($pair) < $cost($from)} {
              set cost($from) [expr {$cost($to) - $weight($pair)}]
              set previous($from) [list $to -1]
            }
          }
        }
        set sink {}
        foreach chain $core {
          if {$excess($chain) < 0 && $cost($chain) < Inf && ($sink eq "" || $cost($chain) < $cost($sink))} {
            set sink $chain
          }
        }
        if {$sink eq ""} {
          error "no short scan chain can be reached through chains that run near each other"
        }
        set node $sink
        while {$previous($node) ne ""} {
          lassign $previous($node) from step
          if {$step > 0} {
            incr flow($from,$node)
          } else {
            incr flow($node,$from) -1
          }
          set node $from
        }
        incr excess($node) -1
        incr excess($sink)
      }
    }

    # The next move is the cheapest one of the pairs that still owe flops.
    set move {}
    foreach pair [array names flow] {
      if {$flow($pair) > 0 && [info exists best($pair)] && ($move eq "" || [lindex $best($pair) 0] < [lindex $move 0])} {
        set move $best($pair)
      }
    }
    if {$move eq ""} break

    # REWIRING
    # S takes the net that fed X, X takes the net that fed N, and N takes X's Q, so every hold
    # buffer stays on the path it was built for.
    lassign $move wire name next source sink after
    set x_scan [$flop($name) findITerm SCD]
    set s_scan [$flop($next) findITerm SCD]
    set n_scan [$flop($after) findITerm SCD]
    set x_feed [$x_scan getNet]
    set n_feed [$n_scan getNet]
    set x_output [[$flop($name) findITerm Q] getNet]
    $s_scan disconnect
    $s_scan connect $x_feed
    $x_scan disconnect
    $x_scan connect $n_feed
    $n_scan disconnect
    $n_scan connect $x_output
    set feed($next) $feed($name)
    set feed($name) $feed($after)
    set feed($after) $q($name)

    set members($source) [lsearch -all -inline -not -exact $members($source) $name]
    set members($sink) [linsert $members($sink) [lsearch -exact $members($sink) $after] $name]
    foreach pin [list $next $name $after] {
      dict set changed $pin 1
    }
    set moved($name) 1
    incr flow($source,$sink) -1
    incr moves
    puts "scan balance: $name from chain $source to chain $sink in front of $after,\
      [format %+.1f [expr {double($wire) / $microns}]] um of scan wire"
  }

  foreach chain $core {
    if {[llength $members($chain)] != $target($chain)} {
      error "scan chain $chain holds [llength $members($chain)] flops after the moves, not $target($chain)"
    }
  }

  # SHIFT HOLD
  # An SCD pin short of the margin gets delay cells in front of it. The changed paths are timed
  # here before they are routed, so the routed database must be timed again in shift mode.
  set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set cells {}
  foreach name [lsort [dict keys $changed]] {
    set pin [get_pins [$flop($name) getName]/SCD]
    set slack [get_property $pin slack_min]
    for {set added 0} {[get_property $pin slack_min] < $hold_margin && $added < 3} {incr added} {
      set cell [odb::dbInst_create $block $delay_master scan_balance_delay_[llength $cells]]
      set net [odb::dbNet_create $block scan_balance_hold_[llength $cells]]
      set scan_pin [$flop($name) findITerm SCD]
      [$cell findITerm A] connect [$scan_pin getNet]
      [$cell findITerm X] connect $net
      $scan_pin disconnect
      $scan_pin connect $net
      $cell setLocation {*}[$flop($name) getLocation]
      $cell setPlacementStatus PLACED
      lappend cells $cell
    }
    if {$added > 0} {
      puts "scan balance: $name/SCD hold slack [format %.3f $slack] ns before routing,\
        [format %.3f [get_property $pin slack_min]] ns behind $added delay cells"
    }
  }

  # LEGALIZATION
  # Only the delay cells find sites. Every other cell is locked for the detailed placer.
  if {[llength $cells] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }

  foreach chain $core {
    set header [lindex $chains $chain 0]
    regsub {^(chain \d+ \S+) \d+} $header "\\1 [llength $members($chain)]" header
    lset chains $chain [list $header $members($chain)]
  }
  puts "scan balance: $moves flops moved, [llength $cells] delay cells added,\
    lengths [lmap chain $core {llength $members($chain)}]"
  return $chains
}

set odb $::env(BAND_ODB)
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  error "no macro matches $pattern"
}

# REGIONS
# From the line banks: column A holds the even-word banks, column B the odd-word banks.
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
foreach class {0 1 2 3} {
  set even($class) [macro_box *bank_e$class*]
  set odd($class) [macro_box *bank_o$class*]
}
set column_a_left [lindex $even(0) 0]
set column_a_right [lindex $even(0) 2]
set column_b_left [lindex $odd(0) 0]
set regions [dict create \
  band [list $column_a_left [lindex $even(1) 3] $core_right [lindex $even(0) 1]] \
  column_gap [list $column_a_right $core_bottom $column_b_left $core_top] \
  north_channel [list $column_a_left [lindex $even(0) 3] $core_right [lindex $even(2) 1]] \
  south_channel [list $column_a_left [lindex $even(3) 3] $core_right [lindex $even(1) 1]]]

proc overlap {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  set width [expr {min($a_right, $b_right) - max($a_left, $b_left)}]
  set height [expr {min($a_top, $b_top) - max($a_bottom, $b_bottom)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

proc inside {x y region} {
  lassign $region left bottom right top
  return [expr {$x >= $left && $x < $right && $y >= $bottom && $y < $top}]
}

# PLACEMENT DENSITY
# Standard cells by their centres, over the region's area less hard blockages and macros.
set obstacles {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
dict for {name region} $regions {
  set free [overlap $region $region]
  foreach obstacle $obstacles {
    set free [expr {$free - [overlap $region $obstacle]}]
  }
  set free_area($name) $free
  set cell_area($name) 0.0
  set cell_count($name) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  dict for {name region} $regions {
    if {[inside $x $y $region]} {
      set cell_area($name) [expr {$cell_area($name) + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr cell_count($name)
    }
  }
}

# GLOBAL ROUTE
# With the flow's layer adjustments; the database is not written back.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50 -allow_congestion

# Usage over capacity of each gcell whose centre lies in a region, summed over Metal2 to Metal5,
# and the gcells where some layer is used beyond its capacity.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers [lmap name {Metal2 Metal3 Metal4 Metal5} {$tech findLayer $name}]
dict for {name region} $regions {
  set usage($name) 0
  set capacity($name) 0
  set cells($name) 0
  set full($name) 0
  set over($name) 0
}
# Every gcell's usage and capacity on each layer go to a map file when one is asked for.
set map [expr {[info exists ::env(BAND_MAP)] ? [open $::env(BAND_MAP) w] : ""}]
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  set x [expr {([um [lindex $grid_x $i]] + [um [lindex $grid_x [expr {$i + 1}]]]) / 2.0}]
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set y [expr {([um [lindex $grid_y $j]] + [um [lindex $grid_y [expr {$j + 1}]]]) / 2.0}]
    if {$map ne ""} {
      set line [format "%d %d %.2f %.2f" $i $j $x $y]
      foreach layer $layers {
        append line [format " %.0f %.0f" [$grid getUsage $layer $i $j] [$grid getCapacity $layer $i $j]]
      }
      puts $map $line
    }
    dict for {name region} $regions {
      if {![inside $x $y $region]} continue
      incr cells($name)
      set used 0
      set available 0
      set overflow 0
      foreach layer $layers {
        set layer_usage [$grid getUsage $layer $i $j]
        set layer_capacity [$grid getCapacity $layer $i $j]
        set used [expr {$used + $layer_usage}]
        set available [expr {$available + $layer_capacity}]
        if {$layer_usage > $layer_capacity} {
          set overflow 1
        }
      }
      set usage($name) [expr {$usage($name) + $used}]
      set capacity($name) [expr {$capacity($name) + $available}]
      if {$available > 0 && $used >= 0.9 * $available} {
        incr full($name)
      }
      incr over($name) $overflow
    }
  }
}

if {$map ne ""} {
  foreach obstacle $obstacles {
    puts $map "box [join $obstacle { }]"
  }
  close $map
}

# REPORT
puts "database $odb"
puts [format "%-14s %10s %8s %10s %8s %8s %8s %8s" region "free um2" cells "density" gcells usage ">=90%" overflow]
dict for {name region} $regions {
  set density [expr {$free_area($name) > 0 ? 100.0 * $cell_area($name) / $free_area($name) : 0.0}]
  set used [expr {$capacity($name) > 0 ? 100.0 * $usage($name) / $capacity($name) : 0.0}]
  puts [format "%-14s %10.0f %8d %9.1f%% %8d %7.1f%% %8d %8d" $name $free_area($name) $cell_count($name) $density \
    $cells($name) $used $full($name) $over($name)]
}

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(FLOW_DIR)/4_place.odb"}]
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlaps {box region} {
  lassign $region left bottom right top
  return [expr {[um [$box xMax]] > $left && [um [$box xMin]] < $right &&
                [um [$box yMax]] > $bottom && [um [$box yMin]] < $top}]
}

# The routed shapes of a net, each as its layer and box (a via by its bottom layer).
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer $shape]
    }
  }
  return $shapes
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# UTILIZATION
# Standard cells without fill, decap and taps, plus macros, over the core. This is the placed
# figure. The 52% target counts the routed design, which adds the tree and hold buffers, so the
# placed figure must lie below 52% and within 7 points of it.
set target 52.0
set placed_window 7.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {([um [$core xMax]] - [um [$core xMin]]) * ([um [$core yMax]] - [um [$core yMin]])}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set routed [expr {[llength [lsearch -all -not [lmap net [$block getNets] {$net getWire}] NULL]] > 0}]
if {$routed} {
  puts [format "routed database: utilization %.1f%% is judged by the layout check" $utilization]
} else {
  result [expr {$utilization <= $target && $utilization >= $target - $placed_window}] \
    [format "placed utilization %.1f%% (target %.0f%% when routed, placed window %.0f%% to %.0f%%)" \
      $utilization $target [expr {$target - $placed_window}] $target]
}

# KEEP-OUT
set keep_out [list [expr {2.0 * $die_width / 3.0 - 75.0}] [expr {$die_height / 2.0 - 75.0}] \
                   [expr {2.0 * $die_width / 3.0 + 75.0}] [expr {$die_height / 2.0 + 75.0}]]
set hard_blockage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] == 0.0 && ![$blockage isSoft] &&
      abs([um [$box xMin]] - [lindex $keep_out 0]) < 0.01 && abs([um [$box yMin]] - [lindex $keep_out 1]) < 0.01 &&
      abs([um [$box xMax]] - [lindex $keep_out 2]) < 0.01 && abs([um [$box yMax]] - [lindex $keep_out 3]) < 0.01} {
    set hard_blockage 1
  }
}
result $hard_blockage "keep-out [join [lmap value $keep_out {format %.1f $value}] { }] has a hard placement blockage"

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keep_out]} {
    lappend intruders [$inst getName]
  }
}
result [expr {[llength $intruders] == 0}] "keep-out holds no cell ([llength $intruders] found [lrange $intruders 0 4])"

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[um [$box xMin]] <= [lindex $keep_out 0] + 0.01 && [um [$box yMin]] <= [lindex $keep_out 1] + 0.01 &&
      [um [$box xMax]] >= [lindex $keep_out 2] - 0.01 && [um [$box yMax]] >= [lindex $keep_out 3] - 0.01} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  result [expr {$layer in $blocked_layers}] "keep-out has a routing blockage on $layer"
}

set low_layers {Metal1 Metal2 Metal3 Metal4}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $low_layers && [overlaps $box $keep_out]} {
        incr shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach item [wire_shapes $wire] {
    lassign $item layer shape
    if {$layer in $low_layers && [overlaps $shape $keep_out]} {
      incr shapes
    }
  }
}
result [expr {$shapes == 0}] "keep-out holds no Metal1 to Metal4 shape ($shapes found)"

# PIN SIDES
proc side {bterm} {
  global die_width die_height
  set box [$bterm getBBox]
  if {[um [$box xMin]] <= 0.0} { return west }
  if {[um [$box xMax]] >= $die_width} { return east }
  if {[um [$box yMin]] <= 0.0} { return south }
  if {[um [$box yMax]] >= $die_height} { return north }
  return inside
}

set wrong_side {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    s_axis_* { set expected west }
    m_axis_* { set expected east }
    default  { set expected south }
  }
  if {[side $bterm] ne $expected} {
    lappend wrong_side "$name:[side $bterm]"
  }
}
result [expr {[llength $wrong_side] == 0}] "pins: s_axis west, m_axis east, clocks, resets and test pins south ([lrange $wrong_side 0 4])"

# MACROS
# Class 0 and 2 banks and block_ram face their pins south (R0), class 1 and 3 banks and
# shift_field_ram face them north (MX).
set planned {
  *bank_e0* R0 *bank_o0* R0 *bank_e2* R0 *bank_o2* R0 *block_ram* R0
  *bank_e1* MX *bank_o1* MX *bank_e3* MX *bank_o3* MX *shift_field_ram* MX
}
foreach {pattern orientation} $planned {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found "[$inst getName] [$inst getOrient]"
    }
  }
  result [expr {[llength $found] == 1 && [lindex $found 0 1] eq $orientation}] "macro $pattern is $orientation ($found)"
}

# SCAN CHAINS
# Each chain is traced back from scan_out[i] through buffers and scan flops to scan_in[i].
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_*lgcp* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_* - sg13g2_dlygate* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      default { break }
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

set stitched 0
set core_lengths {}
for {set chain 0} {$chain <= 8} {incr chain} {
  set expected_clock [expr {$chain < 8 ? "clk_core" : "clk_disp"}]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set reached ""
  set last ""
  while {$net ne "NULL"} {
    set in_port [$net getBTerms]
    set port_names [lmap bterm $in_port {$bterm getName}]
    if {"scan_in\[$chain\]" in $port_names} {
      set reached "scan_in\[$chain\]"
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm SCD] ne "NULL" && [$driver getMTerm] eq [[$inst findITerm Q] getMTerm]} {
      if {$last eq ""} {
        set last [$inst getName]
      }
      incr length
      lappend clocks [clock_port [$inst findITerm CLK]]
      set net [[$inst findITerm SCD] getNet]
    } else {
      break
    }
  }
  set clocks [lsort -unique $clocks]
  set ok [expr {$reached ne "" && $length > 0 && $clocks eq [list $expected_clock]}]
  result $ok "scan chain $chain: $length flops, clocks {$clocks}, from [expr {$reached eq {} ? {nowhere} : $reached}] to scan_out\[$chain\]"
  result [expr {![string match *first_stage* $last]}] "scan chain $chain ends on $last, not on a synchronizer first stage"
  incr stitched $length
  if {$chain < 8} {
    lappend core_lengths $length
  }
}
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
result [expr {$spread <= 1}] "chains 0 to 7 are balanced (lengths $core_lengths)"
result [expr {$stitched == $scan_flops}] "every scan flop is on a chain ($stitched of $scan_flops)"

# ROUTING LAYERS
set max_layer [$block getMaxRoutingLayer]
set max_name [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
result [expr {$max_name eq "Metal5" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "signal routing stops at Metal5 (database $max_name, flow $::env(MAX_ROUTING_LAYER))"
set min_layer [$block getMinRoutingLayer]
result [expr {$min_layer >= 1 && $min_layer <= [[$tech findLayer Metal5] getRoutingLevel]}] \
  "signal routing starts on Metal1 to Metal5 (level $min_layer)"

set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach item [wire_shapes $wire] {
      if {[lindex $item 0] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
result [expr {$top_metal2 == 0}] "nothing on TopMetal2 ($top_metal2 shapes)"

puts "$failures failures"
if {$failures} {
  exit 1
}

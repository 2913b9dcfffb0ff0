source flow/setup.tcl
read_stage $::env(SYNTH_ODB)
set block [ord::get_db_block]

# Coordinates snap to a pitch from an origin, on the 5 nm manufacturing grid.
proc snap_down {value pitch {origin 0.0}} {
  set steps [expr {floor(($value - $origin) / $pitch + 1e-6)}]
  return [expr {round(($origin + $steps * $pitch) * 200.0) / 200.0}]
}

proc snap_up {value pitch {origin 0.0}} {
  set steps [expr {ceil(($value - $origin) / $pitch - 1e-6)}]
  return [expr {round(($origin + $steps * $pitch) * 200.0) / 200.0}]
}

# NETLIST CLEAN-UP
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# OUTLINE
# Rows start on multiples of the row height from the die origin. The core corner is snapped to
# that grid and to the site width, so sites, tracks and macro pins line up.
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
set site_width 0.48
set row_height 3.78
set core_left [snap_up $margin $site_width]
set core_bottom [snap_up $margin $row_height]
set core_right [snap_down [expr {$die_width - $margin}] $site_width $core_left]
set core_top [snap_down [expr {$die_height - $margin}] $row_height $core_bottom]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# MACROS
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# The kit's SRAM pins are off the 0.48 track pitch, so the site grid is kept instead of track alignment.
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set bank_e0 [find_macro *bank_e0*]
set sram_width [ord::dbu_to_microns [[$bank_e0 getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[$bank_e0 getMaster] getHeight]]
set channel 90.0
set column_gap $::env(COLUMN_GAP)
set west_gap 40.0

# line banks: column B flush with the east core edge, column A one gap west of it
set column_b [snap_down [expr {$core_right - $sram_width}] $site_width $core_left]
set column_a [snap_down [expr {$column_b - $column_gap - $sram_width}] $site_width $core_left]
set west_zone_right [expr {$column_a - $west_gap}]

# stack from the south: class 3 MX, channel, class 1 MX, middle band, class 0 R0, channel, class 2 R0
set class_y(3) $core_bottom
set class_y(1) [snap_up [expr {$core_bottom + $bank_height + $channel}] $row_height $core_bottom]
set class_y(2) [snap_down [expr {$core_top - $bank_height}] $row_height $core_bottom]
set class_y(0) [snap_down [expr {$class_y(2) - $channel - $bank_height}] $row_height $core_bottom]
set class_orientation {0 R0 1 MX 2 R0 3 MX}
foreach class {0 1 2 3} {
  set orientation [dict get $class_orientation $class]
  place_at [find_macro *bank_e$class*] $column_a $class_y($class) $orientation
  place_at [find_macro *bank_o$class*] $column_b $class_y($class) $orientation
}

# west zone: block_ram at the top with pins down, shift_field_ram at the bottom with pins up
set block_ram [find_macro *block_ram*]
set block_height [ord::dbu_to_microns [[$block_ram getMaster] getHeight]]
set west_macro_x [snap_up [expr {$core_left + 40.0}] $site_width $core_left]
place_at $block_ram $west_macro_x [snap_down [expr {$core_top - $block_height}] $row_height $core_bottom] R0
set shift_field_y [snap_up [expr {$core_bottom + 40.0}] $row_height $core_bottom]
place_at [find_macro *shift_field_ram*] $west_macro_x $shift_field_y MX

# KEEP-OUT
# 150 um square at (2W/3, H/2) for the chip's temperature monitor: no cells, no Metal1 to Metal4.
set keep_out_x [expr {2.0 * $die_width / 3.0}]
set keep_out_y [expr {$die_height / 2.0}]
set keep_out [list [expr {$keep_out_x - 75.0}] [expr {$keep_out_y - 75.0}] \
                   [expr {$keep_out_x + 75.0}] [expr {$keep_out_y + 75.0}]]
create_blockage -region $keep_out
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  create_obstruction -region $keep_out -layer $layer
}

# ROWS
# Rows stop 5 um short of every macro and leave the keep-out, so its followpins never exist.
cut_rows -halo_width_x 5 -halo_width_y 5
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_bottom [ord::dbu_to_microns [$box yMin]]
  set row_top [ord::dbu_to_microns [$box yMax]]
  if {$row_top <= [lindex $keep_out 1] || $row_bottom >= [lindex $keep_out 3]} continue
  set row_left [ord::dbu_to_microns [$box xMin]]
  set row_right [ord::dbu_to_microns [$box xMax]]
  if {$row_right <= [lindex $keep_out 0] || $row_left >= [lindex $keep_out 2]} continue
  set name [$row getName]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set site [$row getSite]
  odb::dbRow_destroy $row
  set site_dbu [$site getWidth]
  set west_sites [expr {int(([ord::microns_to_dbu [lindex $keep_out 0]] - [$box xMin]) / $site_dbu)}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] $origin_y $orient HORIZONTAL $west_sites $site_dbu
  }
  set east_start [expr {[$box xMin] + int(ceil(double([ord::microns_to_dbu [lindex $keep_out 2]] - [$box xMin]) / $site_dbu)) * $site_dbu}]
  set east_sites [expr {([$box xMax] - $east_start) / $site_dbu}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $site_dbu
  }
}

# PINS
# West and east streams are centred on mid-height, the test pins sit at the south end of the
# west gap and the clocks at the south end of the column gap. Every pin is on a track.
proc place_bus {names layer side start step} {
  global die_width
  set index 0
  foreach name $names {
    set offset [expr {$start + $index * $step}]
    switch $side {
      west  { place_pin -pin_name $name -layer $layer -location [list 0.5 $offset] -pin_size {1.0 0.2} }
      east  { place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - 0.5}] $offset] -pin_size {1.0 0.2} }
      south { place_pin -pin_name $name -layer $layer -location [list $offset 0.5] -pin_size {0.2 1.0} }
    }
    incr index
  }
}

proc bus {prefix width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$prefix\[$bit\]"
  }
  return $names
}

set pin_step [expr {8 * 0.42}]
set west_pins [concat [bus s_axis_tdata 64] s_axis_tvalid s_axis_tlast s_axis_tready]
set west_start [snap_down [expr {$die_height / 2.0 - [llength $west_pins] * $pin_step / 2.0}] 0.42]
place_bus $west_pins Metal3 west $west_start $pin_step

set east_pins [concat [bus m_axis_tdata 64] m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tready]
set east_start [snap_down [expr {$die_height / 2.0 - [llength $east_pins] * $pin_step / 2.0}] 0.42]
place_bus $east_pins Metal3 east $east_start $pin_step

set test_pins [concat rst_core_n rst_disp_n test_mode scan_en [bus scan_in 9] [bus scan_out 9]]
set test_step [expr {3 * 0.48}]
set test_start [snap_down [expr {$west_zone_right + $west_gap / 2.0 - [llength $test_pins] * $test_step / 2.0}] 0.48]
place_bus $test_pins Metal2 south $test_start $test_step

set gap_center [expr {$column_a + $sram_width + $column_gap / 2.0}]
set clock_step [expr {20 * 0.48}]
place_bus {clk_core clk_disp} Metal2 south [snap_down [expr {$gap_center - $clock_step / 2.0}] 0.48] $clock_step

# SCAN FLOPS
# Flops are swapped for their scan twins here, because scan_replace fails on IHP once the
# power grid exists. The chains are stitched after global placement.
scan_replace

report_design_area
write_db $flow_dir/2_floorplan.odb

source flow/setup.tcl
read_stage $flow_dir/3_pdn.odb

# PLANNED MACRO ADVANCE
# The tree will clock every SRAM about 1.0 ns ahead of its registers. Until it exists, the
# repairs see that advance as a latency on the macro clock pins, so that they neither buffer
# the read paths for a skew that will not exist nor pad the macro inputs for hold.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins [get_pins [$inst getName]/A_CLK]
  }
}
set_clock_latency -1.0 $macro_clock_pins

# IDEAL CLOCK SLEW
# Before the tree, each clock port drives thousands of pins on one net, and its computed slew
# sends the SRAM setup tables far outside their range (33 ns on A_MEN). The planned tree slew
# of 150 ps stands in until the tree is built.
set_clock_transition 0.15 [all_clocks]

# TAP-SELECT SCREEN
# The base revision keeps the tap selector at about half density, so that the edge-replication
# ECO (about 80 gates, two flops) can be placed beside it. Each cell that keeps the selector's
# name (its registers, clock gates and ties) is padded by the ratio of the placement density to
# that target. A partial blockage was tried first: the global placer filled it to the full
# density and the detailed placer then failed on 96 cells.
set padding_ratio [expr {$::env(PLACE_DENSITY) / $::env(TAP_SELECT_DENSITY) - 1.0}]
set screened {}
foreach cell [get_cells u_tap_select.*] {
  dict lappend screened [get_property $cell ref_name] $cell
}
dict for {master cells} $screened {
  set master [[ord::get_db] findMaster $master]
  set sites [expr {int(ceil($padding_ratio * [$master getWidth] / [[$master getSite] getWidth]))}]
  set left [expr {$sites / 2}]
  set_placement_padding -instances $cells -left $left -right [expr {$sites - $left}]
}

# GLOBAL PLACEMENT
# The released line places without timing weights, as released. staghorn24 adds them, because
# its handshake from the warp back into the shift field crosses the band and was left on a weak
# driver 500 um long.
set placement_options [list -density $::env(PLACE_DENSITY) -routability_driven]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options
source flow/merge_ties.tcl

# CHANNEL REGISTERS
# Row classes 2 and 3 face the north and south channels, which hold their capture registers and
# column select. The placer pulled the column-select result registers toward the row-bank select
# in the middle band, so the select gates drove 0.46 to 0.6 pF through the column gap (run
# pass-3). Each such register goes onto the gate that drives it, so that the long wire starts
# at the register, and legalization finds it a site nearby.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_tap_select\.gen_class\\?\[[23]\\?\]\.taps} [$inst getName]]} continue
  set data_pin [$inst findITerm D]
  if {$data_pin eq "NULL" || [$data_pin getNet] eq "NULL"} continue
  foreach iterm [[$data_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
      incr moved
    }
  }
}
puts "column-select registers of classes 2 and 3 moved onto their drivers: $moved"

# SCAN CHAINS
source flow/scan_stitch.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $flow_dir/4_place.odb
write_def $flow_dir/4_place.def

# REPORTS
estimate_parasitics -placement
set summary [open $report_dir/4_place_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel "setup WNS slow: [format %.3f [sta::worst_slack -max -corner slow]] ns"
  puts $channel "setup TNS slow: [format %.3f [sta::total_negative_slack -max -corner slow]] ns"
  puts $channel "hold WNS fast:  [format %.3f [sta::worst_slack -min -corner fast]] ns"
  puts $channel "hold WNS slow:  [format %.3f [sta::worst_slack -min -corner slow]] ns"
}
close $summary
report_design_area
report_design_area > $report_dir/4_place_area.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $report_dir/4_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 > $report_dir/4_place_hold.rpt

# Slack of the worst path through some pins, or the word none where no path is constrained.
proc worst {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

puts "worst 20 setup paths at the slow corner:"
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 19] {
  puts [format "  %8.3f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# line-bank reads: address registers into each bank, then the bank into its capture registers
set banks $report_dir/4_place_line_banks.rpt
file delete $banks
puts [format "%-30s %14s %14s %14s %14s" bank address_setup read_setup address_hold_slow address_hold_fast]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match u_line_banks.* $name] || ![[$inst getMaster] isBlock]} continue
  set address [get_pins $name/A_ADDR*]
  set read [get_pins $name/A_DOUT*]
  puts [format "%-30s %14s %14s %14s %14s" $name \
    [worst -path_delay max -scenes slow -to $address] \
    [worst -path_delay max -scenes slow -through $read] \
    [worst -path_delay min -scenes slow -to $address] \
    [worst -path_delay min -scenes fast -to $address]]
  report_checks -path_delay max -scenes slow -to $address -digits 3 -format full_clock_expanded >> $banks
  report_checks -path_delay max -scenes slow -through $read -digits 3 -format full_clock_expanded >> $banks
}

# tap-select density: cell area over row area in the box that holds the middle 80% of its cells
set xs {}
set ys {}
foreach cell [get_cells u_tap_select.*] {
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low [expr {[llength $xs] / 10}]
set high [expr {[llength $xs] * 9 / 10}]
set box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
lassign $box left bottom right top
set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] isBlock] || $x < $left || $x >= $right || $y < $bottom || $y >= $top} continue
  set cell_area [expr {$cell_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set row_area 0
foreach row [[ord::get_db_block] getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] < $bottom || [$row_box yMin] >= $top} continue
  set width [expr {min([$row_box xMax], $right) - max([$row_box xMin], $left)}]
  if {$width > 0} {
    set row_area [expr {$row_area + double($width) * [$row_box dy]}]
  }
}
puts [format "tap-select density %.1f%% in x %.0f to %.0f um, y %.0f to %.0f um" \
  [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}] \
  [ord::dbu_to_microns $left] [ord::dbu_to_microns $right] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]

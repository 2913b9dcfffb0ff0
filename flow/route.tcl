set ::clock_tree_built 1
source flow/setup.tcl
read_stage $flow_dir/5_cts.odb

# Slack and hold figures at both corners, written to the log and to one summary file.
proc summary {stage} {
  global report_dir
  set file [open $report_dir/${stage}_summary.txt w]
  foreach channel [list stdout $file] {
    puts $channel "$stage setup WNS slow: [format %.3f [sta::worst_slack -max -corner slow]] ns"
    puts $channel "$stage setup TNS slow: [format %.3f [sta::total_negative_slack -max -corner slow]] ns"
    puts $channel "$stage hold WNS fast:  [format %.3f [sta::worst_slack -min -corner fast]] ns"
    puts $channel "$stage hold WNS slow:  [format %.3f [sta::worst_slack -min -corner slow]] ns"
  }
  close $file
}

# GLOBAL ROUTE
# Metal2 holds most pin access and Metal5 is the only layer that crosses the macros, so the
# lower layers are reduced most. These adjustments halved detailed routing on this kit against
# a flat 0.2.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
file delete $report_dir/congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose

# The router writes the congestion report only where some edge overflows. An empty report
# then records that none did, for the layout check that reads it.
if {![file exists $report_dir/congestion.rpt]} {
  close [open $report_dir/congestion.rpt w]
}

# The port budgets name the register nearest the clock's mean arrival. read_stage chose it
# before any wire was estimated, so the SDC is read again on the routed estimate, with the
# scan_en lines of read_stage after it.
estimate_parasitics -global_routing
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
summary 5_global_route

# REPAIR ON THE ROUTED ESTIMATE
# Global routing takes the tap selector's select fanout around the line banks, which cost
# 8.5 ns of setup against the tree stage. Slew and setup are therefore repaired once more, then
# hold, and the moved cells are routed again incrementally. Extracted, the nets behind the new
# sg13g2_buf_1 and buf_2 buffers carried up to 0.3 pF more than this estimate (runs route-C and
# pass-2), so new buffers start at sg13g2_buf_4.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt
estimate_parasitics -global_routing
summary 5_global_route_repaired

# ANTENNAS BEFORE DETAILED ROUTE
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/5_route_drc.rpt -output_maze $report_dir/5_route_maze.log \
  -drc_report_iter_step 5 -verbose 1
set_thread_count $::env(NUM_CORES)

# ANTENNAS AFTER DETAILED ROUTE
# Each repair costs another detailed route, so only two rounds are allowed.
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
  set_thread_count $::env(NUM_CORES)
}
check_antennas -report_file $report_dir/5_route_antennas.rpt
global_connect
write_db $flow_dir/5_route.odb
report_design_area

set ::clock_tree_built 1
source flow/setup.tcl
read_stage $flow_dir/6_repair.odb
set block [ord::get_db_block]

# FILL
# Plain fill only, since the kit's decap cells break M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement
global_connect

# FINAL DATABASE
write_db $flow_dir/6_final.odb
write_verilog -remove_cells $fill_cells $flow_dir/6_final.v
write_sdc -no_timestamp $flow_dir/6_final.sdc

# DEF FOR THE STREAM
# The keep-out's routing obstructions are dropped from the DEF only, so that they are not
# streamed as shapes. The database keeps them.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $flow_dir/6_final.def

# TIMING ON THE EXTRACTED LAYOUT
# Extraction drops the router's patches, so it comes after the database and the DEF are written.
# One nominal extraction serves both corners here. The hand-off views scale it for each corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef $flow_dir/6_final.spef

# The functional SDC is read again on the extracted wires, as sign-off reads it, so that the port
# budgets take their reference register from the routed tree and scan_en is held at 0.
read_sdc constraints/func.sdc
set summary [open $report_dir/6_final_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel "setup WNS slow: [format %.3f [sta::worst_slack -max -corner slow]] ns"
  puts $channel "setup TNS slow: [format %.3f [sta::total_negative_slack -max -corner slow]] ns"
  puts $channel "hold WNS fast:  [format %.3f [sta::worst_slack -min -corner fast]] ns"
  puts $channel "hold WNS slow:  [format %.3f [sta::worst_slack -min -corner slow]] ns"
}
close $summary
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $report_dir/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 > $report_dir/6_final_hold.rpt
report_design_area
report_cell_usage

set_thread_count $::env(NUM_CORES)

# LIBRARIES
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

set kit_dir $::env(FLOW_HOME)/platforms/$::env(PLATFORM)
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

# Each stage opens the previous database with the same libraries, constraints and wire model.
proc read_stage {odb} {
  global kit_dir
  read_db $odb
  read_sdc constraints/func.sdc
  # The flow leaves scan_en free: repair then buffers its net, which reaches every flop, and
  # the shift paths get hold repair. Its setup is only met at the 40 ns shift period, so it is
  # cut here. Sign-off holds scan_en by case analysis in each mode.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  source $kit_dir/setRC.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

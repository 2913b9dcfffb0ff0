set flow_dir $::env(FLOW_DIR)
set views_dir $flow_dir/views
set design $::env(DESIGN_NAME)
set view $::env(VIEW)
file mkdir $views_dir
set_thread_count $::env(NUM_CORES)

# The extraction rules are nominal. As in sign-off, the slow corner takes 12% more capacitance
# and the fast corner 12% less.
set capacitance_scale {slow 1.12 fast 0.88}

switch $view {
  layout {
    # ABSTRACT, NETLIST AND PARASITICS
    read_db $flow_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $views_dir/$design.v

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/rcx_patterns.rules
    write_spef $views_dir/${design}_nominal.spef
    set source [open $views_dir/${design}_nominal.spef]
    set text [read $source]
    close $source
    dict for {corner scale} $capacitance_scale {
      set target [open $views_dir/${design}_$corner.spef w]
      puts -nonewline $target [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
      close $target
    }
    file delete $views_dir/${design}_nominal.spef
  }
  slow -
  fast {
    # TIMING MODEL
    # One corner a session, or the fast view takes the slow clock-to-output. The SDC is read
    # without set_driving_cell, which the model would otherwise count into every arc.
    foreach lib $::env([string toupper $view]_LIB_FILES) {
      read_liberty $lib
    }
    read_db $flow_dir/6_final.odb
    read_spef $views_dir/${design}_$view.spef
    set source [open constraints/func.sdc]
    set constraints [open $views_dir/${design}_model.sdc w]
    foreach line [split [read $source] \n] {
      if {![string match set_driving_cell* $line]} {
        puts $constraints $line
      }
    }
    close $source
    close $constraints
    set ::clock_tree_built 1
    read_sdc $views_dir/${design}_model.sdc
    file delete $views_dir/${design}_model.sdc
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
  }
  func -
  shift {
    # CONSTRAINTS
    # Written from the built tree at both corners, so that each port budget names its reference
    # register explicitly.
    source flow/setup.tcl
    read_db $flow_dir/6_final.odb
    foreach corner {slow fast} {
      read_spef -corner $corner $views_dir/${design}_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/$view.sdc
    write_sdc -no_timestamp $views_dir/${design}_$view.sdc
  }
}

set flow_dir $::env(FLOW_DIR)
set views_dir $flow_dir/views
set design $::env(DESIGN_NAME)
set view $::env(VIEW)
file mkdir $views_dir
set_thread_count $::env(NUM_CORES)

# The kit has one set of extraction rules, which is nominal and gives the typical corner. As in
# sign-off, the slow corner takes 12% more capacitance and the fast corner 12% less.
set capacitance_scale {slow 1.12 fast 0.88}

switch $view {
  layout {
    # ABSTRACT
    read_db $flow_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

    # The bloated obstruction would also cover the keep-out, which the chip's monitor needs, so
    # Metal1 to Metal4 are written again as four rectangles around it.
    set blockages [[ord::get_db_block] getBlockages]
    if {[llength $blockages] != 1} {
      error "expected the keep-out as the only placement blockage, found [llength $blockages]"
    }
    set keep_out [lmap corner {xMin yMin xMax yMax} {ord::dbu_to_microns [[[lindex $blockages 0] getBBox] $corner]}]
    lassign $keep_out keep_left keep_bottom keep_right keep_top
    set source [open $views_dir/$design.lef]
    set text [read $source]
    close $source
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
      set pattern "(    LAYER $layer ;\n)     RECT  (\\S+) (\\S+) (\\S+) (\\S+) ;\n"
      if {![regexp $pattern $text match header left bottom right top]} {
        error "no $layer obstruction in the abstract"
      }
      set rectangles {}
      foreach box [list [list $left $bottom $keep_left $top] [list $keep_right $bottom $right $top] \
                        [list $keep_left $bottom $keep_right $keep_bottom] [list $keep_left $keep_top $keep_right $top]] {
        append rectangles "     RECT  [join [lmap value $box {format %.3f $value}]] ;\n"
      }
      set text [string map [list $match $header$rectangles] $text]
    }
    if {[string match "*LAYER TopMetal2 ;*" $text]} {
      error "the abstract uses TopMetal2, which belongs to the chip"
    }
    set target [open $views_dir/$design.lef w]
    puts -nonewline $target $text
    close $target

    # NETLIST AND PARASITICS
    write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $views_dir/$design.v

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/rcx_patterns.rules
    write_spef $views_dir/${design}_typical.spef
    set source [open $views_dir/${design}_typical.spef]
    set text [read $source]
    close $source
    dict for {corner scale} $capacitance_scale {
      set target [open $views_dir/${design}_$corner.spef w]
      puts -nonewline $target [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
      close $target
    }
  }
  slow -
  typical -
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
    set constraints [open $views_dir/${design}_${view}_model.sdc w]
    foreach line [split [read $source] \n] {
      if {![string match set_driving_cell* $line]} {
        puts $constraints $line
      }
    }
    close $source
    close $constraints
    set ::clock_tree_built 1
    read_sdc $views_dir/${design}_${view}_model.sdc
    file delete $views_dir/${design}_${view}_model.sdc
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

set ::clock_tree_built 1
source flow/setup.tcl
set input $::env(REPAIR_INPUT)
read_stage $flow_dir/$input.odb
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 nominal

# EXTRACTION AND FIGURES
# Sign-off scales the nominal extraction's capacitance by 1.12 at the slow corner and by 0.88 at
# the fast one, and reads the functional SDC with scan_en held at 0. The figures here follow it,
# and the flow's own scan_en settings are restored for the repairs after them.
proc violations {report} {
  set pins {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "*VIOLATED*" $line]} {
      dict set pins [lindex $line 0] 1
    }
  }
  close $file
  return [dict size $pins]
}

proc read_corners {stage} {
  global flow_dir
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/${stage}_$corner.spef
  }
}

proc extract_corners {stage} {
  global flow_dir kit_dir
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $flow_dir/$stage.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $flow_dir/$stage.spef > $flow_dir/${stage}_$corner.spef
  }
  file delete $flow_dir/$stage.spef
}

proc extracted_summary {stage} {
  global report_dir
  read_sdc constraints/func.sdc
  report_check_types -max_slew -violators -scenes slow -max_count 100000 -digits 3 > $report_dir/${stage}_slew.rpt
  report_check_types -max_capacitance -violators -scenes slow -max_count 100000 -digits 3 \
    > $report_dir/${stage}_capacitance.rpt
  set file [open $report_dir/${stage}_summary.txt w]
  foreach channel [list stdout $file] {
    puts $channel "$stage setup WNS slow: [format %.3f [sta::worst_slack -max -corner slow]] ns"
    puts $channel "$stage setup TNS slow: [format %.3f [sta::total_negative_slack -max -corner slow]] ns"
    puts $channel "$stage hold WNS fast:  [format %.3f [sta::worst_slack -min -corner fast]] ns"
    puts $channel "$stage hold WNS slow:  [format %.3f [sta::worst_slack -min -corner slow]] ns"
    puts $channel "$stage max slew violations slow:        [violations $report_dir/${stage}_slew.rpt]"
    puts $channel "$stage max capacitance violations slow: [violations $report_dir/${stage}_capacitance.rpt]"
  }
  close $file
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $report_dir/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -digits 3 > $report_dir/${stage}_hold.rpt
  foreach pin [get_pins -of_objects [get_cells u_reset_disp.*] -filter "direction == input"] {
    report_slews $pin
  }
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# ROUTED PARASITICS
# Extraction rewrites the routed wires, and detailed_route then stops on them with DRT-1010
# (non-orthogonal wire). The routed database is therefore extracted in a session of its own.
if {$::env(REPAIR_STEP) eq "extract"} {
  extract_corners $input
  read_corners $input
  extracted_summary $input
  exit
}
read_corners $input
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# SNAPSHOT
# Masters, locations and pin lists before the edits, to find the cells that the repairs add,
# resize or move, and the nets whose pins change.
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set old_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK RESET}} {
    dict set old_nets [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# CLOCK PIN SLEW
# Some registers hang on tree nets far from their driver: the clk_disp reset synchronizer 650 um
# below its leaf buffer (run route-C), and column-code copies on an upper tree net 700 um long
# (run pass-2), with up to 0.75 ns of slew at the slow corner. Registers whose clock pin sees
# more than 0.18 ns there, which is about the 0.15 ns allowed at typical, get one buffer halfway
# from their driver for each net. A later round leaves nets that such a buffer already drives.
set branches [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 0.18} {
    dict lappend branches [[sta::sta_to_db_pin $pin] getNet] $pin
  }
}
puts "clock nets with a register over 0.18 ns of clock slew: [dict size $branches]"
dict for {net clock_pins} $branches {
  set driver [[$net getFirstOutput] getInst]
  if {[string match clkbuf_repair_* [$driver getName]]} {
    continue
  }
  lassign [$driver getLocation] sum_x sum_y
  foreach pin $clock_pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    incr sum_x [expr {$x / [llength $clock_pins]}]
    incr sum_y [expr {$y / [llength $clock_pins]}]
  }
  set location [list [ord::dbu_to_microns [expr {$sum_x / 2}]] [ord::dbu_to_microns [expr {$sum_y / 2}]]]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [lindex $clock_pins 0]] -load_pins $clock_pins \
    -location $location \
    -buffer_name clkbuf_repair_[$net getId] -net_name clknet_repair_[$net getId]
}

# RESET TREES
# Placement built the reset fan-out trees from sg13g2_buf_1 and buf_2. Routed, their nets
# carried up to 0.46 pF with 2 to 2.9 ns of slew, and recovery at the column-code copies and
# line-bank address registers missed by up to 1.5 ns (runs pass-3 and pass-5), which timing repair
# left alone. Each smaller buffer of a reset tree whose output shows more than 1 ns of slew at
# the slow corner becomes an sg13g2_buf_8.
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set upsized 0
foreach sync {u_reset_core u_reset_disp} {
  foreach cell [get_fanout -from [get_pins $sync.second_stage*/Q] -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [[$inst getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16}} continue
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $output slew_max] > 1.0} {
      $inst swapMaster $strong_buffer
      incr upsized
    }
  }
}
puts "reset tree buffers upsized to sg13g2_buf_8: $upsized"

# REPAIR ON EXTRACTED WIRES
# The changed nets lose their extracted values and are timed without wire, so slew and
# capacitance keep a margin. For the same reason new buffers are held to the stronger sizes: in
# run pass-2 a round put sg13g2_buf_1 fan-out buffers on nets that routed to 0.3 to 1.2 pF, with
# 2 to 7.5 ns of slew. Splitting wires by length (600 um) as well added 1,223 buffers in one
# round and made setup worse. With only those two held back, the repair took the delay cell
# sg13g2_dlygate4sd3_1 as its smallest buffer and drove 0.6 pF with it (run pass-4), so delay
# cells are held back too until hold repair, which needs them.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}

# Antenna diodes count as loads against the fanout limit of 8. In run pass-6 a round split a net
# of four real loads and six diodes, and the new net broke the antenna rule. The diodes are
# taken off their nets for repair_design and put back after it.
set diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend diodes $iterm [$net getName]
      $iterm disconnect
    }
  }
}
repair_design -slew_margin 20 -cap_margin 20
foreach {iterm name} $diodes {
  $iterm connect [$block findNet $name]
}

repair_timing -setup -setup_margin 0.1
unset_dont_use {sg13g2_dlygate*}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# LONG ROUTED NETS
# repair_design plans its buffers on its own Steiner estimate (EST-0027), so a net that the
# router took around a bank row keeps its extracted slew and capacitance. In run pass-6 two-pin
# nets from the column gap ran 2.5 um of wire for 450 um of pin spread, and class 2 column-select
# nets 3.2 mm. Each driver still over a limit on the extracted wires is made stronger: weak
# buffers and single-strength flops are swapped, and any other driver gets an sg13g2_buf_8
# beside it for its loads more than 50 um away.
# A later step of the same round can still reroute a net longer: in staghorn24's release run a
# net at 96% of its capacitance limit after the second round came out of the last one 3% over.
# With LONG_NET_MARGIN (percent) set, drivers that close to a slew or capacitance limit are
# made stronger as well.
proc near_limit {line margin} {
  if {[string match "*VIOLATED*" $line]} {
    return 1
  }
  if {$margin == 0 || [lindex $line end] ne "(MET)"} {
    return 0
  }
  lassign $line pin limit value
  return [expr {$value > $limit * (1.0 - $margin / 100.0)}]
}

set limit_report $report_dir/long_nets_$::env(REPAIR_OUTPUT).rpt
if {$::env(LONG_NET_MARGIN) > 0} {
  report_check_types -max_slew -max_capacitance -scenes slow -max_count 1000000 -digits 3 > $limit_report
} else {
  report_check_types -max_slew -max_capacitance -violators -scenes slow -max_count 100000 -digits 3 > $limit_report
}
set long_nets [dict create]
set file [open $limit_report]
foreach line [split [read $file] \n] {
  if {![near_limit $line $::env(LONG_NET_MARGIN)]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {[llength $pin] != 1} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  dict set long_nets [$net getName] $net
}
close $file
set stronger {sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set strengthened 0
set buffered 0
dict for {name net} $long_nets {
  set output [$net getFirstOutput]
  set driver [$output getInst]
  set master [[$driver getMaster] getName]
  if {[[$driver getMaster] isBlock]} continue
  if {[dict exists $stronger $master]} {
    $driver swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
    incr strengthened
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu 50]} {
      lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $far] == 0} continue
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -load_pins $far \
    -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
    -buffer_name longbuf_[$net getId] -net_name longnet_[$net getId]
  incr buffered
}
puts "long nets: [dict size $long_nets], drivers swapped: $strengthened, buffers added: $buffered"

# SRAM OUTPUTS
# An SRAM output may drive 64 fF. In run pass-7 a capture register sat 250 um from its pin, the
# repair had left 64.3 fF on the wire, and sign-off read 64.8. Each SRAM output whose net
# carries more than 90% of the limit gets an sg13g2_buf_4 at the pin for all its loads.
set pin_buffers 0
set net_report $report_dir/sram_output_net.rpt
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set name [string map {\\ ""} [$net getName]]
    report_net -corner slow -digits 4 $name > $net_report
    set file [open $net_report]
    set text [read $file]
    close $file
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> capacitance] || $capacitance <= 0.9 * 0.064} continue
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $loads \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
      -buffer_name pinbuf_[$net getId] -net_name pinnet_[$net getId]
    incr pin_buffers
  }
}
puts "SRAM outputs buffered at the pin: $pin_buffers"

# LEGALIZATION
# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $old_cells $name]} {
    continue
  }
  if {[lindex [dict get $old_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO REROUTE
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {SIGNAL CLOCK RESET} &&
      (![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net])} {
    dict set changed_nets $name $net
  }
}
set rerouted 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "Repair cells: [expr {[llength [$block getInsts]] - [llength $locked]}] unlocked, nets changed: [dict size $changed_nets], wires destroyed: $rerouted"

# ROUTING
set output $::env(REPAIR_OUTPUT)
global_route -end_incremental -congestion_report_file $report_dir/congestion_$output.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/${output}_drc.rpt -drc_report_iter_step 5 -verbose 1
set_thread_count $::env(NUM_CORES)

# ANTENNAS
# Run pass-2 kept five antenna nets after one round, and pass-6 one after three, so up to five
# are allowed.
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $report_dir/${output}_drc.rpt -verbose 1
  set_thread_count $::env(NUM_CORES)
}
check_antennas -report_file $report_dir/${output}_antennas.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
write_db $flow_dir/$output.odb

extract_corners $output
read_corners $output
extracted_summary $output
report_design_area

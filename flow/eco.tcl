set ::clock_tree_built 1
source flow/setup.tcl
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir
# A revision's ECO starts from release 1.0's base database, or from another revision's ECO, whose
# cells and nets then keep their own names.
set start_dir [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : $flow_dir}]
set prefix eco_[join $::env(ECO_SETS) _]
read_stage $start_dir/6_final.odb
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 nominal

# TIMING FIGURES
# As sign-off reads them: the nominal extraction scaled by 1.12 at the slow corner and 0.88 at
# the fast one, and the functional SDC with scan_en held at 0.
proc read_scaled_spef {spef stage} {
  global eco_dir
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $eco_dir/${stage}_$corner.spef
    read_spef -corner $corner $eco_dir/${stage}_$corner.spef
  }
}

proc timing_summary {stage} {
  global report_dir
  read_sdc constraints/func.sdc
  set file [open $report_dir/${stage}_summary.txt w]
  foreach channel [list stdout $file] {
    puts $channel "$stage setup WNS slow: [format %.3f [sta::worst_slack -max -corner slow]] ns"
    puts $channel "$stage setup TNS slow: [format %.3f [sta::total_negative_slack -max -corner slow]] ns"
    puts $channel "$stage hold WNS fast:  [format %.3f [sta::worst_slack -min -corner fast]] ns"
    puts $channel "$stage hold WNS slow:  [format %.3f [sta::worst_slack -min -corner slow]] ns"
  }
  close $file
  report_checks -path_delay max -scenes slow -to [changed_data_pins] -group_path_count 10 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $report_dir/${stage}_changed_setup.rpt
  report_checks -path_delay min -scenes fast -to [changed_data_pins] -group_path_count 10 \
    -endpoint_path_count 1 -digits 3 > $report_dir/${stage}_changed_hold.rpt
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# Netlists write database names without their escapes
proc netlist_name {name} {
  return [string map {\\ ""} $name]
}

# CHANGED REGISTERS
# Each patch set lists, one pattern a line, the registers and clock gates whose next state or
# enable it changes. Their fan-in cones in the base are the gates that the patch may leave dead.
set register_patterns {}
foreach set $::env(ECO_SETS) {
  set file [open eco/$set/registers.txt]
  foreach line [split [string trim [read $file]] \n] {
    lappend register_patterns $line
  }
  close $file
}
set data_pin_names {}
foreach inst [$block getInsts] {
  foreach pattern $register_patterns {
    if {[regexp "^$pattern" [netlist_name [$inst getName]]]} {
      set pin [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "GATE" : "D"}]
      lappend data_pin_names [$inst getName]/$pin
      break
    }
  }
}

# Data pins of the changed registers that the database still holds
proc changed_data_pins {} {
  global data_pin_names
  set pins {}
  foreach name $data_pin_names {
    set pins [concat $pins [get_pins -quiet $name]]
  }
  return $pins
}
set data_pins [changed_data_pins]

read_scaled_spef $start_dir/6_final.spef 6_base
timing_summary 6_base
set old_cone {}
foreach cell [get_fanin -to $data_pins -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isSequential]} {
    lappend old_cone $inst
  }
}
puts "changed registers: [llength $data_pins], gates in front of them: [llength $old_cone]"

# TIMING OF THE OLD CONES
# Arrival of every net in and around the old cones, and required time at each changed register,
# at the slow corner, so that the patch reads nets early enough to keep setup met.
proc latest {pin property} {
  return [expr {max([get_property $pin ${property}_rise], [get_property $pin ${property}_fall])}]
}
set timing [open $eco_dir/patch_timing.txt w]
set timed {}
foreach inst $old_cone {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $timed [$net getName]]} continue
    dict set timed [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    puts $timing "net [netlist_name [$net getName]] [latest $pin arrival_max]"
  }
}
foreach pin $data_pins {
  set required [expr {[latest $pin arrival_max] + [get_property $pin slack_max]}]
  puts $timing "register [netlist_name [get_full_name [get_cells -of_objects $pin]]] $required"
}
close $timing

# LOGIC PATCH
# The patch takes each function that the new netlist needs from the base where a net already
# computes it, and copies the rest of the new cones. It is proved on the cones before use.
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $eco_dir/6_base.v
puts [exec python3 flow/eco_patch.py --base $eco_dir/6_base.v --synth $eco_dir/1_synth.v \
  --liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --registers {*}$register_patterns --timing $eco_dir/patch_timing.txt --patch $eco_dir/patch.txt \
  --check $eco_dir/patch_check --prefix $prefix]

# SNAPSHOT
# Masters, places and pin lists before the edits, to find the cells that the ECO adds or moves
# and the nets whose pins change.
set old_cells [dict create]
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  dict set inst_by_name [netlist_name [$inst getName]] $inst
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set old_nets [dict create]
set net_by_name [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK RESET}} {
    dict set old_nets [$net getName] [net_pins $net]
  }
  dict set net_by_name [netlist_name [$net getName]] $net
}

proc patch_net {name} {
  global block net_by_name
  if {![dict exists $net_by_name $name]} {
    dict set net_by_name $name [odb::dbNet_create $block $name]
  }
  return [dict get $net_by_name $name]
}

remove_fillers
global_route -start_incremental

# REMOVED REGISTERS
# A register that the new netlist no longer has leaves its scan chain, which closes over it. Its
# successor's scan input may sit behind hold buffers on the register's output, so the search
# follows buffers and delay cells, and those it passes join the cells that may fall dead.
proc scan_successors {net} {
  global old_cone
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] ||
              [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm X] getNet]
      if {[llength [$next getBTerms]] > 0} {
        # A chain that ends here keeps the buffer of its scan output port.
        lappend found $iterm
      } else {
        lappend old_cone $inst
        set found [concat $found [scan_successors $next]]
      }
    }
  }
  return [concat $found [$net getBTerms]]
}

set file [open $eco_dir/patch.txt]
set patch [split [string trim [read $file]] \n]
close $file
set removed {}
set removed_outputs {}
foreach line $patch {
  if {[lindex $line 0] ne "remove"} continue
  set inst [dict get $inst_by_name [lindex $line 1]]
  lappend removed [$inst getName]
  set scan_net [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  foreach term [scan_successors $output] {
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
    $term connect $scan_net
  }
  lappend removed_outputs [list $output [$inst getLocation]]
  odb::dbInst_destroy $inst
}

# CHAIN BALANCE
# The base's chains less the removed registers, names as the database writes them. Where
# registers were removed, flops move between chains 0 to 7 until their lengths differ by one at
# most.
set base_report [open $start_dir/reports/scan_chains.txt]
set chains {}
foreach line [split [string trim [read $base_report]] \n] {
  if {[regexp {^chain } $line]} {
    lappend chains [list $line {}]
  } elseif {[regexp {^\s+\d+ (.*)$} $line -> name] && $name ni $removed} {
    lset chains end 1 [concat [lindex $chains end 1] [list $name]]
  }
}
close $base_report
set added {}
if {[llength $removed] > 0} {
  source flow/scan_balance.tcl
  set chains [balance_scan_chains $chains]
  foreach inst [$block getInsts] {
    if {[string match scan_balance_delay_* [$inst getName]]} {
      lappend added $inst
    }
  }
}

# NEW CELLS AND DATA PINS
set patch_loads [dict create]
foreach line $patch {
  switch [lindex $line 0] {
    cell {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $line 2]] [lindex $line 1]]
      dict set inst_by_name [lindex $line 1] $inst
      lappend added $inst
    }
    connect {
      lassign $line - name pin net
      set iterm [[dict get $inst_by_name $name] findITerm $pin]
      $iterm connect [patch_net $net]
      dict lappend patch_loads $net $iterm
    }
  }
}

# DEAD GATES
# Gates of the old cones whose outputs no longer reach a load are removed, until none is left.
# An antenna diode is no load. It is only disconnected here and removed after the antenna
# rounds, because repair_antennas crashed (signal 11 in setDiodeLoc) once a diode had been
# destroyed inside the incremental routing session.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend found $iterm
    }
  }
  return [concat $found [$net getBTerms]]
}

set loose_diodes {}
proc destroy_net {net} {
  global loose_diodes
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend loose_diodes [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
}

# Sorted by name, not by handle: a handle holds an address, and that order would change from run
# to run which freed object numbers the new cells take.
set removed_cells {}
set old_cone [lmap name [lsort -unique [lmap inst $old_cone {$inst getName}]] {$block findInst $name}]
set swept 0
set progress 1
while {$progress} {
  set progress 0
  set alive {}
  foreach inst $old_cone {
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    set loaded 0
    foreach net $outputs {
      if {[llength [loads $net]] > 0} {
        set loaded 1
      }
    }
    if {$loaded} {
      lappend alive $inst
      continue
    }
    foreach net $outputs {
      destroy_net $net
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    incr swept
    set progress 1
  }
  set old_cone $alive
}

# FANOUT
# A base net that the patch also reads can pass the library's fanout limit of 8. Loads move behind
# a buffer of their own, the patch's loads first, until the net is back within the limit.
set fanout_buffers 0
dict for {name iterms} $patch_loads {
  set net [dict get $net_by_name $name]
  set net_loads [loads $net]
  if {[$net getSigType] ne "SIGNAL" || [llength $net_loads] <= 8} continue
  set movable {}
  foreach load [concat $iterms $net_loads] {
    if {[string match *dbITerm* $load] && [$load getNet] eq $net && [lsearch -exact $movable $load] < 0} {
      lappend movable $load
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${prefix}_fanout_$fanout_buffers]
  set branch [odb::dbNet_create $block ${prefix}_fanout_net_$fanout_buffers]
  foreach iterm [lrange $movable 0 [expr {[llength $net_loads] - 8}]] {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  lappend added $buffer
  incr fanout_buffers
}
puts "fanout buffers: $fanout_buffers"

# TIES
# Where a removed register's output still has loads, a tie cell in the register's place holds it
# at the reset value.
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set ties 0
foreach entry $removed_outputs {
  lassign $entry output place
  if {[llength [loads $output]] == 0} {
    destroy_net $output
    continue
  }
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$ties]
  [$tie findITerm L_LO] connect $output
  $tie setLocation {*}$place
  $tie setPlacementStatus PLACED
  lappend added $tie
  incr ties
}
puts "registers removed: [llength $removed], cells added: [llength $added] ($ties ties), dead gates removed: $swept,\
  antenna diodes left without a net: [llength $loose_diodes]"

# PLACEMENT
# Each new cell starts at the mean place of the placed cells that it connects to. Once all are
# placed, three more passes pull each one toward its neighbours, new ones included. The detailed
# placer then finds it a site near that place, and every other cell stays where it is.
proc neighbour_centre {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lappend places [$neighbour getLocation]
      }
    }
  }
  if {[llength $places] == 0} {
    return {}
  }
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  return [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

set gates {}
foreach inst $added {
  if {![$inst isPlaced]} {
    lappend gates $inst
  }
}
set pending $gates
while {[llength $pending] > 0} {
  set waiting {}
  foreach inst $pending {
    set centre [neighbour_centre $inst]
    if {$centre eq ""} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $pending]} {
    error "new cells without a placed neighbour: [llength $waiting]"
  }
  set pending $waiting
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $gates {
    $inst setLocation {*}[neighbour_centre $inst]
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set boxes [open $report_dir/eco_cells.txt w]
if {$start_dir ne $flow_dir} {
  set file [open $start_dir/reports/eco_cells.txt]
  puts -nonewline $boxes [read $file]
  close $file
}
foreach inst $added {
  set box [$inst getBBox]
  puts $boxes "[[$inst getMaster] getName] [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $boxes

# WIRES TO REROUTE
set changed_nets {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name]} {
    if {[dict get $old_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr moved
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
puts "ECO cells: [llength $added] added, $ties ties, $moved moved; nets changed: [dict size $changed_nets], wires destroyed: $rerouted"

# ROUTING
file delete $report_dir/congestion_eco.rpt
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# The router writes the report only where some edge overflows, so an empty one records none.
if {![file exists $report_dir/congestion_eco.rpt]} {
  close [open $report_dir/congestion_eco.rpt w]
}
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/6_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set_thread_count $::env(NUM_CORES)

# ANTENNAS
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1
  set_thread_count $::env(NUM_CORES)
}
check_antennas -report_file $report_dir/6_eco_antennas.rpt
set file [open $report_dir/eco_removed.txt w]
puts $file [join [lsort [concat $removed $removed_cells [lmap diode $loose_diodes {$diode getName}]]] \n]
close $file
foreach diode $loose_diodes {
  odb::dbInst_destroy $diode
}

# FILL AND FINAL DATABASE
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement
global_connect
write_db $eco_dir/6_final.odb
write_verilog -remove_cells $fill_cells $eco_dir/6_final.v
write_sdc -no_timestamp $eco_dir/6_final.sdc

# The keep-out's routing obstructions are left out of the DEF only, as in the base.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $eco_dir/6_final.def

# SCAN ORDER
set report [open $report_dir/scan_chains.txt w]
foreach chain $chains {
  lassign $chain header members
  regsub {^(chain \d+ \S+) \d+} $header "\\1 [llength $members]" header
  puts $report $header
  set position 0
  foreach member $members {
    puts $report "  $position $member"
    incr position
  }
}
close $report

# TIMING ON THE EXTRACTED LAYOUT
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
read_scaled_spef $eco_dir/6_final.spef 6_final
timing_summary 6_final
report_design_area

# SHIFT MODE
# Read last, over the functional constraints, for the scan paths that the chain balance changed.
# Sign-off times the mode on its own.
read_sdc constraints/shift.sdc
set file [open $report_dir/6_final_shift_summary.txt w]
foreach channel [list stdout $file] {
  puts $channel "6_final shift setup WNS slow: [format %.3f [sta::worst_slack -max -corner slow]] ns"
  puts $channel "6_final shift hold WNS fast:  [format %.3f [sta::worst_slack -min -corner fast]] ns"
}
close $file
report_checks -path_delay min -scenes fast -to [get_pins */SCD] -group_path_count 20 \
  -endpoint_path_count 1 -digits 3 > $report_dir/6_final_shift_hold.rpt

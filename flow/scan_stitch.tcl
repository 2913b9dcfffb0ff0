set block [ord::get_db_block]
set chain_band 30.0                        ;# um, height of one serpentine band
set core_chains 8

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_*lgcp* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
      default { break }
    }
  }
  return ""
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Flops in serpentine order: bands from the south, alternately west-to-east and east-to-west.
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# A chain must not end on a synchronizer's first stage, whose output would then be observed
# directly at a scan output.
proc end_clear {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![string match *first_stage* [$inst getName]]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "a chain holds only synchronizer first stages"
}

# SCAN FLOPS BY CLOCK
set flops(clk_core) {}
set flops(clk_disp) {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  lappend flops($clock) $inst
}

# CHAINS
# Chains 0 to 7 share the clk_core flops in equal parts of one serpentine; chain 8 takes clk_disp.
set ordered [serpentine $flops(clk_core) $chain_band]
set total [llength $ordered]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $core_chains}]
  set members($chain) [lrange $ordered $start [expr {$end - 1}]]
  set start $end
}
set members(8) [serpentine $flops(clk_disp) $chain_band]

# STITCHING
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain <= 8} {incr chain} {
  set members($chain) [end_clear $members($chain)]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set clock [expr {$chain < $core_chains ? "clk_core" : "clk_disp"}]
  puts $report "chain $chain $clock [llength $members($chain)] scan_in\[$chain\] scan_out\[$chain\]"
  set position 0
  foreach inst $members($chain) {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [net_of [$inst findITerm Q] "scan_chain_${chain}_$position"]
    puts $report "  $position [$inst getName]"
    incr position
  }

  # The RTL ties each scan output low; the tie cell goes once the port is rewired.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
  puts "scan chain $chain: $clock, [llength $members($chain)] flops"
}
close $report

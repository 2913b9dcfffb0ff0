# TIE MERGING
# repair_tie_fanout gives each tied pin a tie cell of its own (about 7,900 tie-high cells on the
# reset pins of flops without a reset, 1,400 tie-low cells on SRAM test pins). After global
# placement the ties of nearby loads are merged, up to the kit's fanout limit of 8 a tie cell.
set tie_bin [ord::microns_to_dbu 25.0]
set tie_fanout 8
set block [ord::get_db_block]
foreach {master_name port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    lassign [$inst getLocation] x y
    dict lappend bins "[expr {$x / $tie_bin}],[expr {$y / $tie_bin}]" $inst
  }
  set before 0
  set removed 0
  dict for {bin ties} $bins {
    incr before [llength $ties]
    set keeper_net NULL
    set loads 0
    foreach tie $ties {
      set net [[$tie findITerm $port] getNet]
      # Ties on ports (the scan outputs until stitching) stay as they are.
      if {[llength [$net getBTerms]] > 0} continue
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $tie} {
          lappend sinks $iterm
        }
      }
      if {$keeper_net eq "NULL" || $loads + [llength $sinks] > $tie_fanout} {
        set keeper_net $net
        set loads [llength $sinks]
        continue
      }
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $keeper_net
      }
      incr loads [llength $sinks]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "tie merging: $master_name $before cells, $removed merged into neighbours"
}

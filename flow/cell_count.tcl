read_db $::env(SYNTH_ODB)

set counts [dict create all 0 logic 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr counts all
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  switch -glob $name {
    sg13g2_buf_* { dict incr counts buffers }
    sg13g2_tie* { dict incr counts ties }
    default {
      dict incr counts logic
      if {[string match sg13g2_*df* $name]} { dict incr counts flops }
      if {[string match sg13g2_*lgcp* $name]} { dict incr counts clock_gates }
    }
  }
}

puts "synthesized cells, all:                 [dict get $counts all]"
puts "logic cells, no buffers or ties:        [dict get $counts logic]"
puts "  of which flops:                       [dict get $counts flops]"
puts "  of which clock gates:                 [dict get $counts clock_gates]"
puts "buffers:                                [dict get $counts buffers]"
puts "tie cells:                              [dict get $counts ties]"
puts "macros:                                 [dict get $counts macros]"

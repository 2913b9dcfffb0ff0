# Registers keep their RTL names in this grade's netlist: each flip-flop is split to one bit and
# named after the wire that it drives before it is mapped, so that the equivalence check with the
# RTL pairs every register by name. The released line's synthesis runs the stock script unchanged.
proc dfflibmap {args} {
  yosys splitnets
  yosys rename -wire t:*DFF*
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl

#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

WORK=${SIM_WORK:-build/bench/four_state}
LIBS=$PDK_ROOT/ihp-sg13g2/libs.ref
NETLIST=${1:-build/flow/1_synth.v}
BENCH=${2:-tb/staghorn_four_state_tb.sv}
mkdir -p $WORK

# DESIGN
# The RTL stands in when asked for or when no netlist exists, and the run says so.
if [ "$NETLIST" = rtl ] || [ ! -f "$NETLIST" ]; then
  [ "$NETLIST" = rtl ] || echo "no netlist at $NETLIST"
  echo "simulating the RTL, not a netlist"
  DESIGN=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
else
  echo "netlist $NETLIST"
  DESIGN=$NETLIST
fi

# CELL MODELS
# The kit's flops and latches change Q in the same time step as their clock,
# so a flop behind a clock gate or buffer would take the new value of its
# neighbour. A copy with 0.1 ns on Q and Q_N keeps every capture on the old one.
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)not (int_fwire_IQN, int_fwire_IQ);/\1not #0.1 (int_fwire_IQN, int_fwire_IQ);/' \
    $LIBS/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $WORK/sg13g2_stdcell_delayed.v
DELAYED=$(grep -c '#0.1 (Q, int_fwire_IQ)' $WORK/sg13g2_stdcell_delayed.v || true)
if [ "$DELAYED" -eq 0 ]; then
  echo "FOUR STATE FAIL no flop output found to delay in the kit's models"
  exit 1
fi

# BUILD AND RUN
iverilog -g2012 -DFUNCTIONAL -o $WORK/four_state.vvp -s staghorn_four_state_tb \
  $LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $WORK/sg13g2_stdcell_delayed.v $LIBS/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $DESIGN $BENCH > $WORK/build.log 2>&1 \
  || { tail -20 $WORK/build.log; echo "FOUR STATE FAIL the bench $BENCH did not build"; exit 1; }
vvp -n $WORK/four_state.vvp | tee $WORK/run.log
grep -q "^FOUR STATE PASS" $WORK/run.log

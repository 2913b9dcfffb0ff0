#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

WORK=${SIM_WORK:-build/bench/scan_shift}
LIBS=$PDK_ROOT/ihp-sg13g2/libs.ref
REPORT=${2:-build/flow/reports/scan_chains.txt}
mkdir -p $WORK

# NETLIST
# The final database once it exists, else the placed one.
NETLIST=${1:-}
if [ -z "$NETLIST" ]; then
  DATABASE=build/flow/6_final.odb
  [ -f $DATABASE ] || DATABASE=build/flow/4_place.odb
  NETLIST=$WORK/netlist.v
  echo "read_db $DATABASE
write_verilog $NETLIST" > $WORK/write_netlist.tcl
  openroad -exit -no_init -threads 1 $WORK/write_netlist.tcl > $WORK/write_netlist.log
fi
echo "netlist $NETLIST"

# CHAIN LENGTHS
LENGTHS=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $4 }' $REPORT)
REPORTED=$(awk '$1 == "chain" { total += $4 } END { print total + 0 }' $REPORT)
FLOPS=$(grep -cE '^ *sg13g2_sdf[a-z0-9_]+ ' $NETLIST || true)
echo "chains from $REPORT: $LENGTHS"
if [ "$REPORTED" -ne "$FLOPS" ]; then
  echo "SCAN FAIL the report lists $REPORTED flops, the netlist has $FLOPS scan flops"
  exit 1
fi

# CELL MODELS
# Liberty gives every cell but the clock gate, whose statetable read_liberty skips.
yosys -q -p "read_liberty -ignore_miss_func $LIBS/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $WORK/cells.v"
cat > $WORK/clock_gate.v <<'EOF'
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg open;
  always @(*) if (!CLK) open = GATE | SCE;
  assign GCLK = CLK & open;
endmodule
EOF

# BUILD AND RUN
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --timescale 1ns/1ps \
  +define+FUNCTIONAL --top-module staghorn_scan_tb -Mdir $WORK/obj -o scan_tb \
  $LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $WORK/cells.v $WORK/clock_gate.v $NETLIST tb/staghorn_scan_tb.sv > $WORK/build.log 2>&1 \
  || { tail -20 $WORK/build.log; echo "SCAN FAIL the bench did not build"; exit 1; }
$WORK/obj/scan_tb $LENGTHS | tee $WORK/run.log
grep -q "^SCAN PASS" $WORK/run.log

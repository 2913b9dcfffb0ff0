#!/bin/bash
set -euo pipefail

if [ $# -ne 4 ]; then
  echo "usage: $0 RTL_DIR MULTIPLIERS BUILD_DIR 'PLUSARGS'"
  exit 2
fi
RTL_DIR=$(realpath -m "$1")
MULTIPLIERS=$2
WORK=$(realpath -m "$3")
PLUSARGS=$4
cd "$(dirname "$0")/.."
LIBS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# SOURCES
# The bench is taken from the tb folder beside RTL_DIR, so a patched copy of rtl/ and tb/ builds as one.
BENCH=$(dirname "$RTL_DIR")/tb/staghorn_tb.sv
case $MULTIPLIERS in
  5|10) ;;
  *) echo "BENCH FAIL MULTIPLIERS must be 5 or 10, not '$MULTIPLIERS'"; exit 1 ;;
esac
[ -d "$RTL_DIR" ] || { echo "BENCH FAIL no RTL folder $RTL_DIR"; exit 1; }
[ -f "$BENCH" ] || { echo "BENCH FAIL no bench $BENCH"; exit 1; }
[ -f "$RTL_DIR/staghorn_pkg.sv" ] || { echo "BENCH FAIL $RTL_DIR has no staghorn_pkg.sv"; exit 1; }

# PACKAGE COPY
mkdir -p "$WORK"
sed -E "s/(parameter int MULTIPLIERS = )[0-9]+;/\1$MULTIPLIERS;/" "$RTL_DIR/staghorn_pkg.sv" > "$WORK/staghorn_pkg.sv"
grep -q "parameter int MULTIPLIERS = $MULTIPLIERS;" "$WORK/staghorn_pkg.sv" \
  || { echo "BENCH FAIL no MULTIPLIERS parameter in $RTL_DIR/staghorn_pkg.sv"; exit 1; }

# DESIGN FILES
# design.json's list, read from RTL_DIR, with the package copy in place of the package.
FILES=()
for NAME in $(python3 -c "import json, os; print(' '.join(os.path.basename(f) for f in json.load(open('design.json'))['files']))"); do
  if [ "$NAME" = staghorn_pkg.sv ]; then
    FILES+=("$WORK/staghorn_pkg.sv")
  else
    [ -f "$RTL_DIR/$NAME" ] || { echo "BENCH FAIL $RTL_DIR has no $NAME"; exit 1; }
    FILES+=("$RTL_DIR/$NAME")
  fi
done

# CELL MODELS
# The kit's clock gate model is a UDP, which Verilator does not take.
cat > "$WORK/clock_gate.v" <<'EOF'
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg open;
  always @(*) if (!CLK) open = GATE | SCE;
  assign GCLK = CLK & open;
endmodule
EOF

# BUILD
echo "rtl $RTL_DIR, bench $BENCH, MULTIPLIERS $MULTIPLIERS"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1ps +define+FUNCTIONAL \
  --top-module staghorn_tb -Mdir "$WORK/obj" -o bench \
  $LIBS/RM_IHPSG13_1P_core_behavioral_bm_bist.v $LIBS/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $LIBS/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$WORK/clock_gate.v" "${FILES[@]}" "$BENCH" > "$WORK/build.log" 2>&1 \
  || { tail -20 "$WORK/build.log"; echo "BENCH FAIL the bench did not build"; exit 1; }

# RUN
# From the repository root, with the core clock's period added last, as in sign-off.
PERIOD=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
STATUS=0
"$WORK/obj/bench" $PLUSARGS +period_ns=$PERIOD > "$WORK/run.log" 2>&1 || STATUS=$?
# Verilator's own report follows the bench's last line.
grep -v "^- " "$WORK/run.log" | tail -n 12
if [ $STATUS -ne 0 ] || [ "$(grep -v "^- " "$WORK/run.log" | tail -n 1)" != "BENCH PASS" ] || grep -qE "BENCH FAIL|%Error" "$WORK/run.log"; then
  echo "bench failed (exit $STATUS), log $WORK/run.log"
  exit 1
fi

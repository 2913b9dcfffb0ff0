#!/bin/bash
set -euo pipefail
netlist=$1

# The edge-replication ECO rewrites only the logic in front of these registers, so each must
# reach the netlist under its own name.
if [ ! -r "$netlist" ]; then
  echo "FAIL netlist $netlist cannot be read"
  exit 1
fi
status=0
for register in tap_column_select tap_column_zero tap_row_class tap_row_zero; do
  count=$(grep -cE "^\s*sg13g2_s?df\S*\s+\\\\u_tap_select\.${register}[\[$]" "$netlist" || true)
  if [ "$count" -eq 0 ]; then
    echo "FAIL $register: no flop named u_tap_select.$register in $netlist"
    status=1
  else
    echo "PASS $register: $count flops"
  fi
done
exit $status

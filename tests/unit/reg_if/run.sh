#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/reg_if
here=$root/tests/unit/reg_if
cd "$root"
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module reg_if_tb -Mdir "$build/obj" -o reg_if_tb \
  rtl/sync_bit.sv rtl/reset_sync.sv rtl/reg_if.sv "$here/reg_if_tb.sv" \
  > "$build/verilate.log" 2>&1 || { tail -30 "$build/verilate.log"; exit 1; }

status=0

# clk_reg at 40 ns, then at 6 ns, where a port reset meets a clk_reg edge
# before the core has taken the request
for half in 20000 3000; do
  log=$build/run_$half.log
  "$build/obj/reg_if_tb" +verilator+seed+${SEED:-1} +reg_half_ps=$half > "$log"
  grep -E "^(cut accesses|MISMATCH|reg_if unit bench)" "$log" | head -12
  if ! grep -q "^reg_if unit bench PASS" "$log"; then
    echo "unit bench run with clk_reg half period $half ps failed"
    status=1
  fi
done

# the bench must fail on one wrong expected table address
"$build/obj/reg_if_tb" +verilator+seed+${SEED:-1} +inject=1 > "$build/run_bad.log"
if grep -q "^reg_if unit bench FAIL" "$build/run_bad.log"; then
  echo "wrong expected table address: bench failed as it must"
  grep -m 1 "MISMATCH" "$build/run_bad.log" || true
else
  echo "wrong expected table address: bench did not fail"
  status=1
fi

exit $status

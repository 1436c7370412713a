#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${RAY_BUILD:-$root/build/ray}
rtl_dir=${RAY_RTL:-$root/rtl}
here=$root/tests/unit/ray
cd "$root"
mkdir -p "$build"

refracted="gentle_refracted steep_refracted deep_refracted random_2_refracted random_10_refracted random_11_refracted
           crossing_refracted"
python3 "$here/make_vectors.py" "$build/vectors"
more="random_0_refracted random_4_refracted random_6_refracted random_23_refracted random_5_water node_row_refracted"
python3 "$here/make_vectors.py" "$build/vectors" random_2_refracted random_10_refracted random_11_refracted random_13_water $more \
  wide_fan_refracted ridge_refracted shelf_refracted crossing_refracted

rtl="$rtl_dir/ray_marcher.sv $rtl_dir/ray_lane.sv $rtl_dir/ray_lane_march.sv $rtl_dir/ray_lane_refract.sv
     $rtl_dir/ray_lane_root.sv $rtl_dir/ray_lane_deposit.sv rtl/clock_gate.sv tests/models/sg13g2_slgcp_1.sv"

build_bench() {
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique -GLANES="$1" \
    --top-module ray_marcher_tb -Mdir "$build/obj_$1" -o ray_marcher_tb \
    $rtl "$here/ray_marcher_tb.sv" > "$build/verilate_$1.log" 2>&1 \
    || { tail -30 "$build/verilate_$1.log"; exit 1; }
}

status=0

run_case() {
  local lanes=$1 name=$2
  shift 2
  "$build/obj_$lanes/ray_marcher_tb" +case="$build/vectors/$name" "$@" > "$build/run_${lanes}_$name.log"
  grep -E "march, |ERROR" "$build/run_${lanes}_$name.log" | head -5 | sed "s/^/$name: /"
  if ! grep -qx "ray marcher unit bench PASS" "$build/run_${lanes}_$name.log" \
     || grep -q "FAIL" "$build/run_${lanes}_$name.log"; then
    echo "$name at $lanes lanes: FAILED"
    status=1
  fi
}

# The cycle limits hold for the scenes with the usual ray table. Every ray
# of the deep profile takes 64 water steps, the longest march.
# The slowest marches found are held to 36,500 cycles, about 640 above the
# slowest (shelf_refracted at four lanes) and 1,248 below the 37,748 at which
# the turnaround reaches its 40,000.
for lanes in 4 6; do
  build_bench "$lanes"
  for name in $refracted; do
    run_case "$lanes" "$name"
  done
  run_case "$lanes" gentle_water +max_cycles=30000
  run_case "$lanes" steep_water +max_cycles=30000
  run_case "$lanes" random_13_water
  run_case "$lanes" wide_fan_refracted +max_cycles=36500
  run_case "$lanes" shelf_refracted +max_cycles=36500
done
run_case 4 deep_refracted +max_cycles=30000


# a ridge on which done once came with records still queued in a lane
run_case 4 ridge_refracted
for name in $more; do
  run_case 4 "$name"
done

# a frame's two marches, the second without a reset
run_case 4 steep_water +then="$build/vectors/gentle_refracted"

# a reset in mid-march, then the whole march again
run_case 4 gentle_refracted +reset_at=7777

# every register starts at a random value, as in a netlist simulation
run_case 4 gentle_refracted +verilator+rand+reset+2 +verilator+seed+11
run_case 4 random_13_water +verilator+rand+reset+2 +verilator+seed+12

build_bench 5
run_case 5 deep_refracted
run_case 5 steep_water

# one wrong expected node must fail the bench
"$build/obj_4/ray_marcher_tb" +case="$build/vectors/gentle_refracted" +corrupt=3000 > "$build/run_corrupt.log"
if grep -q "ray marcher unit bench FAIL" "$build/run_corrupt.log"; then
  echo "wrong expected node: bench failed as it must"
  grep -m 1 "ERROR" "$build/run_corrupt.log" || true
else
  echo "wrong expected node: bench did not fail"
  status=1
fi

exit $status

#!/bin/sh
set -e
root=$(git rev-parse --show-toplevel)
cd "$root"
out=build/top
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stubs=tests/unit/top/stubs
mkdir -p $out

python3 tests/unit/top/reg_golden.py --seed 3 --out $out/reg_vectors.txt

own="rtl/imaging_engine.sv rtl/reg_if.sv rtl/frame_seq.sv rtl/reset_sync.sv rtl/sync_bit.sv rtl/sram_512x64.sv"
macro="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# a unit's own files, or its stand-in while it has none
units=""
for unit in tracker ray_marcher tx_interp compound line_stream beam_partition; do
  if [ -f rtl/$unit.sv ]; then
    case $unit in
      tracker)        units="$units rtl/tracker.sv rtl/tracker_fir.sv rtl/tracker_divider.sv" ;;
      ray_marcher)    units="$units $(ls rtl/ray_*.sv)" ;;
      tx_interp)      units="$units rtl/tx_interp.sv rtl/grid_bilinear.sv" ;;
      compound)       units="$units rtl/compound.sv rtl/compound_bank.sv" ;;
      line_stream)    units="$units rtl/line_stream.sv" ;;
      beam_partition) units="$units rtl/beam_partition.sv rtl/sample_capture.sv rtl/rf_buffer.sv rtl/rx_interp.sv rtl/part_lane.sv" ;;
    esac
  else
    units="$units $stubs/$unit.sv"
  fi
done
units=$(echo $units | tr ' ' '\n' | sort -u | tr '\n' ' ')

build() {
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module top_tb -Mdir $out/obj_$1 -o top_tb $2 \
    $own $3 rtl/clock_gate.sv tests/models/sg13g2_slgcp_1.sv $macro \
    tests/unit/top/top_tb.sv > $out/build_$1.log 2>&1 || { tail -30 $out/build_$1.log; exit 1; }
}

# first on the stand-ins, then on each unit's own RTL where it exists
build stand_ins -DSTAND_INS "$stubs/*.sv"
build units "" "$units"
echo "units: $units" > $out/units.txt

# every run starts from a random state, seeded from SEED
status=0
for config in stand_ins units; do
  tests="registers frames timeout record_timeout fault resets"
  [ $config = units ] && tests="$tests case"
  for test in $tests; do
    log=$out/${config}_$test.log
    $out/obj_$config/top_tb +test=$test +vectors=$out/reg_vectors.txt \
      +verilator+rand+reset+2 +verilator+seed+${SEED:-7} "$@" > $log 2>&1 || true
    printf '%-10s ' $config
    grep -E "^(PASS|FAIL)" $log || echo "FAIL $test: no verdict"
    grep -q "^PASS" $log || status=1
  done
done
exit $status

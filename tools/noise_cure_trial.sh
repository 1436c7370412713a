#!/bin/sh
# Each of the top's stages that repairs, from global placement to global
# route, run once more from a finished build's own input database with
# PARTS given to laypnr's set_signoff_parts, which the database keeps:
# "-noise_cures 0" turns the noise cures off, and "-reset" is the stock
# setting, for a run at the same thread count to compare with. The flow sets
# no sign-off aim, so only the cures that need none can run: nets into reset
# pins and blocks, and wires over blocks. The buffers that each stage adds
# are counted against the finished build's stage. The project's own flow
# files stay as they are.
#   tools/noise_cure_trial.sh FINISHED_BUILD SCRATCH THREADS PARTS
set -e
finished=$(realpath "$1")
scratch=$2
threads=$3
parts=$4
root=$(pwd)
export PLATFORM_DIR="${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}"

rm -rf "$scratch"
mkdir -p "$scratch/build/imaging_engine"
cp -r flow tools "$scratch/"
ln -s "$root/constraints" "$scratch/constraints"
ln -s "$finished/beam_partition" "$scratch/build/beam_partition"

make -n -B build/imaging_engine/5_1_global_route.odb THREADS="$threads" | grep '^LEVEL=imaging_engine .*laypnr' > "$scratch/stages.sh"
cd "$scratch"
for stage in 3_1_global_place:2_3_pdn 3_2_detail_place:3_1_scan_chains 4_1_clock_tree:3_2_detail_place 5_1_global_route:4_1_clock_tree; do
    output=${stage%%:*}
    input=${stage##*:}
    cat > build/imaging_engine/cures_off.tcl <<EOF
read_db $finished/imaging_engine/$input.odb
set_signoff_parts $parts
write_db build/imaging_engine/$input.odb
EOF
    laypnr -threads 1 -no_splash -exit build/imaging_engine/cures_off.tcl > build/imaging_engine/cures_off_$input.log 2>&1
    line=$(grep "STAGE_OUTPUT=build/imaging_engine/$output " stages.sh)
    sh -c "$line" > /dev/null
    for family in rebuffer load_slew fanout max_cap wire split input output; do
        before=$(grep -cE "^\s+- $family[0-9]+ " "$finished/imaging_engine/$input.def" || true)
        stock=$(grep -cE "^\s+- $family[0-9]+ " "$finished/imaging_engine/$output.def" || true)
        trial=$(grep -cE "^\s+- $family[0-9]+ " "build/imaging_engine/$output.def" || true)
        echo "$output $family input $before finished $stock trial $trial"
    done
    grep -h -E 'RSZ-99(70|72)|RSZ-0038|RSZ-0040|GPL-0107' "$finished/imaging_engine/$output.log" build/imaging_engine/$output.log | sed "s|^|$output log: |"
    rm -f build/imaging_engine/$input.odb
done

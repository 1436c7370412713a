#!/bin/sh
# The top's stages from the clock tree to the final database, run again in a
# scratch copy of the flow whose hold repairs all get laypnr's
# -hold_missed_only, from a finished build's placed database. The project's
# own flow files stay as they are. Further words are make variables for the
# stages' settings, such as HOLD_MARGIN_imaging_engine=0.13.
#   tools/hold_whatif.sh FINISHED_BUILD SCRATCH THREADS [VARIABLE=VALUE ...]
set -e
finished=$(realpath "$1")
scratch=$2
threads=$3
shift 3
root=$(pwd)
export PLATFORM_DIR="${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}"

rm -rf "$scratch"
mkdir -p "$scratch/build/imaging_engine"
cp -r flow tools "$scratch/"
ln -s "$root/constraints" "$scratch/constraints"
ln -s "$finished/beam_partition" "$scratch/build/beam_partition"
ln -s "$finished/imaging_engine/3_2_detail_place.odb" "$scratch/build/imaging_engine/3_2_detail_place.odb"

# Every hold repair of the copy keeps nothing in hand beyond the margin.
hold_call='repair_timing -hold -hold_margin $::env(HOLD_MARGIN)'
for file in repair.tcl top_eco.tcl; do
    grep -qF "$hold_call" "$scratch/flow/$file"
    sed -i "s/repair_timing -hold -hold_margin \$::env(HOLD_MARGIN)$/& -hold_missed_only/" "$scratch/flow/$file"
    echo "$file: $(grep -c -- '-hold_missed_only' "$scratch/flow/$file") hold repairs changed"
done

# The stages' own command lines, as make gives them, run in the copy.
make -n -B build/imaging_engine/5_5_top_eco.odb THREADS="$threads" "$@" | grep '^LEVEL=imaging_engine .*laypnr' \
    | grep -E 'STAGE_OUTPUT=build/imaging_engine/(4_1|5_[1-5])_' > "$scratch/stages.sh"
cd "$scratch"
while read -r line; do
    echo "${line##*STAGE_OUTPUT=}" | cut -d' ' -f1
    sh -c "$line" > /dev/null
done < stages.sh

# The sizing stage on sign-off's parasitics and the final database.
cd "$root"
sh tools/hold_whatif_sizing.sh "$finished" "$scratch" "$threads"

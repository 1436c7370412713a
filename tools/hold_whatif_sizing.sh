#!/bin/sh
# The top's sizing stage on sign-off's parasitics and the final database,
# as flow/imaging_engine/stages.mk runs them, in a scratch copy that
# tools/hold_whatif.sh has taken to the top's ECO.
#   tools/hold_whatif_sizing.sh FINISHED_BUILD SCRATCH THREADS
set -e
finished=$(realpath "$1")
scratch=$2
threads=$3
views=$finished/beam_partition/views
root=$(pwd)
export PLATFORM_DIR="${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}"

# Sign-off reads the project from its root: the copy links the rest of it.
for entry in Makefile README.rst constraints designs doc model rtl runs scripts signoff tb tests; do
    [ -e "$scratch/$entry" ] || ln -s "$root/$entry" "$scratch/$entry"
done
for file in 1_synth.v 6_final.gds; do
    [ -e "$scratch/build/imaging_engine/$file" ] || ln -s "$finished/imaging_engine/$file" "$scratch/build/imaging_engine/$file"
done

cd "$scratch"
eco_line=$(grep 'STAGE_OUTPUT=build/imaging_engine/5_5_top_eco ' stages.sh)
lef=$(echo "$eco_line" | sed -n 's/.* LEF="\([^"]*\)".*/\1/p')
liberty=$(echo "$eco_line" | sed -n 's/.* LIBERTY="\([^"]*\)".*/\1/p')
sizing=build/imaging_engine/sizing
mkdir -p $sizing

echo sizing parasitics
signoff run signoff/imaging_engine.toml --only parasitics -j "$threads" -D routed_def=build/imaging_engine/5_5_top_eco.def \
    -D partition_views="$views" --out $sizing/signoff > $sizing/signoff.log 2>&1
grep -q '^PASS  parasitics' $sizing/signoff.log

echo sizing choice
LEF="$lef" LIBERTY="$liberty" STAGE_INPUT=build/imaging_engine/5_5_top_eco.def SDC=constraints/imaging_engine.sdc \
    SPEF=$sizing/signoff/parasitics/slow_1p08V_125C.spef SIGNOFF_MODE=eol SIGNOFF_ROLE=slow SETUP_TARGET=0.08 \
    SLEW_TARGET=0.95 MAX_CHANGES=40 CHANGES=$sizing/changes.txt openroad -no_splash -exit flow/signoff_sizing.tcl > $sizing/sizing.log 2>&1
grep '^sizing:' $sizing/sizing.log

echo build/imaging_engine/5_6_sizing
sh -c "$(echo "$eco_line" | sed 's| ROUTED_SPEF=[^ ]*||; s|STAGE_INPUT=build/imaging_engine/5_4_eco.odb STAGE_OUTPUT=build/imaging_engine/5_5_top_eco .*|CHANGES='"$sizing"'/changes.txt STAGE_INPUT=build/imaging_engine/5_5_top_eco.odb STAGE_OUTPUT=build/imaging_engine/5_6_sizing laypnr -threads '"$threads"' -no_splash -exit -log build/imaging_engine/5_6_sizing.log flow/sizing_eco.tcl|')" > /dev/null

echo build/imaging_engine/6_final
sh -c "$(echo "$eco_line" | sed 's|STAGE_INPUT=build/imaging_engine/5_4_eco.odb STAGE_OUTPUT=build/imaging_engine/5_5_top_eco .*|STAGE_INPUT=build/imaging_engine/5_6_sizing.odb STAGE_OUTPUT=build/imaging_engine/6_final laypnr -threads '"$threads"' -no_splash -exit -log build/imaging_engine/6_final.log flow/final.tcl|')" > /dev/null
echo done

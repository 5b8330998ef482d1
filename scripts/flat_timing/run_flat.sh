#!/usr/bin/env bash
# Flat timing of one design in each of its modes at each corner (run_flat.sh)

set -euo pipefail

for name in FLAT_DESIGN FLAT_NETLISTS FLAT_SDC FLAT_MODES FLAT_OUT FLAT_LIBERTY_slow FLAT_LIBERTY_fast; do
    if [[ -z ${!name:-} ]]; then
        echo "run_flat: $name is not set" >&2
        exit 1
    fi
done
corners=${FLAT_CORNERS:-slow fast}
parallel=${FLAT_PARALLEL:-3}
mkdir -p "$FLAT_OUT/logs"

# One session a mode and corner, up to three side by side on one thread each
# FLAT_SPEF and FLAT_BLOCK_SPEF name their files with the word CORNER,
# which each session replaces by its own corner.
session() {
    local mode=$1 corner=$2
    local liberty=FLAT_LIBERTY_$corner
    local name=${mode}_$corner
    rm -f "$FLAT_OUT/$name.txt"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBERTY=${!liberty} \
        FLAT_SPEF=${FLAT_SPEF//CORNER/$corner} FLAT_BLOCK_SPEF=${FLAT_BLOCK_SPEF//CORNER/$corner} \
        FLAT_REPORT=$FLAT_OUT/$name.txt \
        sta -no_init -no_splash -threads 1 -exit scripts/flat_timing/flat_timing.tcl >"$FLAT_OUT/logs/$name.log" 2>&1 || true
}
export -f session
export FLAT_SPEF=${FLAT_SPEF:-} FLAT_BLOCK_SPEF=${FLAT_BLOCK_SPEF:-}

for mode in $FLAT_MODES; do
    for corner in $corners; do
        echo "$mode $corner"
    done
done | xargs -P "$parallel" -L 1 bash -c 'session "$@"' session

# Summary
# A session passed only if its report says so in its first line.
summary=$FLAT_OUT/summary.txt
failed=0
: >"$summary"
for mode in $FLAT_MODES; do
    for corner in $corners; do
        report=$FLAT_OUT/${mode}_$corner.txt
        log=$FLAT_OUT/logs/${mode}_$corner.log
        if [[ ! -s $report ]]; then
            echo "flat $mode $corner no report, see $log" >>"$summary"
            grep -E '^(FAIL|Error)' "$log" >>"$summary" || true
            failed=$((failed + 1))
            continue
        fi
        head -n 1 "$report" >>"$summary"
        if ! head -n 1 "$report" | grep -q ' failures 0$' || ! grep -q "^flat timing: $mode $corner passed" "$log"; then
            grep '^FAIL' "$report" >>"$summary" || true
            failed=$((failed + 1))
        fi
    done
done
sessions=$(( $(wc -w <<<"$FLAT_MODES") * $(wc -w <<<"$corners") ))
echo "flat timing of $FLAT_DESIGN: $((sessions - failed)) of $sessions sessions passed" >>"$summary"
cat "$summary"
[[ $failed -eq 0 ]]

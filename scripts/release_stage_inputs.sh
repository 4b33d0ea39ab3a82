#!/bin/bash
# Release stage inputs: every stamp of the release stages is written again from the working tree, with the stages'
# results held as they are (make -o), and compared with the stamp that the last build left. A stamp holds the
# checksums of a stage's inputs, so an equal stamp means that the stage would not run again. The stamps are put
# back as they were afterwards.
# Usage: scripts/release_stage_inputs.sh [BUILD_DIR]
# A derivative's stages are compared with STAGE_MAKE, its make command without BUILD_DIR, and STAGE_FOLDERS,
# its level folders under BUILD_DIR.
set -u
build=${1:-build}
folders=${STAGE_FOLDERS:-demod_part neiva_demod}
stage_make=${STAGE_MAKE:-make --no-print-directory}
saved=$(mktemp -d)

stamps=$(cd "$build" 2>/dev/null && find $folders -name '*.stamp' -not -path 'eco/handoff/*' 2>/dev/null | sort)
[ -n "$stamps" ] || { echo "FAIL: release stage inputs: no stamps under $build"; exit 1; }
for stamp in $stamps; do
    mkdir -p "$saved/$(dirname "$stamp")"
    cp -p "$build/$stamp" "$saved/$stamp"
done
restore() {
    for stamp in $stamps; do cp -p "$saved/$stamp" "$build/$stamp"; done
    rm -rf "$saved"
}
trap restore EXIT

held=()
for file in $(cd "$build" && find $folders -type f -not -name '*.stamp' -not -name '*.log' \
        -not -path 'eco/handoff/*'); do
    held+=(-o "$build/$file")
done

targets=$(for stamp in $stamps; do printf "%s " "$build/$stamp"; done)
if ! eval "$stage_make -k BUILD_DIR=$build ${held[*]} $targets" > "$saved/make.log" 2>&1; then
    tail -n 20 "$saved/make.log"
    echo "FAIL: release stage inputs: make could not write the stamps"
    exit 1
fi

changed=0
for stamp in $stamps; do
    if ! cmp -s "$saved/$stamp" "$build/$stamp"; then
        echo "changed: $stamp"
        diff "$saved/$stamp" "$build/$stamp" | grep '^[<>]' | head -n 4
        changed=$((changed + 1))
    fi
done
count=$(echo "$stamps" | wc -l)
if [ $changed -ne 0 ]; then
    echo "FAIL: release stage inputs: $changed of $count stamps changed"
    exit 1
fi
echo "PASS: release stage inputs: $count stamps unchanged"

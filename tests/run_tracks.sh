#!/bin/bash
# OPEN_TRACKS builds of dfs_detector, 24 and 32 slots (the bench covers the default 16); arguments go to both runs as plusargs
set -u
cd "$(dirname "$0")/.."

build=build/bench
design_file=${DESIGN_JSON:-design.json}
export OBJCACHE=

if [ ! -f "$design_file" ]; then
    echo "FAIL: $design_file is missing"
    exit 1
fi

# Design files, include folders and defines
mapfile -t design < <(python3 - "$design_file" <<'PY'
import json
import sys
design = json.load(open(sys.argv[1]))
for path in design["files"]:
    print(path)
for folder in design.get("inc") or []:
    print("-I" + folder)
for define in design.get("defines") or []:
    print("-D" + define)
PY
)
if [ ${#design[@]} -eq 0 ]; then
    echo "FAIL: design.json lists no files"
    exit 1
fi

status=0
for slots in 24 32; do
    folder=$build/tracks$slots
    rm -rf "$folder"
    mkdir -p "$folder"

    # Build
    if ! verilator --binary --timing --timescale 1ns/1ps -j 4 \
            -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-UNOPTFLAT \
            -DFUNCTIONAL -DUNIT_DELAY= -I. \
            --top-module tracks_tb -GOPEN_TRACKS=$slots --Mdir "$folder/obj" -o tracks_tb \
            tests/models/ICGx1_ASAP7_75t_L.v tb/models/*.v "${design[@]}" tests/tracks_tb.sv \
            > "$folder/build.log" 2>&1; then
        echo "FAIL: OPEN_TRACKS $slots does not build, see $folder/build.log"
        grep -m 5 '%Error' "$folder/build.log"
        status=1
        continue
    fi

    # Run
    timeout 600 "$folder/obj/tracks_tb" "$@" +period_ns=1 > "$folder/run.log" 2>&1
    code=$?
    last=$(grep -v -e '^- ' -e '^\s*$' "$folder/run.log" | tail -n 1)
    if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$folder/run.log" \
            || ! grep -q "OPEN_TRACKS $slots: frames lost 0," "$folder/run.log"; then
        echo "FAIL: OPEN_TRACKS $slots, see $folder/run.log"
        grep -m 5 -e '^ERROR' -e '%Error' -e '%Fatal' "$folder/run.log"
        status=1
    else
        echo "PASS: OPEN_TRACKS $slots ($(grep -m 1 "OPEN_TRACKS $slots:" "$folder/run.log"))"
    fi
done
exit $status

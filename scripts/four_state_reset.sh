#!/bin/bash
# Four-state reset simulation of the dfs_detector RTL in Icarus
set -u
cd "$(dirname "$0")/.."

build=build/checks/four_state
design_file=${DESIGN_JSON:-design.json}
break_reset=0
cycles=2000

for argument in "$@"; do
    case $argument in
        --break) break_reset=1 ;;
        --cycles=*) cycles=${argument#--cycles=} ;;
        *) echo "usage: $0 [--break] [--cycles=N]"; echo "FAIL: unknown argument $argument"; exit 2 ;;
    esac
done

if [ ! -f "$design_file" ]; then
    echo "FAIL: $design_file is missing"
    exit 1
fi

mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_file")
if [ ${#design[@]} -eq 0 ]; then
    echo "FAIL: $design_file lists no files"
    exit 1
fi

rm -rf "$build"
mkdir -p "$build"

# Broken copy of the RTL
# The reset of pready in apb_regs is dropped, so the APB ready flop comes out of reset unknown.
if [ $break_reset -eq 1 ]; then
    mkdir -p "$build/rtl"
    broken=()
    for path in "${design[@]}"; do
        copy=$build/rtl/$(basename "$path")
        cp "$path" "$copy"
        broken+=("$copy")
    done
    target=$build/rtl/apb_regs.v
    before=$(grep -c "pready <= 1'b0;" "$target")
    python3 - "$target" <<'PY'
import sys
path = sys.argv[1]
lines = open(path).read().split("\n")
for index, line in enumerate(lines):
    if line.strip() == "pready <= 1'b0;":
        del lines[index]
        break
open(path, "w").write("\n".join(lines))
PY
    after=$(grep -c "pready <= 1'b0;" "$target")
    if [ "$after" -ne $((before - 1)) ]; then
        echo "FAIL: could not remove the pready reset from the copy of apb_regs.v"
        exit 1
    fi
    echo "BREAK: reset of pready removed in $target"
    design=("${broken[@]}")
fi

# Build
# The testbench goes first so that its timescale also covers the RTL and models.
if ! iverilog -g2012 -o "$build/sim.vvp" -s four_state_tb \
        tests/four_state_tb.v tests/models/ICGx1_ASAP7_75t_L.v tb/models/*.v "${design[@]}" \
        > "$build/build.log" 2>&1; then
    echo "FAIL: the RTL does not build in Icarus, see $build/build.log"
    head -n 5 "$build/build.log"
    exit 1
fi

# Run
start=$(date +%s)
timeout 900 vvp -n "$build/sim.vvp" +cycles=$cycles > "$build/run.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

grep -e '^ARMED' -e '^RELEASE' -e '^DATA' -e '^CONTROL' "$build/run.log"
grep -m 5 '^UNKNOWN' "$build/run.log"

early_errors=$(sed -n '1,/^ARMED/p' "$build/run.log" | grep -c '^ERROR')
echo "Model errors before the reset acted (information): $early_errors"

# Model errors after the reset acted, such as an SRAM enable that is unknown at a clock edge
model_errors=$(sed -n '/^ARMED/,$p' "$build/run.log" | grep -v '^UNKNOWN' | grep -c -i 'error')
if [ "$model_errors" -gt 0 ]; then
    echo "Model errors after the reset acted: $model_errors"
    sed -n '/^ARMED/,$p' "$build/run.log" | grep -v '^UNKNOWN' | grep -i -m 5 'error'
fi

if [ $code -ne 0 ] || ! grep -q '^RESULT PASS' "$build/run.log" || [ "$model_errors" -gt 0 ]; then
    echo "FAIL: four-state reset, $cycles clk cycles after release, ${seconds} s, see $build/run.log"
    exit 1
fi
echo "PASS: four-state reset, control outputs known from the reset on, $cycles clk cycles after release, ${seconds} s"

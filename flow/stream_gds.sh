#!/bin/bash
# Stream the final DEF to GDS with the kit's cell layouts
set -euo pipefail
build=$1
platform=$FLOW_HOME/platforms/asap7
lefs=("$platform/lef/asap7_tech_1x_201209.lef" "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
      "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef")
for macro in fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64 fakeram7_256x32; do
    lefs+=("$platform/lef/$macro.lef")
done

# The technology file names its LEFs relative to the DEF's folder; streamed without them, the GDS
# would lose its vias with only a warning.
${PYTHON_EXE:-python3} "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
    --output "$build/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$build"

# The SRAM models of the kit have no layout, so their cells stay empty
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dfs_detector -rd in_def="$build/6_final.def" \
    -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds" \
    -rd seal_file="" -rd out_file="$build/6_final.gds" -rd tech_file="$build/klayout.lyt" -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" > "$build/logs/gds.log" 2>&1 || { tail -n 20 "$build/logs/gds.log"; exit 1; }
if grep -q "ERROR" "$build/logs/gds.log"; then
    grep "ERROR" "$build/logs/gds.log" | head
    exit 1
fi
grep -c "^\[WARNING\]" "$build/logs/gds.log" | sed 's/^/gds: warnings /'
ls -l "$build/6_final.gds" | awk '{ print "gds: " $5 " bytes" }'

#!/usr/bin/env bash
# ============================================================================
# gds.sh  Stream the final layout with the kit's cell layouts
# ============================================================================
set -euo pipefail

design=$1
out=$2
stage=$3
shift 3
extra_lefs=()
extra_gds=()
for view in "$@"; do
  case "$view" in
    *.lef) extra_lefs+=("$(realpath "$view")") ;;
    *.gds) extra_gds+=("$(realpath "$view")") ;;
  esac
done

kit=${FLOW_HOME:?}/platforms/asap7
tech=$(realpath "$out")/klayout.lyt

# The technology's LEF paths count from the DEF's folder, so the file is
# made in the output folder with absolute paths.
${PYTHON_EXE:-python3} "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$kit/KLayout/asap7.lyt" \
  --output "$tech" \
  --lef-files "$kit/lef/asap7_tech_1x_201209.lef" \
    "$kit"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
    "$kit/lef/fakeregfile_64x64.lef" "$kit/lef/fakeram_256x128.lef" "$kit/lef/fakeram7_256x32.lef" \
    "${extra_lefs[@]}" \
  --reference-dir "$(realpath "$out")"

# The fake memories have no layout, so their cells stay empty.
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$(realpath "$out")/$stage.def" \
  -rd in_files="$(echo "$kit"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds "${extra_gds[@]}")" \
  -rd seal_file="" \
  -rd out_file="$(realpath "$out")/$stage.gds" \
  -rd tech_file="$tech" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"

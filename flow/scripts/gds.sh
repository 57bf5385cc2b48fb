#!/bin/bash
# usage: flow/scripts/gds.sh DESIGN DEF GDS [LEF_OR_GDS...]
# streams a routed DEF to GDS with the kit's cells and any macro views given after it
set -euo pipefail

design=$1
def=$2
gds=$3
shift 3

kit=$FLOW_HOME/platforms/asap7
lefs=("$kit/lef/asap7_tech_1x_201209.lef")
layouts=()
for vt in L R SL; do
    lefs+=("$kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
    layouts+=("$kit/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done
for view in "$@"; do
    case $view in
        *.lef) lefs+=("$view") ;;
        *.gds) layouts+=("$view") ;;
        *) echo "gds.sh: unknown view $view" >&2; exit 1 ;;
    esac
done

# the technology file names its LEFs relative to the DEF's folder, or the vias are lost
tech=$(dirname "$gds")/$design.lyt
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$kit/KLayout/asap7.lyt" \
    --output "$tech" --lef-files "${lefs[@]}" --reference-dir "$(dirname "$def")"

# the SRAM views are abstracts without layout
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$design" -rd in_def="$def" \
    -rd in_files="${layouts[*]}" -rd seal_file="" -rd out_file="$gds" -rd tech_file="$tech" \
    -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"

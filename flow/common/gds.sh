#!/usr/bin/env bash
# GDS of a level: the final DEF streamed with the cells' layouts
set -euo pipefail
python=${PYTHON_EXE:-python3}
root=$PWD
cd "$OUT_DIR"

absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$root/$1" ;;
  esac
}

# Technology file whose LEF paths count from the DEF's folder
lefs=()
for lef in $LEFS; do
  lefs+=("$(absolute "$lef")")
done
inputs=""
for gds in $GDS_INPUTS; do
  inputs="$inputs $(absolute "$gds")"
done
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt" \
  --output klayout.lyt --lef-files "${lefs[@]}" --reference-dir .

# No GDS read into the stream may hold a cell under the name of one of this
# level's generated vias, which would take the shapes of both
# (flow/common/gds_vias.py).
"$python" "$root/flow/common/gds_vias.py" clash 6_final.def $inputs

# The register files have no layout, so they stay empty cells.
export GDS_ALLOW_EMPTY='fake.*'
klayout -zz -rd design_name="$LEVEL" -rd in_def=6_final.def -rd in_files="$inputs" -rd seal_file="" \
  -rd out_file=6_final.gds -rd tech_file=klayout.lyt -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py" \
  2>&1 | tee gds.log

# A LEF that did not load only gives warnings, and the GDS then lacks vias
# or cells.
if grep -E "Macro not found in LEF|Invalid via name|Cannot determine routing layers|orphan cell" gds.log \
    | grep -v "No orphan cells"; then
  echo "GDS stream lost cells or vias"
  exit 1
fi
test -s 6_final.gds

# The level's generated vias take its name, so that a level above can read
# this GDS beside its own vias.
"$python" "$root/flow/common/gds_vias.py" rename 6_final.def 6_final.gds "$LEVEL"

#!/usr/bin/env bash
# GDS of coot_trx from build/flow/6_final.def: the cells', pads' and SRAMs'
# layouts merged, then the seal ring, fill and a check of the reserved corner.
# Usage: flow/gds/stream.sh BUILD_FOLDER (make gds passes build/flow)
set -euo pipefail

build="$(realpath "$1")"
flow_dir="$(realpath "$(dirname "$0")/..")"
kit_klayout="$PDK_ROOT/ihp-sg13g2/libs.tech/klayout"
objects="$build/objects/gds"
mkdir -p "$objects"
log="$build/6_gds.log"
: > "$log"

step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "--- $name" | tee -a "$log"
  "$@" >> "$log" 2>&1
  echo "--- $name: $((SECONDS - start)) s" | tee -a "$log"
}

# Technology for the DEF reader
# KLayout finds the LEFs relative to the DEF's folder, so the paths are
# written relative to the build folder that holds 6_final.def. Streamed
# from elsewhere, the GDS would lose its vias with only a warning.
step "technology" python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/sg13g2.lyt" \
  --output "$objects/klayout.lyt" \
  --lef-files "$PLATFORM_DIR/lef/sg13g2_tech.lef" "$PLATFORM_DIR/lef/sg13g2_stdcell.lef" $ADDITIONAL_LEFS \
  --reference-dir "$build" \
  --map-files "$PLATFORM_DIR/sg13g2.map"

# Merge
# The SRAMs' bit-cell kit holds cells without layers of their own.
step "merge" env GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
  klayout -zz -rd design_name=coot_trx \
  -rd in_def="$build/6_final.def" \
  -rd in_files="$PLATFORM_DIR/gds/sg13g2_stdcell.gds $ADDITIONAL_GDS" \
  -rd seal_file="" \
  -rd out_file="$objects/6_1_merged.gds" \
  -rd tech_file="$objects/klayout.lyt" \
  -rd layer_map="$PLATFORM_DIR/sg13g2.map" \
  -r "$FLOW_HOME/util/def2stream.py"

# Seal ring around the whole die
read -r die_width die_height < <(awk '/^UNITS DISTANCE MICRONS/ {unit = $4} /^DIEAREA/ {print $7 / unit, $8 / unit}' "$build/6_final.def")
step "seal ring" env PDK=ihp-sg13g2 KLAYOUT_PATH="$kit_klayout" \
  klayout -n sg13g2 -zz -r "$kit_klayout/tech/scripts/sealring.py" \
  -rd width="$die_height" -rd height="$die_width" \
  -rd input="$objects/6_1_merged.gds" -rd output="$objects/6_2_seal.gds"

# Fill
# The kit's fill script takes Metal1 to TopMetal2, and the flow's own fill
# takes Activ and GatPoly, because the kit's Activ step has not ended within
# half an hour on this die. Both keep out of the reserved corner, which
# fill.py marks as no-fill first.
step "Activ and GatPoly fill" klayout -zz -r "$flow_dir/gds/fill.py" \
  -rd input="$objects/6_2_seal.gds" -rd output="$objects/6_3_active_fill.gds" \
  -rd corner="$build/6_final_corner.txt"
step "metal fill" env PDK=ihp-sg13g2 KLAYOUT_PATH="$kit_klayout" \
  klayout -n sg13g2 -zz -r "$kit_klayout/tech/scripts/filler.py" \
  -rd output_file="$objects/6_4_fill.gds" -rd no_activ "$objects/6_3_active_fill.gds"

# Reserved corner
step "reserved corner" klayout -zz -r "$flow_dir/gds/check_corner.py" \
  -rd input="$objects/6_4_fill.gds" -rd corner="$build/6_final_corner.txt"

cp "$objects/6_4_fill.gds" "$build/6_final.gds"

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
# The kit's fill script is used for TopMetal1 and TopMetal2 alone. Its
# Metal1 to Metal5 fill puts 44 to 49% of metal where a layer is empty and
# next to none between the pins and via landings of packed cells, which
# left 11 to 15 windows of 800 um on each of Metal2 to Metal5 under the 25%
# minimum, and Metal2 under its 35% global minimum. Its Activ step had not ended within
# half an hour on this die. fill.py fills those layers instead, and its
# device step draws the no-fill marks over the reserved corner, which the
# metal step keeps out of (TopMetal1 and TopMetal2 may cross the corner).
step "Activ and GatPoly fill" klayout -zz -r "$flow_dir/gds/fill.py" -rd step=device \
  -rd input="$objects/6_2_seal.gds" -rd output="$objects/6_3_device_fill.gds" \
  -rd corner="$build/6_final_corner.txt"
step "Metal1 to Metal5 fill" klayout -zz -r "$flow_dir/gds/fill.py" -rd step=metal \
  -rd input="$objects/6_3_device_fill.gds" -rd output="$objects/6_4_metal_fill.gds"
step "TopMetal fill" env PDK=ihp-sg13g2 KLAYOUT_PATH="$kit_klayout" \
  klayout -n sg13g2 -zz -r "$kit_klayout/tech/scripts/filler.py" \
  -rd output_file="$objects/6_5_fill.gds" -rd no_activ -rd no_metal "$objects/6_4_metal_fill.gds"

# Reserved corner
step "reserved corner" klayout -zz -r "$flow_dir/gds/check_corner.py" \
  -rd input="$objects/6_5_fill.gds" -rd corner="$build/6_final_corner.txt"

cp "$objects/6_5_fill.gds" "$build/6_final.gds"

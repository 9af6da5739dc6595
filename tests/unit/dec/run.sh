#!/bin/sh
# Decoder unit bench: every transrated slice of the project's test streams, bin by bin and word by word
# against the reference model. Usage: tests/unit/dec/run.sh [STALL] [BUILD_FOLDER]
set -e
cd "$(dirname "$0")/../../.."
stall=${1:-0}
out=${2:-build/dec/unit}
mkdir -p $out

files="rtl/trx_pkg.sv rtl/ctx_select_pkg.sv rtl/cabac_dec_pkg.sv rtl/ctx_select_init.sv rtl/ctx_select.sv
rtl/cabac_dec_window.sv rtl/cabac_dec_engine.sv rtl/cabac_dec_step.sv rtl/cabac_dec_output.sv rtl/cabac_dec_hint.sv
rtl/cabac_dec_context.sv rtl/cabac_dec_candidate.sv rtl/cabac_dec_write.sv rtl/cabac_dec.sv tests/unit/dec/tb_cabac_dec.sv"

verilator --binary --timing -j ${JOBS:-4} -Wno-fatal -Wno-lint -Wno-style --top-module tb_cabac_dec \
  $files --Mdir $out/obj -o tb > $out/build.log 2>&1

failed=0
run_case() {
  name=$1
  shift
  python3 tests/unit/dec/prepare.py "$@" $out/$name > $out/$name.prepare.log
  $out/obj/tb +tokens=$(cat $out/$name/count.txt) +FOLDER=$out/$name +stall=$stall > $out/$name.run.log
  if python3 tests/unit/dec/compare.py $out/$name > $out/$name.compare.log && ! grep -q "^ERROR" $out/$name.run.log; then
    verdict=pass
  else
    verdict=fail
    failed=1
  fi
  echo "$name $verdict $(grep RESULT $out/$name.run.log)"
}

for stream in tests/cases/*.264; do
  name=$(basename $stream .264)
  if python3 tests/unit/dec/prepare.py $stream $out/$name | grep -q "^slices 0 "; then
    continue
  fi
  run_case $name $stream
done
run_case mixed_main_cut tests/cases/mixed_main.264 --cut 40

if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"

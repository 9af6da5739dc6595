#!/bin/bash
# Top-level bench on the RTL outside sign-off, with the kit's SRAM and cell models.
# Usage: scripts/bench_rtl.sh BUILD_FOLDER [RUN ...]   (JOBS runs side by side, default 4)
set -e
cd "$(dirname "$0")/.."
out=$1
shift

# each run's plusargs as sign-off gives them, by test name
table=$(python3 -c 'import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry.split()[0].split("=", 1)[1], entry)')
runs=${*:-$(echo "$table" | cut -d" " -f1)}

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for m in 2P_512x16 1P_512x64 1P_512x32 1P_256x64 2P_512x32; do
  models="$models $sram/RM_IHPSG13_${m}_c2_bm_bist.v"
done
models="$models tb/models/pads.v $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
sources=$(python3 scripts/rtl_order.py | python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)))")

mkdir -p $out/logs
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module coot_trx_tb -j ${JOBS:-4} \
  --Mdir $out/obj -o sim $models $sources tb/coot_trx_tb.sv > $out/build.log 2>&1 || { echo "build failed: $out/build.log"; exit 1; }

run() {
  local args=$(echo "$table" | awk -v name=$1 '$1 == name { $1 = ""; print }')
  if [ -z "$args" ]; then
    printf "%-13s %6.2f s  %s\n" $1 0 "BENCH FAIL: no such run in design.json"
    return
  fi
  local start=$(date +%s.%N)
  $out/obj/sim $args +period_ns=8.5 > $out/logs/$1.log 2>&1 || true
  local end=$(date +%s.%N)
  printf "%-13s %6.2f s  %s\n" $1 $(echo "$end - $start" | bc) "$(grep -v '^- ' $out/logs/$1.log | tail -1)"
}
export -f run
export out table
printf "%s\n" $runs | xargs -P ${JOBS:-4} -I{} bash -c 'run {}' | tee $out/summary.txt
! grep -qv "BENCH PASS" $out/summary.txt

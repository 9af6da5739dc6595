#!/bin/sh
# Encoder unit benches: the engine against random operation streams, then the whole unit against the model.
# Usage, from the repository root: tests/unit/enc/run.sh [BUILD_FOLDER]   (JOBS compile threads, default 4)
set -e
build=${1:-build/enc/unit}
mkdir -p "$build"
status=0

# engine bench
verilator --binary -j ${JOBS:-4} -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module engine_tb -Mdir "$build/engine" \
  rtl/cabac_enc_pkg.sv rtl/cabac_enc_range.sv rtl/cabac_enc_low.sv rtl/cabac_enc_packer.sv \
  tests/unit/enc/engine_tb.sv > "$build/engine.log" 2>&1
for seed in 1 2 3 4 5 6 7 8 9 10 11 12; do
  python3 tests/unit/enc/engine_vectors.py $seed "$build/engine$seed"
  "$build/engine/Vengine_tb" +prefix="$build/engine$seed" +stall=$((seed % 3 * 20)) +ready=$((100 - seed % 4 * 25)) \
    > "$build/engine$seed.log"
  grep -q "RESULT PASS" "$build/engine$seed.log" || { echo "engine seed $seed failed"; status=1; }
done

# unit bench against the model
verilator --binary -j ${JOBS:-4} -Wno-fatal -Wno-lint -Wno-style --top-module cabac_enc_tb -Mdir "$build/unit" \
  rtl/trx_pkg.sv rtl/ctx_select_pkg.sv rtl/cabac_enc_pkg.sv rtl/ctx_select.sv rtl/ctx_select_init.sv \
  rtl/mb_rewrite.sv rtl/mb_rewrite_decide.sv rtl/mb_rewrite_predict.sv rtl/mb_rewrite_queue.sv \
  rtl/mb_rewrite_view.sv tests/unit/enc/sg13g2_slgcp_1.sv rtl/clock_gate.sv rtl/cabac_enc.sv rtl/cabac_enc_reader.sv rtl/cabac_enc_block.sv rtl/cabac_enc_syntax.sv rtl/cabac_enc_issue.sv \
  rtl/cabac_enc_range.sv rtl/cabac_enc_low.sv rtl/cabac_enc_packer.sv tests/unit/enc/cabac_enc_tb.sv \
  > "$build/unit.log" 2>&1
run_case() {
  name=$1
  shift
  "$build/unit/Vcabac_enc_tb" +case="$build/$name" "$@" > "$build/$name.log" 2>&1 || true
  grep "RESULT" "$build/$name.log" || echo "RESULT FAIL case $name (no result line)"
  grep "STATES" "$build/$name.log" || true
  grep -q "RESULT PASS" "$build/$name.log" || status=1
}
for stream in qp_rule pcm alternate drop mixed_main mixed_rows workload narrow_1 narrow_2; do
  python3 tests/unit/enc/enc_case.py tests/cases/$stream.264 40 "$build/$stream" > /dev/null
  run_case $stream
done
run_case pcm +commit_delay=30 +ready=40 +decisions=30
run_case mixed_main +commit_delay=20 +ready=50 +decisions=50
run_case workload +commit_delay=5 +ready=30 +decisions=80
run_case mixed_main +commit_delay=3 +ready=5
for cut in 0 1 3; do
  python3 tests/unit/enc/enc_case.py tests/cases/mixed_rows.264 40 "$build/cut$cut" 1000 $cut > /dev/null
  run_case cut$cut
done
exit $status

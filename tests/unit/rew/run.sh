#!/bin/sh
# Unit testbenches of mb_rewrite and syntax_buffer (Verilator), run from the repository root.
# Generated streams and simulator builds go to build/rew, and JOBS sets the compile threads (default 4).
# The model's slice dumps are taken from build/model/dumps when present; a case without its dump counts as
# a failure.
set -u
root=$(pwd)
work=$root/build/rew
mkdir -p "$work"
failures=0

verilator --binary --timing -j ${JOBS:-4} -Wno-fatal -Wno-lint -Wno-style --top-module mb_rewrite_tb -Mdir "$work/obj_rew" \
  tests/unit/rew/mb_rewrite_tb.sv rtl/mb_rewrite.sv rtl/mb_rewrite_view.sv rtl/mb_rewrite_predict.sv \
  rtl/mb_rewrite_decide.sv rtl/mb_rewrite_queue.sv > "$work/build_rew.log" 2>&1 || { echo "FAIL build of mb_rewrite_tb"; exit 1; }
verilator --binary --timing -j ${JOBS:-4} -Wno-fatal -Wno-lint -Wno-style --top-module syntax_buffer_tb -Mdir "$work/obj_syn" \
  tests/unit/rew/syntax_buffer_tb.sv rtl/syntax_buffer.sv > "$work/build_syn.log" 2>&1 || { echo "FAIL build of syntax_buffer_tb"; exit 1; }

run() {
  name=$1
  shift
  result=$(timeout 600 "$@" 2>&1 | grep -E "^(checked|PASS|FAIL|ERROR)" | head -4)
  echo "$name: $(echo "$result" | tr '\n' ' ')"
  echo "$result" | grep -q "^PASS" || failures=$((failures + 1))
}

# random streams: even seeds end macroblocks right after their last MVD
for seed in $(seq 1 30); do
  threshold=$(( (seed * 7) % 40 ))
  stress=""
  [ $((seed % 2)) = 0 ] && stress=--stress
  python3 tests/unit/rew/gen_rewrite.py --seed $seed --threshold $threshold --slices 60 $stress --out "$work/random$seed"
  run "random $seed $stress" "$work/obj_rew/Vmb_rewrite_tb" +dec="$work/random$seed.dec.txt" +enc="$work/random$seed.enc.txt" +threshold=$threshold
done

# the model's slice dumps, with each case's SKIP_THRESHOLD
for case in qp_rule alternate pcm drop passthrough workload mixed damaged; do
  if [ ! -d build/model/dumps/$case ] || [ ! -f tb/vectors/$case.regs.hex ]; then
    echo "model $case: FAIL (dump or register file missing)"
    failures=$((failures + 1))
    continue
  fi
  threshold=$(grep -i '^08' tb/vectors/$case.regs.hex | tail -1 | cut -c3-10)
  threshold=$(printf '%d' 0x${threshold:-0})
  python3 tests/unit/rew/records_to_events.py build/model/dumps/$case --out "$work/model_$case" > "$work/model_$case.notes"
  run "model $case" "$work/obj_rew/Vmb_rewrite_tb" +dec="$work/model_$case.dec.txt" +enc="$work/model_$case.enc.txt" +threshold=$threshold
done

run "syntax_buffer" "$work/obj_syn/Vsyntax_buffer_tb"

echo "$failures failing runs"
[ $failures = 0 ]

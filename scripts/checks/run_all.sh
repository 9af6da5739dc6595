#!/bin/bash
# The project's own checks on one database, and the skip latency on the RTL.
# Usage: scripts/checks/run_all.sh [--self-test] DATABASE
# With --self-test every check runs on its bad input and must report FAIL.
set -u

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
if [ $# -ne 1 ]; then
  echo "usage: $0 [--self-test] DATABASE" >&2
  exit 2
fi
database=$(realpath -m "$1")
cd "$(dirname "$0")/../.."
logs=build/checks/run_all$([ $self_test = 1 ] && echo _self_test)
mkdir -p $logs

option=()
[ $self_test = 1 ] && option=(--self-test)

# The two Icarus runs take one thread each, side by side
python3 scripts/checks/scan_shift.py "${option[@]}" "$database" > $logs/scan.log 2>&1 &
scan=$!
python3 scripts/checks/four_state.py "${option[@]}" "$database" > $logs/fourstate.log 2>&1 &
fourstate=$!
python3 scripts/checks/chip_targets.py "${option[@]}" --gds "${database%.odb}.gds" "$database" > $logs/chip.log 2>&1
python3 scripts/checks/clock_tree.py "${option[@]}" "$database" > $logs/clock.log 2>&1
python3 scripts/checks/skip_latency.py "${option[@]}" > $logs/skip.log 2>&1
wait $scan $fourstate

# A self-test passes only when its check fails for every planted reason
# (reasons separated by |). The core_clk tree skew is over its budget on the
# sixteenth run's database without any plant, so that reason is the planted
# sink named as the tree's latest.
failed=0
for check in "scan:scan shift:chain 2: " "fourstate:four-state:interrupt unknown" "skip:skip latency:limit 1;" \
             "chip:chip targets:corner cells, corner metal, corner GDS" "clock:clock tree:io_clk skew|latest planted sink|useful skew offset"; do
  IFS=: read -r file name reasons <<< "$check"
  log=$logs/$file.log
  line=$(grep -E "^(PASS|FAIL) $name:" $log | tail -1)
  [ -n "$line" ] || line="FAIL $name: no verdict (see $log)"
  if [ $self_test = 1 ]; then
    missing=""
    IFS="|" read -ra parts <<< "$reasons"
    for reason in "${parts[@]}"; do
      case $line in
        FAIL*"$reason"*) ;;
        *) missing="$missing '$reason'" ;;
      esac
    done
    if [ -z "$missing" ]; then
      echo "PASS $name self-test: ${line#FAIL $name: }"
    else
      echo "FAIL $name self-test: expected a failure on$missing, got: $line"
      failed=1
    fi
  else
    echo "$line"
    case $line in PASS*) ;; *) failed=1 ;; esac
  fi
done
exit $failed

#!/bin/sh
# ctx_select unit bench. Usage, from the repository root: tests/unit/ctx/run.sh [BUILD_FOLDER] [RTL_FOLDER]
set -e
build=${1:-build/ctx/unit}
rtl=${2:-rtl}
mkdir -p "$build"

verilator --binary --timing -j ${JOBS:-4} -Wno-fatal -Wno-lint -Wno-style --top-module ctx_select_tb --Mdir "$build/obj" -o tb \
  $rtl/trx_pkg.sv $rtl/ctx_select_pkg.sv $rtl/ctx_select_init.sv $rtl/ctx_select.sv tests/unit/ctx/ctx_select_tb.sv \
  > "$build/build.log" 2>&1 || { echo "build failed: $build/build.log"; exit 1; }
"$build/obj/tb" > "$build/run.log" 2>&1 || true
grep "^ERROR" "$build/run.log" || true
grep "^RESULT" "$build/run.log" || { echo "RESULT FAIL: no result line in $build/run.log"; exit 1; }
grep -q "^RESULT PASS" "$build/run.log"

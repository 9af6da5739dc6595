#!/usr/bin/env bash
# Usage: flow/check_views.sh VIEWS_FOLDER CORNER ...
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 VIEWS_FOLDER CORNER ..." >&2
  exit 2
fi
views="$1"
shift
failed=0

fail() {
  echo "views: FAIL $1"
  failed=1
}

# File, then the patterns that its text must hold. A pattern starting with
# ! must not occur.
expect() {
  local file="$views/$1"
  shift
  if [ ! -s "$file" ]; then
    fail "$file missing or empty"
    return
  fi
  local pattern
  for pattern in "$@"; do
    if [ "${pattern:0:1}" = "!" ]; then
      grep -q -E -- "${pattern:1}" "$file"
      [ $? -eq 1 ] || fail "$file holds /${pattern:1}/"
    else
      grep -q -E -- "$pattern" "$file" || fail "$file lacks /$pattern/"
    fi
  done
  ls -l "$file"
}

# Layout and abstract
# A GDS stream begins with its HEADER record (length 6, type 0x0002).
expect coot_trx.gds
header=$(head -c 4 "$views/coot_trx.gds" 2> /dev/null | od -An -tx1 | tr -d ' \n')
[ "$header" = "00060002" ] || fail "$views/coot_trx.gds does not begin with a GDS header ($header)"
expect coot_trx.lef '^MACRO coot_trx$' '^ *PIN core_clk$' '^END coot_trx$'

# Netlists
expect coot_trx_physical.v '^module coot_trx' 'sg13g2_fill_' 'bondpad_70x70' '\.VDD\(VDD\)' '^endmodule'
expect coot_trx.v '^module coot_trx' 'sg13g2_IOPadIn ' '!sg13g2_fill_|sg13g2_antennanp|bondpad_70x70|sg13g2_Filler' '^endmodule'

# Constraints by mode
expect coot_trx_func.sdc 'create_clock -name core_clk -period 8.5 '
expect coot_trx_shift.sdc 'create_clock -name core_clk -period 40.0 '

# Timing and parasitics by corner
for corner in "$@"; do
  expect "coot_trx_$corner.lib" "^library \\(coot_trx_$corner\\)" '^ *cell \("?coot_trx"?\)' 'related_pin *: *"?core_clk"?' \
    'timing_type *: *"?setup_rising"?' 'timing_type *: *"?hold_rising"?'
  expect "coot_trx_$corner.spef" '^\*DESIGN "coot_trx"' '^\*C_UNIT [0-9.]+ PF$' '^\*D_NET '
done

if [ $failed -ne 0 ]; then
  echo "views: FAIL"
  exit 1
fi
echo "views: all present in $views"

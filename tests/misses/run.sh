#!/usr/bin/env bash
# ============================================================================
# run.sh  Listed misses, each expected to fail as recorded
# ============================================================================
# A run listed here fails on the present RTL. The script passes while each
# fails as recorded, and fails once a run passes, so that it goes into the
# bench and off the list, or when a run fails in another way.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${MISSES_BUILD:-$root/build/misses}
threads=${MISSES_THREADS:-4}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Partition bench
# ----------------------------------------------------------------------------

sources=$(cd "$root" && python3 -c "
import json
design = json.load(open('designs/sova_chan.json'))
print(' '.join(design['files']))")
(cd "$root" && verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --top-module chan_tb -Itb $sources rtl/mem/*.v tests/models/icg_cell.v tb/chan_tb.sv \
    -Mdir "$out/obj_chan" -o chan_tb) > "$out/build_chan.log" 2>&1 \
  || { tail -20 "$out/build_chan.log"; echo "FAIL  partition bench did not build"; exit 1; }

failed=0

# miss NAME PATTERN PLUSARGS: the run must fail with PATTERN in its log
miss() {
  local name=$1
  local pattern=$2
  shift 2
  local log="$out/$name.log"
  (cd "$root" && "$out/obj_chan/chan_tb" "$@") > "$log" 2>&1
  if grep -q 'BENCH PASS' "$log"; then
    echo "FAIL  $name passes now: take it into the bench and off the list"
    failed=$((failed + 1))
  elif grep -q "$pattern" "$log"; then
    echo "MISS  $name fails as listed: $(grep -m1 "$pattern" "$log")"
  else
    echo "FAIL  $name fails otherwise than listed ($log)"
    failed=$((failed + 1))
  fi
}

# R24: a unit completed before a run stop is returned unread
miss R24 'windows not delivered' +case=long +drops +part=1 +ready_pct=80 +seed=3

[ "$failed" -eq 0 ] && echo "listed misses: every one fails as recorded" || echo "listed misses: $failed not as recorded"
[ "$failed" -eq 0 ]

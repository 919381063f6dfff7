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

# bench NAME DESIGN: the partition bench of a design description
bench() {
  local name=$1
  local design=$2
  local sources bench_files bench_inc
  sources=$(cd "$root" && python3 -c "
import json
design = json.load(open('$design'))
print(' '.join(design['files']))")
  bench_files=$(cd "$root" && python3 -c "
import json
print(' '.join(json.load(open('$design'))['bench']['files']))")
  bench_inc=$(cd "$root" && python3 -c "
import json
print(' '.join('-I' + d for d in json.load(open('$design'))['bench']['inc']))")
  (cd "$root" && verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
      --top-module chan_tb $bench_inc $sources rtl/mem/*.v tests/models/icg_cell.v $bench_files \
      -Mdir "$out/obj_$name" -o chan_tb) > "$out/build_$name.log" 2>&1 \
    || { tail -20 "$out/build_$name.log"; echo "FAIL  partition bench $name did not build"; exit 1; }
}

bench chan designs/sova_chan.json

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

# Release 1.1 fixes R24 with ECO run_stop: the same run must pass on the
# patched RTL and bench that make eco-sources writes.
eco_design=build/eco/run_stop/designs/sova_chan.json
if [ -f "$root/$eco_design" ]; then
  bench run_stop "$eco_design"
  log="$out/R24_run_stop.log"
  (cd "$root" && "$out/obj_run_stop/chan_tb" +case=long +drops +part=1 +ready_pct=80 +seed=3) > "$log" 2>&1
  if grep -q 'BENCH PASS' "$log"; then
    echo "FIXED R24 in release 1.1: the run passes on the RTL and bench of eco/run_stop"
  else
    echo "FAIL  R24 fails on the RTL of eco/run_stop ($log)"
    failed=$((failed + 1))
  fi
else
  echo "FAIL  no patched sources at $eco_design (make eco-sources)"
  failed=$((failed + 1))
fi

# xing_miss RELEASE RTL TARGET WHAT COUNTED COUNT PATTERN...: on the RTL of
# RELEASE the crossing test's TARGET must fail, with COUNT lines that match
# COUNTED and every PATTERN in its output
xing_miss() {
  local release=$1 rtl=$2 target=$3 what=$4 counted=$5 count=$6
  shift 6
  local xing_log="$out/xing_$release.log"
  local pattern
  if make -s -C "$root/tests/xing" BUILD="$out/xing_$release" RTL_ROOT="$rtl" "$target" > "$xing_log" 2>&1 \
     || [ "$(grep -c "$counted" "$xing_log")" -ne "$count" ]; then
    echo "FAIL  $what on the $release RTL does not fail as listed ($xing_log)"
    failed=$((failed + 1))
    return
  fi
  for pattern in "$@"; do
    if ! grep -q "$pattern" "$xing_log"; then
      echo "FAIL  $what on the $release RTL does not fail as listed ($xing_log)"
      failed=$((failed + 1))
      return
    fi
  done
  echo "MISS  $what on the $release RTL fails as listed: $(grep -m1 "$counted" "$xing_log")"
}

# Release 1.3 fixes the first block of a run at the top and the unit
# offered after an rx reset in the crossing. On the 1.2 RTL the unit tests'
# cases of both must fail as recorded; test-top and test-xing run them on
# the RTL of eco/restart. The register ports of 1.2 and 1.3 take the core
# reset through the register reset alone, so the top's split run, which
# delays the port's own view of the core reset, has nothing to split there
# and is left out.
rtl12=$root/build/eco/run_stop
if [ -d "$rtl12/rtl" ]; then
  top_log="$out/top_1.2.log"
  WORK="$out/top_1.2" RTL_ROOT="$rtl12" SPLIT=no "$root/tests/top/run.sh" > "$top_log" 2>&1
  # held_reset fails as well, because the register port of 1.2 is the one
  # of 1.3 (see below).
  listed="back_0x300 back_32 back_4 back_5 held_reset rerun_head reset_head start_0x80000001 start_0xfffffffc"
  failing=$(grep -E '^[a-z0-9_]+: [0-9]+ passed, [1-9][0-9]* failed$' "$top_log" | cut -d: -f1 | sort | xargs)
  if [ "$failing" = "$listed" ] && grep -q 'bm_error on 105 of 105 words' "$top_log"; then
    echo "MISS  first block of a run on the 1.2 RTL fails as listed: $(grep -m1 'bm_error on 105 of 105 words' "$top_log" | sed 's/^ *//')"
  else
    echo "FAIL  first block of a run on the 1.2 RTL: failing cases '$failing', listed '$listed' ($top_log)"
    failed=$((failed + 1))
  fi

  xing_miss 1.2 "$rtl12" rx-reset "unit after an rx reset" '^FAIL engines 4 rx reset' 4 \
    'offered after the rx reset' 'drop pulse after the rx reset'
else
  echo "FAIL  no 1.2 sources at $rtl12 (make eco-sources)"
  failed=$((failed + 1))
fi

# top_miss RELEASE RTL SPLIT WHAT RUNS PATTERN...: on the RTL of RELEASE
# the top unit test must fail in RUNS alone, with every PATTERN in the log
# of the first of them
top_miss() {
  local release=$1 rtl=$2 split=$3 what=$4 run=$5
  shift 5
  local top_log="$out/top_$release.log"
  local run_log="$out/top_$release/${run%% *}.log"
  local failing pattern
  if [ ! -d "$rtl/rtl" ]; then
    echo "FAIL  no $release sources at $rtl"
    failed=$((failed + 1))
    return
  fi
  WORK="$out/top_$release" RTL_ROOT="$rtl" SPLIT=$split "$root/tests/top/run.sh" > "$top_log" 2>&1
  failing=$(grep -E '^[a-z0-9_]+: [0-9]+ passed, [1-9][0-9]* failed$' "$top_log" | cut -d: -f1 | sort | xargs)
  for pattern in "$@"; do
    if [ "$failing" != "$run" ] || ! grep -q "$pattern" "$run_log"; then
      echo "FAIL  $what on the $release RTL: failing cases '$failing', listed '$run' ($top_log)"
      failed=$((failed + 1))
      return
    fi
  done
  echo "MISS  $what on the $release RTL fails as listed: $(grep -m1 "$1" "$run_log")"
}

# Release 1.4 mends the register port across a short core reset. On the
# 1.3 RTL a write acknowledged just before the reset is served again once
# the reset ends, with cfg_req still held. held_reset must fail there with
# a cfg_ack that rises after cfg_req has fallen, the write undone by the
# reset back in METRIC_SHIFT and a next write lost to that acknowledge.
top_miss 1.3 "$root/build/eco/restart" no "acknowledged write across a core reset" held_reset \
  'cfg_ack rose with cfg_req 0' \
  'METRIC_SHIFT after the reset: read 00000003, expected 00000001' \
  'ERASE_THRESH after the next write: read 00000002, expected 00000004'

# Release 1.5 mends the register port's view of the core reset. On the 1.4
# RTL, with the state registers and the acknowledge registers reading the
# reset through delays of their own, a reset asserted just before the edge
# at which cfg_ack rises splits them. held_split must fail there with a
# next write lost to a repeated acknowledge, accesses that never end and
# that repeated acknowledge.
# reg_split fails there too, because the register reset of 1.4 is that of
# 1.5 (see below).
top_miss 1.4 "$root/build/eco/held_access" yes "core reset split across the register port" "held_split reg_split" \
  'ERASE_THRESH after the next write: read 00000002, expected 00000004' \
  'the first write never ended' \
  'cfg_ack rose 3 times for two writes'

# Release 1.6 mends the register reset in the register port and the rx
# reset in the crossing. On the 1.5 RTL, with groups of the port's
# registers reading the register reset through delays of their own, a
# reset asserted just before the edge at which the port takes a write
# lets a write land at an address that the host never drove, or with data
# that it never sent. reg_split must fail there with CTRL.RUN set by a
# write meant for TRACK_EN, and TRACK_EN written with 0.
top_miss 1.5 "$root/build/eco/reset_edge" yes "register reset split across the register port" reg_split \
  'to TRACK_EN, reset 5 ps before the edge: CTRL read 00000001, expected 00000000' \
  'TRACK_EN read 00000000, expected ffffffff or cc6c5535'

# On the 1.5 RTL, with the rx half's registers and the rx request reading
# the rx reset 20 or 50 ps after the ring's write enables, the crossing
# offers a unit whose last word the ring never took. rx-split must fail
# there in the four cases with those delays at each ENGINES.
rtl15=$root/build/eco/reset_edge
if [ -d "$rtl15/rtl" ]; then
  xing_miss 1.5 "$rtl15" rx-split "unit with an unwritten word after an rx reset" '^FAIL engines' 8 \
    'FAIL engines 4 rx split, registers and rx_req 20 ps late: 30 resets, 108 units read, 6 from the reset edge, 6 with a word not sent for them' \
    'ERROR unit block 100 slot 4 word 127 read'
else
  echo "FAIL  no 1.5 sources at $rtl15 (make edge-sources)"
  failed=$((failed + 1))
fi

[ "$failed" -eq 0 ] && echo "listed misses: every one fails as recorded" || echo "listed misses: $failed not as recorded"
[ "$failed" -eq 0 ]

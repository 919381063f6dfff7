#!/usr/bin/env bash
# ============================================================================
# run.sh  Partition simulation at ENGINES 4, 3 and 2
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${CHAN_BUILD:-$root/build/chan}
cases=$root/tests/cases
sources=${CHAN_SOURCES:-"$root/rtl/chan/*.v $root/rtl/lib/*.v $root/rtl/mem/*.v $root/tests/models/icg_cell.v"}
engines_list=${CHAN_ENGINES:-"4 3 2"}
threads=${CHAN_THREADS:-4}

total_passed=0
total_failed=0

# ----------------------------------------------------------------------------
# Build one model a size
# ----------------------------------------------------------------------------

build() {
  local engines=$1
  local dir=$out/obj_e$engines
  mkdir -p "$dir"
  verilator --cc --exe --build -j "$threads" -O2 \
    --top-module sova_chan -GENGINES="$engines" \
    -Wno-fatal -Wno-lint -Wno-style \
    -CFLAGS "-O2 -DENGINES=$engines" \
    -Mdir "$dir" -o tb_chan \
    "$root/tests/chan/tb_chan.cpp" $sources > "$dir/build.log" 2>&1
}

# ----------------------------------------------------------------------------
# Expected beats from the model
# ----------------------------------------------------------------------------

# expect NAME CASE PASS [model options]
expect() {
  local name=$1
  local case_dir=$2
  local pass=$3
  shift 3
  local dir=$out/expect/$name
  mkdir -p "$dir"
  (cd "$root" && python3 -m model.detect --case "$case_dir" --pass-length "$pass" \
     --out "$dir/det.hex" --lost-out "$dir/lost.hex" "$@") > "$dir/model.log" 2>&1
}

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

run() {
  local engines=$1
  shift
  local log
  echo "--- tb_chan $*"
  log=$("$out/obj_e$engines/tb_chan" "$@" 2>&1)
  echo "$log"
  local line
  line=$(echo "$log" | grep -E '^[0-9]+ passed, [0-9]+ failed$' | tail -n 1)
  if [ -z "$line" ]; then
    total_failed=$((total_failed + 1))
    return
  fi
  total_passed=$((total_passed + $(echo "$line" | cut -d' ' -f1)))
  total_failed=$((total_failed + $(echo "$line" | cut -d' ' -f3)))
}

# run_model ENGINES NAME CASE [tb options] -- [model options]
run_model() {
  local engines=$1
  local name=$2
  local case_dir=$3
  shift 3
  local tb_options=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    tb_options+=("$1")
    shift
  done
  [ $# -gt 0 ] && shift
  local pass=64
  [ "$engines" -ge 4 ] && pass=128
  if ! expect "$name.p$pass" "$case_dir" "$pass" "$@"; then
    echo "--- model failed for $name"
    cat "$out/expect/$name.p$pass/model.log"
    total_failed=$((total_failed + 1))
    return
  fi
  run "$engines" --case "$case_dir" --det "$out/expect/$name.p$pass/det.hex" \
    --lost "$out/expect/$name.p$pass/lost.hex" "${tb_options[@]}"
}

# run_drops ENGINES NAME CASE [tb options]
# The first run records which units the partition dropped, the model detects
# the segments between them, and the second, identical run is compared.
run_drops() {
  local engines=$1
  local name=$2
  local case_dir=$3
  shift 3
  local pass=64
  [ "$engines" -ge 4 ] && pass=128
  local dir=$out/expect/$name.p$pass
  mkdir -p "$dir"
  "$out/obj_e$engines/tb_chan" --case "$case_dir" --observe "$dir/observed.txt" "$@" > "$dir/observe.log" 2>&1
  if ! python3 "$root/tests/chan/expect_drops.py" --case "$case_dir" --pass-length "$pass" \
       --observed "$dir/observed.txt" --out "$dir/det.hex" --lost-out "$dir/lost.hex" \
       --order-out "$dir/order.hex" > "$dir/model.log" 2>&1; then
    echo "--- expected beats failed for $name"
    cat "$dir/observe.log" "$dir/model.log"
    total_failed=$((total_failed + 1))
    return
  fi
  tail -n 1 "$dir/observe.log"
  head -n 2 "$dir/model.log"
  run "$engines" --case "$case_dir" --det "$dir/det.hex" --lost "$dir/lost.hex" \
    --order "$dir/order.hex" "$@"
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

for engines in $engines_list; do
  echo "=== ENGINES $engines"
  if ! build "$engines"; then
    echo "build failed, see $out/obj_e$engines/build.log"
    tail -n 20 "$out/obj_e$engines/build.log"
    total_failed=$((total_failed + 1))
    continue
  fi

  if [ "$engines" = 2 ]; then
    # sustained workload, 24 blocks
    run_model 2 long "$cases/long" --min-slots 64 --min-rate 1.98
    run_drops 2 long_held "$cases/long" --drops --stall-cycles 15000:30000
    continue
  fi

  if [ "$engines" -ge 4 ]; then
    run "$engines" --case "$cases/clean"
    run "$engines" --case "$cases/capability"
  else
    run "$engines" --case "$cases/clean" --det det64_p0.hex
  fi
  run_model "$engines" noisy_stall "$cases/noisy" --stall 40
  run_model "$engines" misaligned "$cases/misaligned"
  run_drops "$engines" long_held "$cases/long" --drops --stall-cycles 15000:30000

  # rx resets in block 3, in the first and the last round of the unit that
  # ends at 1792, which is still detected whole
  run_model "$engines" rx_reset "$cases/long" --rx-reset-after 1836 -- --drop 1792:2048
  run_model "$engines" rx_reset_early "$cases/long" --rx-reset-after 1800 -- --drop 1792:2048

  # the run stops while a long rx reset is held, so nothing follows block 3
  run_model "$engines" rx_reset_stop "$cases/long" --rx-reset-after 1836 --rx-reset-cycles 400 \
    --run-stop-at 1900 -- --stop 1792

  # the rx clock stops for good two words before a unit ends, and then the
  # run, which must close without the rx side
  if [ "$engines" -ge 4 ]; then
    run_model "$engines" rx_halt "$cases/clean" --rx-halt-at 1406 -- --stop 1280
  else
    run_model "$engines" rx_halt "$cases/clean" --rx-halt-at 1406 -- --stop 1344
  fi

  # the tape is read again from the start of block 3 and of block 2 after
  # 300 words of block 3, and detection resumes at the first unit not yet
  # delivered
  run_model "$engines" repeat_block "$cases/clean" --repeat 1836:1536 -- --split 1792
  run_model "$engines" repeat_earlier "$cases/clean" --repeat 1836:1024 -- --split 1792

  # a short block ends the segment (block 1 stops after 350 words), and a
  # run stop in block 2 leaves only its last window to report as lost
  if [ "$engines" -ge 4 ]; then
    run_model "$engines" cut "$cases/clean" --cut 1:350 -- --drop 768:1024
  else
    run_model "$engines" cut "$cases/clean" --cut 1:350 -- --drop 832:1024
  fi
  run_model "$engines" stop "$cases/clean" --stop-after 1414 -- --stop 1408

  # the run stops two words before a unit ends while the front end goes on,
  # so the rx side finishes that unit after the core has seen the stop, with
  # rx at 250, 50 and 20 MHz
  for rx_period in 4000 20000 50000; do
    run_model "$engines" late_stop_$rx_period "$cases/clean" --run-stop-at 1406 --rx-period $rx_period -- --stop 1408
  done
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" = 0 ]

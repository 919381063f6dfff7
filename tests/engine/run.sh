#!/usr/bin/env bash
# ============================================================================
# run.sh  Engine unit test against the model's det beats
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${ENGINE_BUILD:-$root/build/engine}
threads=${ENGINE_THREADS:-4}
sizes=${ENGINE_SIZES:-"4:0 4:1 4:2 4:3 2:0 2:1 3:2 5:4"}
cases=${ENGINE_CASES:-"clean one_block noisy settings misaligned long"}

sources="$root/tests/engine/tb_engine.sv $root/tests/engine/icg_cell.v
  $root/rtl/chan/sova_engine.v $root/rtl/chan/sova_bmu.v $root/rtl/chan/sova_acsu.v
  $root/rtl/chan/sova_rlu.v $root/rtl/chan/sova_best.v $root/rtl/chan/sova_smu.v
  $root/rtl/chan/sova_sou.v $root/rtl/chan/sova_ctx.v
  $root/rtl/lib/sova_clkgate.v $root/rtl/lib/sova_rf128x64.v $root/rtl/lib/sova_rf64x64.v
  $root/rtl/mem/fakeregfile_128x64.v $root/rtl/mem/fakeregfile_64x64.v"

passed=0
failed=0

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

run() {
  local binary=$1
  shift
  local log
  log=$("$binary" "$@" 2>&1)
  echo "$log" | grep -E '^(engine|mismatch|track|scheduler|beat)' | head -n 8
  if echo "$log" | grep -q '^PASS$'; then
    passed=$((passed + 1))
  else
    echo "FAILED: $*"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Sizes and cases
# ----------------------------------------------------------------------------

for size in $sizes; do
  engines=${size%:*}
  index=${size#*:}
  dir=$out/obj_e${engines}_i${index}
  mkdir -p "$dir"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
       --top-module tb_engine -GENGINES="$engines" -GINDEX="$index" \
       -Mdir "$dir" $sources > "$dir/build.log" 2>&1; then
    echo "build failed for ENGINES $engines INDEX $index, see $dir/build.log"
    failed=$((failed + 1))
    continue
  fi
  for name in $cases; do
    case_dir=$root/tests/cases/$name
    if [ "$engines" -lt 4 ] && [ ! -f "$case_dir/det64_p0.hex" ]; then
      continue
    fi
    if [ ! -f "$case_dir/meta.hex" ]; then
      echo "missing case $name"
      failed=$((failed + 1))
      continue
    fi
    part=$(( (engines + index) % 4 ))
    run "$dir/Vtb_engine" +case="$case_dir" +part=$part
    run "$dir/Vtb_engine" +case="$case_dir" +part=$part +stall=60 +tight=1
  done
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]

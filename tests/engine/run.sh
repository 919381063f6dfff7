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
rtl=${ENGINE_RTL:-$root/rtl/chan}

design="$root/tests/models/icg_cell.v
  $rtl/sova_engine.v $rtl/sova_bmu.v $rtl/sova_acsu.v $rtl/sova_rlu.v
  $rtl/sova_best.v $rtl/sova_smu.v $rtl/sova_sou.v $rtl/sova_ctx.v
  $root/rtl/lib/sova_clkgate.v $root/rtl/lib/sova_rf128x64.v $root/rtl/lib/sova_rf64x64.v
  $root/rtl/mem/regfile_model.v $root/rtl/mem/fakeregfile_128x64.v $root/rtl/mem/fakeregfile_64x64.v"

# segment runs take their samples from one case
segment_case=$root/tests/cases/${ENGINE_SEGMENT_CASE:-noisy}
segment_options=(
  ""
  "+stall=60 +tight=1 +delay=1 +drain=1"
  "+stall=30 +burst=3000 +delay=2 +jitter=40 +seed=7"
  "+burst=1500 +delay=2 +drain=1 +seed=3"
)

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
  echo "$log" | grep -E '^(engine|mismatch|    model|track|scheduler|beat|extra)' | head -n 8
  if echo "$log" | grep -q '^PASS$'; then
    passed=$((passed + 1))
  else
    echo "FAILED: $*"
    failed=$((failed + 1))
  fi
}

# build BENCH DIR, at the size that engines and index name
build() {
  local bench=$1
  local dir=$2
  mkdir -p "$dir"
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module "$bench" -GENGINES="$engines" -GINDEX="$index" \
    -I"$root/tests/engine" -Mdir "$dir" "$root/tests/engine/$bench.sv" $design > "$dir/build.log" 2>&1
}

# ----------------------------------------------------------------------------
# Sizes and cases
# ----------------------------------------------------------------------------

for size in $sizes; do
  engines=${size%:*}
  index=${size#*:}
  dir=$out/obj_e${engines}_i${index}
  if ! build tb_engine "$dir"; then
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

# ----------------------------------------------------------------------------
# Segment ends, drops and stops
# ----------------------------------------------------------------------------

for size in $sizes; do
  engines=${size%:*}
  index=${size#*:}
  part=$(( (engines + index) % 4 ))
  dir=$out/seg_e${engines}_i${index}
  if ! build tb_segment "$dir"; then
    echo "build failed for the segment bench, ENGINES $engines INDEX $index, see $dir/build.log"
    failed=$((failed + 1))
    continue
  fi
  for scenario in $(python3 "$root/tests/engine/segments.py" --case "$segment_case" \
                      --engines "$engines" --index "$index" --list); do
    files=$dir/$scenario
    if ! python3 "$root/tests/engine/segments.py" --case "$segment_case" --partition "$part" \
         --engines "$engines" --index "$index" --scenario "$scenario" --out "$files" > /dev/null; then
      echo "no expected beats for $scenario"
      failed=$((failed + 1))
      continue
    fi
    for options in "${segment_options[@]}"; do
      run "$dir/Vtb_segment" +case="$segment_case" +run="$files" +part=$part $options
    done
  done
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]

#!/usr/bin/env bash
# ============================================================================
# run.sh  Scan shift through the placed netlists
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
out=${SCAN_BUILD:-$root/build/scan}
chan_netlist=${SCAN_CHAN_NETLIST:-$root/build/sova_chan/place.v}
top_netlist=${SCAN_TOP_NETLIST:-$root/build/sova_top/place.v}
levels=${SCAN_LEVELS:-"chan top"}
threads=${SCAN_THREADS:-4}
cell_models=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell

total_passed=0
total_failed=0

count() {
  local line
  line=$(echo "$1" | grep -E '^[0-9]+ passed, [0-9]+ failed$' | tail -n 1)
  if [ -z "$line" ]; then
    total_failed=$((total_failed + 1))
    return
  fi
  total_passed=$((total_passed + $(echo "$line" | cut -d' ' -f1)))
  total_failed=$((total_failed + $(echo "$line" | cut -d' ' -f3)))
}

# ----------------------------------------------------------------------------
# Cell models for every threshold
# ----------------------------------------------------------------------------

# The kit ships RVT models only, so the LVT and SLVT names are made from them
# here at run time. Its sequential table models are left out (see
# scan_cells.v), and the clock gates take tests/models/icg_cell.v.
cell_files=()

cells() {
  mkdir -p "$out/cells"
  local file name flavour target
  for file in "$cell_models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_*.v \
      "$cell_models/dff.v" "$cell_models/empty.v" "$here/scan_cells.v"; do
    name=$(basename "$file" .v)
    for flavour in R L SL; do
      target=$out/cells/${name}_$flavour.v
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$target.new"
      if cmp -s "$target.new" "$target"; then rm "$target.new"; else mv "$target.new" "$target"; fi
      cell_files+=("$target")
    done
  done
}

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

# level NAME NETLIST CHAIN-OPTIONS -- VERILATOR-SOURCES
level() {
  local name=$1
  local netlist=$2
  shift 2
  local trace_options=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    trace_options+=("$1")
    shift
  done
  shift
  local dir=$out/$name
  mkdir -p "$dir"

  echo "=== $name: $netlist"
  if [ ! -s "$netlist" ]; then
    echo "FAIL no netlist at $netlist (make place-chan place-top)"
    total_failed=$((total_failed + 1))
    return
  fi

  local log
  log=$(python3 "$here/chains.py" "$netlist" "${trace_options[@]}" --out "$dir/chains" 2>&1)
  echo "$log"
  count "$log"
  if [ ! -s "$dir/chains" ]; then
    return
  fi

  if ! verilator --cc --exe --build -j "$threads" --top-module shift \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MODDUP \
      --output-split 20000 -CFLAGS -O1 \
      -Mdir "$dir/obj" -o tb_scan \
      "$here/tb_scan.cpp" "$@" "$netlist" "${cell_files[@]}" \
      "$root/tests/models/icg_cell.v" > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "FAIL $name: the model did not build"
    total_failed=$((total_failed + 1))
    return
  fi

  log=$("$dir/obj/tb_scan" --chains "$dir/chains" 2>&1)
  echo "$log"
  count "$log"
}

cells

for name in $levels; do
  case $name in
    chan)
      level chan "$chan_netlist" --chains 0-8:core_clk,9:rx_clk -- \
        "$here/shift_chan.sv" "$root"/rtl/mem/*.v
      ;;
    top)
      if [ ! -s "$out/chan/chains" ]; then
        echo "FAIL top: the partition's chains are not traced (run the chan level first)"
        total_failed=$((total_failed + 1))
        continue
      fi
      lengths=$(awk '{printf "%s%d", (NR > 1 ? "," : ""), $2}' "$out/chan/chains")
      parities=$(awk '{printf "%s%d", (NR > 1 ? "," : ""), $3}' "$out/chan/chains")
      level top "$top_netlist" --chains 40-46:core_clk,47:reg_clk \
        --block sova_chan --block-chains "$out/chan/chains" -- \
        "$here/shift_top.sv" "$here/chan_scan_model.sv" "$root"/rtl/mem/*.v \
        "+define+CHAN_LENGTHS=$lengths" "+define+CHAN_PARITIES=$parities"
      ;;
    *)
      echo "FAIL unknown level $name"
      total_failed=$((total_failed + 1))
      ;;
  esac
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]

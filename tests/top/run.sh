#!/bin/sh
# ============================================================================
# run.sh  Build and run the top-level unit test in Verilator
# ============================================================================
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_root=${RTL_ROOT:-$root}
work=${WORK:-$root/build/top/unit}
lib=${LIB_DIRS:-"$rtl_root/rtl/lib $rtl_root/rtl/mem"}
mkdir -p "$work"

if [ ! -d "$rtl_root/rtl/top" ]; then
  echo "no RTL in $rtl_root/rtl/top"
  echo "0 passed, 1 failed"
  exit 1
fi

# Library sources
sources=""
for dir in $lib; do
  sources="$sources $(ls "$dir"/*.v 2>/dev/null | tr '\n' ' ')"
done

python3 "$root/tests/top/gen_cases.py" "$work/cases"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 \
  --top-module tb_top -Mdir "$work/obj" -o tb_top -I"$root/tb" \
  "$root/tests/top/tb_top.sv" "$root/tests/top/tb_chan.sv" "$root/tests/top/tb_ecc.sv" "$root/tests/models/icg_cell.v" \
  $(ls "$rtl_root"/rtl/top/*.v | grep -v 'sova_ecc\|sova_gf') $sources > "$work/build.log" 2>&1 \
  || { tail -40 "$work/build.log"; exit 1; }

# The split runs read the register port from split_port.py, in a build of
# their own. SPLIT=no leaves them out for a port that takes no core reset
# of its own, as before release 1.4.
split=${SPLIT:-yes}
if [ "$split" = yes ]; then
  mkdir -p "$work/split"
  if python3 "$root/tests/top/split_port.py" "$rtl_root/rtl/top/sova_reg_port.v" "$work/split/sova_reg_port.v" \
       --split core_rst ack=ack_q,rdata_q,req_level state= \
       --split rst address=hold_addr data=hold_wdata request=req_level,hold_we,state reference= \
       > "$work/split/split.log" 2>&1; then
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 -DSPLIT_PORT \
      --top-module tb_top -Mdir "$work/obj_split" -o tb_top -I"$root/tb" \
      "$root/tests/top/tb_top.sv" "$root/tests/top/tb_chan.sv" "$root/tests/top/tb_ecc.sv" "$root/tests/models/icg_cell.v" \
      $(ls "$rtl_root"/rtl/top/*.v | grep -v 'sova_ecc\|sova_gf\|sova_reg_port') "$work/split/sova_reg_port.v" $sources \
      > "$work/split/build.log" 2>&1 || { tail -40 "$work/split/build.log"; exit 1; }
  fi
fi

passed=0
failed=0
binary=$work/obj/tb_top
run() {
  name=$1
  shift
  "$binary" "$@" > "$work/$name.log" 2>&1 || true
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/$name.log" | tail -1)
  if [ -z "$line" ]; then
    echo "$name: no result"
    tail -5 "$work/$name.log"
    failed=$((failed + 1))
    return
  fi
  grep FAIL "$work/$name.log" | head -5 || true
  echo "$name: $line"
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

cases=$work/cases
run clean +case=$cases/clean +stall=30
run flags +case=$cases/flags +stall=30
run lost +case=$cases/lost +stall=30
run gap +case=$cases/gap +stall=30
run settings +case=$cases/settings +stall=30
run silent +case=$cases/silent +stall=30
run rxreset +case=$cases/rxreset +stall=30
run closing +case=$cases/closing +stall=30
run long +case=$cases/long +stall=50 +hold=60000
run nostall +case=$cases/long +stall=0
run resets +case=$cases/clean +stall=10 +resets

# First block of a run, after a reset and after a run that ended further on
run reset_head +case=$cases/reset_head +stall=30
run rerun_head +case=$cases/rerun_head +stall=30
for start in back_3 back_4 back_5 back_32 back_0x300 start_0x7ffffff0 start_0x80000000 \
             start_0x80000001 start_0xfffffffc start_0xfffffffd; do
  run $start +case=$cases/$start +stall=30
done

# Register access across a short core reset
run held_reset +case=$cases/clean +stall=30 +held_reset
run held_unseen +case=$cases/clean +stall=30 +held_unseen

# The same port with groups of its registers reading the core reset, or
# the register reset, through delays of their own
if [ "$split" = yes ]; then
  if [ -x "$work/obj_split/tb_top" ]; then
    binary=$work/obj_split/tb_top
    run held_split +case=$cases/clean +stall=30 +held_split
    run reg_split +case=$cases/clean +stall=30 +reg_split
  else
    echo "held_split, reg_split: no split port ($(tail -1 "$work/split/split.log"))"
    failed=$((failed + 2))
  fi
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/sh
# =============================================================================
# run.sh  Erasure decoder unit test
# =============================================================================

set -e
cd "$(dirname "$0")/../.."

out=build/ecc
mkdir -p "$out"

python3 tests/ecc/ecc_cases.py --seed "${SEED:-1}" --out "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_sova_ecc -Mdir "$out/obj" -o tb_sova_ecc \
  tests/ecc/tb_sova_ecc.sv rtl/top/sova_ecc*.v rtl/top/sova_gf*.v > "$out/verilator.log" 2>&1 \
  || { tail -40 "$out/verilator.log"; exit 1; }

"$out/obj/tb_sova_ecc" +cases="$out/cases.hex" | tee "$out/sim.log"
grep -q '^[0-9]* passed, 0 failed$' "$out/sim.log"

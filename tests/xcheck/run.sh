#!/usr/bin/env bash
# ============================================================================
# run.sh  Four-state reset check of the top RTL
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${XCHECK_BUILD:-$root/build/xcheck}
mkdir -p "$out" && out=$(cd "$out" && pwd)

# Each file named in XCHECK_SUBSTITUTE stands in for the RTL file of the
# same name, so that a changed copy can be checked without touching rtl/.
substitute=${XCHECK_SUBSTITUTE:-}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

sources=()
for file in "$root"/rtl/lib/*.v "$root"/rtl/chan/*.v "$root"/rtl/top/*.v "$root"/rtl/mem/*.v \
    "$root/tests/models/icg_cell.v"; do
  for other in $substitute; do
    if [ "$(basename "$other")" = "$(basename "$file")" ]; then
      echo "substitute: $other for ${file#$root/}"
      file=$other
    fi
  done
  sources+=("$file")
done
sources+=("$root/tests/xcheck/tb_xcheck.sv")
{
  echo "+incdir+$root/tb"
  printf '%s\n' "${sources[@]}"
} > "$out/files.f"

# ----------------------------------------------------------------------------
# Simulator command from the tool settings
# ----------------------------------------------------------------------------

simulator=$(make -s --no-print-directory -C "$root" -f - sim-command <<'MAKE'
include tools/tools.mk
sim-command:
	@echo $(SIM_FOUR_STATE)
MAKE
)
if [ -z "$simulator" ]; then
  echo "FAIL no four-state simulator command in tools/tools.mk"
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

(cd "$out" && $simulator -f files.f --top tb_xcheck) > "$out/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$out/sim.log"
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -n 1)
if [ -z "$line" ]; then
  tail -20 "$out/sim.log"
  echo "FAIL the simulation gave no result (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
passed=$(echo "$line" | cut -d' ' -f1)
failed=$(echo "$line" | cut -d' ' -f3)
if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "FAIL the simulator exited with $status"
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

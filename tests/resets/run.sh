#!/usr/bin/env bash
# ============================================================================
# run.sh  Asynchronous reset fan-out check of both netlists
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/resets
cases=$root/tests/cases/resets/cases.v

mode=check
case ${1:-} in
  --self-test) mode=self-test; shift ;;
  --mended)    mode=mended; shift ;;
  -*)          echo "usage: $0 [--self-test | --mended] [CHAN_NETLIST TOP_NETLIST]"; exit 2 ;;
esac

if [ "$mode" = self-test ]; then
  chan_netlist=${1:-${RESETS_CHAN_NETLIST:-$root/build/sova_chan_restart/final.v}}
  top_netlist=${2:-${RESETS_TOP_NETLIST:-$root/build/sova_top_reset_edge/final.v}}
else
  chan_netlist=${1:-${RESETS_CHAN_NETLIST:-$root/build/sova_chan_reset_entry/final.v}}
  top_netlist=${2:-${RESETS_TOP_NETLIST:-$root/build/sova_top_reset_entry/final.v}}
fi
chan_view=${RESETS_CHAN_VIEW:-$(dirname "$chan_netlist")/abstract/sova_chan_ss.lib}

passed=0
failed=0

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
nldm=$platform/lib/NLDM

# A missing file is passed on as it is, so that the check fails on it.
cell_libs=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    file=$(ls "$nldm"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2>/dev/null | sort | head -n 1)
    cell_libs+=(--lib "${file:-$nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_missing.lib}")
  done
done

functional=(--constant scan_en=0 --constant test_mode=0)

chan_options=(--macro-lib "$nldm/fakeregfile_128x64.lib" --macro-lib "$nldm/fakeregfile_64x64.lib"
              --port rx_rst_n)
top_options=(--macro-lib "$nldm/fakeram_256x128.lib" --macro-lib "$chan_view"
             --port core_rst_n --port reg_rst_n
             --port rx_rst_n0 --port rx_rst_n1 --port rx_rst_n2 --port rx_rst_n3)

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

# run NAME WANTED-STATUS NETLIST OPTIONS..
run() {
  local name=$1
  local wanted=$2
  local netlist=$3
  shift 3
  local log status
  log=$(python3 "$here/reset_cones.py" "$netlist" "${cell_libs[@]}" "${functional[@]}" "$@" 2>&1)
  status=$?
  echo "$log"
  local summary
  summary=$(echo "$log" | grep -E '^(summary|ERROR)' | tail -n 1)
  if [ "$status" -eq "$wanted" ]; then
    echo "PASS $name: ${summary:-no summary}"
    passed=$((passed + 1))
  else
    echo "FAIL $name (status $status, $wanted wanted): ${summary:-no summary}"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

case $mode in
  check)
    echo "=== chan: $chan_netlist"
    run chan 0 "$chan_netlist" "${chan_options[@]}"
    echo "=== top: $top_netlist"
    run top 0 "$top_netlist" "${top_options[@]}"
    ;;

  mended)
    echo "=== chan: $chan_netlist"
    run chan 0 "$chan_netlist" "${chan_options[@]}" \
      --expect-single 'u_rx_rst_sync\.stable::own_rst' \
      --expect-single 'u_core_rst_sync\.stable::core_seen' \
      --expect-single 'u_core_req_sync\.stable::core_seen'
    echo "=== top: $top_netlist"
    run top 0 "$top_netlist" "${top_options[@]}" \
      --expect-single 'u_reg_rst_sync\.stable::u_reg_port\.rst(\W|$)' \
      --expect-single 'u_reg_core_sync\.stable::u_reg_port\.core_rst' \
      --expect-single 'u_rst_tree\.u_sync\.stable::u_rst_tree\.stage1'
    ;;

  self-test)
    case_options=(--macro-lib "$nldm/fakeregfile_64x64.lib" --port rst_n)
    for item in fanout:1 single:0 clock:1 unknown_cell:2 unparsed:2 bad_pin:2; do
      echo "=== case ${item%:*}"
      run "case ${item%:*}" "${item#*:}" "$cases" --top "${item%:*}" "${case_options[@]}"
    done
    echo "=== case missing Liberty"
    run "case missing Liberty" 2 "$cases" --top single "${case_options[@]}" --lib "$nldm/missing.lib"

    # The 1.5 netlists must fail, with these sources among the findings.
    ring='u_xing\.u_ring0\.u_macro/wen_in::u_xing\.u_ring1\.u_macro/wen_in::u_xing\.u_rx\.'
    echo "=== chan 1.5: $chan_netlist"
    run "chan 1.5" 0 "$chan_netlist" "${chan_options[@]}" \
      --expect "u_xing\.u_rst\.u_rx_rst_sync\.::$ring" \
      --expect "u_xing\.u_rst\.u_core_rst_sync\.::$ring" \
      --expect "u_xing\.u_rst\.u_core_req_sync\.::$ring" \
      --expect 'u_xing\.u_rst\.ready(\W|$)::'"$ring"
    port='u_reg_port\.'
    echo "=== top 1.5: $top_netlist"
    run "top 1.5" 0 "$top_netlist" "${top_options[@]}" \
      --expect "u_reg_rst_sync\.::${port}state::${port}req_level::${port}hold_we::${port}hold_addr::${port}hold_wdata"
    ;;
esac

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# ----------------------------------------------------------------
# lane_faults.sh: fault-injection runs of the lane tag check
# ----------------------------------------------------------------
# scripts/lane_faults.sh [PATCH]
# A PATCH is applied to a copy of rtl/ before the build.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${LANE_FAULTS_WORK:-${root}/build/own_checks/lane_faults}")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=${flow_home}/platforms/asap7/verilog/stdcell

fail() {
  echo "lane_faults.sh: FAIL, $*"
  exit 1
}

(( $# <= 1 )) || fail "usage: lane_faults.sh [PATCH]"
for tool in verilator patch timeout nice; do
  command -v "${tool}" > /dev/null || fail "${tool} is not installed"
done

# ================================================================
# Sources
# ================================================================

kit_models=("${cells}/asap7sc7p5t_SEQ_RVT_TT_220101.v" "${cells}/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
bench=("${root}/tb/gcm_pkg.sv" "${root}/tb/gcm_fixture_check.sv" "${root}/tb/pse_lane_tb.sv")
for file in "${kit_models[@]}" "${bench[@]}"; do
  [[ -r ${file} ]] || fail "cannot read ${file}"
done

mkdir -p "${work}"
rtl_dir=${root}/rtl
if (( $# == 1 )); then
  patch_file=$(realpath -m "$1")
  [[ -r ${patch_file} ]] || fail "cannot read ${patch_file}"
  rm -rf "${work}/source"
  mkdir -p "${work}/source"
  cp -r "${root}/rtl" "${work}/source/rtl"
  patch -p1 --batch --forward --fuzz=0 -d "${work}/source" < "${patch_file}" > "${work}/patch.log" 2>&1 \
    || fail "${patch_file} does not apply to rtl/, see ${work}/patch.log"
  rtl_dir=${work}/source/rtl
fi

rtl=("${rtl_dir}"/common/*.sv "${rtl_dir}"/lane/*.sv)
memory=${rtl_dir}/models/fakeram_256x128.v
[[ -r ${memory} ]] || fail "cannot read ${memory}"

# ================================================================
# Build
# ================================================================
# The flags are those of the sign-off bench with LANE_FAULT_INJECTION
# added, which compiles the forces into the bench.

rm -rf "${work}/obj"
build_log=${work}/build.log
cd "${root}"

if ! nice -n 10 timeout 1200 verilator --binary -j 2 --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= -DLANE_FAULT_INJECTION --x-initial unique --x-assign unique \
    --Mdir "${work}/obj" --top-module pse_lane_tb -o bench \
    -I"${root}/tb" -I"${rtl_dir}/common" -I"${rtl_dir}/lane" \
    "${kit_models[@]}" "${memory}" "${rtl[@]}" "${bench[@]}" > "${build_log}" 2>&1; then
  grep -E "%Error|error:" "${build_log}" | head -20
  fail "Verilator could not build the bench, see ${build_log}"
fi
[[ -x ${work}/obj/bench ]] || fail "no bench binary, see ${build_log}"

# ================================================================
# Runs
# ================================================================
# Two runs at a time

kinds=(swap_in swap_in_tag swap_in_mac swap_out swap_out_mac)
declare -A status=()

for (( first = 0; first < ${#kinds[@]}; first += 2 )); do
  declare -A pid=()
  for kind in "${kinds[@]:first:2}"; do
    nice -n 10 timeout 900 "${work}/obj/bench" +verilator+seed+1 +test=faults +job="${kind}" \
      +period_ns=0.94118 > "${work}/${kind}.log" 2>&1 &
    pid[${kind}]=$!
  done
  for kind in "${!pid[@]}"; do
    wait "${pid[${kind}]}"
    status[${kind}]=$?
  done
  unset pid
done

# ================================================================
# Verdicts
# ================================================================
# The bench prints one row a fault point: runs, unchanged, FAULT and
# other outcomes. A run without its table or verdict line fails.

failed=0
for kind in "${kinds[@]}"; do
  log=${work}/${kind}.log
  read -r points jobs unchanged withheld other < <(awk '
    /^point +runs +unchanged +FAULT +other/ { table = 1; next }
    table && /^[^ ]+ +[0-9]+ +[0-9]+ +[0-9]+ +[0-9]+ *$/ { p++; r += $2; u += $3; f += $4; o += $5 }
    END { printf "%d %d %d %d %d\n", p, r, u, f, o }' "${log}")
  cycles=$(sed -n "s/^faults: [0-9]* jobs in \([0-9]*\) cycles$/\1/p" "${log}")
  errors=$(grep -c "^\[cycle [0-9]*\] ERROR" "${log}")
  released=$(grep -c "ERROR job [0-9]* released," "${log}")

  reason=""
  if (( status[${kind}] == 124 )); then
    reason="timed out"
  elif grep -q "^BENCH FAIL" "${log}"; then
    reason="bench failed"
  elif ! grep -q "^BENCH PASS" "${log}"; then
    reason="no verdict, exit status ${status[${kind}]}"
  elif (( status[${kind}] != 0 )); then
    reason="exit status ${status[${kind}]}"
  elif (( points != 15 || jobs != 330 )); then
    reason="${points} of 15 points and ${jobs} of 330 jobs in the table"
  fi

  if [[ -z ${reason} ]]; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$(( failed + 1 ))
  fi
  printf "lane_faults.sh: %-12s %s  jobs %d, unchanged %d, FAULT %d, other %d, cycles %s, errors %d, released %d\n" \
    "${kind}" "${verdict}" "${jobs}" "${unchanged}" "${withheld}" "${other}" "${cycles:-none}" "${errors}" "${released}"
  if [[ -n ${reason} ]]; then
    echo "  ${reason}, see ${log}"
    grep "^\[cycle [0-9]*\] ERROR" "${log}" | head -3 | sed "s/^/  /"
  fi
done

(( failed == 0 )) || fail "${failed} of ${#kinds[@]} runs failed"
echo "lane_faults.sh: PASS, ${#kinds[@]} runs"

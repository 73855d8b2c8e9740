#!/usr/bin/env bash
# ----------------------------------------------------------------
# top_fault.sh: fault-injection run of the top bench
# ----------------------------------------------------------------
# scripts/top_fault.sh [PATCH]
# A PATCH is applied to a copy of rtl/ before the build.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${TOP_FAULT_WORK:-${root}/build/own_checks/top_fault}")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=${flow_home}/platforms/asap7/verilog/stdcell

fail() {
  echo "top_fault.sh: FAIL, $*"
  exit 1
}

(( $# <= 1 )) || fail "usage: top_fault.sh [PATCH]"
for tool in verilator patch timeout nice; do
  command -v "${tool}" > /dev/null || fail "${tool} is not installed"
done

# ================================================================
# Sources
# ================================================================

kit_models=("${cells}/asap7sc7p5t_SEQ_RVT_TT_220101.v" "${cells}/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
bench=("${root}/tb/gcm_pkg.sv" "${root}/tb/axi_mem_model.sv" "${root}/tb/gcm_fixture_check.sv"
       "${root}/tb/pse_top_tb.sv")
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

rtl=("${rtl_dir}"/common/*.sv "${rtl_dir}"/lane/*.sv "${rtl_dir}"/top/*.sv)
memories=("${rtl_dir}/models/fakeram_256x128.v" "${rtl_dir}/models/fakeram_256x64.v"
          "${rtl_dir}/models/fakeram7_64x256.v")
for file in "${memories[@]}"; do
  [[ -r ${file} ]] || fail "cannot read ${file}"
done

# ================================================================
# Build
# ================================================================
# The flags are those of the sign-off bench with TOP_FAULT_INJECTION
# added, which compiles the force into the bench. The C++ is compiled
# at -O0, which cuts the build from about 165 s to 55 s and leaves the
# run near 10 s.

rm -rf "${work}/obj"
build_log=${work}/build.log
cd "${root}"

if ! nice -n 10 timeout 1200 verilator --binary -j 2 --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= -DTOP_FAULT_INJECTION --x-initial unique --x-assign unique \
    --Mdir "${work}/obj" --top-module pse_top_tb -o bench \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -I"${root}/tb" -I"${rtl_dir}/common" -I"${rtl_dir}/lane" -I"${rtl_dir}/top" \
    "${kit_models[@]}" "${memories[@]}" "${rtl[@]}" "${bench[@]}" > "${build_log}" 2>&1; then
  grep -E "%Error|error:" "${build_log}" | head -20
  fail "Verilator could not build the bench, see ${build_log}"
fi
[[ -x ${work}/obj/bench ]] || fail "no bench binary, see ${build_log}"

# ================================================================
# Run
# ================================================================

log=${work}/lane_fault.log
nice -n 10 timeout 600 "${work}/obj/bench" +verilator+seed+1 +test=order_pass +then=lane_fault \
  +period_ns=0.94118 > "${log}" 2>&1
status=$?

# ================================================================
# Verdict
# ================================================================
# The bench ends with one line for both tests, which counts the swaps
# of order_pass (10) and lane_fault (16) together, so a count other
# than 26 means that lane_fault did not run as written.

read -r swaps cycles < <(sed -n "s/^order_pass: \([0-9]*\) swaps in \([0-9]*\) cycles$/\1 \2/p" "${log}")
errors=$(grep -c "^\[cycle [0-9]*\] ERROR" "${log}")

reason=""
if (( status == 124 )); then
  reason="timed out"
elif grep -q "^BENCH FAIL" "${log}"; then
  reason="bench failed"
elif ! grep -q "^BENCH PASS" "${log}"; then
  reason="no verdict, exit status ${status}"
elif (( status != 0 )); then
  reason="exit status ${status}"
elif [[ ${swaps:-0} != 26 ]]; then
  reason="${swaps:-no} swaps of 26"
fi

verdict=PASS
[[ -z ${reason} ]] || verdict=FAIL
echo "top_fault.sh: order_pass+lane_fault ${verdict}  swaps ${swaps:-none}, cycles ${cycles:-none}, errors ${errors}"
if [[ -n ${reason} ]]; then
  echo "  ${reason}, see ${log}"
  grep "^\[cycle [0-9]*\] ERROR" "${log}" | head -3 | sed "s/^/  /"
  fail "the top fault run failed"
fi
echo "top_fault.sh: PASS"

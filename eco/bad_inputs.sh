#!/usr/bin/env bash
# ----------------------------------------------------------------
# bad_inputs.sh: stepping-B bench runs on their bad inputs
# ----------------------------------------------------------------
# eco/bad_inputs.sh [CASE...]
# Needs the stepping-B copy that make stepb-rtl writes.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
stepb=${root}/build/stepb
work=$(realpath -m "${STEPB_BAD_WORK:-${stepb}/bad}")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=${flow_home}/platforms/asap7/verilog/stdcell

fail() {
  echo "bad_inputs.sh: FAIL, $*"
  exit 1
}

for tool in verilator patch timeout nice; do
  command -v "${tool}" > /dev/null || fail "${tool} is not installed"
done
[[ -r ${stepb}/rtl/top/top_order_table.sv && -r ${stepb}/tb/pse_top_tb.sv ]] \
  || fail "no stepping-B copy in ${stepb}, run make stepb-rtl"

kit_models=("${cells}/asap7sc7p5t_SEQ_RVT_TT_220101.v" "${cells}/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
for file in "${kit_models[@]}"; do
  [[ -r ${file} ]] || fail "cannot read ${file}"
done

# ================================================================
# Cases
# ================================================================
# Each line: name, RTL (frozen, stepb or a patch of tests/cases/stepb applied to
# stepb), bench defines, run, and a line that the failing run must print.

cases=(
  "stepping_a|frozen|STEPPING_B|+test=stepb|not started on the copy"
  "lend_same_page|bad_slot.patch|STEPPING_B|+test=b_swapin_same_page|before the older swaps of its leaf finished"
  "lend_to_swap_out|bad_op.patch|STEPPING_B|+test=b_swapout_stalls|without fetching it"
  "lend_past_waiting|bad_order.patch|STEPPING_B|+test=b_swapin_behind_waiting_swapout|before the older swaps of its leaf finished"
  "done_before_source|bad_done.patch|STEPPING_B|+test=b_swap_behind_borrower|read after swap"
  "stepping_a_bench|stepb||+test=b_lend|before the older swaps of its leaf finished"
  "lend_one_index|bad_scan.patch|STEPPING_B|+test=b_lend_two_leaves|tag and page reads"
  "lend_two_lenders|bad_lenders.patch|STEPPING_B|+test=b_lend_four_leaves|tag and page reads"
  "lend_source_freed|bad_freed.patch|STEPPING_B LEND_RACE_PROBE|+test=b_lend_source_freed|still open three page times"
)

# ================================================================
# Build and run
# ================================================================
# The flags are those of the sign-off bench. The C++ is compiled at -O0,
# which cuts each build to about two minutes.

run_case() {
  local name=$1 rtl=$2 define=$3 plusargs=$4 expected=$5
  local dir=${work}/${name} rtl_dir log word
  local defines=()
  for word in ${define}; do
    defines+=("-D${word}")
  done
  rm -rf "${dir}"
  mkdir -p "${dir}"
  case ${rtl} in
    frozen) rtl_dir=${root}/rtl ;;
    stepb)  rtl_dir=${stepb}/rtl ;;
    *)
      mkdir -p "${dir}/source"
      cp -r "${stepb}/rtl" "${dir}/source/rtl"
      patch -p1 --batch --forward --fuzz=0 -d "${dir}/source" < "${root}/tests/cases/stepb/${rtl}" \
        > "${dir}/patch.log" 2>&1 || { echo "${name}: FAIL, ${rtl} does not apply"; return 1; }
      rtl_dir=${dir}/source/rtl
      ;;
  esac

  if ! nice -n 10 timeout 1200 verilator --binary -j 2 --timing --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" --x-initial unique --x-assign unique \
      --Mdir "${dir}/obj" --top-module pse_top_tb -o bench \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      -I"${stepb}/tb" -I"${rtl_dir}/common" -I"${rtl_dir}/lane" -I"${rtl_dir}/top" \
      "${kit_models[@]}" "${rtl_dir}"/models/*.v \
      "${rtl_dir}"/common/*.sv "${rtl_dir}"/lane/*.sv "${rtl_dir}"/top/*.sv \
      "${stepb}/tb/gcm_pkg.sv" "${stepb}/tb/axi_mem_model.sv" "${stepb}/tb/gcm_fixture_check.sv" \
      "${stepb}/tb/pse_top_tb.sv" > "${dir}/build.log" 2>&1; then
    echo "${name}: FAIL, Verilator could not build the bench, see ${dir}/build.log"
    return 1
  fi

  # The bad input must make the run fail for the reason named
  log=${dir}/run.log
  (cd "${root}" && nice -n 10 timeout 600 "${dir}/obj/bench" +verilator+seed+1 ${plusargs} \
    +period_ns=0.94118) > "${log}" 2>&1
  if ! grep -q "BENCH FAIL" "${log}"; then
    echo "${name}: FAIL, ${plusargs} did not fail, see ${log}"
    return 1
  fi
  if ! grep -qF "${expected}" "${log}"; then
    echo "${name}: FAIL, ${plusargs} failed without \"${expected}\", see ${log}"
    return 1
  fi
  echo "${name}: pass, ${plusargs} fails: $(grep -m1 -F "${expected}" "${log}")"
}

failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name rtl define plusargs expected <<< "${entry}"
  if (( $# > 0 )) && [[ " $* " != *" ${name} "* ]]; then
    continue
  fi
  run_case "${name}" "${rtl}" "${define}" "${plusargs}" "${expected}" || failed=1
done
(( failed == 0 )) || fail "a bad input was not caught"
echo "bad_inputs.sh: every bad input caught"

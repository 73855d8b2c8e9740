#!/usr/bin/env bash
# ----------------------------------------------------------------
# run.sh: unit benches of the AES, GHASH and register port
# ----------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
# RTL_DIR runs the benches on another copy of rtl/
rtl=${RTL_DIR:-${root}/rtl}
work=${root}/build/unit
mkdir -p "${work}"
failed=0
passed=0

# run_bench NAME TOP [verilator arguments and sources]
run_bench() {
  local name=$1
  local top=$2
  shift 2
  local log=${work}/${name}.log
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module "${top}" --Mdir "${work}/${name}" \
      "${root}/tests/unit/cell_models.sv" "$@" "${root}/tests/unit/${top}.sv" \
      > "${log}" 2>&1; then
    echo "${name}: build failed, see ${log}"
    failed=$((failed + 1))
    return
  fi
  if "${work}/${name}/V${top}" >> "${log}" 2>&1 && grep -q " 1 passed, 0 failed" "${log}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "passed|FAIL" "${log}" || echo "${name}: no result line"
}

run_bench aes_round aes_round_tb "${rtl}/common/clock_gate.sv" \
  "${rtl}/lane/aes_sbox.sv" "${rtl}/lane/aes_round.sv"
run_bench ghash_w16 ghash_tb "${rtl}/common/clock_gate.sv" "${rtl}/lane/ghash.sv"
run_bench ghash_w32 ghash_tb -GW=32 "${rtl}/common/clock_gate.sv" "${rtl}/lane/ghash.sv"
run_bench reg_port_reset reg_port_reset_tb "${rtl}/common/clock_gate.sv" \
  "${rtl}/common/sync2.sv" "${rtl}/common/reset_stage.sv" "${rtl}/common/reset_sync.sv" \
  "${rtl}/top/top_reg_port.sv" "${rtl}/top/top_reg_block.sv"

echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]

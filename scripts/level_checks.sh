#!/usr/bin/env bash
# ----------------------------------------------------------------
# level_checks.sh: the project's own checks of a routed level
# ----------------------------------------------------------------
# scripts/level_checks.sh LEVEL [STAGE]
# LEVEL is pse_lane, pse_top or pse_top_b, STAGE eco (default) or
# final. The level's STAGE.odb, .v and .spef are read from build/LEVEL.
# The top also reads the lane's netlist and chain list, so the lane goes
# first. Stepping B is the top's cell and takes the top's constraints.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level_name=${1:?usage: level_checks.sh LEVEL [STAGE]}
stage=${2:-eco}
level=${root}/build/${level_name}
design=${level_name%_b}
lane=${root}/build/pse_lane
work=${level}/checks
mkdir -p "${work}"
failed=()

for file in "${level}/${stage}.odb" "${level}/${stage}.v" "${level}/${stage}.spef"; do
  if [ ! -r "${file}" ]; then
    echo "level_checks.sh: FAIL, ${file} is missing"
    exit 1
  fi
done

lane_args=()
if [ "${design}" = pse_top ]; then
  lane_args=("${lane}/${stage}.v" "${lane}/checks/scan_chains.txt")
fi

# Scan chains, shift and key
if SCAN_DB=${level}/${stage}.odb SCAN_LIST=${work}/scan_chains.txt \
    openroad -no_splash -exit -threads 4 "${root}/scripts/scan_chains.tcl" > "${work}/scan_chains.log" 2>&1; then
  echo "scan_chains  PASS  $(grep -c '^chain' "${work}/scan_chains.txt") chains"
else
  echo "scan_chains  FAIL  see ${work}/scan_chains.log"
  failed+=(scan_chains)
fi

if "${root}/scripts/scan_shift.sh" "${level}/${stage}.v" "${work}/scan_chains.txt" "${work}/scan_shift" \
    "${lane_args[@]}" > "${work}/scan_shift.out" 2>&1; then
  echo "scan_shift   PASS  $(tail -n 1 "${work}/scan_shift.out")"
else
  echo "scan_shift   FAIL  see ${work}/scan_shift.out"
  failed+=(scan_shift)
fi

if "${root}/scripts/scan_key.sh" "${level}/${stage}.v" "${work}/scan_chains.txt" "${work}/scan_key" \
    "${lane_args[@]}" > "${work}/scan_key.out" 2>&1; then
  echo "scan_key     PASS  $(tail -n 1 "${work}/scan_key.out")"
else
  echo "scan_key     FAIL  see ${work}/scan_key.out"
  failed+=(scan_key)
fi

# The lane's test entry also comes during the unload of a swap-out,
# while the lane holds the page tag that it computed under the page key.
if [ "${level_name}" = pse_lane ]; then
  if SCAN_KEY_DELAY=3960 "${root}/scripts/scan_key.sh" "${level}/${stage}.v" "${work}/scan_chains.txt" \
      "${work}/scan_key_unload" > "${work}/scan_key_unload.out" 2>&1; then
    echo "scan_key_unl PASS  $(tail -n 1 "${work}/scan_key_unload.out")"
  else
    echo "scan_key_unl FAIL  see ${work}/scan_key_unload.out"
    failed+=(scan_key_unload)
  fi
fi

# The key check must fail on a lane netlist in which one key slot
# escapes the test entry's clear.
if [ "${level_name}" = pse_lane ]; then
  if SCAN_KEY_EDIT=${root}/tests/cases/scan_key_bad.sed "${root}/scripts/scan_key.sh" "${level}/${stage}.v" \
      "${work}/scan_chains.txt" "${work}/scan_key_bad" > "${work}/scan_key_bad.out" 2>&1; then
    echo "scan_key_bad FAIL  the key check passed a slot that escapes the clear"
    failed+=(scan_key_bad)
  elif grep -q "SCAN_KEY FAIL" "${work}/scan_key_bad.out"; then
    echo "scan_key_bad PASS  the key check failed on its bad input as expected"
  else
    echo "scan_key_bad FAIL  the key check stopped without a verdict, see ${work}/scan_key_bad.out"
    failed+=(scan_key_bad)
  fi
fi

# Clock tree
view_args=()
if [ "${design}" = pse_top ]; then
  view_args=(--views "${lane}/views")
fi
clock_out=${work}/clock_report.out
if "${root}/scripts/clock_report.sh" "${view_args[@]}" "${level}/${stage}.odb" \
    "${root}/flow/constraints/${design}.sdc" "${level}/${stage}.spef" > "${clock_out}" 2>&1; then
  echo "clock_tree   PASS  $(sed -n '/^clock budget summary/,$p' "${clock_out}" | grep -c '  PASS  ') budget figures met at SS, TT and FF"
else
  over=$(sed -n '/^clock budget summary/,$p' "${clock_out}" | grep '  FAIL  ' | cut -c 1-62 | tr -s ' ' | paste -sd ';' || true)
  echo "clock_tree   FAIL  $(tail -n 1 "${clock_out}"): ${over:-no figure over}; see ${clock_out}"
  failed+=(clock_tree)
fi

# SLVT share
if SLVT_DB=${level}/${stage}.odb openroad -no_init -no_splash -threads 4 -exit \
    "${root}/scripts/slvt_share.tcl" > "${work}/slvt_share.out" 2>&1; then
  echo "slvt_share   PASS  $(tail -n 1 "${work}/slvt_share.out")"
else
  echo "slvt_share   FAIL  $(tail -n 1 "${work}/slvt_share.out")"
  failed+=(slvt_share)
fi

if [ ${#failed[@]} -gt 0 ]; then
  echo "level_checks.sh: ${level_name} failed: ${failed[*]}"
  exit 1
fi
echo "level_checks.sh: ${level_name} passed"

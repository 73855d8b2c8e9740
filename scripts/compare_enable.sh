#!/usr/bin/env bash
# ----------------------------------------------------------------
# compare_enable.sh: compare-to-enable slack at SS, func
# ----------------------------------------------------------------
# scripts/compare_enable.sh NETLIST SDC SPEF
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export COMPARE_LANE_VIEWS=${COMPARE_LANE_VIEWS:-${root}/build/pse_lane/views}

if [ $# -ne 3 ]; then
  echo "usage: scripts/compare_enable.sh NETLIST SDC SPEF"
  exit 2
fi
for file in "$@"; do
  [ -f "${file}" ] && [ -r "${file}" ] || { echo "compare_enable.sh: FAIL, cannot read ${file}"; exit 1; }
done
export COMPARE_NETLIST=$(realpath "$1") COMPARE_SDC=$(realpath "$2") COMPARE_SPEF=$(realpath "$3")
export COMPARE_TOP=${COMPARE_TOP:-$(basename "$1" .v | sed 's/^\(final\|eco\)$/pse_top/')}
export COMPARE_WORK=$(mktemp -d "${TMPDIR:-/tmp}/compare_enable.XXXXXX")
trap 'rm -rf "${COMPARE_WORK}"' EXIT

# sta exits 0 after a Tcl error, so the verdict is read from its output.
output=$(timeout 1800 sta -no_init -no_splash -exit -threads 2 "${root}/scripts/compare_enable.tcl" 2>&1 \
  | grep -v "^Warning 1212: \|^\[WARNING STA-1") || true
echo "${output}"
echo "${output}" | grep -q "^compare_enable.tcl: PASS" || { echo "${output}" | grep -q "FAIL" || echo "compare_enable.sh: FAIL, no verdict"; exit 1; }

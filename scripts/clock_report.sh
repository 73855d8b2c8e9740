#!/usr/bin/env bash
# ----------------------------------------------------------------
# clock_report.sh: clock tree figures of a level or the flat top
# ----------------------------------------------------------------
# scripts/clock_report.sh [--views DIR] DESIGN SDC [SPEF_SS [SPEF_FF [SPEF_TT]]]
# scripts/clock_report.sh --flat TOP_NETLIST LANE_NETLIST SDC \
#   TOP_SPEF_SS TOP_SPEF_FF LANE_SPEF_SS LANE_SPEF_FF [TOP_SPEF_TT LANE_SPEF_TT]
# DESIGN is a database (.odb) or a netlist (.v). A single SPEF serves
# every corner, and a database without one gets estimated parasitics.
# TT reads the SS SPEF unless one is named, since the extraction has
# one RC set. A top alone takes its lane views from DIR.
# CLOCK_MODES and CLOCK_CORNERS narrow the sessions, CLOCK_THREADS
# sets the threads and CLOCK_SKEW_LIMIT_PS a skew limit.
# CLOCK_ECO_REACH_UM is how far from the ECO area a leaf counts (10).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export CLOCK_LANE_VIEWS=${root}/build/pse_lane/views
modes=${CLOCK_MODES:-func shift}
corners=${CLOCK_CORNERS:-slow typical fast}
threads=${CLOCK_THREADS:-4}

fail() {
  echo "clock_report.sh: FAIL, $*"
  exit 1
}

usage() {
  sed -n '5,7p' "$0" | sed 's/^# //'
  exit 2
}

for corner in ${corners}; do
  case "${corner}" in
    slow|typical|fast) ;;
    *) fail "unknown corner ${corner}" ;;
  esac
done

# Every named file must be readable before any session starts
check_inputs() {
  local file
  for file in "$@"; do
    [ -f "${file}" ] && [ -r "${file}" ] || fail "cannot read ${file}"
  done
}

# Top module of a netlist: its only module, or the one named as the file
top_of() {
  local modules
  modules=$(sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "$1")
  if [ "$(echo "${modules}" | grep -c .)" -eq 1 ]; then
    echo "${modules}"
  elif echo "${modules}" | grep -qx "$(basename "$1" .v)"; then
    basename "$1" .v
  else
    return 1
  fi
}

# Arguments
flat=0
while [ $# -gt 0 ]; do
  case "$1" in
    --flat)  flat=1; shift ;;
    --views) [ $# -ge 2 ] || usage; CLOCK_LANE_VIEWS=$(realpath -m "$2"); shift 2 ;;
    -*)      usage ;;
    *)       break ;;
  esac
done

if [ ${flat} -eq 1 ]; then
  [ $# -eq 7 ] || [ $# -eq 9 ] || usage
  check_inputs "$@"
  top=$(top_of "$1") || fail "no single top module in $1"
  export CLOCK_NETLIST=$(realpath "$1") CLOCK_LANE_NETLIST=$(realpath "$2") CLOCK_SDC=$(realpath "$3")
  export CLOCK_TOP=${top}
  spef_slow=$(realpath "$4")
  spef_fast=$(realpath "$5")
  lane_spef_slow=$(realpath "$6")
  lane_spef_fast=$(realpath "$7")
  spef_typical=${8:+$(realpath "$8")}
  spef_typical=${spef_typical:-${spef_slow}}
  lane_spef_typical=${9:+$(realpath "$9")}
  lane_spef_typical=${lane_spef_typical:-${lane_spef_slow}}
  tool="sta -no_init"
else
  [ $# -ge 2 ] && [ $# -le 5 ] || usage
  check_inputs "$@"
  design=$(realpath "$1")
  export CLOCK_SDC=$(realpath "$2")
  spef_slow=${3:+$(realpath "$3")}
  spef_fast=${4:+$(realpath "$4")}
  spef_fast=${spef_fast:-${spef_slow}}
  spef_typical=${5:+$(realpath "$5")}
  spef_typical=${spef_typical:-${spef_slow}}
  lane_spef_slow=""
  lane_spef_fast=""
  lane_spef_typical=""
  case "${design}" in
    *.odb)
      export CLOCK_DB=${design}
      tool="openroad" ;;
    *.v)
      top=$(top_of "${design}") || fail "no single top module in ${design}"
      export CLOCK_NETLIST=${design} CLOCK_TOP=${top}
      tool="sta -no_init" ;;
    *)
      fail "${design} is neither .odb nor .v" ;;
  esac
fi

# Sessions
# One corner and mode a session, and every session runs before the
# verdict.
export CLOCK_WORK=$(mktemp -d "${TMPDIR:-/tmp}/clock_report.XXXXXX")
trap 'rm -rf "${CLOCK_WORK}"' EXIT
failed=0
sessions=0
failed_sessions=0
for corner in ${corners}; do
  case "${corner}" in
    slow)    spef=${spef_slow};    lane_spef=${lane_spef_slow} ;;
    typical) spef=${spef_typical}; lane_spef=${lane_spef_typical} ;;
    fast)    spef=${spef_fast};    lane_spef=${lane_spef_fast} ;;
  esac
  for mode in ${modes}; do
    sessions=$((sessions + 1))
    if ! CLOCK_CORNER=${corner} CLOCK_MODE=${mode} CLOCK_SPEF=${spef} CLOCK_LANE_SPEF=${lane_spef} \
        timeout 1800 ${tool} -no_splash -exit -threads "${threads}" "${root}/scripts/clock_report.tcl" 2>&1 \
        | grep -v "^Warning 1212: \|^\[WARNING STA-1\|^\[INFO ODB\|^\[WARNING ORD-2056\|^  [A-Za-z0-9_]*_ASAP7_75t_[A-Z]*$\|^  fakeram[0-9a-z_]*$"; then
      failed=1
      failed_sessions=$((failed_sessions + 1))
    fi
  done
done

# Budget summary
# Each figure is listed at SS, TT and FF in turn.
echo
echo "clock budget summary"
printf '%-5s  %-7s  %-30s  %-2s  %10s  %-12s  %-4s  %s\n' mode clock figure "" value limit "" where
if [ -s "${CLOCK_WORK}/budget.txt" ]; then
  sort -t '|' -k1,1 -k3,3 -k2,2n -k4,4n -k5,5n "${CLOCK_WORK}/budget.txt" | cut -d '|' -f 6-
fi
over=$(grep -c '|.*  FAIL  ' "${CLOCK_WORK}/budget.txt" 2>/dev/null || true)
echo "clock_report.sh: ${sessions} sessions, ${failed_sessions} failed, ${over:-0} budget figures over"
exit ${failed}

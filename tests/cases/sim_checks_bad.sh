#!/usr/bin/env bash
# ------------------------------------------------------------------
# sim_checks_bad.sh  Netlist simulation checks against damaged netlists
# ------------------------------------------------------------------

# Each case damages a copy of one netlist in /tmp, runs the check on it
# and expects the check to fail for the reason of the damage.

set -uo pipefail
cd "$(dirname "$0")/../.."

slice=${1:-build/gre_slice/6_final.v}
top=${2:-build/gre_top/6_1_eco.v}
work=${3:-build/sim/bad}
threads=${SIM_THREADS:-2}

for netlist in "$slice" "$top"; do
  if [ ! -f "$netlist" ]; then
    echo "FAIL sim_checks_bad: no netlist $netlist"
    exit 1
  fi
done

copies=$(mktemp -d /tmp/gre_sim_faults.XXXXXX)
trap 'rm -rf "$copies"' EXIT
mkdir -p "$work"
status=0

# $1 case, $2 check script and its options, $3 damaged level, $4 fault,
# then the patterns that the check's output must hold
run_case() {
  local name=$1 script=$2 level=$3 fault=$4
  shift 4
  local case_slice=$slice case_top=$top log=$work/$name.log
  if [ "$level" = slice ]; then
    case_slice=$copies/$name.v
    python3 tests/cases/sim_faults.py "$fault" "$slice" "$case_slice" > $work/$name.fault.log 2>&1
  else
    case_top=$copies/$name.v
    python3 tests/cases/sim_faults.py "$fault" "$top" "$case_top" > $work/$name.fault.log 2>&1
  fi
  if [ $? -ne 0 ]; then
    echo "FAIL  $name: no damaged copy, see $work/$name.fault.log"
    status=1
    return
  fi
  echo "      $name: $(tail -n 1 $work/$name.fault.log)"
  python3 $script --slice "$case_slice" --top "$case_top" --out "$work/$name" --threads $threads > "$log" 2>&1
  local result=$?
  local last
  last=$(tail -n 1 "$log")
  if [ $result -ne 1 ] || [[ "$last" != "FAIL "* ]]; then
    echo "FAIL  $name is not caught (exit $result, $last), see $log"
    status=1
    return
  fi
  # PORT stands for the output whose register the fault took
  local port
  port=$(sed -n 's/.* behind \([A-Za-z_0-9]*\) holds.*/\1/p' $work/$name.fault.log)
  for pattern in "$@"; do
    pattern=${pattern//PORT/$port}
    if ! grep -Eq "$pattern" "$log"; then
      echo "FAIL  $name fails without '$pattern', see $log"
      status=1
      return
    fi
    echo "      $name: $(grep -E "$pattern" "$log" | head -n 1)"
  done
  echo "pass  $name is caught: $last"
}

run_case scan_bypass_slice scripts/scan_shift_sim.py slice scan-bypass \
  'slice: chain [0-7] shifts as [0-9]+ registers, expected' \
  'top: chain [0-7] shifts as [0-9]+ registers, expected' \
  'chain [0-7]: [0-9]+ of [0-9]+ bits differ'

run_case scan_bypass_top "scripts/scan_shift_sim.py --level top" top scan-bypass \
  'top: chain [0-7] shifts as [0-9]+ registers, expected'

run_case memory_stuck scripts/mbist_sim.py slice memory-stuck \
  'good: .*test_mbist_fail is 1 during the March' \
  'good: .*MBIST_BANKS reads 40404040'

run_case reset_hold scripts/reset_sim.py top reset-hold \
  'zero_data: UNKNOWN PORT at '

if [ $status -eq 0 ]; then
  echo "PASS sim_checks_bad: every damaged netlist fails its check"
else
  echo "FAIL sim_checks_bad: a damaged netlist was not caught"
fi
exit $status

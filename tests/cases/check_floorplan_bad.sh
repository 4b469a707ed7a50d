#!/usr/bin/env bash
# ------------------------------------------------------------------
# check_floorplan_bad.sh  Floorplan check against damaged databases
# ------------------------------------------------------------------

# Each case damages a copy of a placed database in one way, and the
# check must fail on it. The undamaged database must pass. The slice's
# cases are the default, and the top's lie in floorplan_faults_top.

set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/gre_slice/3_place.odb}
faults=${2:-tests/cases/floorplan_faults}
work=build/tests/check_floorplan
mkdir -p $work

if [ ! -f "$database" ]; then
  echo "FAIL no database $database"
  exit 1
fi

status=0

# Clean database
if openroad -no_init -db "$database" -exit scripts/check_floorplan.tcl > $work/clean.log 2>&1; then
  echo "pass  clean database passes"
else
  echo "FAIL  clean database fails, see $work/clean.log"
  status=1
fi

# Damaged copies
for fault in "$faults"/*.tcl; do
  name=$(basename "$fault" .tcl)
  if ! openroad -no_init -db "$database" -exit "$fault" > $work/$name.make.log 2>&1 \
       || [ ! -f $work/$name.odb ]; then
    echo "FAIL  $name: the damaged copy was not written, see $work/$name.make.log"
    status=1
    continue
  fi
  openroad -no_init -db $work/$name.odb -exit scripts/check_floorplan.tcl > $work/$name.log 2>&1
  result=$?
  expected=$(sed -n 's/^# expect: //p' "$fault")
  if [ $result -eq 1 ] && grep -q "^FAIL  $expected" $work/$name.log; then
    echo "pass  $name is caught: $(grep "^FAIL  $expected" $work/$name.log | head -n 1)"
  else
    echo "FAIL  $name is not caught (exit $result), see $work/$name.log"
    status=1
  fi
done

exit $status

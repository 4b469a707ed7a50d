#!/usr/bin/env bash
# ------------------------------------------------------------------
# timing_summary_bad.sh  Timing summaries of damaged run folders
# ------------------------------------------------------------------

# Each case links a copy of a real folder in a temporary directory,
# damages one part of it and expects the summary to stop with exit
# status 1, the given message and no output file. The intact copies
# must give a summary.

set -uo pipefail
cd "$(dirname "$0")/../.."

run=${1:-build/signoff/gre_slice}
flat=${2:-build/own}
level=${3:-gre_slice}
script=${TIMING_SUMMARY:-scripts/timing_summary.py}

if [ ! -f "$run/report.json" ] || [ ! -d "$run/timing" ]; then
  echo "FAIL timing_summary_bad: no sign-off run in $run"
  exit 1
fi
if [ ! -f "$flat/flat_timing_SS.rpt" ]; then
  echo "FAIL timing_summary_bad: no flat timing reports in $flat"
  exit 1
fi

work=$(mktemp -d "${TMPDIR:-/tmp}/gre_timing_summary.XXXXXX")
trap 'rm -rf "$work"' EXIT
status=0
count=0

# $1 source folder, $2 copy, then the paths to link, relative to $1
mirror() {
  local source=$1 copy=$2
  shift 2
  local file
  mkdir -p "$copy"
  (cd "$source" && find "$@" -type f) | while read -r file; do
    mkdir -p "$copy/$(dirname "$file")"
    ln -s "$(realpath "$source/$file")" "$copy/$file"
  done
}

# Replaces a link by the first half of its target's lines
cut_half() {
  local file=$1 target lines
  target=$(realpath "$file")
  lines=$(wc -l < "$target")
  rm "$file"
  head -n $((lines / 2)) "$target" > "$file"
}

# Replaces a link by its target cut just ahead of the second path's
# slack line, so that the cut always falls inside a path
cut_in_path() {
  local file=$1 target
  target=$(realpath "$file")
  rm "$file"
  awk '/ slack \((MET|VIOLATED)\)/ && ++seen == 2 { exit } { print }' "$target" > "$file"
}

# $1 case, $2 expected exit status, $3 text the error must hold,
# then the options of the script
expect() {
  local name=$1 code=$2 text=$3
  shift 3
  local output=$work/out/$name.rst log=$work/out/$name.log
  mkdir -p "$work/out"
  python3 "$script" "$@" --name "$name" --output "$output" > "$log" 2>&1
  local result=$?
  local last
  last=$(tail -n 1 "$log")
  count=$((count + 1))
  if [ "$code" -eq 0 ]; then
    if [ $result -eq 0 ] && grep -q "^$text" "$output" 2>/dev/null; then
      echo "pass  $name: $last"
      return
    fi
  elif [ $result -eq "$code" ] && grep -qF "$text" "$log" && [ ! -e "$output" ]; then
    echo "pass  $name: $last"
    return
  fi
  echo "FAIL  $name: exit $result, expected $code and '$text'"
  sed 's/^/      /' "$log" | tail -n 5
  status=1
}

# ------------------------------------------------------------------
# Sign-off run folder
# ------------------------------------------------------------------

mirror "$run" "$work/intact" report.json timing
expect signoff_intact 0 "2.1 Mode func" --run "$work/intact" --level "$level"

expect signoff_no_folder 1 "no run folder" --run "$work/none" --level "$level"

expect signoff_other_level 1 "not of gre_other" --run "$work/intact" --level gre_other

mirror "$run" "$work/no_setup" report.json timing
rm "$work/no_setup/timing/func/SS/setup.rpt"
expect signoff_no_setup_rpt 1 "missing $work/no_setup/timing/func/SS/setup.rpt" \
  --run "$work/no_setup" --level "$level"

mirror "$run" "$work/cut_table" report.json timing
cut_half "$work/cut_table/timing/func/TT/sta.tsv"
expect signoff_cut_sta_tsv 1 "ends before its end row" --run "$work/cut_table" --level "$level"

mirror "$run" "$work/no_corner" report.json timing
rm -r "$work/no_corner/timing/func/FF"
expect signoff_no_corner 1 "timing/func/FF is missing" --run "$work/no_corner" --level "$level"

mirror "$run" "$work/cut_hold" report.json timing
cut_in_path "$work/cut_hold/timing/scan_shift/FF/hold.rpt"
expect signoff_cut_hold_rpt 1 "path without a slack line" --run "$work/cut_hold" --level "$level"

# ------------------------------------------------------------------
# Flat timing folder
# ------------------------------------------------------------------

flat_files=(flat_timing_SS.rpt flat_timing_SS.log flat_timing_FF.rpt flat_timing_FF.log)

mirror "$flat" "$work/flat_intact" "${flat_files[@]}"
expect flat_intact 0 "1. Setup and hold" --flat "$work/flat_intact"

mirror "$flat" "$work/flat_no_corner" "${flat_files[@]}"
rm "$work/flat_no_corner/flat_timing_FF.rpt"
expect flat_no_corner 1 "missing $work/flat_no_corner/flat_timing_FF.rpt" --flat "$work/flat_no_corner"

mirror "$flat" "$work/flat_cut" "${flat_files[@]}"
cut_in_path "$work/flat_cut/flat_timing_SS.rpt"
expect flat_cut_rpt 1 "path without a slack line" --flat "$work/flat_cut"

if [ $status -eq 0 ]; then
  echo "PASS timing_summary_bad: $count cases"
else
  echo "FAIL timing_summary_bad: a case above was not met"
fi
exit $status

#!/usr/bin/env bash
# ------------------------------------------------------------------
# handoff_check_bad.sh  Hand-off read-back against damaged inputs
# ------------------------------------------------------------------

# Each case links the slice's hand-off files into a folder of its own
# and damages one of them. The read-back of func at SS must pass the
# clean copy and fail each damaged one with its own FAIL line.

set -uo pipefail
cd "$(dirname "$0")/../.."

source_dir=${1:-build/handoff}
work=build/tests/handoff_check
design=gre_slice
mkdir -p $work

status=0

for file in $design.v ${design}_SS.spef ${design}_func.sdc; do
  if [ ! -f "$source_dir/$design/$file" ]; then
    echo "FAIL no $source_dir/$design/$file, run make handoff first"
    exit 1
  fi
done

# $1 case: a folder with links to every file of the clean hand-off
prepare() {
  local folder=$work/$1/$design
  rm -rf $work/$1
  mkdir -p $folder
  for file in "$source_dir/$design"/*; do
    ln -s "$(realpath "$file")" $folder/
  done
}

# $1 case, $2 file, then the damage as a filter from the clean file
damage() {
  local name=$1 file=$2
  shift 2
  local folder=$work/$name/$design
  rm $folder/$file
  "$@" < "$source_dir/$design/$file" > $folder/$file
}

# $1 case, $2 expected exit status, $3 expected text in the last line
expect() {
  local name=$1 code=$2 verdict=$3
  env DESIGN=$design MODE=func CORNER=SS MACROS=fakeregfile_128x64 BLOCKS= \
    HANDOFF_DIR=$work/$name WORK_DIR=$work/$name/logs PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 \
    sta -no_splash -threads 4 -exit flow/handoff_check.tcl > $work/$name.log 2>&1
  local result=$?
  local last
  last=$(tail -n 1 $work/$name.log)
  if [ $result -eq $code ] && [[ "$last" == *"$verdict"* ]]; then
    echo "pass  $name: $last"
  else
    echo "FAIL  $name: exit $result, expected $code and '$verdict', see $work/$name.log"
    status=1
  fi
}

# ------------------------------------------------------------------
# Clean copy
# ------------------------------------------------------------------

prepare clean
expect clean 0 "PASS gre_slice"

# ------------------------------------------------------------------
# Missing files
# ------------------------------------------------------------------

prepare spef_missing
rm $work/spef_missing/$design/${design}_SS.spef
expect spef_missing 1 "missing or empty $work/spef_missing/$design/${design}_SS.spef"

prepare spef_empty
damage spef_empty ${design}_SS.spef head -c 0
expect spef_empty 1 "missing or empty"

# ------------------------------------------------------------------
# SDC that does not stand alone or does not parse
# ------------------------------------------------------------------

prepare sdc_source
damage sdc_source ${design}_func.sdc sed '3i source /opt/signoff/sdc.tcl'
expect sdc_source 1 "refers to a file outside the hand-off"

prepare sdc_unknown_command
damage sdc_unknown_command ${design}_func.sdc sed '$a set_clock_sense -stop_propagation [get_pins x/Y]'
expect sdc_unknown_command 1 "unknown command set_clock_sense"

prepare sdc_open_brace
damage sdc_open_brace ${design}_func.sdc sed '$a set_load -pin_load 4.0 [get_ports {halo_valid]'
expect sdc_open_brace 1 "command does not end"

prepare sdc_bad_argument
damage sdc_bad_argument ${design}_func.sdc sed '$a set_input_delay 10 -clock [get_clocks core_clk] -maximum [get_ports halo_credit]'
expect sdc_bad_argument 1 "gre_slice_func.sdc:"

prepare sdc_no_match
damage sdc_no_match ${design}_func.sdc sed '$a set_load -pin_load 4.0 [get_ports {no_such_port}]'
expect sdc_no_match 1 "warnings while reading"

prepare sdc_no_outputs
damage sdc_no_outputs ${design}_func.sdc grep -v '^set_output_delay'
expect sdc_no_outputs 1 "unconstrained endpoints"

# ------------------------------------------------------------------
# SPEF that misses nets
# ------------------------------------------------------------------

# Every tenth net loses its parasitics.
prepare spef_nets_lost
damage spef_nets_lost ${design}_SS.spef awk '/^\*D_NET/ { count++; skip = (count % 10 == 0) } !skip { print } /^\*END/ { skip = 0 }'
expect spef_nets_lost 1 "loaded nets without parasitics"

exit $status

#!/usr/bin/env bash
# ------------------------------------------------------------------
# own_checks_bad.sh  The project's own checks against damaged inputs
# ------------------------------------------------------------------

# Each check must pass its clean input and fail each damaged one with
# its own FAIL line. The flat checks run on a small two-level fixture
# with SPEF, and once in dev mode on the synthesis netlists, where
# they must not pass.

set -uo pipefail
cd "$(dirname "$0")/../.."

slice_db=${1:-build/gre_slice/3_place.odb}
top_db=${2:-build/gre_top/3_place.odb}
work=${OWN_DIR:-build/own}/tests
cases=tests/cases/own_checks
threads=2
mkdir -p $work

status=0

# $1 case, $2 expected exit status, $3 expected start of the last line,
# then the command
expect() {
  local name=$1 code=$2 verdict=$3
  shift 3
  "$@" > $work/$name.log 2>&1
  local result=$?
  local last
  last=$(tail -n 1 $work/$name.log)
  if [ $result -eq $code ] && [[ "$last" == "$verdict"* ]]; then
    echo "pass  $name: $last"
  else
    echo "FAIL  $name: exit $result, expected $code and '$verdict', see $work/$name.log"
    status=1
  fi
}

# $1 fault script, $2 database to damage
damage() {
  local fault=$1 database=$2
  local name
  name=$(basename "$fault" .tcl)
  if ! OUTPUT=$work/$name.odb openroad -no_init -threads $threads -db "$database" -exit "$fault" \
       > $work/$name.make.log 2>&1 || [ ! -f $work/$name.odb ]; then
    echo "FAIL  $name: the damaged copy was not written, see $work/$name.make.log"
    status=1
    return 1
  fi
}

for database in "$slice_db" "$top_db"; do
  if [ ! -f "$database" ]; then
    echo "FAIL no database $database"
    exit 1
  fi
done

# ------------------------------------------------------------------
# Utilization, channels and SLVT share
# ------------------------------------------------------------------

run_openroad=(openroad -no_init -threads $threads -exit)

expect utilization_clean 0 "PASS slice utilization" env DATABASE="$slice_db" "${run_openroad[@]}" scripts/utilization.tcl
expect utilization_missing 1 "FAIL slice utilization" env DATABASE=$work/none.odb "${run_openroad[@]}" scripts/utilization.tcl
expect utilization_top 1 "FAIL slice utilization" env DATABASE="$top_db" "${run_openroad[@]}" scripts/utilization.tcl
if damage $cases/cells_added.tcl "$slice_db"; then
  expect utilization_cells_added 1 "FAIL slice utilization" \
    env DATABASE=$work/cells_added.odb "${run_openroad[@]}" scripts/utilization.tcl
fi

expect channels_clean 0 "PASS slice channels" env DATABASE="$top_db" "${run_openroad[@]}" scripts/channels.tcl
for fault in slice_moved slices_overlap; do
  if damage $cases/$fault.tcl "$top_db"; then
    expect channels_$fault 1 "FAIL slice channels" env DATABASE=$work/$fault.odb "${run_openroad[@]}" scripts/channels.tcl
  fi
done

expect vt_clean 0 "PASS SLVT share" \
  env TOP_DATABASE="$top_db" SLICE_DATABASE="$slice_db" "${run_openroad[@]}" scripts/vt_mix.tcl
if damage $cases/slice_slvt.tcl "$slice_db"; then
  expect vt_slice_slvt 1 "FAIL SLVT share" \
    env TOP_DATABASE="$top_db" SLICE_DATABASE=$work/slice_slvt.odb "${run_openroad[@]}" scripts/vt_mix.tcl
fi

# ------------------------------------------------------------------
# Clock-tree cell drop
# ------------------------------------------------------------------

for level in slice top; do
  database=$slice_db
  [ $level = top ] && database=$top_db
  expect clock_cells_$level 0 "wrote" \
    env DATABASE="$database" CLOCK_CELLS=$work/$level.clock_cells "${run_openroad[@]}" scripts/clock_cells.tcl
done

liberty=$(ls /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz | head -n 1)
pins="u_slice_0=1.0 u_slice_1=0.9 u_slice_2=1.05 u_slice_3=0.7"

# $1 case, $2 slice drop, $3 top drop, $4 slice pin drops, then extra options for the slice's file
voltages() {
  local name=$1 slice=$2 top=$3 slice_pins=$4
  shift 4
  python3 $cases/fake_voltages.py $work/ir_$name/slice --cells $work/slice.clock_cells --drop $slice "$@" &&
  python3 $cases/fake_voltages.py $work/ir_$name/top --cells $work/top.clock_cells --drop $top --extra $slice_pins
}

drop_check() {
  python3 scripts/clock_cell_drop.py --slice-cells $work/slice.clock_cells --top-cells $work/top.clock_cells \
    --slice-ir $work/ir_$1/slice --top-ir $work/ir_$1/top --liberty "$liberty"
}

first_slice_cell=$(head -n 1 $work/slice.clock_cells | cut -d ' ' -f 1)
voltages clean        0.30 0.80 "$pins"
voltages slice_share  0.60 0.80 "$pins"
voltages top_share    0.30 1.20 "$pins"
voltages flat_sum     0.45 0.80 "u_slice_0=1.0 u_slice_1=0.9 u_slice_2=1.20 u_slice_3=0.7"
voltages cell_missing 0.30 0.80 "$pins" --leave-out "$first_slice_cell"
voltages garbled      0.30 0.80 "$pins" --garble
voltages pin_missing  0.30 0.80 "u_slice_0=1.0 u_slice_1=0.9 u_slice_2=1.05"

expect drop_clean 0 "PASS clock-tree cell drop" drop_check clean
for name in slice_share top_share flat_sum cell_missing garbled pin_missing; do
  expect drop_$name 1 "FAIL clock-tree cell drop" drop_check $name
done
expect drop_no_files 1 "FAIL clock-tree cell drop" drop_check none

# ------------------------------------------------------------------
# Top drop with split slice pins
# ------------------------------------------------------------------

# The damaged inputs stop the check before the grid is solved, and the
# floating slice strap stops it at PSM's connectivity check. The power
# list holds only the four slices, which get the power of a stand-in
# slice report.
split=$work/ir_split
mkdir -p $split
slice_lef=$(dirname "$slice_db")/gre_slice.lef
echo '{"figures": {"power_mw": 75.0}}' > $split/slice_report.json
printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > $split/header.tsv
{ cat $split/header.tsv; for slice in 0 1 2 3; do printf 'u_slice_%d\tgre_slice\t0.0\t0.0\t0.0\t0.0\n' $slice; done; } \
  > $split/slices.tsv
{ cat $split/header.tsv; printf 'no_such_cell_%d\tINVx1_ASAP7_75t_R\t0.0\t0.0\t1e-9\t1e-9\n' 1 2; } > $split/no_match.tsv
{ cat $split/slices.tsv; printf 'u_slice_9\tgre_slice\t0.0\t0.0\n'; } > $split/garbled.tsv
{ cat $split/slices.tsv; printf 'no_such_cell_1\tINVx1_ASAP7_75t_R\t0.0\t0.0\t1e-9\t1e-9\n'; } > $split/stale.tsv
sed -n '/^sources.VSS/q;p' signoff/gre_top.sources.toml > $split/no_vss.toml
printf '[power]\nsources.VDD = []\n' > $split/empty_vdd.toml
printf '[power]\nsources.VDD = [["M9", 0.5, 0.5]]\nsources.VSS = [["M9", 0.5, 0.5]]\n' > $split/off_grid.toml
sed '/^ir_drop_pct/d' signoff/gre_top.limits.toml > $split/no_limit.toml

# $1 power list, $2 sources, $3 limits, then the database and the
# slice database
ir_split() {
  env DATABASE=${4:-$top_db} SLICE_DB=${5:-$slice_db} SLICE_LEF="$slice_lef" POWER=$1 \
    SLICE_REPORT=$split/slice_report.json SOURCES=$2 LIMITS=$3 WORK_DIR=$split/work \
    "${run_openroad[@]}" scripts/ir_split.tcl
}

limits=signoff/gre_top.limits.toml
sources=signoff/gre_top.sources.toml
verdict="FAIL top drop, split pins:"
expect ir_split_missing_database 1 "$verdict missing or unreadable $work/none.odb" \
  ir_split $split/slices.tsv $sources $limits $work/none.odb
expect ir_split_missing_power 1 "$verdict missing or unreadable $work/none.tsv" ir_split $work/none.tsv $sources $limits
expect ir_split_no_power 1 "$verdict $split/header.tsv gives no instance any power" \
  ir_split $split/header.tsv $sources $limits
expect ir_split_no_match 1 "$verdict no instance of $top_db has power" ir_split $split/no_match.tsv $sources $limits
expect ir_split_stale 1 "$verdict 1 instances with power in $split/stale.tsv are not in $top_db" \
  ir_split $split/stale.tsv $sources $limits
expect ir_split_garbled 1 "$verdict $split/garbled.tsv:6: 4 fields" ir_split $split/garbled.tsv $sources $limits
expect ir_split_no_vss 1 "$verdict $split/no_vss.toml has no feed point of VSS" \
  ir_split $split/slices.tsv $split/no_vss.toml $limits
expect ir_split_empty_vdd 1 "$verdict $split/empty_vdd.toml has no feed point of VDD" \
  ir_split $split/slices.tsv $split/empty_vdd.toml $limits
expect ir_split_off_grid 1 "$verdict VDD has 1 feed points on none of its wires" \
  ir_split $split/slices.tsv $split/off_grid.toml $limits
expect ir_split_no_limit 1 "$verdict $split/no_limit.toml ir_drop_pct: unreadable number" \
  ir_split $split/slices.tsv $sources $split/no_limit.toml

# PSM writes a row for every piece it can reach and stops on any piece
# it cannot, so a short voltage file comes from a stand-in for
# analyze_power_grid that leaves out one piece of u_slice_0.
cat > $split/short_rows.tcl <<'EOF'
proc analyze_power_grid {args} {
    set net [lindex $args [expr {[lsearch $args -net] + 1}]]
    set stream [open [lindex $args [expr {[lsearch $args -voltage_file] + 1}]] w]
    puts $stream "Instance,Terminal,Layer,X location,Y location,Voltage"
    puts $stream "top_cell,$net,M1,0.0,0.0,0.0"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "gre_slice"} continue
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[string match ${net}_* $pin] && "[$inst getName]/$pin" ne "u_slice_0/${net}_0"} {
                puts $stream "[$inst getName],$pin,M1,0.0,0.0,0.0"
            }
        }
    }
    close $stream
}
source scripts/ir_split.tcl
EOF
expect ir_split_short_rows 1 "$verdict $split/work/VDD.voltage.csv has 419 rows of u_slice_0, fewer than the 420" \
  env DATABASE=$top_db SLICE_DB=$slice_db SLICE_LEF="$slice_lef" POWER=$split/slices.tsv \
  SLICE_REPORT=$split/slice_report.json SOURCES=$sources LIMITS=$limits WORK_DIR=$split/work \
  "${run_openroad[@]}" $split/short_rows.tcl

# slice database
printf 'not a database\n' > $split/not_a_database.odb
expect ir_split_missing_slice_db 1 "$verdict missing or unreadable $work/no_slice.odb" \
  ir_split $split/slices.tsv $sources $limits "$top_db" $work/no_slice.odb
expect ir_split_unreadable_slice_db 1 "$verdict cannot read $split/not_a_database.odb" \
  ir_split $split/slices.tsv $sources $limits "$top_db" $split/not_a_database.odb

# The shapes file is deleted as soon as its session has written it.
cat > $split/lost_shapes.tcl <<'EOF'
trace add variable ::env unset {apply {{name element operation} {
    if {$element eq "SHAPES_FILE"} {
        file delete $::shapes_file
    }
}}}
source scripts/ir_split.tcl
EOF
expect ir_split_lost_shapes 1 "$verdict missing or unreadable $split/work/slice_shapes.txt" \
  env DATABASE=$top_db SLICE_DB=$slice_db SLICE_LEF="$slice_lef" POWER=$split/slices.tsv \
  SLICE_REPORT=$split/slice_report.json SOURCES=$sources LIMITS=$limits WORK_DIR=$split/work \
  "${run_openroad[@]}" $split/lost_shapes.tcl

cat > $split/no_vss_m5.tcl <<'EOF'
foreach swire [[[ord::get_db_block] findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
            odb::dbSBox_destroy $box
        }
    }
}
write_db $::env(OUTPUT)
EOF
if damage $split/no_vss_m5.tcl "$slice_db"; then
  expect ir_split_no_vss_m5 1 "$verdict $work/no_vss_m5.odb has no M5 supply shape of VSS" \
    ir_split $split/slices.tsv $sources $limits "$top_db" $work/no_vss_m5.odb
fi

# The V5 vias on the first VDD M5 strap are removed, which leaves the
# strap's copy on each slice floating.
cat > $split/floating_m5.tcl <<'EOF'
set swires [[[ord::get_db_block] findNet VDD] getSWires]
foreach swire $swires {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && ![info exists strap]} {
            set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
lassign $strap x1 y1 x2 y2
foreach swire $swires {
    foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
            set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        if {[[$via getBottomLayer] getName] eq "M5" && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
            odb::dbSBox_destroy $box
        }
    }
}
write_db $::env(OUTPUT)
EOF
if damage $split/floating_m5.tcl "$slice_db"; then
  expect ir_split_floating_m5 1 "$verdict PSM finds 4 unconnected VDD shapes, 4 of them copied from the slice" \
    ir_split $split/slices.tsv $sources $limits "$top_db" $work/floating_m5.odb
fi

# A slice turned by a quarter
cat > $split/turned.tcl <<'EOF'
rename read_db read_database
proc read_db {args} {
    read_database {*}$args
    set inst [[ord::get_db_block] findInst u_slice_0]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
}
source scripts/ir_split.tcl
EOF
expect ir_split_turned 1 "$verdict u_slice_0 stands in R90, and only R0, MX, MY and R180 are handled" \
  env DATABASE=$top_db SLICE_DB=$slice_db SLICE_LEF="$slice_lef" POWER=$split/slices.tsv \
  SLICE_REPORT=$split/slice_report.json SOURCES=$sources LIMITS=$limits WORK_DIR=$split/work \
  "${run_openroad[@]}" $split/turned.tcl

# ------------------------------------------------------------------
# Flat timing and skew
# ------------------------------------------------------------------

fixture=$work/fixture
python3 $cases/flat_fixture.py $fixture

# $1 check, $2 slice SPEF, then the corner
flat() {
  env CORNER=$3 TOP_NETLIST=$fixture/top.v SLICE_NETLIST=$fixture/slice.v SDC_FILE=$fixture/fixture.sdc \
    TOP_SPEF=$fixture/top.spef SLICE_SPEF=$fixture/$2.spef REPORT_DIR=$fixture/reports_$2 \
    sta -no_splash -threads $threads -exit scripts/$1.tcl
}

for corner in SS FF; do
  expect flat_timing_clean_$corner 0 "PASS flat timing $corner" flat flat_timing slice $corner
  expect clock_skew_clean_$corner 0 "PASS clock skew $corner" flat clock_skew slice $corner
done
for spef in slice_slow_data slice_slow_input slice_net_lost; do
  expect flat_timing_$spef 1 "FAIL flat timing SS" flat flat_timing $spef SS
done
expect clock_skew_slice_late_clock 1 "FAIL clock skew SS" flat clock_skew slice_late_clock SS

# Final mode without the final netlists and SPEF of the build
for check in flat_timing clock_skew; do
  expect ${check}_no_spef 1 "FAIL" env CORNER=SS TOP_NETLIST=build/gre_top/1_synth.v \
    SLICE_NETLIST=build/gre_slice/1_synth.v TOP_SPEF=$work/none.spef REPORT_DIR=$work/reports_no_spef \
    sta -no_splash -threads $threads -exit scripts/$check.tcl
done

# Dev mode gives no pass even where nothing fails.
for check in flat_timing clock_skew; do
  expect ${check}_dev_fixture 2 "DEV" env CORNER=SS FLAT_MODE=dev TOP_NETLIST=$fixture/top.v \
    SLICE_NETLIST=$fixture/slice.v SDC_FILE=$fixture/fixture.sdc REPORT_DIR=$fixture/reports_dev \
    sta -no_splash -threads $threads -exit scripts/$check.tcl
done

# Dev mode reads the whole synthesis netlists and must never pass.
for check in flat_timing clock_skew; do
  env CORNER=SS FLAT_MODE=dev REPORT_DIR=$work/reports_dev \
    sta -no_splash -threads $threads -exit scripts/$check.tcl > $work/${check}_dev.log 2>&1
  result=$?
  last=$(tail -n 1 $work/${check}_dev.log)
  if [ $result -ne 0 ] && [[ "$last" == DEV* || "$last" == FAIL* ]] && ! grep -q "^PASS" $work/${check}_dev.log; then
    echo "pass  ${check}_dev gives no pass (exit $result): $last"
  else
    echo "FAIL  ${check}_dev: exit $result, $last"
    status=1
  fi
done

exit $status

# ------------------------------------------------------------------
# ir_split.tcl  Top static drop with the slice pins split
# ------------------------------------------------------------------

# Run as: DATABASE=build/gre_top/6_final.odb openroad -no_init -exit scripts/ir_split.tcl

# Sign-off's ir check lumps each slice into one terminal whose current
# enters every M6 pin strap at the slice's centre, which overstates the
# drop several times over. Here the straps of a copy of the slice LEF
# are cut into pieces, so that the current enters along each strap.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc finish {verdict message} {
    puts "$verdict top drop, split pins: $message"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set database     [setting DATABASE     build/gre_top/6_final.odb]
set slice_lef    [setting SLICE_LEF    build/gre_slice/gre_slice.lef]
set power_file   [setting POWER        build/signoff/gre_top/power/instances.tsv]
set slice_report [setting SLICE_REPORT build/signoff/gre_slice/report.json]
set sources      [setting SOURCES      signoff/gre_top.sources.toml]
set limits       [setting LIMITS       signoff/gre_top.limits.toml]
set work_dir     [setting WORK_DIR     build/own/ir_split]
set pieces       [setting PIECES       20]
set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set python       [setting PYTHON       python3]
set nets         {VDD VSS}

foreach path [list $database $slice_lef $power_file $slice_report $sources $limits] {
    if {![file isfile $path] || ![file readable $path]} {
        finish FAIL "missing or unreadable $path"
    }
}
if {![string is integer -strict $pieces] || $pieces < 1} {
    finish FAIL "PIECES must be a positive whole number, not '$pieces'"
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

file mkdir $work_dir
foreach net $nets {
    file delete $work_dir/$net.voltage.csv
}
set failed [catch {exec $python [file dirname [info script]]/ir_split.py --power $power_file \
    --slice-report $slice_report --slice-lef $slice_lef --sources $sources --limits $limits \
    --platform $platform_dir --pieces $pieces --out $work_dir 2>@1} output]
puts $output
if {$failed} {
    set reason [lsearch -inline [split $output \n] "FAIL *"]
    finish FAIL [expr {$reason ne "" ? [regsub {^FAIL [^:]*: } $reason {}] : "the input step failed"}]
}

# Each file holds a name and values per line.
proc read_lines {path fields} {
    set rows {}
    set stream [open $path]
    set number 0
    while {[gets $stream line] >= 0} {
        incr number
        if {[catch {llength $line} count] || $count != $fields} {
            close $stream
            finish FAIL "$path:$number: unparsed line '$line'"
        }
        lappend rows $line
    }
    close $stream
    return $rows
}

set settings [dict create {*}[join [read_lines $work_dir/settings.txt 2]]]
set limit_pct [dict get $settings limit_pct]
set supply_v  [dict get $settings supply_v]

# ------------------------------------------------------------------
# Database with the split slice
# ------------------------------------------------------------------

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "gre_top"} {
    finish FAIL "$database holds no gre_top"
}
set tech [ord::get_db_tech]
set dbu  [$block getDbUnitsPerMicron]

# The copy's file name gives it a library of its own, next to the one
# that came with the database, and each slice is moved onto its master.
read_lef $work_dir/gre_slice_split.lef
set split_lib [[ord::get_db] findLib gre_slice_split]
if {$split_lib eq "NULL"} {
    finish FAIL "no library from $work_dir/gre_slice_split.lef"
}
set split_master [$split_lib findMaster gre_slice]
set slices {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "gre_slice"} {
        if {[$master getWidth] != [$split_master getWidth] || [$master getHeight] != [$split_master getHeight]} {
            finish FAIL "$slice_lef and the slice in $database differ in size"
        }
        if {![$inst swapMaster $split_master]} {
            finish FAIL "[$inst getName] cannot take the split slice"
        }
        lappend slices [$inst getName]
    }
}
if {[llength $slices] == 0} {
    finish FAIL "$database holds no gre_slice"
}
puts "[llength $slices] slices on the split master, each M6 supply strap in $pieces pieces"

# ------------------------------------------------------------------
# Layer resistances
# ------------------------------------------------------------------

# The database holds no resistance, since the kit's technology LEF
# gives none. The kit's setRC.tcl gives kilohms per micron at each
# layer's minimum width and per via cut, taken here as ohms per square
# and per cut. It stops at M7 and V8, so M8 and M9 take M7's sheet
# value and V9 takes V8's.
set stream [open $platform_dir/setRC.tcl]
set kit_text [read $stream]
close $stream
foreach {- layer kohm} [regexp -all -inline {set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)} $kit_text] {
    set resistance($layer) [expr {$kohm * 1e3 * [[$tech findLayer $layer] getWidth] / double($dbu)}]
}
foreach {- layer kohm} [regexp -all -inline {set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $kit_text] {
    set resistance($layer) [expr {$kohm * 1e3}]
}
foreach {layer like} {M8 M7 M9 M7 V9 V8} {
    if {![info exists resistance($like)]} {
        finish FAIL "$platform_dir/setRC.tcl gives no resistance of $like"
    }
    set resistance($layer) $resistance($like)
}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9} {
    if {![info exists resistance($layer)]} {
        finish FAIL "$platform_dir/setRC.tcl gives no resistance of $layer"
    }
    [$tech findLayer $layer] setResistance $resistance($layer)
    puts [format "%-3s %8.4f %s" $layer $resistance($layer) [expr {[string match V* $layer] ? "ohm per cut" : "ohm per square"}]]
}

# ------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------

set watts [dict create]
foreach row [read_lines $work_dir/power.txt 2] {
    lassign $row name value
    if {![string is double -strict $value]} {
        finish FAIL "$work_dir/power.txt: unparsed power '$row'"
    }
    dict set watts $name $value
}

set assigned 0
set total_w 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
        set total_w [expr {$total_w + [dict get $watts $name]}]
        dict unset watts $name
        incr assigned
    }
}
if {$assigned == 0} {
    finish FAIL "no instance of $database has power in $power_file"
}
if {[dict size $watts]} {
    finish FAIL "[dict size $watts] instances with power in $power_file are not in $database, first: [lrange [dict keys $watts] 0 2]"
}
puts [format "%d instances with power, %.4f W" $assigned $total_w]

foreach net $nets {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
        finish FAIL "$database has no net $net"
    }
    set_pdnsim_net_voltage -net $net -voltage [expr {[$supply getSigType] eq "GROUND" ? 0.0 : $supply_v}]
}

# ------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------

# The net's own pins turn into wires and the feed points become its
# only pin, each a 1.6 um square, which fits inside a 2 um M9 strap.
set feed_um 1.6
set points [read_lines $work_dir/sources.txt 4]
foreach net $nets {
    set supply [$block findNet $net]
    set wire [odb::dbSWire_create $supply ROUTED]
    foreach port [$supply getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$supply getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $supply ${net}_feed]
    }
    set pin [odb::dbBPin_create $port]

    set count 0
    set off {}
    foreach point $points {
        lassign $point point_net layer_name x y
        if {$point_net ne $net} continue
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || ![string is double -strict $x] || ![string is double -strict $y]} {
            finish FAIL "$sources: unparsed feed point '$point'"
        }
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set on 0
        foreach swire [$supply getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer &&
                    [$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax]} {
                    set on 1
                    break
                }
            }
            if {$on} break
        }
        if {!$on} {
            lappend off "$layer_name $x $y"
            continue
        }
        set half [expr {round($feed_um * $dbu / 2.0)}]
        odb::dbBox_create $pin $layer [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]
        incr count
    }
    if {[llength $off]} {
        finish FAIL "$net has [llength $off] feed points on none of its wires, first: [lindex $off 0]"
    }
    if {$count == 0} {
        finish FAIL "no feed point of $net in $sources"
    }
    $pin setPlacementStatus FIRM
    puts "$net: $count feed points"
}

# ------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------

# Worst of the drop at the nodes of each group: name, drop in volts and place.
proc worst_nodes {path ground supply_v slices} {
    set worst [dict create all {{} -1} slices {{} -1} cells {{} -1}]
    set stream [open $path]
    gets $stream header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        close $stream
        finish FAIL "$path: unexpected header '$header'"
    }
    set number 1
    while {[gets $stream line] >= 0} {
        incr number
        set fields [split $line ,]
        lassign $fields name terminal layer x y volts
        if {[llength $fields] != 6 || ![string is double -strict $volts]} {
            close $stream
            finish FAIL "$path:$number: unparsed line '$line'"
        }
        set drop [expr {$ground ? $volts : $supply_v - $volts}]
        set group [expr {[string map {\\ {}} $name] in $slices ? "slices" : "cells"}]
        foreach key [list all $group] {
            if {$drop > [lindex [dict get $worst $key] 1]} {
                dict set worst $key [list "$name $layer ($x, $y)" $drop]
            }
        }
        if {$group eq "slices"} {
            dict set worst [string map {\\ {}} $name] [list "$layer ($x, $y)" $drop]
        }
    }
    close $stream
    if {$number == 1} {
        finish FAIL "$path holds no node"
    }
    return $worst
}

set over {}
set summary {}
foreach net $nets {
    set ground [expr {[[$block findNet $net] getSigType] eq "GROUND"}]
    set start [clock seconds]
    if {[catch {analyze_power_grid -net $net -voltage_file $work_dir/$net.voltage.csv} message]} {
        finish FAIL "analyze_power_grid on $net: $message"
    }
    puts "$net solved in [expr {[clock seconds] - $start}] s"
    if {![file isfile $work_dir/$net.voltage.csv]} {
        finish FAIL "analyze_power_grid wrote no $work_dir/$net.voltage.csv"
    }

    set worst [worst_nodes $work_dir/$net.voltage.csv $ground $supply_v $slices]
    foreach slice $slices {
        if {![dict exists $worst $slice]} {
            finish FAIL "$work_dir/$net.voltage.csv has no node of $slice"
        }
    }
    foreach key [list all slices cells {*}$slices] label [list "worst node" "worst slice pin" "worst top cell" {*}$slices] {
        lassign [dict get $worst $key] where drop
        puts [format "%s %-15s %7.2f mV %6.3f%%  %s" $net $label [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply_v}] $where]
    }
    set worst_pct [expr {100.0 * [lindex [dict get $worst all] 1] / $supply_v}]
    lappend summary [format "%s %.2f mV %.3f%%" $net [expr {1e3 * [lindex [dict get $worst all] 1]}] $worst_pct]
    if {$worst_pct > $limit_pct} {
        lappend over $net
    }
}

if {[llength $over]} {
    finish FAIL "[join $summary {, }], [join $over { and }] above $limit_pct% of $supply_v V"
}
finish PASS "[join $summary {, }], each at most $limit_pct% of $supply_v V"

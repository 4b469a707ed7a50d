# ------------------------------------------------------------------
# ir_split.tcl  Top static drop with the slice pins split
# ------------------------------------------------------------------

# Run as: DATABASE=build/gre_top/6_1_eco.odb openroad -no_init -exit scripts/ir_split.tcl

# Sign-off's ir check lumps each slice into one terminal whose current
# enters every M6 pin strap at the slice's centre, which overstates the
# drop several times over. Here the M6 straps of a copy of the slice LEF
# are cut into equal pieces, each a supply pin of its own. PSM gives
# each supply pin of an instance one node, tied by 1 mOhm to the centre
# of each of the pin's shapes, an equal share of the instance's current
# whatever the pin's size, and one row of the voltage file. With all
# straps in one pin that node would join them, so each piece is a pin.
# The equal share stands for a slice whose cells draw evenly over its
# area: the pieces are of one length on straps of one pitch, so each
# takes the current of an equal part of the slice.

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

set database     [setting DATABASE     build/gre_top/6_1_eco.odb]
set slice_lef    [setting SLICE_LEF    build/gre_slice/gre_slice.lef]
set power_file   [setting POWER        build/signoff/gre_top/power/instances.tsv]
set slice_report [setting SLICE_REPORT build/signoff/gre_slice/report.json]
set sources      [setting SOURCES      signoff/gre_top.sources.toml]
set limits       [setting LIMITS       signoff/gre_top.limits.toml]
set work_dir     [setting WORK_DIR     build/own/ir_split]
set pieces       [setting PIECES       20]
set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set python       [setting PYTHON       python3]
set slice_db     [setting SLICE_DB     [file dirname $slice_lef]/6_final.odb]
set nets         {VDD VSS}
set script       [file normalize [info script]]

foreach path [list $database $slice_lef $slice_db $power_file $slice_report $sources $limits] {
    if {![file isfile $path] || ![file readable $path]} {
        finish FAIL "missing or unreadable $path"
    }
}
if {![string is integer -strict $pieces] || $pieces < 1} {
    finish FAIL "PIECES must be a positive whole number, not '$pieces'"
}

# ------------------------------------------------------------------
# Slice mesh, in a session of its own
# ------------------------------------------------------------------

# A session holds one database, so the slice's M5 and M6 supply shapes
# and the V5 vias between them are written in its own coordinates by a
# second run of this script, with SHAPES_FILE set.
set shapes_file [setting SHAPES_FILE ""]
if {$shapes_file ne ""} {
    if {[catch {read_db $slice_db} message]} {
        finish FAIL "cannot read $slice_db: $message"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne "gre_slice"} {
        finish FAIL "$slice_db holds no gre_slice"
    }
    set die [$block getDieArea]
    set lines [list "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"]
    set vias [dict create]
    foreach net $nets {
        set supply [$block findNet $net]
        if {$supply eq "NULL"} {
            finish FAIL "$slice_db has no net $net"
        }
        foreach swire [$supply getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    set layer [[$box getTechLayer] getName]
                    if {$layer in {M5 M6}} {
                        lappend lines "wire $net $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                    }
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
                    lassign [$box getViaXY] x y
                    lappend lines "via $net [$via getName] $x $y"
                    dict set vias [$via getName] $via
                }
            }
        }
    }
    dict for {name via} $vias {
        foreach box [$via getBoxes] {
            lappend lines "box $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    if {[catch {open $shapes_file w} stream]} {
        finish FAIL "cannot write $shapes_file: $stream"
    }
    puts $stream [join $lines \n]
    close $stream
    exit 0
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

file mkdir $work_dir
foreach net $nets {
    file delete $work_dir/$net.voltage.csv
}
# A step's first FAIL line, or else its name, is the check's failure.
proc step {name args} {
    set failed [catch {exec {*}$args 2>@1} output]
    puts $output
    if {$failed} {
        set reason [lsearch -inline [split $output \n] "FAIL *"]
        finish FAIL [expr {$reason ne "" ? [regsub {^FAIL [^:]*: } $reason {}] : "the $name step failed"}]
    }
}
step input $python [file dirname $script]/ir_split.py --power $power_file \
    --slice-report $slice_report --slice-lef $slice_lef --sources $sources --limits $limits \
    --platform $platform_dir --pieces $pieces --out $work_dir

set shapes_file $work_dir/slice_shapes.txt
file delete $shapes_file
set ::env(SHAPES_FILE) $shapes_file
step "slice shapes" [info nameofexecutable] -no_init -exit $script
unset ::env(SHAPES_FILE)

# Each file holds a name and values per line, in one of the field counts given.
proc read_lines {path fields} {
    set rows {}
    set stream [open $path]
    set number 0
    while {[gets $stream line] >= 0} {
        incr number
        if {[catch {llength $line} count] || $count ni $fields} {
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
foreach net $nets {
    if {![dict exists $settings pieces_$net] || ![string is integer -strict [dict get $settings pieces_$net]]} {
        finish FAIL "$work_dir/settings.txt gives no count of $net pieces"
    }
    set piece_count($net) [dict get $settings pieces_$net]
}

# Slice shapes: its die, its M5 and M6 wires, its V5 vias and their boxes
if {![file isfile $shapes_file] || ![file readable $shapes_file]} {
    finish FAIL "missing or unreadable $shapes_file"
}
set slice_die {}
set slice_wires {}
set slice_vias {}
set via_boxes [dict create]
set shape_count [dict create]
set form [dict create die {5 1} wire {7 3} via {5 3} box {7 3}]
foreach row [read_lines $shapes_file {5 7}] {
    set kind [lindex $row 0]
    if {![dict exists $form $kind] || [llength $row] != [lindex [dict get $form $kind] 0] ||
        [lsearch -not -regexp [lrange $row [lindex [dict get $form $kind] 1] end] {^-?[0-9]+$}] >= 0} {
        finish FAIL "$shapes_file: unparsed line '$row'"
    }
    switch $kind {
        die {
            set slice_die [lrange $row 1 end]
        }
        wire {
            lappend slice_wires [lrange $row 1 end]
            dict incr shape_count "[lindex $row 1] [lindex $row 2]"
        }
        via {
            lappend slice_vias [lrange $row 1 end]
            dict incr shape_count "[lindex $row 1] V5"
        }
        box {
            dict lappend via_boxes [lindex $row 1] [lrange $row 2 end]
        }
    }
}
if {[llength $slice_die] == 0} {
    finish FAIL "$shapes_file gives no die of the slice"
}
foreach net $nets {
    foreach layer {M5 M6 V5} {
        if {![dict exists $shape_count "$net $layer"]} {
            finish FAIL "$slice_db has no [expr {$layer eq "V5" ? "V5 via" : "$layer supply shape"}] of $net"
        }
    }
}
foreach via $slice_vias {
    if {![dict exists $via_boxes [lindex $via 1]]} {
        finish FAIL "$shapes_file gives no boxes of via [lindex $via 1]"
    }
}
puts "slice mesh from $slice_db: [join [lmap {key count} $shape_count {string cat $key " " $count}] {, }]"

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
# that came with the database.
read_lef $work_dir/gre_slice_split.lef
set split_lib [[ord::get_db] findLib gre_slice_split]
if {$split_lib eq "NULL"} {
    finish FAIL "no library from $work_dir/gre_slice_split.lef"
}
set split_master [$split_lib findMaster gre_slice]
set old_slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gre_slice"} {
        lappend old_slices $inst
    }
}
if {[llength $old_slices] == 0} {
    finish FAIL "$database holds no gre_slice"
}

# swapMaster refuses a master with other pins, so each slice is
# replaced by an instance of the copy with the same name and place.
# Its signal pins stay open, since only the supply nets are solved.
proc place_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
}
set orient_signs [dict create R0 {1 1} MX {1 -1} MY {-1 1} R180 {-1 -1}]
set slices {}
foreach inst $old_slices {
    if {![dict exists $orient_signs [$inst getOrient]]} {
        finish FAIL "[$inst getName] stands in [$inst getOrient], and only R0, MX, MY and R180 are handled"
    }
    set master [$inst getMaster]
    if {[$master getWidth] != [$split_master getWidth] || [$master getHeight] != [$split_master getHeight]} {
        finish FAIL "$slice_lef and the slice in $database differ in size"
    }
    set name   [$inst getName]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set box    [place_of $inst]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $split_master $name]
    if {$inst eq "NULL"} {
        finish FAIL "$name cannot be replaced by the split slice"
    }
    $inst setOrient $orient
    $inst setOrigin {*}$origin
    $inst setPlacementStatus FIRM
    if {[place_of $inst] ne $box} {
        finish FAIL "the split $name does not stand where the slice stood"
    }

    array unset connected
    foreach iterm [$inst getITerms] {
        if {[regexp {^(VDD|VSS)_\d+$} [[$iterm getMTerm] getName] - net]} {
            set supply [$block findNet $net]
            if {$supply eq "NULL"} {
                finish FAIL "$database has no net $net"
            }
            $iterm connect $supply
            incr connected($net)
        }
    }
    foreach net $nets {
        if {![info exists connected($net)] || $connected($net) != $piece_count($net)} {
            finish FAIL "$name has [expr {[info exists connected($net)] ? $connected($net) : 0}] $net pins,\
                not the $piece_count($net) pieces written"
        }
    }
    lappend slices $name
}
puts "[llength $slices] slices on the split master, each M6 supply strap in $pieces pieces:\
    $piece_count(VDD) VDD and $piece_count(VSS) VSS pins each"

# ------------------------------------------------------------------
# Slice mesh in the top
# ------------------------------------------------------------------

# The abstract holds only the M6 pin straps, which alone would meet
# through the top's M7 straps and nothing below. The slice's own M5
# straps, its banks' M5 grid and the V5 vias join them in the slice, so
# these are copied onto each slice as top wires of the same nets, the
# M6 straps lying over the pin pieces, which PSM merges with them into
# one conductor. Each via is copied as a block via of the top with its
# boxes turned as the slice is.
lassign $slice_die die_west die_south die_east die_north
if {$die_west != 0 || $die_south != 0 ||
    $die_east != [$split_master getWidth] || $die_north != [$split_master getHeight]} {
    finish FAIL "$slice_db and $slice_lef differ in size"
}

# Box in slice coordinates placed at an origin with an orientation's signs
proc placed {signs origin box} {
    lassign $signs x_sign y_sign
    lassign $origin x_origin y_origin
    lassign $box x1 y1 x2 y2
    set xs [list [expr {$x_origin + $x_sign * $x1}] [expr {$x_origin + $x_sign * $x2}]]
    set ys [list [expr {$y_origin + $y_sign * $y1}] [expr {$y_origin + $y_sign * $y2}]]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

foreach net $nets {
    set mesh($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}
set slice_boxes [dict create]
foreach name $slices {
    set inst   [$block findInst $name]
    set orient [$inst getOrient]
    set signs  [dict get $orient_signs $orient]
    set origin [$inst getOrigin]
    set bounds [$inst getBBox]
    set bounds [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    if {[placed $signs $origin $slice_die] ne $bounds} {
        finish FAIL "the slice's die, placed by the origin and orientation of $name, is not its box"
    }
    dict set slice_boxes $name [lmap value $bounds {expr {double($value) / $dbu}}]
    array unset straps
    foreach wire $slice_wires {
        lassign $wire net layer x1 y1 x2 y2
        set box [placed $signs $origin [list $x1 $y1 $x2 $y2]]
        odb::dbSBox_create $mesh($net) [$tech findLayer $layer] {*}$box STRIPE
        if {$layer eq "M6"} {
            lappend straps($net) $box
        }
    }
    foreach via $slice_vias {
        lassign $via net via_name x y
        set top_via [$block findVia slice_${via_name}_$orient]
        if {$top_via eq "NULL"} {
            set top_via [odb::dbVia_create $block slice_${via_name}_$orient]
            foreach via_box [dict get $via_boxes $via_name] {
                lassign $via_box layer x1 y1 x2 y2
                odb::dbBox_create $top_via [$tech findLayer $layer] {*}[placed $signs {0 0} [list $x1 $y1 $x2 $y2]]
            }
        }
        lassign [placed $signs $origin [list $x $y $x $y]] x y
        odb::dbSBox_create $mesh($net) $top_via $x $y STRIPE
    }

    # pieces on the copied straps
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(VDD|VSS)_\d+$} $pin - net]} continue
        set piece [$iterm getBBox]
        set on 0
        foreach strap $straps($net) {
            lassign $strap x1 y1 x2 y2
            if {$x1 <= [$piece xMin] && [$piece xMax] <= $x2 && $y1 <= [$piece yMin] && [$piece yMax] <= $y2} {
                set on 1
                break
            }
        }
        if {!$on} {
            finish FAIL "$name/$pin lies on no M6 strap of $net copied from $slice_db"
        }
    }
    puts "$name ($orient): [llength $slice_wires] M5 and M6 wires and [llength $slice_vias] V5 vias copied"
}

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

# Worst of the drop at the nodes of each group and of each slice: name,
# drop in volts and place. Each slice's rows are counted under "rows".
proc worst_nodes {path net ground supply_v slices} {
    set worst [dict create all {{} -1} slices {{} -1} cells {{} -1} rows {}]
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
        set instance [string map {\\ {}} $name]
        set group [expr {$instance in $slices ? "slices" : "cells"}]

        # slice pieces
        if {$group eq "slices"} {
            if {![regexp "^${net}_\\d+\$" $terminal] || [dict exists $worst rows $instance $terminal]} {
                close $stream
                finish FAIL "$path:$number: unexpected or repeated piece '$terminal' of $instance"
            }
            dict set worst rows $instance $terminal 1
            set place "$terminal ($x, $y)"
            if {![dict exists $worst $instance] || $drop > [lindex [dict get $worst $instance] 1]} {
                dict set worst $instance [list $place $drop]
            }
        } else {
            set place "$layer ($x, $y)"
        }
        foreach key [list all $group] {
            if {$drop > [lindex [dict get $worst $key] 1]} {
                dict set worst $key [list "$name $place" $drop]
            }
        }
    }
    close $stream
    if {$number == 1} {
        finish FAIL "$path holds no node"
    }
    if {[lindex [dict get $worst cells] 1] < 0} {
        finish FAIL "$path holds no node of a top cell"
    }
    return $worst
}

set over {}
set summary {}
foreach net $nets {
    set ground [expr {[[$block findNet $net] getSigType] eq "GROUND"}]
    set start [clock seconds]
    set error_file $work_dir/$net.unconnected.txt
    file delete $error_file
    set failed [catch {analyze_power_grid -net $net -error_file $error_file \
                           -voltage_file $work_dir/$net.voltage.csv} message]

    # unconnected shapes
    set shapes {}
    if {[file isfile $error_file]} {
        set stream [open $error_file]
        set shapes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} [read $stream]]
        close $stream
    }
    if {[llength $shapes]} {
        set copied 0
        set first {}
        foreach {- x1 y1 x2 y2 layer} $shapes {
            set owner "a top shape"
            dict for {name box} $slice_boxes {
                lassign $box west south east north
                if {$layer in {M5 M6} && $west <= $x1 && $x2 <= $east && $south <= $y1 && $y2 <= $north} {
                    set owner "copied onto $name"
                    incr copied
                    break
                }
            }
            if {$first eq ""} {
                set first "$layer ($x1, $y1) - ($x2, $y2) um, $owner"
            }
        }
        finish FAIL "PSM finds [expr {[llength $shapes] / 6}] unconnected $net shapes, $copied of them copied\
            from the slice, first $first (see $error_file)"
    }
    if {$failed} {
        finish FAIL "analyze_power_grid on $net: $message"
    }
    puts "$net solved in [expr {[clock seconds] - $start}] s"
    if {![file isfile $work_dir/$net.voltage.csv]} {
        finish FAIL "analyze_power_grid wrote no $work_dir/$net.voltage.csv"
    }

    set worst [worst_nodes $work_dir/$net.voltage.csv $net $ground $supply_v $slices]
    foreach slice $slices {
        if {![dict exists $worst $slice]} {
            finish FAIL "$work_dir/$net.voltage.csv has no node of $slice"
        }
        set rows [dict size [dict get $worst rows $slice]]
        if {$rows != $piece_count($net)} {
            set than [expr {$rows < $piece_count($net) ? "fewer" : "more"}]
            finish FAIL "$work_dir/$net.voltage.csv has $rows rows of $slice, $than than the $piece_count($net) $net pieces written"
        }
    }
    puts "$net: $piece_count($net) piece rows of each slice"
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

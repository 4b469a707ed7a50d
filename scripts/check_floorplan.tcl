# ------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, pin, layer and scan targets
# ------------------------------------------------------------------

# Run as: openroad -no_init -db DATABASE -exit scripts/check_floorplan.tcl

set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    puts "FAIL no database loaded"
    exit 2
}
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set design [$block getName]
set die    [$block getDieArea]
set core   [$block getCoreArea]

set failures 0
set passes   0

proc judge {ok name detail} {
    global failures passes
    if {$ok} {
        incr passes
        puts [format "pass  %-34s %s" $name $detail]
    } else {
        incr failures
        puts [format "FAIL  %-34s %s" $name $detail]
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                  [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ------------------------------------------------------------------
# Level targets
# ------------------------------------------------------------------

switch $design {
    gre_slice {
        set signal_layers  {M2 M5}
        set halo           2.0
        set target_util    54.0
    }
    gre_top {
        set signal_layers  {M2 M7}
        set halo           2.0
        set target_util    ""
    }
    default {
        puts "FAIL unknown design $design"
        exit 2
    }
}

# ------------------------------------------------------------------
# Placement state
# ------------------------------------------------------------------

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
judge [expr {$unplaced == 0}] "every instance placed" "$unplaced unplaced"

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

if {$target_util ne ""} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set util [expr {100.0 * $used / $core_area}]

    # Repair buffers add a few points after the floorplan sizing.
    set ok [expr {$util >= $target_util - 2.0 && $util <= $target_util + 6.0}]
    judge $ok "utilization near [format %.0f $target_util]%" [format "%.1f%% of %.1f um2" $util $core_area]
}

# ------------------------------------------------------------------
# Macro keep-outs
# ------------------------------------------------------------------

set halo_dbu [expr {round($halo * $dbu)}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set keepout [odb::Rect]
    $keepout init [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keepout]} {
            lappend intruders "row [$row getName] at [$macro getName]"
        }
    }
}
judge [expr {[llength $intruders] == 0}] "rows clear of macro halos" \
    "[llength $intruders] rows within $halo um [lrange $intruders 0 2]"

set outside {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$macro getName]
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend outside "[$macro getName] not fixed"
    }
}
judge [expr {[llength $outside] == 0}] "macros fixed inside the core" [lrange $outside 0 3]

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set low  [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
set low_name  [[$tech findRoutingLayer $low] getName]
set high_name [[$tech findRoutingLayer $high] getName]
judge [expr {[list $low_name $high_name] eq $signal_layers}] "signal routing layers" \
    "$low_name to $high_name, expected [join $signal_layers { to }]"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Each signal port has one placed pin; the box gives its edge.
proc pin_box {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        return ""
    }
    set boxes [[lindex $pins 0] getBoxes]
    if {[llength $boxes] != 1} {
        return ""
    }
    return [lindex $boxes 0]
}

proc edge_of {box} {
    global die
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

set signal_terms {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_terms $bterm
    }
}

if {$design eq "gre_slice"} {
    set wrong {}
    foreach bterm $signal_terms {
        set box [pin_box $bterm]
        if {$box eq ""} {
            lappend wrong "[$bterm getName] unplaced"
            continue
        }
        set layer [[$box getTechLayer] getName]
        set edge  [edge_of $box]
        if {$layer ne "M5" || $edge ne "south"} {
            lappend wrong "[$bterm getName] $layer $edge"
        }
    }
    judge [expr {[llength $wrong] == 0}] "slice pins on M5, south edge" \
        "[llength $signal_terms] pins, [llength $wrong] wrong [lrange $wrong 0 4]"
} else {
    # Each interface has its edge and its span along that edge.
    # The elbow ends at the inner corner of the L.
    set elbow ""
    set points [[$block getDieAreaPolygon] getPoints]
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        if {[$point x] ni [list [$die xMin] [$die xMax]] && [$point y] ni [list [$die yMin] [$die yMax]]} {
            set elbow [um [$point x]]
        }
    }
    judge [expr {$elbow ne ""}] "outline is an L" "inner corner at $elbow um"
    set limits [list [um [$die xMax]] [um [$die yMax]]]
    set rules [list \
        {spr_*}        west  0      $elbow \
        {itp_*}        west  0      $elbow \
        {core_clk}     west  0      $elbow \
        {core_rst_n}   west  0      $elbow \
        {net_*}        south 0      $elbow \
        {fft_req_*}    notch_south $elbow [lindex $limits 0] \
        {fft_pencil_*} notch_south $elbow [lindex $limits 0] \
        {fft_pot_*}    notch_west  $elbow [lindex $limits 1] \
        {apb_*}        north 0      $elbow \
        {test_*}       north 0      $elbow]
    set wrong {}
    foreach bterm $signal_terms {
        set name [$bterm getName]
        set box  [pin_box $bterm]
        if {$box eq ""} {
            lappend wrong "$name unplaced"
            continue
        }
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set matched 0
        foreach {pattern edge from to} $rules {
            if {![string match $pattern $name]} continue
            set matched 1
            switch $edge {
                west        { set ok [expr {[edge_of $box] eq "west"  && $y >= $from && $y <= $to}] }
                south       { set ok [expr {[edge_of $box] eq "south" && $x >= $from && $x <= $to}] }
                north       { set ok [expr {[edge_of $box] eq "north" && $x >= $from && $x <= $to}] }
                notch_south { set ok [expr {abs($y - $elbow) < 0.5 && $x >= $from && $x <= $to}] }
                notch_west  { set ok [expr {abs($x - $elbow) < 0.5 && $y >= $from && $y <= $to}] }
            }
            if {!$ok} {
                lappend wrong "$name at [format %.2f,%.2f $x $y]"
            }
            break
        }
        if {!$matched} {
            lappend wrong "$name has no edge"
        }
        set layer [[$box getTechLayer] getName]
        if {[$tech findLayer $layer] eq "NULL" || [[$box getTechLayer] getRoutingLevel] > 7} {
            lappend wrong "$name on $layer"
        }
    }
    judge [expr {[llength $wrong] == 0}] "top pins on their edges" \
        "[llength $signal_terms] pins, [llength $wrong] wrong [lrange $wrong 0 4]"
}

# ------------------------------------------------------------------
# Macro orientation
# ------------------------------------------------------------------

if {$design eq "gre_slice"} {
    # Lanes 0 and 2 use the west channel and lanes 1 and 3 the east one.
    # A bank west of its channel is mirrored and one east of it is not,
    # so that every pin edge faces the channel. The banks of a column
    # stand stacked down from the north edge.
    set wrong {}
    set edges [dict create]
    set columns [dict create]
    set count 0
    foreach macro $macros {
        if {![regexp {u_bank_s(\d)_l(\d)/u_macro$} [$macro getName] -> bank_set lane]} continue
        incr count
        set box  [$macro getBBox]
        set side [expr {[$macro getOrient] eq "MY" ? "west" : "east"}]
        if {[$macro getOrient] ni {MY R0}} {
            lappend wrong "s${bank_set}_l$lane [$macro getOrient]"
        }
        set edge [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
        dict lappend edges "[expr {$lane % 2}] $side" $edge
        dict lappend columns [$box xMin] [list [$box yMin] [$box yMax]]
    }
    if {$count != 8} {
        lappend wrong "found $count banks"
    }
    set channels {}
    foreach channel {0 1} {
        if {![dict exists $edges "$channel west"] || ![dict exists $edges "$channel east"]} {
            lappend wrong "channel $channel has banks on one side only"
            continue
        }
        set west [lsort -unique [dict get $edges "$channel west"]]
        set east [lsort -unique [dict get $edges "$channel east"]]
        if {[llength $west] != 1 || [llength $east] != 1} {
            lappend wrong "channel $channel: pin edges not in line"
            continue
        }
        set width [um [expr {$east - $west}]]
        if {$width < 20.0 || $width > 30.0} {
            lappend wrong "channel $channel [format %.1f $width] um"
        }
        lappend channels $west
    }
    if {[llength $channels] == 2 && [lindex $channels 0] >= [lindex $channels 1]} {
        lappend wrong "lanes 0 and 2 not in the west channel"
    }
    dict for {x spans} $columns {
        set spans [lsort -integer -decreasing -index 1 $spans]
        set top [lindex $spans 0 1]
        if {[um [expr {[$core yMax] - $top}]] > 2.0} {
            lappend wrong "column at [format %.1f [um $x]] um [format %.1f [um [expr {[$core yMax] - $top}]]] um from the north edge"
        }
        foreach upper [lrange $spans 0 end-1] lower [lrange $spans 1 end] {
            if {[um [expr {[lindex $upper 0] - [lindex $lower 1]}]] > 2.0} {
                lappend wrong "column at [format %.1f [um $x]] um not stacked"
            }
        }
    }
    judge [expr {[llength $wrong] == 0}] "banks face their lane channels" [lrange $wrong 0 4]
} else {
    set wrong {}
    set slices {}
    foreach macro $macros {
        if {[regexp {^u_slice_(\d)$} [$macro getName] -> index]} {
            dict set slices $index $macro
            set expected [expr {$index < 2 ? "R0" : "MX"}]
            if {[$macro getOrient] ne $expected} {
                lappend wrong "[$macro getName] [$macro getOrient]"
            }
        }
    }
    # Slice 0 stands in the north-east corner of the west arm, so that
    # its buses run down the strip along the notch and not across slice
    # 1, whose M6 strap pairs close M7 at global route.
    if {[dict size $slices] != 4} {
        lappend wrong "found [dict size $slices] slices"
    } else {
        set box_0 [[dict get $slices 0] getBBox]
        set box_1 [[dict get $slices 1] getBBox]
        set gap_elbow [expr {$elbow eq "" ? -1 : [um [$box_1 yMin]] - $elbow}]
        set gap_west  [um [expr {[$box_0 yMin] - [$box_1 yMax]}]]
        set gap_north [um [expr {[$core yMax] - [$box_0 yMax]}]]
        set margin    [um [expr {[$core xMin] - [$die xMin]}]]
        set gap_notch [expr {$elbow eq "" ? -1 : $elbow - $margin - [um [$box_0 xMax]]}]
        set gap_south [um [expr {[[[dict get $slices 3] getBBox] xMin] - [[[dict get $slices 2] getBBox] xMax]}]]
        if {$gap_elbow < 0} {
            lappend wrong "slice 1 [format %.1f $gap_elbow] um into the elbow"
        }
        if {$gap_north > 0.27 || $gap_north < 0} {
            lappend wrong "slice 0 [format %.2f $gap_north] um from the north edge"
        }
        if {abs($gap_notch) > 0.054} {
            lappend wrong "slice 0 [format %.2f $gap_notch] um from the notch"
        }
        if {$gap_west > 12.0 || $gap_west < 0} {
            lappend wrong "west channel [format %.1f $gap_west] um"
        }
        if {$gap_south > 12.0 || $gap_south < 0} {
            lappend wrong "south channel [format %.1f $gap_south] um"
        }
    }
    judge [expr {[llength $wrong] == 0}] "slices placed and oriented by arm" [lrange $wrong 0 4]
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Follows a net back through buffers and inverters to its source: a
# port, or an output pin of another cell or of a slice. The number of
# inverters passed is left in ::inversions.
proc trace_back {net} {
    set ::inversions 0
    for {set depth 0} {$depth < 500} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list open [$net getName]]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [list pin $inst [[$driver getMTerm] getName]]
        }
        if {[string match INV* [[$inst getMaster] getName]]} {
            incr ::inversions
        }
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        if {$next eq ""} {
            return [list open [$inst getName]]
        }
        set net $next
    }
    return [list open [$net getName]]
}

proc pin_net {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [$iterm getNet]
}

# Each chain is walked from its scan output back to its scan input,
# through the SI pin of every scan flip-flop, the D pin of a lockup
# latch and, at the top, through each slice from its scan output pin
# to its scan input pin.
set scan_flops {}
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set wrong   {}
set lengths {}
set slices_per_chain {}
for {set chain 0} {$chain < 8} {incr chain} {
    set out [$block findBTerm "test_scan_out\[$chain\]"]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        lappend wrong "test_scan_out\[$chain\] missing"
        continue
    }
    set source [trace_back [$out getNet]]
    set length 0
    set crossed 0
    while {1} {
        lassign $source kind inst pin
        if {$kind eq "port"} {
            if {$inst ne "test_scan_in\[$chain\]"} {
                lappend wrong "chain $chain starts at $inst"
            }
            break
        }
        if {$kind ne "pin"} {
            lappend wrong "chain $chain open at $inst"
            break
        }
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set name [$inst getName]
            if {[dict get $scan_flops $name]} {
                lappend wrong "chain $chain passes $name twice"
                break
            }
            dict set scan_flops $name [expr {$chain + 1}]
            incr length
            set next [pin_net $inst SI]
        } elseif {[string match DLL* $master] || [string match DHL* $master]} {
            set next [pin_net $inst D]
        } elseif {[[$inst getMaster] isBlock] && $pin eq "test_scan_out\[$chain\]"} {
            incr crossed
            set next [pin_net $inst "test_scan_in\[$chain\]"]
        } else {
            lappend wrong "chain $chain reaches $master [$inst getName]/$pin"
            break
        }
        if {$next eq ""} {
            lappend wrong "chain $chain open at [$inst getName]"
            break
        }
        set source [trace_back $next]
    }
    lappend lengths $length
    lappend slices_per_chain $crossed
}

set missed [llength [lsearch -all -exact [dict values $scan_flops] 0]]
set expected_slices [expr {$design eq "gre_top" ? 4 : 0}]
foreach crossed $slices_per_chain {
    if {$crossed != $expected_slices} {
        lappend wrong "a chain crosses $crossed slices"
        break
    }
}
judge [expr {[llength $lengths] == 8 && $missed == 0 && [llength $wrong] == 0}] "eight scan chains" \
    "lengths [join $lengths /], [dict size $scan_flops] scan flip-flops, $missed outside the chains [lrange $wrong 0 3]"

# Every scan flip-flop shifts on test_scan_en, every clock gate is
# opened by test_mode, and every other register is a synchronizer stage,
# which the chains leave out. The scan enable must reach each SE pin
# through buffers or an even number of inverters, because the functional
# constraints rest on it (no scan input is captured while test_scan_en
# is 0).
set wrong {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set net [pin_net $inst SE]
        set source [expr {$net eq "" ? "open" : [trace_back $net]}]
        if {$source ne [list port test_scan_en]} {
            lappend wrong "[$inst getName] SE from $source"
        } elseif {$::inversions % 2} {
            lappend wrong "[$inst getName] SE inverted"
        }
    } elseif {[string match ICG* $master]} {
        set net [pin_net $inst SE]
        set source [expr {$net eq "" ? "open" : [trace_back $net]}]
        if {$source ne [list port test_mode]} {
            lappend wrong "[$inst getName] test enable from $source"
        }
    } elseif {[[$inst getMaster] isSequential] && ![string match DLL* $master] &&
              ![string match *sync* [$inst getName]]} {
        lappend wrong "[$inst getName] ($master) is not a scan flip-flop"
    }
}
judge [expr {[llength $wrong] == 0}] "scan enable, clock gates, registers" "[llength $wrong] wrong [lrange $wrong 0 3]"

# ------------------------------------------------------------------
# Supply
# ------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
judge [expr {$open == 0}] "supply pins connected" "$open open"

puts "$passes passed, $failures failed"
if {$failures} {
    exit 1
}

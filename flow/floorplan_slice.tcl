# ------------------------------------------------------------------
# floorplan_slice.tcl  Slice outline, banks, pins and taps
# ------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

source $platform_dir/liberty_suppressions.tcl
read_kit SS
read_verilog $out_dir/1_synth.v
link_design $design
read_constraints $::env(SDC_FILE)
check_constraints $out_dir/2_floorplan_setup.rpt

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Size
# ------------------------------------------------------------------

set core_margin        1.08
set row_height         0.27
set site_width         0.054
set pin_pitch          0.096

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The pins take one M5 track in two along the south edge.
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
set pin_span [expr {$signal_ports * $pin_pitch}]

# The outline was frozen with the RTL at 112.32 um square, which put
# the first scan netlist at 54% of the core.
set die_width   112.32
set die_height  112.32
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {$pin_span + 4.0 > $core_width} {
    error [format "%d pins need %.2f um of the %.2f um port edge" $signal_ports $pin_span $core_width]
}


# Removes the sites of every row that lie within a box, in database units.
proc cut_rows_between {west east bottom top} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $bottom || [$box yMax] > $top} continue
        if {[$box xMax] <= $west || [$box xMin] >= $east} continue
        set site   [$row getSite]
        set step   [$site getWidth]
        set origin [$row getOrigin]
        set x      [lindex $origin 0]
        set y      [lindex $origin 1]
        set orient [$row getOrient]
        set name   [$row getName]
        set left   [expr {($west - $x) / $step}]
        set right  [expr {([$box xMax] - $east + $step - 1) / $step}]
        set right_x [expr {[$box xMax] - $right * $step}]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left $step
        }
        if {$right > 0} {
            odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right $step
        }
    }
}

# East edge and lowest bottom of the banks whose west edge is given.
proc column_extent {bank_boxes west} {
    set boxes [lsearch -all -inline -index 0 -integer $bank_boxes $west]
    list [lindex $boxes 0 2] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------

# Each bank faces its lane's 25 um channel with its pin edge, so the
# banks west of a channel are mirrored. Lanes 0 and 2 use the west
# channel and lanes 1 and 3 the east one. The banks close M2 and M4,
# the only horizontal signal layers, so every bank in an inner column
# narrows the way between the two channels. The outer columns hold
# three banks each, stacked down from the north edge, and the inner
# columns only the banks s1_l2 and s0_l3. Below those two, the nets
# between the channels cross over open rows.
set channel    25.0
set stack_gap  0.54
set core_top   [expr {$core_margin + $core_height}]
set bank_slots {
    s0_l2 0 0    s0_l0 0 1    s1_l0 0 2
    s1_l2 1 0
    s0_l3 2 0
    s1_l3 3 0    s0_l1 3 1    s1_l1 3 2
}
foreach inst [block_macros] {
    $inst setPlacementStatus UNPLACED
}
foreach inst [block_macros] {
    if {![regexp {u_bank_(s\d_l\d)/u_macro$} [$inst getName] -> bank]} {
        error "unexpected macro [$inst getName]"
    }
    set slot   [lsearch -exact $bank_slots $bank]
    set column [lindex $bank_slots [expr {$slot + 1}]]
    set level  [lindex $bank_slots [expr {$slot + 2}]]
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]

    set center [expr {$core_margin + $core_width * (1 + 2 * ($column / 2)) / 4.0}]
    if {$column % 2 == 0} {
        set x [expr {$center - $channel / 2 - $width}]
        set orientation MY
    } else {
        set x [expr {$center + $channel / 2}]
        set orientation R0
    }
    set y [expr {$core_top - ($level + 1) * $height - $level * $stack_gap}]
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {$core_margin + floor(($y - $core_margin) / $row_height + 1e-9) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Bank columns
# ------------------------------------------------------------------

# Within a bank column, cells are kept out of the strips beside the
# banks, which are left to wires: the outer strips along the core
# edges, and the strip between the two inner banks.
set bank_boxes [lsort -integer -index 0 [lmap inst [block_macros] {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set columns [lsort -integer -unique [lmap box $bank_boxes {lindex $box 0}]]
if {[llength $columns] != 4} {
    error "expected four bank columns, found [llength $columns]"
}
set core_west [expr {round($core_margin * $dbu)}]
set core_east [expr {round(($core_margin + $core_width) * $dbu)}]
set rows_top  [expr {round($core_top * $dbu)}]
lassign [column_extent $bank_boxes [lindex $columns 0]] west_edge west_bottom
lassign [column_extent $bank_boxes [lindex $columns 2]] inner_edge inner_bottom
set east_bottom [lindex [column_extent $bank_boxes [lindex $columns 3]] 1]
cut_rows_between $core_west $west_edge $west_bottom $rows_top
cut_rows_between [lindex $columns 1] $inner_edge $inner_bottom $rows_top
cut_rows_between [lindex $columns 3] $core_east $east_bottom $rows_top

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 \
    -halo_width_y 2

set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

check_macro_placement

set utilization [expr {($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "cells %.1f um2, macros %.1f um2, taps %.1f um2, utilization %.1f%%" \
          $cell_area $macro_area $tap_area [expr {100 * $utilization}]]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# All signal pins sit on M5 along the south edge, grouped by interface
# in the order of the buses at the top, with clock and reset central.
set groups {
    config_*
    write_*
    read_*
    core_reset_n
    core_clk
    result_*
    halo_*
    test_*
}

proc bit_order {a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
    if {$name_a ne $name_b} {
        return [string compare $name_a $name_b]
    }
    return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

set ordered {}
set names {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend names [$bterm getName]
    }
}
foreach pattern $groups {
    set members [lsort -command bit_order [lsearch -all -inline -glob $names $pattern]]
    foreach name $members {
        if {$name ni $ordered} {
            lappend ordered $name
        }
    }
}
if {[llength $ordered] != [llength $names]} {
    error "ports outside the pin groups"
}

set track_offset 0.012
set first [expr {($die_width - ([llength $ordered] - 1) * $pin_pitch) / 2}]
set first [expr {$track_offset + round(($first - $track_offset) / $pin_pitch) * $pin_pitch}]
set index 0
foreach name $ordered {
    place_pin -pin_name $name -layer M5 -location [list [expr {$first + $index * $pin_pitch}] 0.096] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
}

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set_routing_layers -signal M2-M5 -clock M4-M5

write_db $out_dir/2_floorplan.odb

# ------------------------------------------------------------------
# floorplan_top.tcl  L outline, slices, staging memories and pins
# ------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $platform_dir/liberty_suppressions.tcl

read_kit SS
read_verilog $out_dir/1_synth.v
link_design $design
read_constraints $::env(SDC_FILE)
check_constraints $out_dir/2_floorplan_setup.rpt

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set slice_master [[$block findInst u_slice_0] getMaster]
set slice_width  [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

# The outline was frozen with the RTL. The elbow holds the staging
# memories and nearly all of the top's logic, and was sized at 38% of
# its contents. At 60% the strips along the notch were too narrow for
# the far slices' buses, which then overflowed M7 over the near slices
# at global route, and 38% gave 17% less overflow than 45%. The east
# arm holds two slices with 12 um channels. In the north arm the two
# slices stand 12 um apart at its north end, and the rest of the arm's
# length is the channel above the elbow, which takes the buses of both.
set elbow       192.24
set width       453.168
set height      461.16
set channel     12.0
if {$elbow + 3 * $channel + 2 * $slice_width > $width + 1e-6 ||
    $elbow + $channel + 2 * $slice_height + $channel > $height + 1e-6} {
    error [format "slices of %.3f x %.3f um do not fit the frozen outline" $slice_width $slice_height]
}

# The core keeps 1.08 um (four rows) from every edge, so that the
# outermost rails lie inside the die and reach the straps.
set margin 1.08
set outline [list 0 0 $width 0 $width $elbow $elbow $elbow $elbow $height 0 $height]
set inner   [list $margin $margin \
                 [expr {$width - $margin}] $margin \
                 [expr {$width - $margin}] [expr {$elbow - $margin}] \
                 [expr {$elbow - $margin}] [expr {$elbow - $margin}] \
                 [expr {$elbow - $margin}] [expr {$height - $margin}] \
                 $margin [expr {$height - $margin}]]
initialize_floorplan -die_area $outline -core_area $inner -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

puts [format "elbow %.2f um, outline %.2f x %.2f um, slice %.3f x %.3f um" \
          $elbow $width $height $slice_width $slice_height]

# ------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------

# The notch belongs to the FFT engine: no cell and no wire of ours.
set notch [list [expr {round($elbow * $dbu)}] [expr {round($elbow * $dbu)}] \
               [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$notch
    }
}

# ------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------

# Slice 1 (near) stands at the west edge of the west arm, port edge
# south towards the elbow. Slices 2 (near) and 3 (far) stand at the
# south edge of the south arm, mirrored so that their port edge faces
# the strip along the notch. Positions are rounded down to the site and
# row grid, so that no channel grows past its width.
#
# Slice 0 (far) stands in the north-east corner of the west arm, against
# the north edge and the notch, port edge south. Most of its pins then
# lie over the strip along the notch, and their buses run straight down
# that strip to the elbow. Only its westmost pins lie over slice 1, and
# their buses step east in the 12 um channel between the two slices.
# Slice 1 stands 12 um below slice 0, rounded up to a row so that the
# channel between the slices stays within 12 um, and the channel above
# the elbow takes the remaining 31 um.
set far_west   [expr {$height - $margin - $slice_height}]
set near_west  [expr {$far_west - $channel - $slice_height}]
set near_west  [expr {$margin + ceil(($near_west - $margin) / 0.27 - 1e-9) * 0.27}]
set far_east   [expr {$elbow - $margin - $slice_width}]
set near_south [expr {$elbow + $channel}]
set far_south  [expr {$near_south + $slice_width + $channel}]
set slice_places [list \
    u_slice_1 $margin     $near_west R0 \
    u_slice_0 $far_east   $far_west  R0 \
    u_slice_2 $near_south $margin    MX \
    u_slice_3 $far_south  $margin    MX]

# ------------------------------------------------------------------
# Staging memories
# ------------------------------------------------------------------

# The two memories sit near the inner corner of the elbow as a mirrored
# pair whose pin edges face a 20 um channel for the staging logic. They
# close M1 to M4, so they stand 12 um further from the corner than the
# strap room. At 3.24 um the wires from the south arm's strip had only M6
# over the odd memory, and global route overflowed beside it.
set staging {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getMaster] ne $slice_master} {
        lappend staging $inst
    }
}
set staging [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $staging]
set memory_width  [um [[[lindex $staging 0] getMaster] getWidth]]
set memory_height [um [[[lindex $staging 0] getMaster] getHeight]]
set memory_gap    20.0
set corner_margin [expr {$margin + 2.16 + 12.0}]
set memory_top    [expr {$elbow - $corner_margin - $memory_height}]
set memory_east   [expr {$elbow - $corner_margin - $memory_width}]
set memory_west   [expr {$memory_east - $memory_gap - $memory_width}]
set memory_places [list \
    [[lindex $staging 0] getName] $memory_west $memory_top MY \
    [[lindex $staging 1] getName] $memory_east $memory_top R0]

foreach inst [block_macros] {
    $inst setPlacementStatus UNPLACED
}
foreach {name x y orientation} [concat $slice_places $memory_places] {
    set x [expr {$margin + floor(($x - $margin) / 0.054 + 1e-9) * 0.054}]
    set y [expr {$margin + floor(($y - $margin) / 0.27 + 1e-9) * 0.27}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}
check_macro_placement

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 \
    -halo_width_y 2

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Ports keep the order of the RTL port list, bits in ascending order,
# so the pencil pins follow the FFT engine's pin order.
proc ports_of {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    set bases {}
    foreach name $names {
        regexp {^([^\[]*)} $name -> base
        if {$base ni $bases} {
            lappend bases $base
        }
    }
    set ordered {}
    foreach base $bases {
        set bits {}
        foreach name $names {
            if {$name eq $base} {
                lappend ordered $name
            } elseif {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\\d+)\\\]$" $name -> bit]} {
                lappend bits [list $bit $name]
            }
        }
        foreach entry [lsort -integer -index 0 $bits] {
            lappend ordered [lindex $entry 1]
        }
    }
    return $ordered
}

# Places pins along a line from a start point in steps of a few
# tracks, as wide as the layer's minimum.
proc place_pin_line {names layer_name x y dx dy} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [expr {[$layer getWidth] / double($::dbu)}]
    set size [expr {[$layer getDirection] eq "VERTICAL" ? [list $width 0.192] : [list 0.192 $width]}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size $size
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}

set west_ports  [ports_of {core_clk core_rst_n spr_* itp_*}]
set south_ports [ports_of {net_*}]
set notch_south [ports_of {fft_req_* fft_pencil_*}]
set notch_west  [ports_of {fft_pot_*}]
set north_ports [ports_of {apb_* test_*}]

set pin_step_v 0.096
set pin_step_h 0.096
place_pin_line $west_ports  M4 0.096 [expr {0.012 + round(($elbow - [llength $west_ports] * $pin_step_h) / 2 / 0.048) * 0.048}] 0 $pin_step_h
place_pin_line $south_ports M5 [expr {0.012 + round(($elbow - [llength $south_ports] * $pin_step_v) / 2 / 0.048) * 0.048}] 0.096 $pin_step_v 0
place_pin_line $notch_south M5 [expr {0.012 + round(($elbow + 4.0) / 0.048) * 0.048}] [expr {$elbow - 0.096}] $pin_step_v 0
place_pin_line $notch_west  M4 [expr {$elbow - 0.096}] [expr {0.012 + round(($elbow + 4.0) / 0.048) * 0.048}] 0 $pin_step_h
place_pin_line $north_ports M5 [expr {0.012 + round(4.0 / 0.048) * 0.048}] [expr {$height - 0.096}] $pin_step_v 0

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

write_db $out_dir/2_floorplan.odb

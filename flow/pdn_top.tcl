# ------------------------------------------------------------------
# pdn_top.tcl  Top power grid with the M8 and M9 mesh
# ------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $platform_dir/liberty_suppressions.tcl

read_kit SS
read_db $out_dir/2_floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Inner corner
# ------------------------------------------------------------------

# The gather buses cross the inner corner on M7, most densely over the
# staging channel between the two memories. A temporary M7 obstruction
# keeps the straps out of that channel, short of the straps along the
# memories' facing edges. The rest of the corner keeps its M7 straps,
# since M6 and M8 run the same way and cannot be joined without them.
#
# Without any M7 in the channel, its M6 straps reach M8 only at the
# channel's edges, and top_final_11 read its worst drop there outside the
# slices' lumped terminals: VDD 1.910% at (141.0, 143.4) um and VSS
# 2.560% at (126.3, 128.5) um against the top's 1.6%, and 1.910% at the
# clock root buffer clkbuf_1_1_0_core_clk against 1.1% for a clock-tree
# cell. The channel's north face had 303 M7 tracks for 227 wires
# (doc/plan.rst section 8), so the strap pair of the core's 21.6 um
# pitch that falls in the channel is kept, and the obstruction stands on
# either side of it.
lassign [inner_corner] elbow
set staging_boxes {}
foreach inst [block_macros] {
    if {[[$inst getMaster] getName] in $::env(MACROS)} {
        lappend staging_boxes [$inst getBBox]
    }
}
set strap_room    [expr {round(2.16 * $dbu)}]
set channel_west  [expr {[tcl::mathfunc::min {*}[lmap box $staging_boxes {$box xMax}]] + $strap_room}]
set channel_east  [expr {[tcl::mathfunc::max {*}[lmap box $staging_boxes {$box xMin}]] - $strap_room}]
set channel_south [tcl::mathfunc::min {*}[lmap box $staging_boxes {$box yMin}]]
set m7_pitch  21.6
set m7_offset 2.0
set m7_width  0.544
set core_west [[$block getCoreArea] xMin]
set gaps {}
for {set x [expr {$core_west + round($m7_offset * $dbu)}]} {$x < $channel_east} {incr x [expr {round($m7_pitch * $dbu)}]} {
    set gap_west [expr {$x - round(0.6 * $dbu)}]
    set gap_east [expr {$x + round((3 * $m7_width + 0.6) * $dbu)}]
    if {$gap_east > $channel_west && $gap_west < $channel_east} {
        lappend gaps [list $gap_west $gap_east]
        puts [format "M7 strap pair kept in the staging channel at x %.3f um" [expr {double($x) / $dbu}]]
    }
}
set keepouts {}
set west $channel_west
foreach gap $gaps {
    lassign $gap gap_west gap_east
    if {$gap_west > $west} {
        lappend keepouts [odb::dbObstruction_create $block [$tech findLayer M7] \
                              $west $channel_south $gap_west [expr {round($elbow * $dbu)}]]
    }
    set west $gap_east
}
if {$west < $channel_east} {
    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer M7] \
                          $west $channel_south $channel_east [expr {round($elbow * $dbu)}]]
}

# Over a slice M6 belongs to the slice's straps and to signals between
# them, so the top's M6 straps are kept out of the slices the same way.
foreach inst [block_macros] {
    if {[[$inst getMaster] getName] ne "gre_slice"} continue
    set box [$inst getBBox]
    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer M6] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M1 and M2 rails reach M5 only where an M5 strap crosses them, and
# the kit's rails are 18 nm wide. At a pitch of 5.4 um the clock cells at
# the row ends of the staging channel hung 5 to 7 um of rail from their
# nearest via and read up to 1.50% of drop against 1.1%, while cells six
# microns along the same row read 0.75% (top_final_14). At 2.7 um no
# cell is more than 1.4 um from a strap; on top_final_14's database the
# clock cells' worst drop fell to 1.037% (VDD) and 1.103% (VSS), for 5.6%
# of M5's global-route resource and 3.9% of M3's (runs/eleventh_pass.rst
# sections 4 and 5).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The buses of the far slices run down the strips along the notch and
# through the inner corner on M7, so the core keeps half the strap
# density of the slices.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset

# No signal is routed above M7, so M8 and M9 are filled as densely as
# the kit's 2 um width limit and 1 um wide-metal spacing allow. M8 then
# meets every M7 strap within 3 um of any V6 via, and the M9 pitch
# divides the bump pitch, so every pad covers the same straps. The M9
# offset keeps the bump columns at 10.88 um plus multiples of 50 um.
set m9_width   2.0
set m9_spacing 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch 6.25 -offset 5.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing of the kit's
# rules, so the cut pitch is widened on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------

# Slices bring their supply pins on M6 and take the M7 straps across.
# A macro grid's straps replace the core's over the slice, in line with
# the core's straps. A slice draws 130 mA a rail over 112 um square,
# eleven times the current density of the rest of the L, and the top's
# M7 straps at 10.8 um carried it to the far corners of slices 0 and 3
# with 23.1 and 18.1 mV of drop (top_final_17, own split check). At an
# eighth of the core's pitch, 2.7 um, the M6 pin straps meet M7 four
# times as often. The top routes little on M7 over a slice (15.4 mm of
# wire over slice 1, about a fifth of what the free tracks carry).
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set slice_pitches [dict create u_slice_0 8 u_slice_1 8 u_slice_2 8 u_slice_3 8]
foreach inst [block_macros] {
    if {[[$inst getMaster] getName] ne "gre_slice"} continue
    set name [$inst getName]
    if {![dict exists $slice_pitches $name]} {
        error "no M7 pitch for slice $name"
    }
    set slice_pitch [expr {$m7_pitch / [dict get $slice_pitches $name]}]
    define_pdn_grid -name $name -voltage_domains CORE -macro -instances $name \
        -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
    set slice_x [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set offset  [expr {fmod($core_x + $m7_offset - $slice_x, $slice_pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $slice_pitch}]
    }
    add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.544 -pitch $slice_pitch -offset $offset
    add_pdn_connect -grid $name -layers {M7 M8}
    add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# The staging memories have M4 rails under the core grid's M5 straps.
# The halo cuts the core grid's straps near a memory: at 2.0 um it cut
# the pairs 1.9 um from the memories' facing edges, which the rows at
# either side of the staging channel need, so it is 0.5 um.
define_pdn_grid -name staging -voltage_domains CORE -macro -cells $::env(MACROS) \
    -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid staging -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}

pdngen

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# ------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------

# Bumps stand on a 50 um grid over the L, VDD and VSS alternating as on
# a checkerboard. Each is modelled by the points where its 16 um pad
# lies over an M9 strap of its own net. The points are written as the
# top's supply sources for sign-off.
set bump_pitch 50.0
set pad_size   16.0
set die        [$block getDieArea]
set sources    [dict create VDD {} VSS {}]
set bumps      [dict create VDD 0 VSS 0]

# The outline is the die box without the notch beyond the inner corner.
proc inside_outline {x y} {
    lassign [inner_corner] corner_x corner_y
    set width  [expr {[$::die xMax] / double($::dbu)}]
    set height [expr {[$::die yMax] / double($::dbu)}]
    if {$x < 0 || $y < 0 || $x > $width || $y > $height} {
        return 0
    }
    return [expr {$x <= $corner_x || $y <= $corner_y}]
}

# Bump columns stand over the middle of an M9 pair, so that each pad
# covers a VDD and a VSS strap.
set strap_centers {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            lappend strap_centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
}
# The array is centred on the die box, the columns to the nearest M9
# pair. Set against the west and south edges (10.9 and 25 um, against
# 42.3 and 36 um at the east and north), it left the far corners of
# slices 0 and 3 64 to 88 um from a pad of their net, and the split
# check read 23.1 mV there; centred, 13.8 mV (runs/thirteenth_pass.rst
# section 5).
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set first_pair [expr {[tcl::mathfunc::min {*}$strap_centers] + ($m9_width + $m9_spacing) / 2}]
set m9_pitch   6.25
set columns    [expr {int(($die_width - $pad_size) / $bump_pitch) + 1}]
set rows       [expr {int(($die_height - $pad_size) / $bump_pitch) + 1}]
set centred_x  [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set x_origin   [expr {$first_pair + round(($centred_x - $first_pair) / $m9_pitch) * $m9_pitch}]
set y_origin   [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
puts [format "bump array: %d columns from x %.3f um, %d rows from y %.3f um" $columns $x_origin $rows $y_origin]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$x_origin + $column * $bump_pitch}]
        set y [expr {$y_origin + $row * $bump_pitch}]
        set half [expr {$pad_size / 2}]
        if {![inside_outline [expr {$x - $half}] [expr {$y - $half}]] ||
            ![inside_outline [expr {$x + $half}] [expr {$y + $half}]]} continue
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set points {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                if {abs($center - $x) > $half} continue
                if {[$box yMin] / double($dbu) > $y - $half || [$box yMax] / double($dbu) < $y + $half} continue
                foreach offset {-6.0 0.0 6.0} {
                    lappend points [list M9 [format %.3f $center] [format %.3f [expr {$y + $offset}]]]
                }
            }
        }
        if {[llength $points] == 0} {
            error "bump at $x $y has no $net_name strap under its pad"
        }
        dict lappend sources $net_name {*}$points
        dict incr bumps $net_name
    }
}

# Written as a sign-off settings file, which is committed as
# signoff/gre_top.sources.toml and compared with this one at sign-off.
set stream [open $out_dir/2_pdn_sources.toml w]
puts $stream "# Bump feed points of gre_top, written by flow/pdn_top.tcl\n"
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
    puts "$net_name: [dict get $bumps $net_name] bumps, [llength [dict get $sources $net_name]] feed points"
    set entries [lmap point [dict get $sources $net_name] {
        format {["%s", %s, %s]} {*}$point
    }]
    puts $stream "sources.$net_name = \[\n    [join $entries ",\n    "],\n\]"
}
close $stream

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_supply

write_db $out_dir/2_pdn.odb

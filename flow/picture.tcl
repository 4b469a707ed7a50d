# ------------------------------------------------------------------
# picture.tcl  Floorplan shapes of a placed level for its picture
# ------------------------------------------------------------------

# Run as: openroad -no_init -db DATABASE -exit flow/picture.tcl, with
# SHAPES naming the output file.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(SHAPES) w]

proc emit {stream kind box} {
    global dbu
    puts $stream [format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend outline [expr {[$point x] / double($dbu)}] [expr {[$point y] / double($dbu)}]
}
puts $out "die $outline"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        emit $out macro [$inst getBBox]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        emit $out cell [$inst getBBox]
    }
}

foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [[$sbox getTechLayer] getName]
            if {$layer in {M6 M7 M8 M9}} {
                emit $out $layer $sbox
            }
        }
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            emit $out pin $box
        }
    }
}
close $out

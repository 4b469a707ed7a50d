# ------------------------------------------------------------------
# channels.tcl  Channels between neighbouring slices at the top
# ------------------------------------------------------------------

# Run as: DATABASE=build/gre_top/6_1_eco.odb openroad -no_init -exit scripts/channels.tcl

set limit_um 12.0
set expected 4

proc finish {verdict message} {
    puts "$verdict slice channels: $message"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    if {![file isfile $::env(DATABASE)]} {
        finish FAIL "missing $::env(DATABASE)"
    }
    read_db $::env(DATABASE)
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    finish FAIL "no database loaded"
}
if {[$block getName] ne "gre_top"} {
    finish FAIL "the database holds [$block getName], not gre_top"
}
set dbu [$block getDbUnitsPerMicron]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gre_slice"} {
        if {![$inst isPlaced]} {
            finish FAIL "[$inst getName] is not placed"
        }
        lappend slices $inst
    }
}
if {[llength $slices] != $expected} {
    finish FAIL "found [llength $slices] gre_slice instances, expected $expected"
}

# ------------------------------------------------------------------
# Neighbours
# ------------------------------------------------------------------

# Two slices are neighbours when they face each other across a gap
# along x or y and no third slice stands in that gap. The gap is
# negative when they overlap.
proc facing {a b axis} {
    set p [$a getBBox]
    set q [$b getBBox]
    if {$axis eq "x"} {
        set shared [expr {min([$p yMax], [$q yMax]) - max([$p yMin], [$q yMin])}]
        set gap    [expr {max([$q xMin] - [$p xMax], [$p xMin] - [$q xMax])}]
        set span   [list [expr {min([$p xMax], [$q xMax])}] [expr {max([$p xMin], [$q xMin])}]]
    } else {
        set shared [expr {min([$p xMax], [$q xMax]) - max([$p xMin], [$q xMin])}]
        set gap    [expr {max([$q yMin] - [$p yMax], [$p yMin] - [$q yMax])}]
        set span   [list [expr {min([$p yMax], [$q yMax])}] [expr {max([$p yMin], [$q yMin])}]]
    }
    return [list $shared $gap {*}$span]
}

proc between {a b c axis} {
    lassign [facing $a $b $axis] shared gap low high
    set box [$c getBBox]
    if {$axis eq "x"} {
        set from [$box xMin]
        set to   [$box xMax]
    } else {
        set from [$box yMin]
        set to   [$box yMax]
    }
    return [expr {[lindex [facing $a $c $axis] 0] > 0 && [lindex [facing $b $c $axis] 0] > 0 &&
                  $to > min($low, $high) && $from < max($low, $high)}]
}

set channels 0
set wrong {}
foreach a $slices {
    foreach b $slices {
        if {[$a getId] >= [$b getId]} continue
        foreach axis {x y} {
            lassign [facing $a $b $axis] shared gap
            if {$shared <= 0} continue
            set blocked 0
            foreach c $slices {
                if {$c ne $a && $c ne $b && [between $a $b $c $axis]} {
                    set blocked 1
                }
            }
            if {$blocked} continue
            incr channels
            set width [expr {$gap / double($dbu)}]
            set line [format "%s to %s along %s: %.2f um" [$a getName] [$b getName] $axis $width]
            puts $line
            if {$gap < 0 || $gap > round($limit_um * $dbu)} {
                lappend wrong $line
            }
        }
    }
}

if {$channels == 0} {
    finish FAIL "no two slices face each other"
}
if {[llength $wrong]} {
    finish FAIL "[llength $wrong] of $channels channels overlap or exceed $limit_um um: [join $wrong {; }]"
}
finish PASS "$channels channels, each at most $limit_um um"

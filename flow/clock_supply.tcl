# ------------------------------------------------------------------
# clock_supply.tcl  Clock-tree cells kept near the rail via stacks
# ------------------------------------------------------------------

# A clock buffer at a row end can hang two microns of M1/M2 rail from
# the last via stack to M5. That stub gave the worst clock-cell drops of
# both levels: u_transpose/u_bank_s0_l0/bank_clock_buffer_03459 in the
# slice (0.519% against 0.5%, 1.73 um of rail beside a bank column) and
# wire31978 at the end of a staging-channel row at the top (1.162%
# against 1.1%, 1.8 to 2.0 um). Cells within 1.35 um of a stack read at
# most 0.277% in the slice. Each clock-tree cell whose centre lies
# farther than CLOCK_STACK_UM along either rail from a stack of that
# rail's net is moved along its row to the nearest place that has both,
# before the stage legalizes.

proc clock_stack_limit {} {
    if {[info exists ::env(CLOCK_STACK_UM)] && $::env(CLOCK_STACK_UM) ne ""} {
        return $::env(CLOCK_STACK_UM)
    }
    return 1.0
}

# Buffers, inverters and clock gates reached from the clock ports
proc clock_tree_insts {} {
    set block [ord::get_db_block]
    set queue {}
    foreach name {core_clk apb_pclk} {
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getNet] ne "NULL"} {
            lappend queue [$port getNet]
        }
    }
    set cells [dict create]
    set seen  [dict create]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} continue
            set through [expr {[regexp {^(BUF|INV|HB|CKINV)} $name] ||
                               ([regexp {^ICG} $name] && [[$iterm getMTerm] getName] eq "CLK")}]
            if {!$through || [dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict values $cells]
}

# x of every M2-to-M3 via of each supply net, by rail
proc rail_stacks {} {
    set block  [ord::get_db_block]
    set stacks [dict create]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "no supply net $net_name"
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "M2"} continue
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                dict lappend stacks $net_name,$y [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    return $stacks
}

# Distance in database units from x to the nearest stack of a net on
# either edge of a row, or -1 where neither edge has one.
proc stack_distance {stacks net_name y_low y_high x} {
    set best -1
    foreach y [list $y_low $y_high] {
        if {![dict exists $stacks $net_name,$y]} continue
        foreach stack [dict get $stacks $net_name,$y] {
            set distance [expr {abs($stack - $x)}]
            if {$best < 0 || $distance < $best} {
                set best $distance
            }
        }
    }
    return $best
}

proc worst_stack_distance {stacks inst {x ""}} {
    set box [$inst getBBox]
    if {$x eq ""} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set worst 0
    foreach net_name {VDD VSS} {
        set distance [stack_distance $stacks $net_name [$box yMin] [$box yMax] $x]
        if {$distance < 0} {
            return -1
        }
        set worst [expr {max($worst, $distance)}]
    }
    return $worst
}

proc move_clock_cells_to_stacks {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set limit  [expr {round([clock_stack_limit] * $dbu)}]
    set reach  [expr {4 * $dbu}]
    set stacks [rail_stacks]
    set rows [dict create]
    foreach row [$block getRows] {
        dict lappend rows [[$row getBBox] yMin] $row
    }
    set moved 0
    set stuck {}
    foreach inst [clock_tree_insts] {
        if {[$inst getPlacementStatus] ni {PLACED LEGAL}} continue
        set box   [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set x     [expr {([$box xMin] + [$box xMax]) / 2}]
        set now   [worst_stack_distance $stacks $inst]
        if {$now >= 0 && $now <= $limit} continue

        # The row under the cell gives the site grid and the ends.
        set row "NULL"
        set same_y [expr {[dict exists $rows [$box yMin]] ? [dict get $rows [$box yMin]] : {}}]
        foreach candidate $same_y {
            set row_box [$candidate getBBox]
            if {[$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax]} {
                set row $candidate
                break
            }
        }
        if {$row eq "NULL"} {
            lappend stuck [$inst getName]
            continue
        }
        set row_box [$row getBBox]
        set site    [[$row getSite] getWidth]
        set best ""
        for {set step 0} {$step * $site <= $reach && $best eq ""} {incr step} {
            foreach sign {1 -1} {
                set left [expr {[$box xMin] + $sign * $step * $site}]
                if {$left < [$row_box xMin] || $left + $width > [$row_box xMax]} continue
                set distance [worst_stack_distance $stacks $inst [expr {$left + $width / 2}]]
                if {$distance >= 0 && $distance <= $limit} {
                    set best $left
                    break
                }
            }
        }
        if {$best eq ""} {
            lappend stuck [$inst getName]
            continue
        }
        $inst setLocation $best [$box yMin]
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts "clock cells: $moved moved to within [clock_stack_limit] um of both rails' via stacks,\
        [llength $stuck] with no such place within 4 um[expr {[llength $stuck] ? ", first [lindex $stuck 0]" : ""}]"
    return $moved
}

proc report_clock_cell_stacks {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set limit  [expr {round([clock_stack_limit] * $dbu)}]
    set stacks [rail_stacks]
    set count 0
    set over 0
    set worst 0
    set worst_name ""
    foreach inst [clock_tree_insts] {
        incr count
        set distance [worst_stack_distance $stacks $inst]
        if {$distance < 0 || $distance > $limit} {
            incr over
        }
        if {$distance > $worst} {
            set worst $distance
            set worst_name [$inst getName]
        }
    }
    puts [format "clock cells: %d of %d farther than %.2f um from a via stack, worst %.2f um at %s" \
        $over $count [clock_stack_limit] [expr {$worst / double($dbu)}] $worst_name]
}

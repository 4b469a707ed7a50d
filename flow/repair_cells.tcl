# ------------------------------------------------------------------
# repair_cells.tcl  Cells that the repairs add or move: output buffers,
# clock relays, and legalization of changed cells only
# ------------------------------------------------------------------

# Sourced by flow/eco.tcl and flow/grt_repair.tcl.

# Master, origin and orientation of every instance.
proc placement_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    }
    return $snapshot
}

# A new cell is put at its place here, and the round's
# detailed_placement legalizes it.
# insert_buffer appends a number to the name that it is given, and
# returns the instance.
proc place_new_cell {name x_um y_um} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "place_new_cell: no instance $name"
    }
    set units [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x_um * $units)}] [expr {round($y_um * $units)}]
    $inst setPlacementStatus PLACED
}

# The flow's buffer_ports leaves out an output that is constant under
# the flow SDC's case analysis: at the top the eight test_scan_out ports
# (gated with test_mode, commit bc77922) were driven straight by their
# AND gates, and sign-off's port_buffers check failed on them. Each port
# that matches ECO_OUTPUT_BUFFERS and is not driven by a buffer gets one,
# placed at the port and legalized with the round's other new cells.
proc buffer_output_ports {patterns cell} {
    set block [ord::get_db_block]
    set count 0
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] ne "output"} continue
        set name [get_full_name $port]
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set box [$bterm getBBox]
        set units [$block getDbUnitsPerMicron]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        # A buffer beside its port serves. In top_final_14 placement's
        # repair had put a buffer on each test_scan_out net away from its
        # port (wire31493 and the like), this proc took those as port
        # buffers, and sign-off read up to 758 ps of slew at the ports.
        if {$driver ne "" && [string match {BUF*} [[$driver getMaster] getName]]} {
            set dbox [$driver getBBox]
            set distance [expr {abs(([$dbox xMin] + [$dbox xMax]) / 2.0 / $units - $x) +
                                abs(([$dbox yMin] + [$dbox yMax]) / 2.0 / $units - $y)}]
            if {$distance <= $::port_buffer_reach_um} {
                puts [format "output %s is driven by buffer %s %.1f um away" $name [$driver getName] $distance]
                continue
            }
            puts [format "output %s is driven by buffer %s %.1f um away: buffered at the port" $name [$driver getName] $distance]
        }
        set core [$block getCoreArea]
        set x [expr {min(max($x, [$core xMin] / double($units)), [$core xMax] / double($units) - 1.0)}]
        set y [expr {min(max($y, [$core yMin] / double($units)), [$core yMax] / double($units) - 1.0)}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [list $port] \
            -buffer_name eco_output_buffer_$count -net_name eco_output_net_$count]
        place_new_cell [get_full_name $buffer] $x $y
        puts [format "output %s: %s at (%.1f, %.1f) um" $name $cell $x $y]

        # In top_final_12 the test_scan_out drivers stood 360 to 400 um
        # from their ports, and an AND2x2 reached its port buffer with
        # 460 to 1,020 ps of slew at SS (limit 320 ps): the repair after
        # the insertion saw no miss, since the flow's case analysis holds
        # the net constant. Repeaters of the same cell stand between them,
        # spaced at most the given distance.
        if {$driver ne ""} {
            set dbox [$driver getBBox]
            set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2.0 / $units}]
            set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2.0 / $units}]
            set length [expr {abs($dx - $x) + abs($dy - $y)}]
            set steps [expr {int(ceil($length / $::repeater_spacing_um))}]
            set load [get_pins -of_objects $buffer -filter "direction == input"]
            for {set step 1} {$step < $steps} {incr step} {
                set fraction [expr {double($step) / $steps}]
                set rx [expr {$x + ($dx - $x) * $fraction}]
                set ry [expr {$y + ($dy - $y) * $fraction}]
                set repeater [insert_buffer -buffer_cell $cell -load_pins [list $load] \
                    -buffer_name eco_output_repeater_${count}_$step -net_name eco_output_repeater_net_${count}_$step]
                place_new_cell [get_full_name $repeater] $rx $ry
                set load [get_pins -of_objects $repeater -filter "direction == input"]
            }
            puts [format "output %s: driver %s %.1f um away, %d repeaters" $name [$driver getName] $length [expr {max($steps - 1, 0)}]]
        }
        incr count
    }
    puts "$count output buffers inserted"
}

# A buffer that drives an output port from at most this distance is
# taken as its port buffer.
set ::port_buffer_reach_um 20.0

# Longest wire between an output port's driver and its buffer, or
# between two of the repeaters that buffer_output_ports puts between them.
set ::repeater_spacing_um 100.0

# repair_design buffers long clock nets by placing a repeater beside the
# tree's leaf driver. At the top the APB registers' leaf net then ran
# from u_regs/wire32086 at (45, 338) um to 14 clock pins about 120 um
# away (26.7 fF of wire), and sign-off read 129.8 ps of clock slew at TT
# on 22 pins against 60 ps. The loads of each clock buffer are grouped
# into clusters, two loads sharing a cluster when they lie within half
# the given distance of each other. A net with one cluster whose
# centroid lies more than the distance from the driver keeps the first
# form of this repair: the driver moves halfway and a buffer of the same
# cell drives the loads from their centroid. A net with several clusters
# gets a chain of buffers to each far cluster, one every distance or
# less, and the driver stays: in top_final_16 one relay at the centroid
# of eleven APB clock pins left the two registers of u_regs/u_apb_reset_sync,
# 240 um away at the reset port's corner, at 197.2 ps of clock slew at TT.
proc load_clusters {points reach} {
    # Single-linkage clusters of {x y item} points, Manhattan distance.
    set count [llength $points]
    set owner {}
    for {set i 0} {$i < $count} {incr i} {
        lappend owner $i
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] xi yi
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $points $j] xj yj
            if {abs($xi - $xj) + abs($yi - $yj) > $reach} continue
            set from [lindex $owner $j]
            set to   [lindex $owner $i]
            if {$from == $to} continue
            set owner [lmap o $owner {expr {$o == $from ? $to : $o}}]
        }
    }
    set clusters [dict create]
    for {set i 0} {$i < $count} {incr i} {
        dict lappend clusters [lindex $owner $i] [lindex $points $i]
    }
    return [dict values $clusters]
}

proc relay_clock_nets {distance_um} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set limit [expr {$distance_um * $units}]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match {BUF*} [$master getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        # The database escapes brackets in names, the timer does not.
        set points {}
        set clocked 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [string map {"\\\[" "\[" "\\\]" "\]"} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                error "relay_clock_nets: no timer pin $name"
            }
            if {[get_property $pin is_clock]} {
                set clocked 1
            }
            set box [[$iterm getInst] getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $pin]
        }
        # A clock buffer with one load was put where it stands on purpose
        # (the slice and bank clock buffers of flow/cts.tcl).
        if {!$clocked || [llength $points] < 2} continue
        set box [$inst getBBox]
        set bx [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set by [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set clusters [load_clusters $points [expr {$limit / 2.0}]]
        set far {}
        foreach cluster $clusters {
            set sx 0.0
            set sy 0.0
            foreach point $cluster {
                set sx [expr {$sx + [lindex $point 0]}]
                set sy [expr {$sy + [lindex $point 1]}]
            }
            set cx [expr {$sx / [llength $cluster]}]
            set cy [expr {$sy / [llength $cluster]}]
            set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
            if {$distance > $limit} {
                lappend far [list $cx $cy $distance [lmap point $cluster {lindex $point 2}]]
            }
        }
        if {![llength $far]} continue
        # Beside a near cluster, a far one gets relays only beyond 1.5
        # times the distance: in the trial top_grt_18 a register 61.5 um
        # from its core clock leaf got two, two buffer delays later than
        # the registers that it was balanced with, where its slew was
        # within the limit.
        if {[llength $clusters] > 1} {
            set far [lmap cluster $far {
                if {[lindex $cluster 2] <= 1.5 * $limit} continue
                set cluster
            }]
            if {![llength $far]} continue
        }
        if {[llength $clusters] == 1} {
            lassign [lindex $far 0] cx cy distance pins
            set dx [expr {$cx - $bx}]
            set dy [expr {$cy - $by}]
            lassign [$inst getOrigin] ox oy
            $inst setOrigin [expr {round($ox + $dx / 2.0)}] [expr {round($oy + $dy / 2.0)}]
            set buffer [insert_buffer -buffer_cell [$master getName] -load_pins $pins \
                -buffer_name eco_clock_relay_$count -net_name eco_clock_relay_net_$count]
            place_new_cell [get_full_name $buffer] [expr {$cx / $units}] [expr {$cy / $units}]
            puts [format "clock net %s: driver %s %.1f um from its %d loads, moved halfway, relay %s at (%.1f, %.1f) um" \
                [$net getName] [$inst getName] [expr {$distance / $units}] [llength $pins] [$master getName] \
                [expr {$cx / $units}] [expr {$cy / $units}]]
            incr count
            continue
        }
        foreach cluster $far {
            lassign $cluster cx cy distance pins
            set steps [expr {int(ceil($distance / $limit))}]
            set loads $pins
            # The chain is built from the cluster back toward the driver,
            # each buffer taking the one before it as its load.
            for {set step $steps} {$step >= 1} {incr step -1} {
                set fraction [expr {double($step) / $steps}]
                set rx [expr {($bx + ($cx - $bx) * $fraction) / $units}]
                set ry [expr {($by + ($cy - $by) * $fraction) / $units}]
                set buffer [insert_buffer -buffer_cell [$master getName] -load_pins $loads \
                    -buffer_name eco_clock_relay_${count}_$step -net_name eco_clock_relay_net_${count}_$step]
                place_new_cell [get_full_name $buffer] $rx $ry
                set loads [get_pins -of_objects $buffer -filter "direction == input"]
            }
            puts [format "clock net %s: driver %s, %d of %d clusters far, cluster of %d loads %.1f um away at (%.1f, %.1f) um, %d relays %s" \
                [$net getName] [$inst getName] [llength $far] [llength $clusters] [llength $pins] \
                [expr {$distance / $units}] [expr {$cx / $units}] [expr {$cy / $units}] $steps [$master getName]]
            incr count
        }
    }
    puts "$count clock relays inserted"
}

# Legalizes the cells that are new, resized or moved since the snapshot,
# with every other placed cell locked in place, and returns the cells
# whose master, origin or orientation changed.
proc legalize_changed {cells_before} {
    set block [ord::get_db_block]
    set locked {}
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            incr added
            continue
        }
        if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
            incr resized
            continue
        }
        # A clock driver that relay_clock_nets moved is legalized too.
        if {[lindex [dict get $cells_before $name] 1] ne [$inst getOrigin]} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "$added cells added, $resized resized, [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}] removed"
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] ||
            [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]} {
            lappend moved $inst
        }
    }
    return $moved
}

# Every tie cell gets one copy beside each of its loads. The top's
# synthesis left one TIEHI and one TIELO for the slices' config_slice
# bits, and in top_final_14 the TIELO reached u_slice_1's pin with
# 501 ps of slew at SS against 320 ps; the timer gives a constant net no
# slew, so repair_design never saw it.
proc repair_tie_cells {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match {TIE[HL]*} $master]} {
            dict set masters $master 1
        }
    }
    foreach master [dict keys $masters] {
        set lib_cell [lindex [get_lib_cells $master] 0]
        set library [get_name [get_property $lib_cell library]]
        set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
        repair_tie_fanout -separation 1.0 $library/$master/$port
    }
    puts "tie cells repaired for [dict size $masters] masters"
}

# ------------------------------------------------------------------
# eco.tcl  Timing repair on extracted parasitics, incremental reroute
# ------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $platform_dir/liberty_suppressions.tcl

read_kit {SS FF}
read_db $out_dir/5_2_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_layer_parasitics
bar_cells route

set block [ord::get_db_block]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]

# Where the repair reads its wires. 'extracted' reads the parasitics of
# the routed database, and nets that the repair makes have none. In
# top_final_11's hold-only trial, repair_design put BUFx2 repeaters on
# long nets that it saw without wires: one drove 49 fF with 244 ps of
# slew once routed, and setup went from -50.8 ps (the repair's figure)
# to -184.4 ps. 'global_route' estimates every net from the global route
# guides that the database keeps, and each new or changed net from its
# incremental global route, so a new buffer is sized for the wire it will
# get. On top_final_11 that estimate read -82.5 ps of setup and -19.1 ps
# of hold where the extraction read -87.5 ps and -25.2 ps; the margins of
# the top's round allow for that difference.
set parasitics_source [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : "extracted"}]
if {$parasitics_source ni {extracted global_route}} {
    error "ECO_PARASITICS must be extracted or global_route, not $parasitics_source"
}
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
set slew_margin  [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 20}]

set top_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set route_args [list \
    -output_drc $out_dir/5_3_eco_drc.rpt \
    -droute_end_iter $::env(DROUTE_ITERATIONS) \
    -verbose 1]

proc step_done {step} {
    global step_start
    puts [format "eco step %s: %.0f s" $step [expr {([clock milliseconds] - $step_start) / 1000.0}]]
    set step_start [clock milliseconds]
}
set step_start [clock milliseconds]

# Extraction drops the router's patches from the database it runs on,
# so it runs in a session of its own on a written copy. One extraction
# serves both delay corners.
proc read_extracted {database spef} {
    global platform_dir
    exec openroad -no_init -threads $::env(NUM_THREADS) >@ stdout 2>@ stderr << [join [list \
        "read_db $database" \
        "define_process_corner -ext_model_index 0 X" \
        "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
        "write_spef $spef" \
        exit] \n]
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

proc report_eco_timing {name} {
    global out_dir
    set report $out_dir/${name}_timing.rpt
    report_worst_slack -max > $report
    report_tns >> $report
    report_worst_slack -min >> $report
    foreach corner {SS FF} {
        report_checks -path_delay min -scenes $corner -group_path_count 5 \
            -fields {slew cap input_pin} >> $report
    }
    report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pin fanout} >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints, hold WNS %.1f ps, %d endpoints" $name \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::endpoint_violation_count min]]
    puts [format "%s: %d max slew violations, worst slack %.1f ps" $name \
        [sta::max_slew_violation_count] [sta::max_slew_check_slack]]
}

# Master, origin and orientation of every instance.
proc placement_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    }
    return $snapshot
}

# The pins on every signal net.
proc net_snapshot {} {
    set snapshot [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set snapshot [$net getName] [lsort $pins]
    }
    return $snapshot
}

# Cells in the same row as one of the given cells and within the margin
# of it. At the top, the reroute of the first ECO round stopped in its
# third iteration on a pin of such a cell, whose net had kept its old
# wire while a new neighbour took its access point (DRT-1231), and the
# detailed route then ran again from its start. With ECO_NEIGHBOUR_UM set,
# the nets of these cells are rerouted as well.
proc row_neighbours {cells margin_um} {
    set block [ord::get_db_block]
    set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set found [dict create]
    foreach inst $cells {
        set box [$inst getBBox]
        set row [$box yMin]
        if {![dict exists $rows $row]} continue
        set low  [expr {[$box xMin] - $margin}]
        set high [expr {[$box xMax] + $margin}]
        foreach entry [dict get $rows $row] {
            lassign $entry xmin xmax other
            if {$xmax >= $low && $xmin <= $high && $other ne $inst} {
                dict set found [$other getName] $other
            }
        }
    }
    return [dict values $found]
}

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# ------------------------------------------------------------------
# Hold cells on setup paths, hold endpoints left by repair
# ------------------------------------------------------------------

# Hold repair puts delay cells on paths that setup repair then cannot
# shorten: in slice_final_6 an HB4xp67 (113 ps at SS) sat on the input
# path read_axis[1] to u_transpose/read_address[2], which missed setup by
# 19.8 ps. Each delay cell on a setup path under the setup margin is
# stepped down to a lighter one for as long as the hold slack at its
# output stays over the hold margin at every corner, and put back when
# it does not.
#
# The setup margin is not zero, because the reroute after this step
# moves such paths: in slice_final_7 the path above read +3.8 ps here
# and -20.8 ps on the new wires (the delay cell's load went from 0.45 to
# 1.06 fF), while the hold slack at the cell's output was 64.1 ps at FF.
set hold_cell_steps {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
proc lighten_hold_cells {setup_margin_ps margin_ps} {
    global hold_cell_steps
    set cells [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $setup_margin_ps -group_path_count 200 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set inst [$pin instance]
            if {$inst eq "NULL" || $inst eq ""} continue
            if {[get_property $inst ref_name] in $hold_cell_steps} {
                dict set cells [get_full_name $inst] $inst
            }
        }
    }
    set stepped 0
    dict for {name inst} $cells {
        set output [get_pins -of_objects $inst -filter "direction == output"]
        while {1} {
            set master [get_property $inst ref_name]
            set step [lsearch $hold_cell_steps $master]
            if {$step == [llength $hold_cell_steps] - 1} break
            set lighter [lindex $hold_cell_steps [expr {$step + 1}]]
            replace_cell $inst $lighter
            if {[get_property $output slack_min] < $margin_ps} {
                replace_cell $inst $master
                break
            }
            incr stepped
        }
        puts [format "hold cell %s on a setup path under the margin: %s, hold slack %.1f ps" $name \
            [get_property $inst ref_name] [get_property $output slack_min]]
    }
    puts "$stepped steps to lighter hold cells on [dict size $cells] cells"
}

# Hold repair gives up on an endpoint whose driver also feeds loads with
# little setup slack (RSZ-0064). In the slice the setup repair of this
# stage left read_address[17] at -8.7 ps of hold and +3.8 ps of setup, on
# a short path from write_index[3] that joins the long one from read_axis
# one gate before the register. Each such path gets a delay cell in front
# of the one gate input along it that has the most setup slack, so that
# the long path keeps its time.
proc hold_delay_cell {need_ps} {
    if {$need_ps <= 12} {
        return HB1xp67_ASAP7_75t_R
    } elseif {$need_ps <= 25} {
        return HB2xp67_ASAP7_75t_R
    } elseif {$need_ps <= 40} {
        return HB3xp67_ASAP7_75t_R
    }
    return HB4xp67_ASAP7_75t_R
}

set ::hold_pin_index 0
proc buffer_hold_paths {margin_ps} {
    # Slack queries retime the design and free the path objects, so the
    # paths are read out first.
    set found {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 100 -endpoint_path_count 1] {
        set pins {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
            lappend pins [get_full_name $pin]
        }
        lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $pins]
    }

    set targets [dict create]
    foreach entry $found {
        lassign $entry endpoint slack pins
        set need [expr {$margin_ps - $slack}]
        set best ""
        set best_slack ""
        foreach name $pins {
            set pin [sta::find_pin $name]
            if {[get_property $pin is_clock]} continue
            set setup [get_property $pin slack_max]
            if {$setup eq "INF" || $setup < $need + 40} continue
            if {$best eq "" || $setup > $best_slack} {
                set best $name
                set best_slack $setup
            }
        }
        if {$best eq ""} {
            puts [format "hold path to %s: %.1f ps, no pin with setup room" $endpoint $slack]
        } elseif {![dict exists $targets $best] || [dict get $targets $best] < $need} {
            dict set targets $best $need
        }
    }
    dict for {pin need} $targets {
        set cell [hold_delay_cell $need]
        insert_buffer -buffer_cell $cell -load_pins [list $pin] \
            -buffer_name eco_hold_buffer_$::hold_pin_index -net_name eco_hold_net_$::hold_pin_index
        puts [format "hold delay %s in front of %s for %.1f ps" $cell $pin $need]
        incr ::hold_pin_index
    }
    puts "[dict size $targets] hold delay cells inserted"
}

# ------------------------------------------------------------------
# Output buffers and clock relays
# ------------------------------------------------------------------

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
        if {$driver ne "" && [string match {BUF*} [[$driver getMaster] getName]]} {
            puts "output $name is driven by buffer [$driver getName]"
            continue
        }
        set box [$bterm getBBox]
        set units [$block getDbUnitsPerMicron]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set core [$block getCoreArea]
        set x [expr {min(max($x, [$core xMin] / double($units)), [$core xMax] / double($units) - 1.0)}]
        set y [expr {min(max($y, [$core yMin] / double($units)), [$core yMax] / double($units) - 1.0)}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [list $port] \
            -buffer_name eco_output_buffer_$count -net_name eco_output_net_$count]
        place_new_cell [get_full_name $buffer] $x $y
        puts [format "output %s: %s at (%.1f, %.1f) um" $name $cell $x $y]
        incr count
    }
    puts "$count output buffers inserted"
}

# repair_design buffers long clock nets by placing a repeater beside the
# tree's leaf driver. At the top the APB registers' leaf net then ran
# from u_regs/wire32086 at (45, 338) um to 14 clock pins about 120 um
# away (26.7 fF of wire), and sign-off read 129.8 ps of clock slew at TT
# on 22 pins against 60 ps. Each clock buffer whose loads lie on average
# more than the given distance from it moves halfway to them, and a
# buffer of the same cell drives the loads from their centroid.
proc relay_clock_nets {distance_um} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match {BUF*} [$master getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] < 2} continue
        set sx 0.0
        set sy 0.0
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set cx [expr {$sx / [llength $loads]}]
        set cy [expr {$sy / [llength $loads]}]
        set box [$inst getBBox]
        set dx [expr {$cx - ([$box xMin] + [$box xMax]) / 2.0}]
        set dy [expr {$cy - ([$box yMin] + [$box yMax]) / 2.0}]
        set distance [expr {(abs($dx) + abs($dy)) / $units}]
        if {$distance <= $distance_um} continue
        # The database escapes brackets in names, the timer does not.
        set clocked 0
        set pins {}
        foreach iterm $loads {
            set name [string map {"\\\[" "\[" "\\\]" "\]"} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                error "relay_clock_nets: no timer pin $name"
            }
            lappend pins $pin
            if {[get_property $pin is_clock]} {
                set clocked 1
            }
        }
        if {!$clocked} continue
        lassign [$inst getOrigin] ox oy
        $inst setOrigin [expr {round($ox + $dx / 2.0)}] [expr {round($oy + $dy / 2.0)}]
        set buffer [insert_buffer -buffer_cell [$master getName] -load_pins $pins \
            -buffer_name eco_clock_relay_$count -net_name eco_clock_relay_net_$count]
        place_new_cell [get_full_name $buffer] [expr {$cx / $units}] [expr {$cy / $units}]
        puts [format "clock net %s: driver %s %.1f um from its %d loads, moved halfway, relay %s at (%.1f, %.1f) um" \
            [$net getName] [$inst getName] $distance [llength $loads] [$master getName] \
            [expr {$cx / $units}] [expr {$cy / $units}]]
        incr count
    }
    puts "$count clock relays inserted"
}

# ------------------------------------------------------------------
# Rounds of repair and reroute
# ------------------------------------------------------------------

for {set round 1} {$round <= $rounds} {incr round} {

    # Parasitics
    if {$round == 1} {
        set database $out_dir/5_2_route.odb
    } else {
        set database $out_dir/5_3_eco_round$round.odb
        write_db $database
    }
    if {$parasitics_source eq "extracted"} {
        read_extracted $database $out_dir/5_3_eco_round$round.spef
        report_eco_timing 5_3_eco_round${round}_before
        step_done "round $round extraction"
    }

    # Repair
    set cells_before [placement_snapshot]
    set nets_before  [net_snapshot]
    if {$parasitics_source eq "global_route"} {
        # The guides that the database keeps are those of the global
        # route before detailed routing, and nets changed since then
        # reach only some of their pins: repair_design stopped on
        # u_gather/net20230 (RSZ-0074, route to 1 pin of 2). With guides
        # in the database, global_route only reads them (14 s), so they
        # are cleared and the whole design is routed globally again, with
        # the adjustments of flow/grt.tcl; the detailed wires stay.
        foreach net [$block getNets] {
            if {![$net isSpecial]} {
                $net clearGuides
            }
        }
        set_global_routing_layer_adjustment M2 0.5
        set_global_routing_layer_adjustment M3 0.3
        set_global_routing_layer_adjustment M4-M5 0.2
        if {$top_layer eq "M7"} {
            set_global_routing_layer_adjustment M6 0.1
            set_global_routing_layer_adjustment M7 0.0
        }
        global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion \
            -congestion_report_file $out_dir/5_3_eco_round${round}_grt_congestion.rpt
        step_done "round $round global route"
    }
    global_route -start_incremental
    # insert_buffer stops in the detailed placer (SIGFPE in
    # Opendp::pointOffMacro) unless the placer has read the design, which
    # check_placement does while the placement is still legal.
    check_placement
    if {$parasitics_source eq "global_route"} {
        estimate_parasitics -global_routing
        report_eco_timing 5_3_eco_round${round}_before
        step_done "round $round estimate from the global route"
    }
    if {$round == 1 && [info exists ::env(ECO_OUTPUT_BUFFERS)]} {
        buffer_output_ports $::env(ECO_OUTPUT_BUFFERS) $::env(ECO_OUTPUT_BUFFER_CELL)
    }
    if {$round == 1 && [info exists ::env(ECO_CLOCK_RELAY_UM)]} {
        relay_clock_nets $::env(ECO_CLOCK_RELAY_UM)
    }

    # The repair commands warn that no parasitics are estimated (EST-0027).
    # Nets they do not touch keep the extracted values, and the layer
    # values serve only to size the new buffers' wires.
    # The delay cells are hold cells only. In top_final_9's first ECO,
    # repair_design put HB1xp67 delay cells on long wires as repeaters,
    # where the new nets had no parasitics yet; on the routed wires each
    # drove 25 to 30 fF with 590 to 680 ps of slew, and setup went from
    # -62.1 ps (repair's estimate) to -335.1 ps. With
    # ECO_HOLD_CELLS_ONLY_FOR_HOLD set, they are barred until hold repair.
    set delay_cells [get_lib_cells {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}]
    set bar_delay_cells [info exists ::env(ECO_HOLD_CELLS_ONLY_FOR_HOLD)]
    if {$bar_delay_cells} {
        set_dont_use $delay_cells
    }
    repair_design -slew_margin $slew_margin -cap_margin 20
    step_done "round $round repair_design"
    # Setup repair works on new nets without parasitics, and in
    # top_final_9_eco setup on the new wires came out at -128.1 ps
    # against repair's estimate of -62.1 ps. ECO_SETUP_REPAIR = 0 leaves
    # it out, so that the round mends slew, capacitance and hold only.
    if {![info exists ::env(ECO_SETUP_REPAIR)] || $::env(ECO_SETUP_REPAIR)} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(CTS_REPAIR_TNS) -max_passes 8
        step_done "round $round repair_timing -setup"
    } else {
        puts "round $round: setup repair left out (ECO_SETUP_REPAIR 0)"
    }
    if {$bar_delay_cells} {
        unset_dont_use $delay_cells
    }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
    step_done "round $round repair_timing -hold"
    lighten_hold_cells 30 $hold_margin
    buffer_hold_paths $hold_margin
    report_eco_timing 5_3_eco_round${round}_repaired
    step_done "round $round hold cells"

    # Legalization of new and resized cells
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
    puts "round $round: $added cells added, $resized resized, [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}] removed"
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Wires of changed nets
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] ||
            [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]} {
            lappend moved $inst
        }
    }
    set changed [dict create]
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    dict for {name pins} [net_snapshot] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set changed $name [$block findNet $name]
        }
    }
    if {[info exists ::env(ECO_NEIGHBOUR_UM)]} {
        set beside [row_neighbours $moved $::env(ECO_NEIGHBOUR_UM)]
        set count [dict size $changed]
        foreach inst $beside {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set changed [$net getName] $net
                }
            }
        }
        puts "round $round: [llength $beside] cells beside them, [expr {[dict size $changed] - $count}] more nets rerouted"
    }
    puts "round $round: [llength $moved] cells placed anew, [dict size $changed] nets changed,\
        [destroy_wires [dict values $changed]] wires destroyed"

    global_route -end_incremental -congestion_report_file $out_dir/5_3_eco_congestion.rpt -allow_congestion
    step_done "round $round legalization and global route"

    # Detailed route
    # The router can stop on a pin whose access point the new neighbours
    # took, when the pin's net keeps its old wire (DRT-1231). That net's
    # wires are destroyed too and the route runs again.
    for {set attempt 0} {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {incr attempt} {
        set pins [regexp -all -inline -- {DRT-1231\] Pin (\S+) does not} $route_log]
        if {$attempt >= 3 || ![llength $pins]} {
            error $message
        }
        set nets {}
        # The log gives the instance name as the database holds it, with
        # its brackets escaped.
        foreach {line pin} $pins {
            set inst [$block findInst [file dirname $pin]]
            if {$inst eq "NULL"} {
                error "DRT-1231 names an unknown pin $pin"
            }
            set net [[$inst findITerm [file tail $pin]] getNet]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
        puts "DRT-1231 on [llength $nets] nets, [destroy_wires $nets] wires destroyed"
    }
    step_done "round $round detailed route"
}

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $out_dir/5_3_eco_antenna.rpt
step_done antennas

global_connect
check_placement -verbose
check_supply
write_db $out_dir/5_3_eco.odb

# ------------------------------------------------------------------
# Timing on the new wires
# ------------------------------------------------------------------

read_extracted $out_dir/5_3_eco.odb $out_dir/5_3_eco.spef
report_eco_timing 5_3_eco
step_done "final extraction"

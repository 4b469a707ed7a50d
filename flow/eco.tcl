# ------------------------------------------------------------------
# eco.tcl  Timing repair on extracted parasitics, incremental reroute
# ------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/repair_cells.tcl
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

# The margins of the round's repairs. A round on global-route wires was
# tried on top_final_11's routed database and cannot run there: the
# guides that the database keeps miss pins of nets changed after the
# global route (repair_design stopped with RSZ-0074), and global_route
# skips every net that has detailed wires (0 nets routed once the guides
# were cleared). That repair is made before detailed routing instead
# (flow/grt_repair.tcl).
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

# Nets that the detailed route left in a short, or with
# ECO_REROUTE_MARKERS = all in any of its markers, from its report. In
# top_final_14 one M2 short between u_ingress/_2692_ and
# u_ingress/spr_data[61] failed LVS, and the ECO round that rerouted
# its nets left no short (top_final_14_eco). Two spacing markers against
# the notch's obstruction (net29711 on M7, u_gather/net26094 on M4)
# stayed, since their nets were not rerouted. The report gives the names
# as the database holds them.
proc short_nets {report {all 0}} {
    set names {}
    if {![file exists $report]} {
        return $names
    }
    set stream [open $report]
    set short 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set short [expr {$all || [string trim $type] eq "Short"}]
        } elseif {$short && [regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend names $name
                }
            }
        }
    }
    close $stream
    return [lsort -unique $names]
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
# Hold cells beside their loads
# ------------------------------------------------------------------

# Hold repair puts its cells somewhere along the net that it splits. In
# top_final_17 two HB4xp67 cells of u_staging stood in the staging
# channel at y = 128 um, 63 um from the registers that they fed at
# y = 191 um, and drove that wire with 369.4 ps of slew at SS against
# 320 ps; the net's driver, a BUFx6f at y = 65 um, already drove wire to
# other loads beside those registers. Each cell that the round's hold
# repair added is moved to the middle of its loads before legalization,
# so that a delay cell of weak drive keeps a short wire, and the stronger
# driver carries the long one (ECO_HOLD_CELLS_AT_LOADS, set at the top;
# the slice's signed-off ECO is left as it was built).
proc place_hold_cells_at_loads {cells_before} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set moved 0
    set far 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name]} continue
        set leaf [lindex [split $name /] end]
        if {![string match hold* $leaf] && ![string match eco_hold_buffer* $leaf]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set count 0
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {!$count} continue
        set x [expr {round($sum_x / $count)}]
        set y [expr {round($sum_y / $count)}]
        set box [$inst getBBox]
        set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($units)}]
        if {$distance > 20.0} {
            incr far
        }
        $inst setLocation $x $y
        incr moved
    }
    puts "hold cells: $moved new cells moved to the middle of their loads, $far of them from more than 20 um"
}

# ------------------------------------------------------------------
# Slew by sizing alone
# ------------------------------------------------------------------

# repair_design cannot be kept to sizing: with every buffer barred it
# stops (RSZ-0022, no buffers found). So the drivers of the nets whose
# pins are over their slew limit are stepped up here, one drive strength
# a pass, to the next cell of the same function and Vt that the stage
# does not bar. A driver that is a port or a slice pin stays.
proc drive_strength {master} {
    if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_(L|R|SL)$} $master -> base drive fast vt]} {
        return {}
    }
    set value [string map {p .} $drive]
    if {[string index $value 0] eq "."} {
        set value 0$value
    }
    return [list $base $value $fast $vt]
}

proc stronger_cell {master} {
    set own [drive_strength $master]
    if {$own eq ""} {
        return ""
    }
    lassign $own base value fast vt
    set best ""
    set best_value 0
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set name [$other getName]
            if {[string match *x1p* $name] || [string match *xp* $name]} continue
            set strength [drive_strength $name]
            if {$strength eq ""} continue
            lassign $strength other_base other_value other_fast other_vt
            if {$other_base ne $base || $other_fast ne $fast || $other_vt ne $vt} continue
            if {$other_value <= $value} continue
            if {$best eq "" || $other_value < $best_value} {
                set best $name
                set best_value $other_value
            }
        }
    }
    return $best
}

proc slew_violators {} {
    tee -variable report -quiet {report_check_types -max_slew -violators}
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc upsize_slew_drivers {passes} {
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set drivers [dict create]
        set kept 0
        foreach name [slew_violators] {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                incr kept
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                incr kept
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set inst [$driver instance]
                set master [get_property $inst ref_name]
                set stronger [stronger_cell $master]
                if {$stronger eq ""} {
                    incr kept
                    continue
                }
                dict set drivers [get_full_name $inst] [list $inst $master $stronger]
            }
        }
        if {![dict size $drivers]} {
            break
        }
        dict for {name entry} $drivers {
            lassign $entry inst master stronger
            replace_cell $inst $stronger
            puts "slew pass $pass: $name $master -> $stronger"
        }
        incr total [dict size $drivers]
        puts "slew pass $pass: [dict size $drivers] drivers stepped up, $kept pins with no driver to size"
    }
    puts "slew: $total steps, [llength [slew_violators]] pins over the limit after sizing"
}

# A net still over the limit once its driver is at the strongest size
# gets a repeater halfway between the driver and the middle of its
# loads. In top_final_20 a BUFx16f drove three gather pins 130 um away
# at 352.7 ps, and sizing had nothing left to step.
proc repeat_slew_nets {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set nets  [dict create]
    foreach name [slew_violators] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set nets [get_full_name $net] 1
        }
    }
    set count 0
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver {}
        set loads {}
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {[$iterm isOutputSignal]} {
                set driver [list $x $y]
            } elseif {[$iterm isInputSignal]} {
                lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                incr sum_x $x
                incr sum_y $y
            }
        }
        if {$driver eq "" || ![llength $loads]} continue
        set x [expr {([lindex $driver 0] + $sum_x / double([llength $loads])) / 2.0 / $dbu}]
        set y [expr {([lindex $driver 1] + $sum_y / double([llength $loads])) / 2.0 / $dbu}]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net $name -load_pins $loads \
            -location [list $x $y] -buffer_name slew_repeater_$count -net_name slew_repeater_net_$count
        puts [format "slew: repeater on %s at (%.1f, %.1f) um for %d loads" $name $x $y [llength $loads]]
        incr count
    }
    puts "slew: $count repeaters, [llength [slew_violators]] pins over the limit after them"
}

# ------------------------------------------------------------------
# Detailed route of the round
# ------------------------------------------------------------------

proc route_with_retries {} {
    global route_args block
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
    read_extracted $database $out_dir/5_3_eco_round$round.spef
    report_eco_timing 5_3_eco_round${round}_before
    step_done "round $round extraction"

    # Repair
    set cells_before [placement_snapshot]
    set nets_before  [net_snapshot]
    global_route -start_incremental
    # insert_buffer stops in the detailed placer (SIGFPE in
    # Opendp::pointOffMacro) unless the placer has read the design, which
    # check_placement does while the placement is still legal.
    check_placement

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
    # A new net has no parasitics until the next extraction, so that
    # repair sizes its buffers on nothing: the hold-only round on
    # top_final_11 (repair_design with every buffer) read -184.4 ps of
    # setup on the new wires. ECO_DESIGN_REPAIR = size only steps up the
    # drivers of nets over their slew limit, whose wires stay
    # (upsize_slew_drivers); none leaves design repair out.
    # A later round works on the reroute of the one before, whose guides
    # are stale, and setup buffering stopped there with RSZ-0074
    # (slice_final_9), so it only sizes.
    set design_repair [expr {[info exists ::env(ECO_DESIGN_REPAIR)] ? $::env(ECO_DESIGN_REPAIR) : "full"}]
    set setup_repair  [expr {[info exists ::env(ECO_SETUP_REPAIR)] ? $::env(ECO_SETUP_REPAIR) : 1}]
    if {$round > 1 && $design_repair eq "full"} {
        set design_repair size
    }
    if {$round > 1 && $setup_repair eq "1"} {
        set setup_repair size
    }
    if {$design_repair eq "size"} {
        upsize_slew_drivers 3
        repeat_slew_nets
    } elseif {$design_repair eq "full"} {
        repair_design -slew_margin $slew_margin -cap_margin 20
    } elseif {$design_repair ne "none"} {
        error "ECO_DESIGN_REPAIR is $design_repair: full, size or none"
    }
    step_done "round $round repair_design ($design_repair)"
    # Setup repair works on new nets without parasitics, and in
    # top_final_9_eco setup on the new wires came out at -128.1 ps
    # against repair's estimate of -62.1 ps. ECO_SETUP_REPAIR = 0 leaves
    # it out, and size keeps to moves that make no new net: sizing and
    # Vt swaps, with no buffering, cloning or buffer removal.
    if {$setup_repair eq "size"} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(CTS_REPAIR_TNS) -max_passes 8 \
            -skip_buffering -skip_gate_cloning -skip_buffer_removal
        step_done "round $round repair_timing -setup (sizing)"
    } elseif {$setup_repair eq "1"} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(CTS_REPAIR_TNS) -max_passes 8
        step_done "round $round repair_timing -setup"
    } elseif {$setup_repair eq "0"} {
        puts "round $round: setup repair left out (ECO_SETUP_REPAIR 0)"
    } else {
        error "ECO_SETUP_REPAIR is $setup_repair: 1, size or 0"
    }
    if {$bar_delay_cells} {
        unset_dont_use $delay_cells
    }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
    step_done "round $round repair_timing -hold"
    lighten_hold_cells 30 $hold_margin
    buffer_hold_paths $hold_margin
    if {[info exists ::env(ECO_HOLD_CELLS_AT_LOADS)] && $::env(ECO_HOLD_CELLS_AT_LOADS)} {
        place_hold_cells_at_loads $cells_before
    }
    report_eco_timing 5_3_eco_round${round}_repaired
    step_done "round $round hold cells"

    # Legalization of new, resized and moved cells
    puts -nonewline "round $round: "
    set moved [legalize_changed $cells_before]

    # Wires of changed nets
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
    if {$round == 1} {
        set all_markers [expr {[info exists ::env(ECO_REROUTE_MARKERS)] && $::env(ECO_REROUTE_MARKERS) eq "all"}]
        set shorts [short_nets $out_dir/5_2_route_drc.rpt $all_markers]
        foreach name $shorts {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "the detailed route's report names an unknown net $name"
            }
            dict set changed $name $net
        }
        puts "round $round: [llength $shorts] nets in [expr {$all_markers ? {markers} : {shorts}}] of the detailed route rerouted"
    }
    puts "round $round: [llength $moved] cells placed anew, [dict size $changed] nets changed,\
        [destroy_wires [dict values $changed]] wires destroyed"

    global_route -end_incremental -congestion_report_file $out_dir/5_3_eco_congestion.rpt -allow_congestion
    step_done "round $round legalization and global route"

    # Detailed route
    route_with_retries

    # Markers that the round's route left have their nets routed once
    # more from no wire, up to ECO_MARKER_PASSES times. In top_final_17
    # the round's route left three markers: a V4 cut spacing on
    # u_staging/net37882, a net of the round's own hold repair, which
    # sign-off's drc found at (85.67, 116.94) um, and two M2 spacings
    # against the notch's obstruction.
    set passes [expr {[info exists ::env(ECO_MARKER_PASSES)] ? $::env(ECO_MARKER_PASSES) : 0}]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set names [short_nets $out_dir/5_3_eco_drc.rpt 1]
        if {![llength $names]} break
        set nets {}
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "the round's route report names an unknown net $name"
            }
            lappend nets $net
        }
        puts "round $round marker pass $pass: [llength $nets] nets, [destroy_wires $nets] wires destroyed"
        route_with_retries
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

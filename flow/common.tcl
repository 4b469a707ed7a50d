# ------------------------------------------------------------------
# common.tcl  Kit loading and stage checks for OpenROAD
# ------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set design       $::env(DESIGN)
set out_dir      $::env(OUT_DIR)

set_thread_count $::env(NUM_THREADS)

# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------

# Standard cells in the three flavours of the netlist, LVT first.
proc cell_libraries {corner} {
    global lib_dir
    set libs {}
    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]]
        }
    }
    return $libs
}

# Kit macros have one typical view, which stands in at every corner.
# Hardened blocks bring a LEF and one Liberty file per corner. With
# several corners, each gets its own Liberty set.
proc read_kit {corners} {
    global lef_dir lib_dir
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::env(MACROS) {
        read_lef $lef_dir/$macro.lef
    }
    foreach block $::env(BLOCKS) {
        read_lef $::env(BLOCK_DIR)/$block/$block.lef
    }

    set corner_flag {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set corner_flag [list -corner $corner]
        }
        foreach lib [cell_libraries $corner] {
            read_liberty {*}$corner_flag $lib
        }
        foreach macro $::env(MACROS) {
            read_liberty {*}$corner_flag $lib_dir/$macro.lib
        }
        foreach block $::env(BLOCKS) {
            read_liberty {*}$corner_flag $::env(BLOCK_DIR)/$block/${block}_$corner.lib
        }
    }
}

# Cells barred from repair. After the clock tree the hold delay cells
# are freed, since each one stands in for two or three buffers.
proc bar_cells {stage} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4* DFFLQN*}]
    if {$stage ne "place"} {
        unset_dont_use [get_lib_cells {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}]
    }
}

proc set_layer_parasitics {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# A query that matches nothing is only a warning in OpenSTA, so the
# queries are wrapped while the SDC is read and such a line stops the
# stage instead.
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {$found eq "" && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error "reading $sdc: $message"
    }
}

# Every endpoint must be timed and every register clocked.
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
        -generated_clocks -loops > $report
    set stream [open $report]
    set text [string trim [read $stream]]
    close $stream
    if {$text ne ""} {
        puts $text
        error "constraint check failed, see $report"
    }
}

# ------------------------------------------------------------------
# Physical checks
# ------------------------------------------------------------------

proc block_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# Macros must be fixed, on the manufacturing grid, inside the core and
# apart from each other and from blockages.
proc check_macro_placement {} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set macros [block_macros]
    set errors {}
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend errors "$name is not fixed"
        }
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid != 0} {
                lappend errors "$name is off the manufacturing grid"
            }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getId] >= [$second getId]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend errors "[$first getName] overlaps [$second getName]"
            }
        }
        foreach blockage [$block getBlockages] {
            set a [$first getBBox]
            set b [$blockage getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend errors "[$first getName] lies in a placement blockage"
            }
        }
    }
    if {[llength $errors]} {
        puts [join $errors \n]
        error "illegal macro placement"
    }
}

# Every supply pin of every instance must be on a supply net, and each
# supply net must reach its pins through the grid.
proc check_supply {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || ![$net isSpecial]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        puts "[llength $open] unconnected supply pins, first: [lrange $open 0 9]"
        error "unconnected supply"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# The inner corner of an L outline, in microns: the one vertex that
# lies on no side of the bounding box.
proc inner_corner {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set points [[$block getDieAreaPolygon] getPoints]
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        if {[$point x] ni [list [$die xMin] [$die xMax]] && [$point y] ni [list [$die yMin] [$die yMax]]} {
            return [list [expr {[$point x] / double($dbu)}] [expr {[$point y] / double($dbu)}]]
        }
    }
    error "the outline has no inner corner"
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

proc report_stage_timing {stage} {
    global out_dir
    set report $out_dir/${stage}_timing.rpt
    report_worst_slack -max > $report
    report_tns >> $report
    report_worst_slack -min >> $report
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap input_pin fanout} -format full_clock >> $report
    report_checks -path_delay min -group_path_count 3 \
        -fields {slew cap input_pin} >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "%s: WNS %.1f ps, TNS %.1f ps" $stage $wns $tns]
}

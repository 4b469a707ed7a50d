# ------------------------------------------------------------------
# cts.tcl  Clock tree, macro clock pins and timing repair
# ------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $platform_dir/liberty_suppressions.tcl

read_kit {SS FF}
read_db $out_dir/3_place.odb
read_constraints $::env(SDC_FILE)
set_layer_parasitics
bar_cells route

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocked the
# memories far ahead of their registers. Their clock pins are taken off
# the clock net here and joined to the nearest leaf of the register
# tree once it is built.
set macro_clock_pins {}
set block_clock_pins {}
foreach inst [block_macros] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk core_clk}} continue
        if {$master in $::env(MACROS)} {
            lappend macro_clock_pins [list $iterm [$iterm getNet]]
        } elseif {$master in $::env(BLOCKS)} {
            lappend block_clock_pins [list $iterm [$iterm getNet]]
        } else {
            continue
        }
        $iterm disconnect
    }
}
puts "[llength $macro_clock_pins] macro and [llength $block_clock_pins] block clock pins taken off the tree"

# ------------------------------------------------------------------
# Clock gates beside their registers
# ------------------------------------------------------------------

# The placer leaves a clock gate by its enable logic, and the tree
# builder starts the gate's tree there. In top_place_13 the gates of the
# gather's entries stood 84 to 92 um from the middle of their registers
# and the ingress write gates up to 192 um; the z_hold gate's first
# branch ran round the even staging memory (49.4 fF on global-route
# wires) and clocked its leaf 134.5 ps late, which missed hold by 88.7 ps
# at FF. With CTS_GATE_MOVE_UM set, a gate further than that from the
# middle of its registers is moved there before the tree is built.
# CTS_GATE_MOVE_NAMES, if set, limits the move to gates whose instance
# names match one of its patterns: moving every gate in top_final_14
# put the ingress port and write registers early and late (port skew
# 64.4 ps, flat skew 155.1 ps), while left in place in top_final_15 the
# gather's slot gates and one ingress port gate were clocked 267 ps
# before the registers that launch their enables (setup -60.5 ps at
# global route on u_gather/g_slot[1].u_slot/u_gate/u_icg).
if {[info exists ::env(CTS_GATE_MOVE_UM)]} {
    set dbu   [$block getDbUnitsPerMicron]
    set limit [expr {$::env(CTS_GATE_MOVE_UM) * $dbu}]
    set patterns {*}
    if {[info exists ::env(CTS_GATE_MOVE_NAMES)] && $::env(CTS_GATE_MOVE_NAMES) ne ""} {
        set patterns $::env(CTS_GATE_MOVE_NAMES)
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set name [string map {"\\" ""} [$inst getName]]
        set wanted 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted 1
            }
        }
        if {!$wanted} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set count 0
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            incr count
            incr sum_x $x
            incr sum_y $y
        }
        if {!$count} continue
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$distance <= $limit} continue
        puts [format "clock gate %s moved %.1f um to the middle of its %d registers (%.1f, %.1f) um" \
            [$inst getName] [expr {$distance / double($dbu)}] $count [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    check_placement -verbose
    puts "$moved clock gates moved to their registers"
}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Leaves of 30 sinks over 60 um gave 405 register clock pins above the
# 60 ps clock slew limit at global route, and leaves of 16 over 30 um
# gave 101 to 113.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 30 \
    -balance_levels \
    -repair_clock_nets \
    -apply_ndr none

# Each memory is clocked beside the leaf of the register tree, built
# from its own clock net, whose driver lies nearest. On the nearest net of
# any level, or on the nets that feed the clock gates, banks were clocked
# from 125 to 416 ps.
proc leaf_nets {net} {
    set nets {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {*DFF*} $master] || [string match {SDF*} $master]} {
            incr registers
        }
        if {![string match BUF* $master]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[leaf_nets [$output getNet]]
            }
        }
    }
    if {[llength $nets] == 0 && $registers > 0} {
        return [list $net]
    }
    return $nets
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            return [list $x $y]
        }
    }
    return {}
}

# A hardened block carries its own tree, whose insertion delay is longer
# than the top's register tree. Its clock pin is driven from the root
# net by a buffer of its own beside the pin, so that the block's
# registers are clocked as early as the top allows.
set buffer_master BUFx12f_ASAP7_75t_L
set index 0
foreach entry $block_clock_pins {
    lassign $entry iterm root_net
    lassign [$iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    set name [[$iterm getInst] getName]
    $iterm connect $root_net
    insert_buffer -buffer_cell $buffer_master -net [$root_net getName] \
        -load_pins [list $name/[[$iterm getMTerm] getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name block_clock_buffer_$index -net_name block_clock_net_$index
    incr index
}

# Each bank gets a branch of its own with the two buffer levels that the
# registers see: a trunk buffer beside the driver of the nearest leaf's
# parent net and a BUFx12f at the bank's pins. Two banks (25 fF a pin)
# on one BUFx8 leaf gave it 187 ps of clock slew and made its port
# registers 60 ps late, and one buffer per bank on either net cost 20 ps
# on the register leaves or 144 ps of slew on the wire to the bank.
proc driver_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [$input getNet]
                }
            }
        }
    }
    return $net
}

set bank_pins {}
foreach entry $macro_clock_pins {
    lassign $entry iterm old_net
    dict lappend bank_pins [[$iterm getInst] getName] $entry
}

set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {name entries} $bank_pins {
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
        lassign [[lindex $entry 0] getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $entries]}]
    set y [expr {$sum_y / [llength $entries]}]

    set old_net   [lindex $entries 0 1]
    set best_net  $old_net
    set best_dist inf
    foreach net [leaf_nets $old_net] {
        set location [driver_location $net]
        if {$location eq ""} continue
        lassign $location bx by
        set dist [expr {abs($bx - $x) + abs($by - $y)}]
        if {$dist < $best_dist} {
            set best_dist $dist
            set best_net  $net
        }
    }
    set parent_net [driver_input $best_net]
    set root_net   [driver_input $parent_net]
    lassign [driver_location $parent_net] trunk_x trunk_y

    set load_pins {}
    foreach entry $entries {
        set iterm [lindex $entry 0]
        $iterm connect $root_net
        lappend load_pins $name/[[$iterm getMTerm] getName]
    }
    insert_buffer -buffer_cell $buffer_master -net [$root_net getName] -load_pins $load_pins \
        -location [list [expr {$trunk_x / double($dbu)}] [expr {$trunk_y / double($dbu)}]] \
        -buffer_name bank_clock_trunk_$index -net_name bank_clock_trunk_net_$index
    set trunk_net [[lindex $entries 0 0] getNet]
    insert_buffer -buffer_cell $buffer_master -net [$trunk_net getName] -load_pins $load_pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name bank_clock_buffer_$index -net_name bank_clock_net_$index
    incr index
}
repair_clock_nets

source [file dirname [info script]]/clock_balance.tcl

source [file dirname [info script]]/clock_supply.tcl
move_clock_cells_to_stacks

# ------------------------------------------------------------------
# Timing repair with the tree
# ------------------------------------------------------------------

# Port budgets follow the clock arrival at the registers, so the
# constraints are read again once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set_placement_padding -global -left 0 -right 0
detailed_placement

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
# The share of violating endpoints that setup repair works on. At the
# top all 1,346 took over 30 minutes without finishing a pass, and most
# of them are clock-gate enables that repair cannot mend.
repair_timing -setup -setup_margin 10 -repair_tns $::env(CTS_REPAIR_TNS) -max_passes 8
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

# Hold repair gives up on an endpoint whose driver also feeds loads with
# little setup slack (RSZ-0064, read_index_q[4] at -46 ps). Each such
# endpoint with setup slack to spare gets a delay cell in front of its pin.
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
}
set hold_pins {}
foreach pin $endpoints {
    if {[get_property [sta::find_pin $pin] slack_max] >= 150} {
        lappend hold_pins $pin
    }
}
set index 0
foreach pin $hold_pins {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list $pin] \
        -buffer_name hold_pin_buffer_$index -net_name hold_pin_net_$index
    incr index
}
puts "$index hold buffers in front of endpoint pins"
detailed_placement
optimize_mirroring
check_placement -verbose
report_clock_cell_stacks

global_connect
check_supply

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing 4_cts
report_clock_skew > $out_dir/4_cts_skew.rpt
sta::redirect_file_begin $out_dir/4_cts_latency.rpt
report_clock_latency -include_internal_latency
sta::redirect_file_end
report_design_area

write_db $out_dir/4_cts.odb

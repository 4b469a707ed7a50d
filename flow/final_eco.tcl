# ------------------------------------------------------------------
# final_eco.tcl  Scripted ECO on the final routed top
# ------------------------------------------------------------------

# The final stage's database is timed here as sign-off times it, and
# what sign-off would fail is mended in place: registers at the ports
# clocked too early, long wires on setup paths, pins over the slew
# limit, and the nets of router markers. Only the nets that the changes
# touch are routed again; the stage writes 6_1_eco.{odb,def,v,spef}, which
# sign-off, the own checks and the hand-off read at the top.
#
# With ECO_DRY_RUN = 1 the stage stops after legalization and writes
# nothing, so that its changes can be judged on the extracted wires of
# the unchanged nets.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/repair_cells.tcl
source $platform_dir/liberty_suppressions.tcl

# The procedures of the ECO stage (flow/eco.tcl), without its rounds.
proc source_procs {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} continue
        if {[regexp {^\s*proc\s} $command]} {
            uplevel #0 $command
        }
        set command ""
    }
}
source_procs [file dirname [info script]]/eco.tcl

read_kit {SS FF}
read_db $out_dir/6_final.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The port budgets of the SDC count from the clock arrival at a
# reference register that is chosen when the SDC is read (at_mean_arrival).
# The final stage read its SDC before the parasitics, chose another
# register than sign-off does, and read setup 26 ps better than sign-off
# on top_final_21 (+13.4 ps against -13.1 ps on fft_pencil_ready). Here
# the extracted parasitics are read first, as sign-off reads them.
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/6_final.spef
}
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_eco_timing 6_1_eco_before

set cells_before [placement_snapshot]
set nets_before  [net_snapshot]

# The incremental global route follows the changes from here on, so that
# every net that they make or change gets guides for the detailed
# route. Started only before the route, it gave no guides to the two
# nets that the repeaters made, and the router left them without wire
# (top_final_21e's first build, runs/sixteenth_pass.rst section 1).
global_route -start_incremental

# ------------------------------------------------------------------
# Registers at the ports clocked early
# ------------------------------------------------------------------

# Sign-off holds every register on a port path within 5% of the period
# (45.5 ps) of the mean clock arrival at every corner. On top_final_21
# at SS, 125 of u_gather/u_brick_out_1's registers sat 45.6 to 48.8 ps
# before the mean, on nine leaf buffers of their gated tree, and the
# spreader port's registers 37 to 42 ps before it. The leaf buffer of
# every register more than ECO_EARLY_PS before the mean takes the next
# slower threshold flavour (SL, L, R). The flavours of a cell have the
# same pins, so its wires stay.
proc slower_flavour {master} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

proc clock_latencies {} {
    set latencies {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
        # The slices' clock pins are balanced against their own trees.
        if {[get_property [$pin instance] ref_name] eq "gre_slice"} continue
        lappend latencies $pin [dict get $corners SS]
    }
    return $latencies
}

proc mean_latency {latencies} {
    set sum 0.0
    foreach {pin latency} $latencies {
        set sum [expr {$sum + $latency}]
    }
    return [expr {$sum / ([llength $latencies] / 2)}]
}

set early_ps [expr {[info exists ::env(ECO_EARLY_PS)] ? $::env(ECO_EARLY_PS) : 38}]
set latencies [clock_latencies]
set mean [mean_latency $latencies]
set leaves [dict create]
set early 0
foreach {pin latency} $latencies {
    if {($mean - $latency) * 1e12 <= $early_ps} continue
    incr early
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set inst [$driver instance]
    set master [get_property $inst ref_name]
    if {![string match BUF* $master]} continue
    dict set leaves [get_full_name $inst] [list $inst $master]
}
puts [format "clock: mean arrival %.1f ps at SS, %d registers more than %d ps before it, %d leaf buffers" \
    [expr {$mean * 1e12}] $early $early_ps [dict size $leaves]]
set swapped {}
dict for {name entry} $leaves {
    lassign $entry inst master
    set slower [slower_flavour $master]
    if {$slower eq ""} {
        puts "clock: $name is $master, no slower flavour"
        continue
    }
    replace_cell $inst $slower
    lappend swapped $name
    puts "clock: $name $master -> $slower"
}
set latencies [clock_latencies]
set mean [mean_latency $latencies]
set first ""
set last  ""
foreach {pin latency} $latencies {
    if {$first eq "" || $latency < $first} { set first $latency }
    if {$last  eq "" || $latency > $last}  { set last $latency }
}
puts [format "clock: after the swaps, mean %.1f ps, earliest %.1f ps, latest %.1f ps at SS" \
    [expr {$mean * 1e12}] [expr {$first * 1e12}] [expr {$last * 1e12}]]

# ------------------------------------------------------------------
# Long wires on setup paths
# ------------------------------------------------------------------

# On top_final_21 every path that missed setup ran from fft_pencil_ready
# over 111 um of wire from its input buffer (BUFx3) to three gather
# cells: 94 ps of wire and 285 ps of slew at SS. A stronger input
# buffer alone left 252 ps of slew, since the wire's own resistance
# holds it. Each net on a path under ECO_SETUP_MARGIN with more than
# ECO_WIRE_PS of wire delay to a load, and at most four loads, gets a
# repeater halfway between its driver and the middle of its loads.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 20}]
set wire_ps      [expr {[info exists ::env(ECO_WIRE_PS)] ? $::env(ECO_WIRE_PS) : 40}]
set long_nets [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin \
        -group_path_count 500 -endpoint_path_count 1] {
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
            lassign $previous previous_pin previous_arrival
            if {[get_property $previous_pin direction] ne "input" &&
                ($arrival - $previous_arrival) > $wire_ps} {
                set net [get_nets -of_objects $pin]
                dict set long_nets [get_full_name $net] [expr {$arrival - $previous_arrival}]
            }
        }
        set previous [list $pin $arrival]
    }
}
set repeaters 0
dict for {name delay} $long_nets {
    set net [$block findNet $name]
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
    if {$driver eq "" || [llength $loads] > 4 || [llength [$net getBTerms]]} {
        puts [format "setup: %s has %.1f ps of wire and %d loads, left as it is" $name $delay [llength $loads]]
        continue
    }
    set x [expr {([lindex $driver 0] + $sum_x / double([llength $loads])) / 2.0 / $dbu}]
    set y [expr {([lindex $driver 1] + $sum_y / double([llength $loads])) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $name -load_pins $loads \
        -location [list $x $y] -buffer_name eco_repeater_$repeaters -net_name eco_repeater_net_$repeaters
    puts [format "setup: repeater on %s (%.1f ps of wire) at (%.1f, %.1f) um for %d loads" \
        $name $delay $x $y [llength $loads]]
    incr repeaters
}
puts "setup: $repeaters repeaters"

# ------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------

# On top_final_21 a BUFx12 drove the D pins of u_staging's
# even_data_q[92] and odd_data_q[92] 51 um away with 325.3 ps of slew
# at SS. Drivers step up, and a net still over the limit gets a
# repeater (flow/eco.tcl).
upsize_slew_drivers 3
repeat_slew_nets

report_eco_timing 6_1_eco_repaired

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

# The final stage's filler takes every gap, so it is taken out before
# the new and resized cells are legalized, and put back after the route.
remove_fillers
set moved [legalize_changed $cells_before]

# A cell that kept its place and footprint and changed only its flavour
# keeps its wires. Every net whose pins changed, and every net of a cell
# that moved or took another footprint, is routed again.
proc footprint {master} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
    return $base
}
set changed [dict create]
foreach inst $moved {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] master origin orient
        if {$origin eq [$inst getOrigin] && $orient eq [$inst getOrient] &&
            [footprint $master] eq [footprint [[$inst getMaster] getName]]} continue
    }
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
puts "legalization: [llength $moved] cells changed, [dict size $changed] nets to route again"

# ------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------

# The final stage's route left markers against the notch's obstruction
# at its inner corner on top_final_21 (M2 u_gather/_15759_, M4
# net29447, M6 u_ingress/net19676, within 0.7 um of the corner) and one
# at u_slice_2's pin result_data[657]. The nets of the final route's
# markers are routed again from no wire. A keep-out along both notch
# edges near the corner (0.5 um wide, 3 um long, on M2 to M9) was tried
# in this stage on top_final_21, with the 59 nets that had wire in it
# routed again: the corner is where the buses between the elbow and the
# arms turn, and the route ended with 176 markers there, 86 of them
# shorts (runs/sixteenth_pass.rst section 1). The keep-out is not used.
set markers [short_nets $out_dir/6_final_swap_drc.rpt 1]
foreach name $markers {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "the final stage's route report names an unknown net $name"
    }
    dict set changed $name $net
}
puts "markers: [llength $markers] nets in the final route's markers"

if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
    report_eco_timing 6_1_eco_dry
    puts "dry run: nothing written"
    exit
}

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

puts "route: [dict size $changed] nets, [destroy_wires [dict values $changed]] wires destroyed"
global_route -end_incremental -congestion_report_file $out_dir/6_1_eco_congestion.rpt -allow_congestion
set top_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set route_args [list \
    -output_drc $out_dir/6_1_eco_drc.rpt \
    -droute_end_iter $::env(DROUTE_ITERATIONS) \
    -verbose 1]
route_with_retries

# Every signal net with two pins or more must have a wire. The views are
# written all the same, and the stage fails at its end.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        lappend unrouted [$net getName]
    }
}
puts "route: [llength $unrouted] signal nets without wire"

# ------------------------------------------------------------------
# Filler and checks
# ------------------------------------------------------------------

set fillers {
    FILLERxp5_ASAP7_75t_L  FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_R  FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply

# A buffer and its net must not share a name in the netlist (flow/final.tcl).
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        error "net [$net getName] has the name of a cell"
    }
}

# ------------------------------------------------------------------
# Views, parasitics and timing
# ------------------------------------------------------------------

write_db $out_dir/6_1_eco.odb
write_def $out_dir/6_1_eco.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $out_dir/6_1_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_1_eco.spef
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/6_1_eco.spef
}
# The SDC is read once in this session, so the reference registers of
# the port budgets stay those chosen on the final stage's wires.
report_eco_timing 6_1_eco
report_clock_skew > $out_dir/6_1_eco_skew.rpt
report_design_area
if {[llength $unrouted]} {
    error "[llength $unrouted] signal nets without wire, first: [lrange $unrouted 0 9]"
}

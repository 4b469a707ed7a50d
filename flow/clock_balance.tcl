# ------------------------------------------------------------------
# clock_balance.tcl  Core clock arrivals balanced across both levels
# ------------------------------------------------------------------

if {$::env(BLOCKS) eq ""} {
    puts "clock balance: no hardened block, tree left as built"
    return
}

set balance_clock   core_clk
set balance_corner  SS
set balance_rounds  10
set stage_delay_ps  35.0
set feed_buffer     BUFx12f_ASAP7_75t_SL
set pad_buffer      BUFx12f_ASAP7_75t_L

# The tree stage balances on placement parasitics. Between that estimate
# and the routed wires the top's register arrivals spread again: the
# window of 496.0 to 536.0 ps at the tree stage of top_place_17 became
# 459.7 to 633.3 ps in top_final_16's flat timing at SS, with the output
# queues of the halo ports at 467 ps against 532 ps for the pencil queue,
# and sign-off read 61.7 ps of port-register skew against 45.5 ps. The
# global-route stage balances once more on its own wires
# (GRT_CLOCK_BALANCE, flow/grt_repair.tcl), where the estimate followed
# the extraction within a few ps on top_final_11.
set balance_parasitics placement
if {[info exists ::balance_on_global_route] && $::balance_on_global_route} {
    set balance_parasitics global_routing
}

# Mean register arrival inside gre_slice after its core_clk pin, at the
# slow corner. The Liberty view gives only the earliest and the latest
# register (190 and 365 ps), and the midpoint of its falling arcs (287
# ps) lies 35 ps over the mean. In the flat timing of top_final_3 the
# mean of each slice's registers stood 252 ps after the slice's pin
# arrival at the top, within 1 ps for all four slices, and the routed
# slice alone gave 250 ps. The constant is checked against the view's
# range below.
set block_mean_ps [dict create gre_slice 252.0]

# ------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------

proc balance_corner_arrival {pin} {
    global balance_clock balance_corner
    set found ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
        if {$corner ne $balance_corner || $clock ne $balance_clock} continue
        set time [expr {[$path arrival] * 1e12}]
        if {$found eq "" || $time > $found} {
            set found $time
        }
    }
    $paths finish
    return $found
}

proc clock_cell_kind {inst} {
    set master [get_property $inst ref_name]
    if {[string match {BUF*} $master] || [string match {HB*} $master] || [string match {INV*} $master]} {
        return buffer
    }
    if {[string match {ICG*} $master]} {
        return gate
    }
    if {$master in $::env(BLOCKS)} {
        return block
    }
    if {$master in $::env(MACROS)} {
        return macro
    }
    return register
}

proc output_net {inst} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL"} {
            return $net
        }
    }
    return ""
}

# Latest arrival under each net of the clock, with a slice pin counted
# as its pin arrival plus the slice's own mean. The tree builder's dummy
# loads are no sinks. The arrays hold the latest arrival of each net,
# each sink, and each load pin's subtree.
proc walk_clock {net} {
    global net_late net_loads sink_late block_mean_ps clock_buffers register_clock_pin
    set name [get_full_name $net]
    set latest ""
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [$pin instance]
        if {$inst eq "NULL"} continue
        set arrival ""
        switch [clock_cell_kind $inst] {
            buffer - gate {
                if {[get_property $pin lib_pin_name] ni {A CLK}} continue
                set child [output_net $inst]
                if {$child eq ""} continue
                lappend clock_buffers $inst
                set arrival [walk_clock $child]
                if {$arrival eq ""} continue
                lappend loads [list [get_full_name $pin] $arrival $child]
            }
            block {
                set pin_arrival [balance_corner_arrival $pin]
                if {$pin_arrival eq ""} continue
                set arrival [expr {$pin_arrival + [dict get $block_mean_ps [get_property $inst ref_name]]}]
                set sink_late([get_full_name $pin]) $arrival
                lappend loads [list [get_full_name $pin] $arrival ""]
            }
            register {
                if {![info exists register_clock_pin([get_full_name $pin])]} continue
                set arrival [balance_corner_arrival $pin]
                if {$arrival eq ""} continue
                set sink_late([get_full_name $pin]) $arrival
                lappend loads [list [get_full_name $pin] $arrival ""]
            }
        }
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
            set latest $arrival
        }
    }
    set net_late($name) $latest
    set net_loads($name) $loads
    return $latest
}

proc clock_root_net {} {
    global balance_clock
    set port [[ord::get_db_block] findBTerm $balance_clock]
    return [get_nets [[$port getNet] getName]]
}

# The tree is timed as built from here on. The repair that follows
# reads the constraints again and propagates the clocks itself.
set_propagated_clock [all_clocks]

proc refresh_arrivals {} {
    global net_late net_loads sink_late clock_buffers register_clock_pin
    array unset net_late
    array unset net_loads
    array unset register_clock_pin
    array unset sink_late
    set clock_buffers {}
    foreach pin [all_registers -clock_pins] {
        set register_clock_pin([get_full_name $pin]) 1
    }
    global balance_parasitics
    estimate_parasitics -$balance_parasitics
    sta::worst_slack_cmd max
    walk_clock [clock_root_net]
}

proc report_window {label} {
    global sink_late
    set values [lsort -real [lmap {pin value} [array get sink_late] {set value}]]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    set count [llength $values]
    puts [format "clock balance %-9s %6d sinks, late arrival %6.1f to %6.1f ps (5%% %6.1f, 95%% %6.1f), mean %6.1f ps" \
        $label $count [lindex $values 0] [lindex $values end] [lindex $values [expr {$count / 20}]] \
        [lindex $values [expr {$count - 1 - $count / 20}]] [expr {$total / $count}]]
    foreach pin [lsort [array names sink_late]] {
        if {[string match {*/core_clk} $pin]} {
            puts [format "  %-24s %6.1f ps with its own mean" $pin $sink_late($pin)]
        }
    }
}

# ------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------

# The registers that take an input port or drive an output port through
# logic alone share the port budgets, and their spread about its mean is
# what the integration assumes of the boundary (45.5 ps at the top). The
# window is reported here from the balance's own late arrivals, for the
# stage to be judged before the detailed route.
proc report_port_window {limit_ps} {
    global sink_late balance_clock
    # Clock, reset and test ports reach most registers and are no data.
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports || [string match test_* $name] || [string match *rst* $name] || [string match *presetn $name]} continue
        lappend inputs $name
    }
    set pins {}
    foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        if {[$pin is_top_level_port]} continue
        lappend pins [get_full_name [$pin instance]]
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path startpoint]
        if {[$pin is_top_level_port]} continue
        lappend pins [get_full_name [$pin instance]]
    }
    set arrivals {}
    foreach inst [lsort -unique $pins] {
        foreach clock_pin [get_pins -quiet $inst/CLK] {
            set name [get_full_name $clock_pin]
            if {[info exists sink_late($name)]} {
                lappend arrivals [list $name $sink_late($name)]
            }
        }
    }
    if {![llength $arrivals]} {
        error "clock balance: no port register has a $balance_clock arrival"
    }
    set total 0.0
    foreach entry $arrivals {
        set total [expr {$total + [lindex $entry 1]}]
    }
    set mean [expr {$total / [llength $arrivals]}]
    set sorted [lsort -real -index 1 $arrivals]
    set over 0
    foreach entry $arrivals {
        if {abs([lindex $entry 1] - $mean) > $limit_ps} {
            incr over
        }
    }
    puts [format "clock balance: %d port registers, mean %.1f ps, earliest %s at %.1f ps, latest %s at %.1f ps, %d more than %.1f ps from the mean" \
        [llength $arrivals] $mean {*}[lindex $sorted 0] {*}[lindex $sorted end] $over $limit_ps]
}
# ------------------------------------------------------------------
# Slice view check
# ------------------------------------------------------------------

foreach corner_block $::env(BLOCKS) {
    set view $::env(BLOCK_DIR)/$corner_block/${corner_block}_$balance_corner.lib
    set stream [open $view]
    set text [read $stream]
    close $stream
    set bounds {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
        if {![regexp $pattern $text -> value]} {
            error "clock balance: no $type on the clock pin in $view"
        }
        lappend bounds $value
    }
    set mean [dict get $block_mean_ps $corner_block]
    lassign $bounds earliest latest
    if {$mean < $earliest || $mean > $latest} {
        error "clock balance: mean of $corner_block ($mean ps) lies outside its view's $earliest to $latest ps"
    }
    puts [format "clock balance: %s registers %.1f to %.1f ps after the pin, mean taken as %.1f ps" \
        $corner_block $earliest $latest $mean]
}

refresh_arrivals
report_window "as built"
report_port_window 45.5

# ------------------------------------------------------------------
# Latency buffers of the tree builder
# ------------------------------------------------------------------

# The tree builder balanced the clock gates' CLK pins against the free
# registers with chains of delay buffers, although the gated registers
# sit an ICG and two or three levels deeper. Those chains made the
# latest branches, so they are removed and every branch is balanced
# again below from the registers' own arrivals. The gates' CLK pins then
# arrive earlier, which costs setup on the enables (see the padding).
set tree_delay_buffers {}
foreach inst [get_cells -quiet -hierarchical *delaybuf_*_$balance_clock] {
    if {[clock_cell_kind $inst] eq "buffer"} {
        lappend tree_delay_buffers $inst
    }
}

# remove_buffers with no match strips every buffer of the design, the
# tree included, so the instance count is checked around it.
if {[llength $tree_delay_buffers]} {
    set count_before [llength [[ord::get_db_block] getInsts]]
    remove_buffers {*}$tree_delay_buffers
    set removed [expr {$count_before - [llength [[ord::get_db_block] getInsts]]}]
    if {$removed != [llength $tree_delay_buffers]} {
        error "clock balance: remove_buffers took $removed cells for [llength $tree_delay_buffers] delay buffers"
    }
}
puts "clock balance: [llength $tree_delay_buffers] delay buffers of the tree builder removed"

# ------------------------------------------------------------------
# Feed repeaters
# ------------------------------------------------------------------

# Placement left small repeaters (BUFx4f to BUFx6f) on the long clock
# nets from the port to the tree's root and to the slice pins, and one
# inside a branch of write lane 2. They are sized up to the strongest
# clock buffer, which shortens the slices' feed by about 20 ps.
set feed_count 0
foreach inst $clock_buffers {
    set name [get_full_name $inst]
    if {![string match {wire*} $name] && ![string match {load_slew*} $name]} continue
    if {![string match {BUF*} [get_property $inst ref_name]]} continue
    if {[get_property $inst ref_name] eq $feed_buffer} continue
    replace_cell $inst $feed_buffer
    incr feed_count
}
puts "clock balance: $feed_count feed repeaters sized to $feed_buffer"

refresh_arrivals
report_window "cut"

# ------------------------------------------------------------------
# Delay on early branches
# ------------------------------------------------------------------

# Every sink is brought up to the top of the window. A buffer goes in
# at the highest net whose whole subtree arrives at least one stage
# early, so that one buffer serves as many registers as it can. Each
# net gets one buffer a round, after which the arrivals are timed again.
# The top of the window leaves out the latest thousandth of the sinks,
# which would otherwise set the insertion of all others (four registers
# of write lane 2 at the end of a long leaf wire, 25 ps after the next).
set ranked [lsort -real -decreasing -stride 2 -index 1 [array get sink_late]]
set outliers [expr {[llength $ranked] / 2000}]
set window_top [lindex $ranked [expr {2 * $outliers + 1}]]
foreach {pin value} [lrange $ranked 0 [expr {2 * $outliers - 1}]] {
    puts [format "clock balance: %s at %.1f ps stays above the window" $pin $value]
}
puts [format "clock balance: window top %.1f ps" $window_top]
set inserted 0
proc insert_delay {net loads} {
    global pad_buffer inserted
    set master $pad_buffer
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
        set driver [get_property [$pin instance] ref_name]
        if {[string match {BUF*} $driver]} {
            set master $driver
        }
    }
    set index $inserted
    incr inserted
    set net_option [expr {[llength $loads] > 1 ? [list -net [get_full_name $net]] : {}}]
    insert_buffer -buffer_cell $master {*}$net_option -load_pins $loads \
        -buffer_name clock_balance_buffer_$index -net_name clock_balance_net_$index
}

# Below a net that has no room as a whole, the loads whose own subtree
# is a stage early share one buffer, so that a clock gate is delayed
# ahead of its CLK pin with its registers, and its enable keeps the time.
proc pad_branch {net} {
    global net_late net_loads window_top stage_delay_ps
    set name [get_full_name $net]
    if {$net_late($name) eq ""} {
        return
    }
    if {$window_top - $net_late($name) >= $stage_delay_ps} {
        insert_delay $net [lmap pin [get_pins -of_objects $net -filter "direction == input"] {get_full_name $pin}]
        return
    }
    set early {}
    foreach load $net_loads($name) {
        lassign $load pin arrival child
        if {$window_top - $arrival >= $stage_delay_ps} {
            lappend early $pin
        } elseif {$child ne ""} {
            pad_branch $child
        }
    }
    if {[llength $early]} {
        insert_delay $net $early
    }
}

for {set round 1} {$round <= $balance_rounds} {incr round} {
    set before $inserted
    pad_branch [clock_root_net]
    puts "clock balance: round $round, [expr {$inserted - $before}] buffers"
    if {$inserted == $before} break
    refresh_arrivals
    report_window "round $round"
}
report_window "balanced"
puts "clock balance: $inserted buffers inserted on early branches"

report_port_window 45.5

# ------------------------------------------------------------------
# clock_skew.tcl  Flat core_clk skew over the registers of all levels
# ------------------------------------------------------------------

# Run from the project's root as: CORNER=SS sta -exit scripts/clock_skew.tcl

set check_name "clock skew"
source [file join [file dirname [info script]] flat_session.tcl]

set clock_name core_clk
set limit_ps   100.0
set macros     {fakeregfile_128x64 fakeram7_256x256}

# The synthesis netlists have no tree, so in dev mode the clocks are
# propagated here through the bare clock nets.
if {$dev} {
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
}
sta::worst_slack_cmd max
set clock [sta::find_clock $clock_name]

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

# The pin edge that clocks the register, from its clock-to-output arc.
proc active_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $active
}

# Latency of the active edge, early (min) or late (max), counted from
# the source edge of the clock that reaches the pin with it.
proc latency {pin edge side} {
    global clock clock_name
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> name mark]} continue
        if {$name ne $clock_name} continue
        set time [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

set registers {}
set memories  {}
set missing   {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
    set name [get_full_name $pin]
    set edge [active_edge [lindex [$pin vertices] 0]]
    set early [expr {$edge eq "" ? "" : [latency $pin $edge min]}]
    set late  [expr {$edge eq "" ? "" : [latency $pin $edge max]}]
    if {$early eq "" || $late eq ""} {
        lappend missing $name
        continue
    }
    set entry [list $name [ps $early] [ps $late]]
    if {[get_property [$pin instance] ref_name] in $macros} {
        lappend memories $entry
    } else {
        lappend registers $entry
    }
}
if {[llength $missing]} {
    fail "[llength $missing] register clock pins have no propagated $clock_name arrival, first: [lrange $missing 0 2]"
}
if {![llength $registers]} {
    stop "no register is clocked by $clock_name"
}

# ------------------------------------------------------------------
# Skew
# ------------------------------------------------------------------

proc spread {entries index} {
    set sorted [lsort -real -index $index $entries]
    set first [lindex $sorted 0]
    set last  [lindex $sorted end]
    return [list [expr {[lindex $last $index] - [lindex $first $index]}] $first $last]
}

set report $report_dir/clock_skew_$corner.rpt
set stream [open $report w]
puts $stream [format "%-60s %10s %10s" "Register clock pin" "Early ps" "Late ps"]
foreach entry [lsort -real -index 2 $registers] {
    puts $stream [format "%-60s %10.1f %10.1f" {*}$entry]
}
close $stream

puts [format "%d registers and %d macros clocked by %s" [llength $registers] [llength $memories] $clock_name]

# The late and the early arrivals are compared among themselves, so
# that the derates between them do not count as skew.
set skew 0.0
foreach {index label} {1 early 2 late} {
    lassign [spread $registers $index] value first last
    puts [format "%-5s arrival %7.1f to %7.1f ps, skew %6.1f ps (%s to %s)" \
        $label [lindex $first $index] [lindex $last $index] $value [lindex $first 0] [lindex $last 0]]
    set skew [expr {max($skew, $value)}]
}

# By level, the late arrival
foreach level [concat top $slices] {
    set members {}
    foreach entry $registers {
        set owner [lindex [split [lindex $entry 0] /] 0]
        if {($level eq "top" && $owner ni $slices) || $owner eq $level} {
            lappend members $entry
        }
    }
    if {![llength $members]} {
        fail "no registers in $level"
        continue
    }
    set sorted [lsort -real -index 2 $members]
    puts [format "  %-10s %6d registers, late arrival %7.1f to %7.1f ps" $level [llength $members] \
        [lindex $sorted 0 2] [lindex $sorted end 2]]
}
if {[llength $memories]} {
    set sorted [lsort -real -index 2 $memories]
    puts [format "  %-10s %6d clock pins, late arrival %7.1f to %7.1f ps, not counted in the skew" macros \
        [llength $memories] [lindex $sorted 0 2] [lindex $sorted end 2]]
}

# The -clocks option of report_clock_skew stops on an error in this
# OpenSTA, so every clock is reported.
puts "report_clock_skew, for reference:"
report_clock_skew -setup
report_clock_skew -hold

set summary [format "%s skew %.1f ps over %d registers, limit %.0f ps" $clock_name $skew [llength $registers] $limit_ps]
if {$skew > $limit_ps} {
    fail $summary
}
verdict $summary

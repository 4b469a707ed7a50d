# ------------------------------------------------------------------
# utilization.tcl  Slice cells, taps and banks over the core area
# ------------------------------------------------------------------

# Run as: DATABASE=build/gre_slice/6_final.odb openroad -no_init -exit scripts/utilization.tcl

# The plan sizes the slice core so that cells, taps and banks fill 54%
# of it. That is a sizing target, not a maximum: the clock tree and
# repair add cells after sizing, so the band is the floorplan check's.
set target 54.0
set below  2.0
set above  6.0

proc finish {verdict message} {
    puts "$verdict slice utilization: $message"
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
if {[$block getName] ne "gre_slice"} {
    finish FAIL "the database holds [$block getName]; the budget is the slice's"
}

# ------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------

# Fill and decap cells are left out, taps are counted.
set dbu   [$block getDbUnitsPerMicron]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
set counts [dict create cells 0 taps 0 macros 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock]} {
        set kind macros
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {$type eq "CORE_SPACER" || [string match ENDCAP* $type]} {
        continue
    } else {
        set kind cells
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
}

set core      [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$core_area <= 0 || [dict get $counts cells] == 0} {
    finish FAIL "empty core or no cells"
}

foreach kind {cells taps macros} {
    puts [format "%-7s %7d %12.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "core    %7s %12.1f um2 (%.2f x %.2f um)" "" $core_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

set message [format "%.1f%% (%.1f of %.1f um2), target %.0f%% within -%.0f/+%.0f points" \
    $utilization $used $core_area $target $below $above]
if {$utilization < $target - $below || $utilization > $target + $above} {
    finish FAIL $message
}
finish PASS $message

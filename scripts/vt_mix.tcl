# ------------------------------------------------------------------
# vt_mix.tcl  Share of SLVT cells per level and over the whole design
# ------------------------------------------------------------------

# Run as: TOP_DATABASE=build/gre_top/6_1_eco.odb SLICE_DATABASE=build/gre_slice/6_final.odb \
#         openroad -no_init -exit scripts/vt_mix.tcl

set limit_pct 28.0

proc finish {verdict message} {
    puts "$verdict SLVT share: $message"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc load_block {variable design} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        finish FAIL "missing [expr {[info exists ::env($variable)] ? $::env($variable) : "$variable"}]"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $::env($variable)
    set block [[$db getChip] getBlock]
    if {[$block getName] ne $design} {
        finish FAIL "$::env($variable) holds [$block getName], not $design"
    }
    return $block
}

# ------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------

# Logic cells by the flavour at the end of their name. Taps, fill and
# decap cells and macros are left out.
proc count {block} {
    set counts [dict create L 0 R 0 SL 0 other 0 slices 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "gre_slice"} {
            dict incr counts slices
            continue
        }
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
            [string match ENDCAP* [$master getType]]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        } else {
            dict incr counts other
        }
    }
    return $counts
}

proc total {counts} {
    return [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [dict get $counts other]}]
}

set top   [count [load_block TOP_DATABASE gre_top]]
set slice [count [load_block SLICE_DATABASE gre_slice]]
set copies [dict get $top slices]
if {$copies == 0} {
    finish FAIL "the top holds no gre_slice"
}
if {[total $top] == 0 || [total $slice] == 0} {
    finish FAIL "a level has no logic cells"
}

set whole [dict create]
foreach key {L R SL other} {
    dict set whole $key [expr {[dict get $top $key] + $copies * [dict get $slice $key]}]
}

# ------------------------------------------------------------------
# Shares
# ------------------------------------------------------------------

set wrong {}
puts [format "%-22s %8s %8s %8s %6s %8s" Level LVT RVT SLVT other SLVT%]
foreach {label counts} [list gre_top $top gre_slice $slice "top and $copies slices" $whole] {
    set share [expr {100.0 * [dict get $counts SL] / [total $counts]}]
    puts [format "%-22s %8d %8d %8d %6d %7.2f%%" $label [dict get $counts L] [dict get $counts R] \
        [dict get $counts SL] [dict get $counts other] $share]
    if {$share > $limit_pct} {
        lappend wrong [format "%s %.2f%%" $label $share]
    }
    lappend shares [format "%s %.2f%%" $label $share]
}

if {[llength $wrong]} {
    finish FAIL "[join $wrong {, }] above $limit_pct%"
}
finish PASS "[join $shares {, }], each at most $limit_pct%"

# ------------------------------------------------------------------
# clock_cells.tcl  List the clock-tree cells of one level
# ------------------------------------------------------------------

# Run as: DATABASE=build/gre_slice/6_final.odb CLOCK_CELLS=LIST openroad -no_init -exit scripts/clock_cells.tcl

# Buffers, inverters and clock gates reached from the clock ports. The
# walk stops at registers, macros and slices, and at any other cell,
# which is reported, since a clock on a data pin is not part of a tree.
set clock_ports {core_clk apb_pclk}

proc fail {message} {
    puts "FAIL clock cells: $message"
    exit 1
}

foreach variable {DATABASE CLOCK_CELLS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
if {![file isfile $::env(DATABASE)]} {
    fail "missing $::env(DATABASE)"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

set queue {}
foreach name $clock_ports {
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        lappend queue [$port getNet]
    }
}
if {![llength $queue]} {
    fail "[$block getName] has none of the clock ports $clock_ports"
}

set cells  [dict create]
set others [dict create]
set seen   [dict create]
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} continue
        set through [expr {[regexp {^(BUF|INV|HB|CKINV)} $name] ||
                           ([regexp {^ICG} $name] && [[$iterm getMTerm] getName] eq "CLK")}]
        if {!$through} {
            dict set others [$inst getName] "$name [[$iterm getMTerm] getName]"
            continue
        }
        if {[dict exists $cells [$inst getName]]} continue
        dict set cells [$inst getName] $name
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

dict for {name detail} $others {
    puts "clock reaches $name ($detail), not followed"
}
if {![dict size $cells]} {
    fail "no clock-tree cell in [$block getName]"
}

set stream [open $::env(CLOCK_CELLS) w]
dict for {name master} $cells {
    puts $stream "$name $master"
}
close $stream
puts "wrote [dict size $cells] clock-tree cells of [$block getName] to $::env(CLOCK_CELLS)"

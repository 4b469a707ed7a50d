# ------------------------------------------------------------------
# track_budget.tcl  Global-route supply and demand across cut lines
# ------------------------------------------------------------------
#
# Reads the global router's gcell grid (capacity and use per layer and
# gcell) from a routed database and sums it across each cut of CUTS, a
# file with one cut a line:
#
#   name  v|h  position_um  from_um  to_um  layers...
#
# A cut "v" is a vertical line at x = position, from y = from to y = to,
# and counts the tracks of the listed layers that cross it, which are the
# horizontal ones; "h" is a horizontal line at y = position. A gcell
# counts when its span along the cut lies inside from..to. The layer
# adjustments are those of flow/grt.tcl. Usage:
#
#   DB=build/gre_top/5_1_grt.odb CUTS=file openroad -no_init -exit scripts/track_budget.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "track budget: $::env(DB) holds no gcell grid (no global route)"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die    [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

# Index of the gcell whose span holds the coordinate
proc gcell_index {lines value} {
    for {set i 0} {$i < [llength $lines] - 1} {incr i} {
        if {$value >= [lindex $lines $i] && $value < [lindex $lines [expr {$i + 1}]]} {
            return $i
        }
    }
    error "track budget: $value lies outside the gcell grid"
}

# Capacity and use of each cut and layer, as a list of
# {name layer capacity usage}
proc measure_cuts {cuts} {
    global grid grid_x grid_y tech dbu
    set rows {}
    foreach cut $cuts {
        set layers [lassign $cut name direction position from to]
        set position [expr {round($position * $dbu)}]
        set from     [expr {round($from * $dbu)}]
        set to       [expr {round($to * $dbu)}]
        if {$direction eq "v"} {
            set fixed [gcell_index $grid_x $position]
            set along $grid_y
        } else {
            set fixed [gcell_index $grid_y $position]
            set along $grid_x
        }
        foreach name_layer $layers {
            set layer [$tech findLayer $name_layer]
            if {$layer eq "NULL"} {
                error "track budget: no layer $name_layer"
            }
            set capacity 0
            set usage 0
            set cells 0
            for {set i 0} {$i < [llength $along] - 1} {incr i} {
                set low  [lindex $along $i]
                set high [lindex $along [expr {$i + 1}]]
                if {$low < $from || $high > $to} continue
                incr cells
                if {$direction eq "v"} {
                    set capacity [expr {$capacity + [$grid getCapacity $layer $fixed $i]}]
                    set usage    [expr {$usage + [$grid getUsage $layer $fixed $i]}]
                } else {
                    set capacity [expr {$capacity + [$grid getCapacity $layer $i $fixed]}]
                    set usage    [expr {$usage + [$grid getUsage $layer $i $fixed]}]
                }
            }
            if {$cells == 0} {
                error "track budget: cut $name spans no whole gcell"
            }
            lappend rows [list $name $name_layer $capacity $usage]
        }
    }
    return $rows
}

set cuts {}
set stream [open $::env(CUTS)]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set layers [lassign $line name direction position from to]
    if {$direction ni {v h} || ![llength $layers] || ![string is double -strict $position]} {
        error "track budget: cannot read the cut line '$line'"
    }
    lappend cuts $line
}
close $stream
if {![llength $cuts]} {
    error "track budget: no cut in $::env(CUTS)"
}
set routed [measure_cuts $cuts]

# The router counts tracks under obstructions and its pin-access reserve
# as used. A second global route of the same grid with every signal net
# removed gives that share alone, so that supply is what signals can use
# and demand is what they use.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        odb::dbNet_destroy $net
    }
}
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.2
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.0
global_route -allow_congestion
set grid [$block getGCellGrid]
set empty [measure_cuts $cuts]

puts [format "%-36s %-5s %8s %8s %8s %6s" cut layer reserved supply demand use]
foreach row $routed base $empty {
    lassign $row name layer capacity usage
    lassign $base - - base_capacity base_usage
    if {$base_capacity != $capacity} {
        error "track budget: $name $layer has capacity $capacity routed and $base_capacity empty"
    }
    set supply [expr {$capacity - $base_usage}]
    set demand [expr {$usage - $base_usage}]
    set use [expr {$supply > 0 ? [format "%.0f%%" [expr {100.0 * $demand / $supply}]] : "closed"}]
    puts [format "%-36s %-5s %8.0f %8.0f %8.0f %6s" $name $layer $base_usage $supply $demand $use]
}
puts "track budget: [llength $cuts] cuts over [expr {[llength $grid_x] - 1}] x [expr {[llength $grid_y] - 1}] gcells"

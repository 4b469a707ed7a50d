# ------------------------------------------------------------------
# abstract.tcl  Slice LEF and one Liberty view per corner
# ------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $platform_dir/liberty_suppressions.tcl

set corner   $::env(CORNER)
set stage    $::env(STAGE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_kit $corner
read_db $out_dir/$stage.odb

set ::timing_model_view 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The early views of the clocked, unrouted block let the top be placed
# while the slice is routed. The top's tree and repair use the routed
# views.
if {$stage eq "6_final"} {
    read_spef $out_dir/6_final.spef
} else {
    set_layer_parasitics
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

if {$corner ne "SS"} {
    exit
}

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

# The signal layers M1 to M5 are closed over the whole core by
# obstructions in this scratch copy. Above them only the real shapes
# are written, so M6 is closed at the supply straps alone and the top
# can route across the slice between them.
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach name {M1 M2 M3 M4 M5} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}
write_abstract_lef $view_dir/$design.lef

# Obstructions on implant and well layers follow the placement of the
# cells and change with every run, while the top needs only the metal.
# They are left out, so that the LEF stays the same from placement to
# the routed block.
#
# The abstract also closes each pair of M6 supply straps, which its pins
# already show, as one obstruction. The top's global router then took
# M7 above every pair as closed, which gave 8,434 of the 8,514 overflows
# over slice 1 in top_final_3. An M6 obstruction that spans exactly one
# VDD and one VSS pin strap is left out.
set stream [open $view_dir/$design.lef]
set lines [split [read $stream] \n]
close $stream

set strap_rects {}
set pin ""
set layer ""
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set layer $name
    } elseif {$pin in {VDD VSS} && $layer eq "M6" &&
              [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        lappend strap_rects [list $pin $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set pin ""
    }
}

# True when the rectangle is the bounding box of one VDD and one VSS
# strap of the same span.
proc strap_pair {x0 y0 x1 y1} {
    set nets {}
    foreach strap $::strap_rects {
        lassign $strap net sx0 sy0 sx1 sy1
        if {abs($sx0 - $x0) > 1e-4 || abs($sx1 - $x1) > 1e-4} continue
        if {$sy0 < $y0 - 1e-4 || $sy1 > $y1 + 1e-4} continue
        if {abs($sy0 - $y0) < 1e-4 || abs($sy1 - $y1) < 1e-4} {
            lappend nets $net
        }
    }
    return [expr {[lsort $nets] eq {VDD VSS}}]
}

set kept {}
set in_obs 0
set keep_layer 1
set layer ""
set dropped 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set keep_layer 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep_layer [regexp {^(M|V)\d+$} $layer]
    } elseif {$in_obs && $layer eq "M6" &&
              [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] &&
              [strap_pair $x0 $y0 $x1 $y1]} {
        incr dropped
        continue
    }
    if {!$in_obs || $keep_layer} {
        lappend kept $line
    }
}
puts "$dropped M6 obstructions over supply strap pairs left out"

# A layer left with no shape is dropped too.
set lines $kept
set kept {}
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    set next [lindex $lines [expr {$i + 1}]]
    if {[regexp {^\s*LAYER\s+\S+\s*;} $line] && [regexp {^\s*(LAYER\s|END\s*$)} $next]} {
        continue
    }
    lappend kept $line
}
set stream [open $view_dir/$design.lef w]
puts -nonewline $stream [join $kept \n]
close $stream

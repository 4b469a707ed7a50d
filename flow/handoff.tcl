# ------------------------------------------------------------------
# handoff.tcl  Stand-alone SDC and top views for hand-off
# ------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $platform_dir/liberty_suppressions.tcl

set step        $::env(HANDOFF_STEP)
set handoff_dir $::env(HANDOFF_DIR)
set sdc_file    $::env(SDC_FILE)
# The level's final stage: 6_final, or the top's scripted ECO after it.
set final       $::env(FINAL_STAGE)
file mkdir $handoff_dir

# ------------------------------------------------------------------
# Reasons of the exceptions
# ------------------------------------------------------------------

# write_sdc drops comments, so each exception that the mode applies is
# traced to its line in the source SDC, and the comment right above
# that line goes into the written file's header as its reason.
set exception_commands {
    set_case_analysis set_max_delay set_min_delay set_false_path
    set_multicycle_path set_clock_groups set_disable_timing
}
set reasons {}

# A comment may stand above a group of like commands, as over the three
# case analyses of the test controls, and over the if that holds one of
# them.
proc comment_above {file line} {
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    set command [string trim [lindex $lines [expr {$line - 1}]]]
    # The reason is the comment above the block of commands that holds
    # the exception (gre_top_common.sdc gives core_rst_n's input delays
    # and its bound under one comment).
    set index [expr {$line - 2}]
    while {$index >= 0} {
        set text [string trim [lindex $lines $index]]
        if {$text eq "" || [string match "#*" $text]} break
        incr index -1
    }
    set comment {}
    for {} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $lines $index]]
        if {![string match "#*" $text]} break
        set comment [linsert $comment 0 [string trimleft $text "# "]]
    }
    return [list $command $comment]
}

# Line of the mode's SDC that starts the given command, or empty if no
# single line does.
proc find_command_line {file command} {
    set first [string trim [lindex [split $command \n] 0]]
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    set found {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        if {[string trim [lindex $lines $index]] eq $first} {
            lappend found [expr {$index + 1}]
        }
    }
    if {[llength $found] != 1} {
        return ""
    }
    return "$file:[lindex $found 0]"
}

proc trace_exceptions {} {
    foreach command $::exception_commands {
        rename ::$command ::traced_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set frame [info frame -1]
            if {[dict exists $frame file] && [dict exists $frame line]} {
                set place "[file tail [dict get $frame file]]:[dict get $frame line]"
                if {$place ni [dict keys $::reasons]} {
                    dict set ::reasons $place [comment_above [dict get $frame file] [dict get $frame line]]
                }
            } elseif {[dict exists $frame cmd] && [set place [find_command_line $::sdc_file [dict get $frame cmd]]] ne ""} {
                # A command whose arguments span lines inside brackets
                # comes without its file and line, so its first line is
                # looked up in the mode's own SDC.
                set line [lindex [split $place :] end]
                set place "[file tail $::sdc_file]:$line"
                if {$place ni [dict keys $::reasons]} {
                    dict set ::reasons $place [comment_above $::sdc_file $line]
                }
            } else {
                error "COMMAND is not called from a file, so its reason cannot be traced"
            }
            # OpenSTA's exceptions read this frame's text as a list, so it
            # must hold no {*}.
            uplevel 1 [linsert $args 0 ::traced_COMMAND]
        }]
    }
}

proc untrace_exceptions {} {
    foreach command $::exception_commands {
        rename ::$command {}
        rename ::traced_$command ::$command
    }
}

# ------------------------------------------------------------------
# Stand-alone SDC of one mode
# ------------------------------------------------------------------

# All three corners are loaded, so that at_mean_arrival picks the one
# reference register that lies nearest the mean at every corner. The
# SDC written from this session holds that pin and plain numbers.
proc write_mode_sdc {mode} {
    global out_dir design handoff_dir sdc_file final
    set corners {SS TT FF}
    read_kit $corners
    read_db $out_dir/$final.odb
    foreach corner $corners {
        read_spef -corner $corner $out_dir/$final.spef
    }
    set ::clock_tree_built 1
    trace_exceptions
    set failed [catch {read_constraints $sdc_file} message]
    untrace_exceptions
    if {$failed} {
        error $message
    }
    set_propagated_clock [all_clocks]

    set raw $handoff_dir/${design}_$mode.sdc.raw
    write_sdc -no_timestamp -digits 4 $raw
    set stream [open $raw]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    file delete $raw

    # write_sdc gives no units, and repeats a lib-cell derate once for
    # every corner's copy of a library with one name.
    set kept {}
    set seen [dict create]
    foreach line $lines {
        if {[string match "set_timing_derate *" $line]} {
            if {[dict exists $seen $line]} continue
            dict set seen $line 1
        }
        lappend kept $line
        if {[string match "current_design *" $line]} {
            lappend kept "set_units -time ps -capacitance fF"
        }
    }

    set stream [open $handoff_dir/${design}_$mode.sdc w]
    puts $stream "# $design, mode $mode, written by flow/handoff.tcl with write_sdc"
    puts $stream "# from $out_dir/$final.odb and [file tail $sdc_file], port references resolved"
    puts $stream "#"
    puts $stream "# Exceptions and case analysis of this mode, each with its reason:"
    dict for {place entry} $::reasons {
        lassign $entry command comment
        if {![llength $comment]} {
            error "$place has no reason above it: $command"
        }
        puts $stream "#"
        puts $stream "# $command  ($place)"
        foreach line $comment {
            puts $stream "#   $line"
        }
    }
    puts $stream [join $kept \n]
    close $stream
}

# ------------------------------------------------------------------
# Top Liberty of one corner, and its LEF
# ------------------------------------------------------------------

# A driving cell on the inputs would be counted into every arc of the
# timing model. The top's SDC sets one in every mode, so the command is
# held off while it is read here.
proc read_without_drivers {sdc} {
    set ::held_drivers 0
    rename ::set_driving_cell ::held_set_driving_cell
    proc ::set_driving_cell {args} { incr ::held_drivers }
    set failed [catch {read_constraints $sdc} message]
    rename ::set_driving_cell {}
    rename ::held_set_driving_cell ::set_driving_cell
    if {$failed} {
        error $message
    }
    puts "held $::held_drivers set_driving_cell commands of $sdc"
}

proc write_top_views {corner} {
    global out_dir design handoff_dir sdc_file final
    read_kit $corner
    read_db $out_dir/$final.odb

    set ::timing_model_view 1
    set ::clock_tree_built 1
    read_without_drivers $sdc_file
    set_propagated_clock [all_clocks]
    read_spef $out_dir/$final.spef
    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib

    if {$corner ne "SS"} {
        return
    }

    # Nothing is routed over the top, so each occupied layer is closed
    # whole instead of writing the millions of shapes under it.
    set lef $handoff_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Implant and well obstructions are left out as in abstract.tcl.
    set stream [open $lef]
    set lines [split [read $stream] \n]
    close $stream
    set kept {}
    set in_obs 0
    set keep_layer 1
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set keep_layer 1
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set keep_layer [regexp {^(M|V)\d+$} $layer]
        }
        if {!$in_obs || $keep_layer} {
            lappend kept $line
        }
    }
    set stream [open $lef w]
    puts -nonewline $stream [join $kept \n]
    close $stream
}

# ------------------------------------------------------------------
# Step
# ------------------------------------------------------------------

switch $step {
    sdc   { write_mode_sdc $::env(MODE) }
    views { write_top_views $::env(CORNER) }
    default { error "unknown HANDOFF_STEP $step" }
}

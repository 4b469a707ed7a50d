# ------------------------------------------------------------------
# flat_session.tcl  Flat OpenSTA session of the top and its slices
# ------------------------------------------------------------------

# Sourced from the project's root by flat_timing.tcl and clock_skew.tcl.
# FLAT_MODE=dev reads the synthesis netlists without parasitics to try
# the scripts before the final netlists exist, and never gives a pass.

# Timing groups on output pins in the kit's SIMPLE libraries
suppress_msg 1212

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "fail  $message"
}

proc stop {message} {
    puts "FAIL $::check_name $::corner: $message"
    exit 1
}

proc verdict {summary} {
    if {[llength $::failures]} {
        puts "FAIL $::check_name $::corner: [llength $::failures] failed, first: [lindex $::failures 0]"
        exit 1
    }
    if {$::dev} {
        puts "DEV $::check_name $::corner: no failure on synthesis netlists without parasitics, not a sign-off result; $summary"
        exit 2
    }
    puts "PASS $::check_name $::corner: $summary"
    exit 0
}

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

set corner [setting CORNER ""]
if {$corner ni {SS FF}} {
    set corner "?"
    stop "CORNER must be SS or FF"
}

set mode [setting FLAT_MODE final]
if {$mode ni {final dev}} {
    stop "FLAT_MODE must be final or dev, not $mode"
}
set dev   [expr {$mode eq "dev"}]
set stage     [expr {$dev ? "1_synth" : "6_final"}]
set top_stage [expr {$dev ? "1_synth" : "6_1_eco"}]

set platform_dir  [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set report_dir    [setting REPORT_DIR build/own]
set top_netlist   [setting TOP_NETLIST   build/gre_top/$top_stage.v]
set slice_netlist [setting SLICE_NETLIST build/gre_slice/$stage.v]
set sdc_file      [setting SDC_FILE      constraints/gre_top_func.sdc]
set inputs [list $top_netlist $slice_netlist $sdc_file]
if {!$dev} {
    set top_spef   [setting TOP_SPEF   build/gre_top/$top_stage.spef]
    set slice_spef [setting SLICE_SPEF build/gre_slice/6_final.spef]
    lappend inputs $top_spef $slice_spef
}
foreach file $inputs {
    if {![file isfile $file]} {
        stop "missing $file"
    }
}
file mkdir $report_dir
puts "mode $mode, corner $corner"
puts "inputs [join $inputs {, }]"

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The kit's three flavours as the flow reads them, and the macros'
# typical-only views at every corner.
set lib_dir $platform_dir/lib/NLDM
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]]
        if {![llength $found]} {
            stop "no $group ${vt}VT library for $corner in $lib_dir"
        }
        foreach lib $found {
            read_liberty $lib
        }
    }
}
foreach macro {fakeregfile_128x64 fakeram7_256x256} {
    if {![file isfile $lib_dir/$macro.lib]} {
        stop "missing $lib_dir/$macro.lib"
    }
    read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

# The slice's Liberty view is not read, so each gre_slice instance
# links to the slice's netlist.
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design gre_top]} {
    stop "gre_top does not link"
}

set slices {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "gre_slice"} {
        if {![get_property $cell is_hierarchical]} {
            stop "[get_full_name $cell] is not linked to the slice's netlist"
        }
        lappend slices [get_full_name $cell]
    }
}
set slices [lsort $slices]
if {$slices ne {u_slice_0 u_slice_1 u_slice_2 u_slice_3}} {
    stop "expected u_slice_0 to u_slice_3, found: $slices"
}

set leaves   0
set unlinked {}
foreach inst [get_cells -hierarchical *] {
    if {[$inst is_leaf]} {
        incr leaves
        if {[$inst liberty_cell] eq "NULL"} {
            lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
        }
    }
}
if {[llength $unlinked]} {
    stop "[llength $unlinked] instances have no Liberty cell, first: [lrange $unlinked 0 4]"
}
puts "linked gre_top with $slices, $leaves leaf instances"

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# OpenSTA times a net that enters a slice with the top's part of it
# alone when each slice's SPEF is read with -path, and reports its
# loads as partially annotated. So both files are joined into one flat
# SPEF first. SPEF_READ=instances reads them per instance instead.
set spef_read [setting SPEF_READ flat]
if {$spef_read ni {flat instances}} {
    stop "SPEF_READ must be flat or instances, not $spef_read"
}

proc read_parasitics {} {
    global spef_read flat_spef slice_spef top_spef slices
    if {$spef_read eq "flat"} {
        read_spef $flat_spef
    } else {
        foreach slice $slices {
            read_spef -path $slice $slice_spef
        }
        read_spef $top_spef
    }
}

if {!$dev} {
    set flat_spef $report_dir/flat_$corner.spef
    if {$spef_read eq "flat"} {
        set script [file join [file dirname [info script]] flat_spef.py]
        if {[catch {exec python3 $script $top_spef $slice_spef $flat_spef --instances {*}$slices} message]} {
            stop "joining the SPEF files: $message"
        }
        puts $message
    }
    read_parasitics
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The port budgets of the top's SDC count from the mean arrival of the
# propagated clock, which the helper that it sources measures only
# once the tree is marked as built.
if {!$dev} {
    set ::clock_tree_built 1
}
if {[catch {source $sdc_file} message]} {
    stop "reading $sdc_file: $message"
}
if {[get_clocks -quiet core_clk] eq ""} {
    stop "$sdc_file creates no core_clk"
}
if {!$dev} {
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A load that the SDC set after the first read reaches the reduced
# nets only when the parasitics are read again.
if {!$dev} {
    read_parasitics
    sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        stop "no count of partially unannotated drivers in report_parasitic_annotation"
    }
    if {$partial > 0} {
        fail "$partial partially unannotated drivers"
    }

    # A driver with no load has no wire in the SPEF: unread inputs, the
    # tree's dummy loads and unused outputs. Only drivers with loads count.
    set loaded {}
    set unloaded 0
    foreach line [lrange [split $text \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set net [get_nets -quiet $name]
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
            lappend loaded $name
        } else {
            incr unloaded
        }
    }
    puts "unannotated drivers: [llength $loaded] with loads, $unloaded without"
    if {[llength $loaded] > 0} {
        fail "[llength $loaded] unannotated drivers with loads, first [lindex $loaded 0]"
    }
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

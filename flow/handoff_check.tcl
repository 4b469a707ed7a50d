# ------------------------------------------------------------------
# handoff_check.tcl  Read-back of one hand-off SDC in OpenSTA
# ------------------------------------------------------------------

# Timing groups on output pins in the kit's SIMPLE libraries
suppress_msg 1212

set design       $::env(DESIGN)
set mode         $::env(MODE)
set corner       $::env(CORNER)
set handoff_dir  $::env(HANDOFF_DIR)
set lib_dir      $::env(PLATFORM_DIR)/lib/NLDM
set work_dir     $::env(WORK_DIR)
set label        [format "%-10s %-11s %-3s" $design $mode $corner]
file mkdir $work_dir

proc stop {message} {
    puts "FAIL $::label $message"
    exit 1
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

set netlist $handoff_dir/$design/$design.v
set spef    $handoff_dir/$design/${design}_$corner.spef
set sdc     $handoff_dir/$design/${design}_$mode.sdc

set libraries {}
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]
        if {![llength $found]} {
            stop "no $group ${vt}VT library for $corner in $lib_dir"
        }
        lappend libraries {*}[lsort $found]
    }
}

# Kit macros have one typical view for every corner, and the slice
# comes as its own hand-off view of the corner.
foreach macro $::env(MACROS) {
    lappend libraries $lib_dir/$macro.lib
}
foreach block $::env(BLOCKS) {
    lappend libraries $handoff_dir/$block/${block}_$corner.lib
}

foreach file [concat $libraries [list $netlist $spef $sdc]] {
    if {![file isfile $file] || [file size $file] == 0} {
        stop "missing or empty $file"
    }
}

# ------------------------------------------------------------------
# SDC screen
# ------------------------------------------------------------------

# The file must stand alone and hold only these commands. Each one is
# run on its own, so that a line that fails or is skipped is caught by
# its number.
set known {
    current_design set_units create_clock create_generated_clock set_clock_uncertainty
    set_clock_latency set_clock_transition set_propagated_clock set_clock_groups
    set_input_delay set_output_delay set_load set_driving_cell set_input_transition
    set_case_analysis set_timing_derate set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
    set_max_fanout
}

set stream [open $sdc]
set text [read $stream]
close $stream
set commands {}
set pending ""
set number 0
foreach line [split $text \n] {
    incr number
    if {$pending eq ""} {
        set start $number
        if {[regexp {^\s*(#.*)?$} $line]} continue
    }
    append pending $line \n
    if {![info complete $pending]} continue
    set word [lindex [regexp -inline {^\s*(\S+)} $pending] 1]
    if {[regexp {(^|[\s;\[])source\s} $pending] || [string first /opt/ $pending] >= 0} {
        stop "$sdc:$start refers to a file outside the hand-off: [string trim $pending]"
    }
    if {$word ni $known} {
        stop "$sdc:$start unknown command $word"
    }
    lappend commands $start $pending
    set pending ""
}
if {$pending ne ""} {
    stop "$sdc:$start command does not end"
}
if {![llength $commands]} {
    stop "$sdc holds no command"
}

# ------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------

foreach lib $libraries {
    read_liberty $lib
}

# Every message from here on goes to a log as well, and any warning in
# it fails the check.
set log $work_dir/${design}_${mode}_$corner.messages
log_begin $log
read_verilog $netlist
if {![link_design $design]} {
    log_end
    stop "$design does not link"
}

set run 0
foreach {start command} $commands {
    if {[catch {uplevel #0 $command} message]} {
        log_end
        stop "$sdc:$start $message"
    }
    incr run
}
read_spef $spef
log_end

set stream [open $log]
set warnings [regexp -all -inline -line {^.*(Warning|Error).*$} [read $stream]]
close $stream
if {[llength $warnings]} {
    stop "[llength $warnings] warnings while reading, first: [lindex $warnings 0]"
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# From here on a failed check is noted and the slack is still reported.
set failures {}

# Drivers without a SPEF entry are allowed only where nothing loads the
# net, as on the clock tree's dummy loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set open_drivers 0
foreach {- pin_name} [regexp -all -inline -line {^\s+(\S+)\s*$} $annotation] {
    if {[llength [get_ports -quiet $pin_name]]} {
        set net [get_nets -quiet $pin_name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    }
    # An output with no net at all comes back as the string NULL.
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr open_drivers
    }
}
if {$open_drivers} {
    lappend failures "$open_drivers loaded nets without parasitics"
}

set setup_report $work_dir/${design}_${mode}_${corner}_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -generated_clocks -loops > $setup_report
set stream [open $setup_report]
set setup_text [string trim [read $stream]]
close $stream
set unconstrained 0
regexp {(\d+) unconstrained endpoint} $setup_text -> unconstrained
if {$unconstrained > 0} {
    lappend failures "$unconstrained unconstrained endpoints"
}
foreach line [split $setup_text \n] {
    if {[regexp {^Warning: (.*)$} $line -> message] && ![string match "*unconstrained endpoint*" $message]} {
        lappend failures "check_setup: $message"
    }
}

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# A slack this large means that no path of that kind was timed.
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns  [ps [sta::worst_slack_cmd min]]
if {$setup_wns > 1e9 || $hold_wns > 1e9} {
    stop "no path is timed"
}

set paths $work_dir/${design}_${mode}_${corner}_paths.rpt
report_checks -path_delay max -group_path_count 5 -format end > $paths
report_checks -path_delay min -group_path_count 5 -format end >> $paths

# The setup figure covers every max check, recovery and set_max_delay
# paths too. The worst of the clocks' own path groups is given beside it.
set stream [open $paths]
set path_text [read $stream]
close $stream
set clock_wns {}
foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set pattern [format {max_delay/setup group %s\n(?:[^\n]*\n){4}[^\n]*?(-?[0-9.]+) \((?:VIOLATED|MET)\)} $name]
    if {[regexp $pattern $path_text -> slack]} {
        lappend clock_wns $slack
    }
}
if {![llength $clock_wns]} {
    stop "no clock's setup path in $paths"
}
set clock_wns [tcl::mathfunc::min {*}$clock_wns]

set figures [format "%5d commands  setup WNS %8.1f ps (clock groups %8.1f ps)  TNS %10.1f ps  hold WNS %7.1f ps" \
    $run $setup_wns $clock_wns $setup_tns $hold_wns]
if {[llength $failures]} {
    puts "FAIL $label $figures; [join $failures {; }]"
    exit 1
}
puts "PASS $label $figures"

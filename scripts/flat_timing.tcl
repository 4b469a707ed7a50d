# ------------------------------------------------------------------
# flat_timing.tcl  Setup and hold of the flat top with its slices
# ------------------------------------------------------------------

# Run from the project's root as: CORNER=SS sta -exit scripts/flat_timing.tcl

set check_name "flat timing"
source [file join [file dirname [info script]] flat_session.tcl]

# ------------------------------------------------------------------
# Constraint check
# ------------------------------------------------------------------

set report $report_dir/flat_timing_$corner.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -generated_clocks -loops > $report_dir/flat_check_setup_$corner.rpt
set stream [open $report_dir/flat_check_setup_$corner.rpt]
set text [string trim [read $stream]]
close $stream
if {$text ne ""} {
    puts [join [lrange [split $text \n] 0 9] \n]
    fail "check_setup is not clean, see $report_dir/flat_check_setup_$corner.rpt"
}

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------

report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -format full_clock_expanded >> $report

# A slack this large means that no path of that kind was timed.
set summary {}
foreach {side label} {max setup min hold} {
    set wns  [ps [sta::worst_slack_cmd $side]]
    set tns  [ps [sta::total_negative_slack_cmd $side]]
    set ends [sta::endpoint_violation_count $side]
    if {$wns > 1e9} {
        fail "no $label path is timed"
        continue
    }
    set line [format "%s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $label $wns $tns $ends]
    puts $line
    lappend summary $line
    if {$wns < 0} {
        fail $line
    }
}

puts "worst paths, full report in $report"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

verdict [join $summary "; "]

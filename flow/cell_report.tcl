# ------------------------------------------------------------------
# cell_report.tcl  Cell counts and areas of a synthesized level
# ------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $platform_dir/liberty_suppressions.tcl

read_kit SS
read_verilog $out_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cells      0
set flops      0
set cell_area  0.0
set macros     0
set macro_area 0.0
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        incr flavour($vt)
    }
    if {[$master isSequential]} {
        incr flops
    }
}

set report [open $out_dir/1_synth_cells.rpt w]
puts $report [format "%-22s %s" design $design]
puts $report [format "%-22s %d" cells $cells]
puts $report [format "%-22s %d" sequential $flops]
puts $report [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $report [format "%-22s %d" macros $macros]
puts $report [format "%-22s %.1f" macro_area_um2 $macro_area]
foreach vt {L R SL} {
    puts $report [format "%-22s %d (%.1f%%)" cells_${vt}VT $flavour($vt) [expr {100.0 * $flavour($vt) / max($cells, 1)}]]
}
close $report
puts "$design: $cells cells, $flops sequential, [format %.1f $cell_area] um2, SLVT [format %.1f [expr {100.0 * $flavour(SL) / max($cells, 1)}]]%"

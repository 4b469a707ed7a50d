# ------------------------------------------------------------------
# synth.tcl  Yosys synthesis of one level to ASAP7 cells
# ------------------------------------------------------------------

yosys -import

set design   $::env(DESIGN)
set out_dir  $::env(OUT_DIR)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
set period   $::env(CLOCK_PERIOD_PS)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

set cell_libs {}
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*]
    }
}
# Flip-flops are taken from LVT alone.
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*]

set macro_libs {}
foreach macro $::env(MACROS) {
    lappend macro_libs $lib_dir/$macro.lib
}

# Flip-flops would all map to DFFHQx4, which has no scan twin and costs
# area, so the Q-output flops are barred and the DFFHQN family is used
# for the few flip-flops outside the scan chains.
set dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    ICG*
    DFFHQx4*
    DFFLQx4*
    DFFLQN*
}

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ABC maps to LVT and RVT only. SLVT is left to timing repair after
# placement, which swaps only the cells of failing paths, because the
# depth-oriented script alone took SLVT to 28% of the cells.
set lib_args {}
foreach lib $cell_libs {
    if {![string match *_SLVT_* [file tail $lib]]} {
        lappend lib_args -liberty $lib
    }
}

foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------

set slang_args [list --keep-hierarchy --ignore-assertions --top $design]
foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}

read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------

# Every module keeps its name and boundary, so cell names show where a
# path runs and the layout can be read against the RTL.
synth -top $design -run :fine
keep_hierarchy

# Carries use a Kogge-Stone tree. The kit's full and half adders are
# not mapped, because their ripple chains miss the fold loop.
set carry_map +/choices/kogge-stone.v
synth -top $design -flatten -run coarse:fine -noabc -extra-map $carry_map
synth -top $design -run fine: -noabc -extra-map $carry_map

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------

# Each scan mux and its flip-flop become one SDFHx1, which the
# dont_use list keeps from dfflibmap and abc.
plugin -i [file dirname [info script]]/scan_flops.py
yosys scan_flops -cell SDFHx1_ASAP7_75t_L -enable test_scan_en

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr

# The script restructures every cone for depth. With a plain delay
# target ABC would see each kept module alone, with its inputs at time
# zero, and trade the fold adder back into a ripple chain for area.
abc -D $period -script [file dirname [info script]]/abc.script {*}$lib_args {*}$dont_use_args -constr $constr_file

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------

# A black box instance keeps the default parameters that elaboration
# gave it, which the netlist readers downstream do not accept.
foreach module $::env(BLACKBOXES) {
    foreach parameter $::env(BLACKBOX_PARAMETERS) {
        setparam -unset $parameter t:$module
    }
}

tee -o $out_dir/1_synth_check.rpt check
tee -o $out_dir/1_synth_stat.rpt stat -top $design {*}$lib_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# ------------------------------------------------------------------
# pdn_slice.tcl  Slice power grid with supply pins on M6
# ------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $platform_dir/liberty_suppressions.tcl

read_kit SS
read_db $out_dir/2_floorplan.odb

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Rows stop 2 um short of a bank and the core's M5 straps stop at the
# bank grid, so at a 5.4 um pitch the rails ended in stubs of up to
# 5.3 um. A clock leaf buffer at such an end dropped 1.08% against 0.8%
# (run of 80f680e). At 2.7 um no stub is longer than 2.7 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------
# Bank grid
# ------------------------------------------------------------------

# Each bank draws 4 mA at its virus power and SS supply (2.5 mW at
# 0.63 V) through its M4 rails. With the M6 straps as supply pins, the
# drop is made in V5, the M5 straps and V4. At the stock 5.4 um pitch
# a bank has one or two M5 straps, which was estimated at about 4 mV
# (0.6%) per rail, too close to the slice's 0.8%. A 2.16 um pitch gives
# four straps per bank and about 1.5 mV (0.25%).
set bank_masters {}
foreach inst [block_macros] {
    set name [[$inst getMaster] getName]
    if {$name ni $bank_masters} {
        lappend bank_masters $name
    }
}
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_masters \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_supply

write_db $out_dir/2_pdn.odb

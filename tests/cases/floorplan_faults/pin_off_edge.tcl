# ------------------------------------------------------------------
# pin_off_edge.tcl  One slice pin moved to the west edge on M4
# ------------------------------------------------------------------

# expect: slice pins on M5, south edge

place_pin -pin_name write_valid -layer M4 -location {0.096 20.0} -pin_size {0.192 0.024} -force_to_die_boundary
write_db build/tests/check_floorplan/pin_off_edge.odb

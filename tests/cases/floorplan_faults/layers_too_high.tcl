# ------------------------------------------------------------------
# layers_too_high.tcl  Signal routing allowed up to M6
# ------------------------------------------------------------------

# expect: signal routing layers

set_routing_layers -signal M2-M6
write_db build/tests/check_floorplan/layers_too_high.odb

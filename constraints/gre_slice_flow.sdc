# ------------------------------------------------------------------
# gre_slice_flow.sdc  Slice constraints for implementation
# ------------------------------------------------------------------

set core_period   909
set test_mode     free
set test_scan_en  0
set test_mbist_en free

source [file join [file dirname [info script]] gre_slice_common.sdc]

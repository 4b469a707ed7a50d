# ------------------------------------------------------------------
# gre_slice_func.sdc  Slice constraints for functional mode
# ------------------------------------------------------------------

set core_period   909
set test_mode     free
set test_scan_en  0
set test_mbist_en 0

source [file join [file dirname [info script]] gre_slice_common.sdc]

# ------------------------------------------------------------------
# gre_slice_scan_shift.sdc  Slice constraints for scan shift
# ------------------------------------------------------------------

set core_period   10000
set test_mode     1
set test_scan_en  1
set test_mbist_en 0

source [file join [file dirname [info script]] gre_slice_common.sdc]

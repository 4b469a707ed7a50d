# ------------------------------------------------------------------
# gre_top_mbist.sdc  Top constraints for memory BIST
# ------------------------------------------------------------------

set core_period         909
set apb_period          10000
set test_mode           0
set test_scan_en        0
set test_mbist_en       free
set clocks_asynchronous 1

source [file join [file dirname [info script]] gre_top_common.sdc]

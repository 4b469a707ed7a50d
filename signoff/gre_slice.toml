# ------------------------------------------------------------------
# gre_slice.toml  Sign-off configuration of the slice partition
# ------------------------------------------------------------------

include = "signoff/gre_slice.limits.toml"
design  = "designs/gre_slice.json"

[files]
synth = "build/gre_slice/1_synth.v"
odb   = "build/gre_slice/6_final.odb"
gds   = "build/gre_slice/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gre_slice_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/gre_slice_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/gre_slice_mbist.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# The top takes 60% of a slice hop and leaves 40% to the slice. Test
# ports carry half of the period outside.
[[timing.port]]
name      = "test_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.454]
output_ns = [0.0, 0.454]

[[timing.port]]
name      = "test_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Sign-off reads the activity of gre_tb.dut.u_slice_0 only, so the window
# is the 128 cycles of fold 2, with every clock gate open, in which slice
# 0 folds local beats 0 to 127 and serves x pairs 0 to 31 of set 1. In the other slices' windows u_slice_0 at most folds,
# with no pencils to serve, and the 512-cycle average understates the
# power that a slice sustains.
[power]
workload = "test=virus"
from_ns  = "virus_slice0_start_ns"
to_ns    = "virus_slice0_end_ns"

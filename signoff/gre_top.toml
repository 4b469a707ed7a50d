# ------------------------------------------------------------------
# gre_top.toml  Sign-off configuration of the top level
# ------------------------------------------------------------------

include = ["signoff/gre_top.limits.toml", "signoff/gre_top.sources.toml"]
design  = "design.json"

# The bump feed points are written by the grid stage and kept here, so
# that the configuration reads without a build. A rebuilt grid must
# give the same file.
[[rebuilt]]
committed = "signoff/gre_top.sources.toml"
built     = "build/gre_top/2_pdn_sources.toml"

[files]
synth = "build/gre_top/1_synth.v"
odb   = "build/gre_top/6_final.odb"
gds   = "build/gre_top/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gre_top_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/gre_top_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/gre_top_mbist.sdc"]

# ------------------------------------------------------------------
# Macros and the hardened slice
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["model/fakeram7_256x256.sv"]

[[macro]]
name = "gre_slice"
lef  = "build/gre_slice/gre_slice.lef"
gds  = "build/gre_slice/6_final.gds"
lib  = { slow = "build/gre_slice/gre_slice_SS.lib", typical = "build/gre_slice/gre_slice_TT.lib", fast = "build/gre_slice/gre_slice_FF.lib" }

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Test ports carry half of the core period outside.
[[timing.port]]
name      = "test_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.454]
output_ns = [0.0, 0.454]

# In scan shift every port keeps at least the tightest functional budget.
[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
reason = "asynchronous resets, each with a synchronizer that releases in its own domain"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=virus"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"

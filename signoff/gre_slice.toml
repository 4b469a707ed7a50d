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

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=virus"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"

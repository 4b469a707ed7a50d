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
odb   = "build/gre_top/6_1_eco.odb"
gds   = "build/gre_top/6_1_eco.gds"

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.config_request", "u_regs.config_acknowledge", "u_regs.config_valid",
          "u_regs.snapshot_request", "u_regs.snapshot_acknowledge"]
reason = "four-phase handshakes of the CONFIG transfer and the status snapshot, one register into each two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_gather.status_clearing"]
reason = "the clearing flag leaves the core from a register of its own into the APB synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.config_transfer"]
to     = ["u_regs.config_ghost_bricks", "u_regs.config_gates_open"]
reason = "the transfer word holds from before the request rises until the acknowledge returns, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.snapshot_holding"]
to     = ["u_regs.snapshot_copy"]
reason = "the holding register moves only before the core raises its acknowledge, and the copy's clock gate opens on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["slice_fail_q", "u_mbist.fail"]
to     = ["apb_prdata"]
reason = "MBIST fail flags change only while a BIST run is in progress, and are read once STATUS.MBIST_DONE reads 1 (doc/interface.rst, register map)"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["u_regs.u_lockup_latch"]
reason = "scan lock-up latch where the chain passes from the APB clock to the core clock"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "byte-address bits below the word, and write-data bits above CONFIG's six, which no register stores"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The top's own cells are measured over the 512 cycles after credit
# pulse 1, with every clock gate open (CONFIG.GATES_OPEN), set 0
# draining, fold 1 replaying its staged brick and the step-2 brick
# written to staging in every cycle. Each slice adds its own run's
# power, taken over the 128-cycle window of slice 0 (gre_slice.toml).
[power]
workload = "test=virus"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"

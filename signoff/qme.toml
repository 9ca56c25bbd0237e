# ============================================================================
# qme.toml : sign-off configuration of the queue-migration engine
# ============================================================================

include = ["signoff/qme.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 4

# The flow variant whose results are judged (-D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/qme/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/qme/$variant/6_final.odb"
gds   = "build/flow/results/asap7/qme/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/sdc/bist.sdc"]

# ----------------------------------------------------------------------------
# Macros and their simulation models
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv", "tb/macros/fakeram_array.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv", "tb/macros/fakeram_array.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv", "tb/macros/fakeram_array.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv", "tb/macros/fakeram_array.sv"]

# ----------------------------------------------------------------------------
# Scan, added by the flow after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after floorplan and global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk tree and the TAP data registers behind clock_mux"

# ----------------------------------------------------------------------------
# Power: the workload's sustained window
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

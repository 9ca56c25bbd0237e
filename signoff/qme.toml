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
# Ports that carry nothing at this size or in this command set
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["rdr_slot[5]", "rdr_slot[11]"]
reason = "each lane's slot field is 6 bits wide for up to 64 slots; with SLOTS = 32 its top bit is always 0"

[[allow]]
what   = "unread_input"
names  = ["cfg_in_data[25]", "cfg_in_data[26]", "cfg_in_data[27]", "cfg_in_data[28]", "cfg_in_data[29]", "cfg_in_data[30]", "cfg_in_data[31]", "cfg_in_data[32]", "cfg_in_data[33]", "cfg_in_data[34]", "cfg_in_data[35]", "cfg_in_data[36]", "cfg_in_data[37]", "cfg_in_data[38]", "cfg_in_data[39]", "cfg_in_data[40]", "cfg_in_data[41]", "cfg_in_data[42]", "cfg_in_data[43]", "cfg_in_data[44]", "cfg_in_data[45]", "cfg_in_data[46]", "cfg_in_data[47]"]
reason = "command operand bits 47:25 are named by no command and are ignored (interface, Configuration stream, Commands)"

# ----------------------------------------------------------------------------
# Clock-domain crossings, functional and BIST modes
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_ctrl.done", "u_tap_ctrl.mbist_run"]
reason = "BIST done flag into tck and BIST run bit into clk, each through sync_2ff"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.capture", "u_reset_sync.stable"]
modes  = ["func", "bist"]
reason = "asynchronous reset pin into the two synchronizer stages of reset_sync, whose third stage asserts and releases the engine reset on clk edges"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_ctrl.refused", "u_*.u_collar.fail", "u_*.u_collar.fail_row"]
to     = ["u_tap_regs.status_shift"]
reason = "BIST results are held in the clk domain from done until the next run, and MBIST_STATUS captures them only once done has passed its synchroniser into tck"

# ----------------------------------------------------------------------------
# Clock-domain crossings, shift mode
# ----------------------------------------------------------------------------
# In shift mode the TAP controller is held in reset by jtag_trst_n, and
# clock_mux clocks the TAP data registers from clk.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in scan mode reset_sync is bypassed, so the pin resets the engine directly under tester control; it is held high while the chains shift"

[[crossing]]
scheme = "static"
from   = ["u_tap_ctrl.ir", "u_tap_ctrl.state", "u_tap_ctrl.mbist_mask", "u_tap_ctrl.mbist_run"]
modes  = ["shift"]
reason = "TAP controller registers, held in reset by jtag_trst_n = 0 in shift mode"

[[crossing]]
scheme = "other"
from   = ["jtag_tms", "jtag_tdi"]
modes  = ["shift"]
reason = "TAP pins carry no data in shift mode: the controller is held in reset, and its data registers shift scan data on clk"

[[crossing]]
scheme = "other"
from   = ["u_tap_regs.bypass_shift", "u_tap_regs.idcode_shift", "u_tap_regs.mbist_ctrl_shift", "u_tap_regs.status_shift"]
to     = ["u_tap_ctrl.jtag_tdo", "u_tap_ctrl.mbist_mask", "u_tap_ctrl.mbist_run"]
modes  = ["shift"]
reason = "TDO and the MBIST_CTRL update register are in the TAP controller, held in reset in shift mode"

# ----------------------------------------------------------------------------
# Power: the workload's sustained window
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

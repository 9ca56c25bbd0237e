# Queue-migration engine: limits from the specification
kind = "block"
kit = "asap7"
cells = 100000                    # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2.4                 # 3% at 1.25 times the workload's power; static drop scales with current

[routing]
top_layer = "M7"                  # signals on M1 to M7
top_supply_layer = "M9"           # M8 and M9 carry power

[power.macro_mw]                  # macro power for IR at 1.0 GHz
fakeram_256x128 = 4.0
fakeram7_64x256 = 5.0
fakeram_256x64 = 2.5
fakeram7_256x34 = 1.5

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, by interface
[[timing.port]]
name = ["ev_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["rdr_*"]
modes = ["func", "shift", "bist"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["lnk_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["map_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
load_ff = 10.0                    # the scheduler sits across the pipe

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["jtag_*"]
modes = ["func", "shift", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Targets measured by the testbench
[[goal]]
figure = "bench_events_per_cycle"
min = 4.0

[[goal]]
figure = "bench_migration_cycles"
max = 16

[[goal]]
figure = "bench_redirect_latency"
max = 5

# Outline at RTL freeze: 268.92 x 134.46 um die, aspect 2:1, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 36160

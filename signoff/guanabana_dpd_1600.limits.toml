# guanabana-dpd, 1.6 GHz speed grade, one flat level, ASAP7

kind = "block"
kit = "asap7"
cells = 141000                      # ceiling: twice the corrected estimate of 70,500 synthesized cells

related_clocks = [["core_clk", "cfg_clk"]]   # cfg_clk is core_clk divided by two, rising edges aligned

[limits]
ir_drop_pct = 3.0                   # static drop per rail at SS

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeregfile_32x46 = 1.0

[timing]
max_delay_ns = 0.625                # Gray pointers and asynchronous inputs: one core_clk period

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.625                   # 1.6 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "cap_clk"
modes = ["func"]
period_ns = 0.625                   # 1.6 GHz nominal, asynchronous
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.25                    # 800 MHz, core_clk divided by two
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0                     # 200 MHz, shift only
uncertainty_ns = [0.008, 0.020]

# PORT BUDGETS
[[timing.port]]
name = "play_in_*"                  # west, core_clk
modes = ["func"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = "play_out_*"                 # east, core_clk
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "cap_in_*"                   # south, forwarded cap_clk
modes = ["func"]
input_ns = [0.0, 0.355]
against = "pin"

[[timing.port]]
name = "s_axil_*"                   # north, cfg_clk
modes = ["func"]
input_ns = [0.0, 0.780]
output_ns = [0.0, 0.780]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_max_train_cycles"   # last capture sample to coefficient swap
max = 7000

[[goal]]
figure = "bench_max_latency_cycles" # west register to east register
max = 10

[[goal]]
figure = "latency_spread_cycles"    # constant across swaps and runs
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"             # own 1.6:1 outline, sized for 62% use of the core less macros
max = 27000

# POWER
[[goal]]
figure = "power_mw"                 # the workload at SS, the 1.41 GHz grade's energy per core cycle
max = 125

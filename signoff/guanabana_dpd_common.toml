# GATED CLOCK ACTIVITY
# A second top binds a monitor to every clock gate and fails a run when a gate
# passes an edge while its unit is idle, or misses one while scan_en is high.
# The design check refuses a bind in the design's own bench, and the netlist
# simulations keep no clock gate instance to bind to, so it stands beside that
# bench and never runs on a netlist.
[[extra_bench]]
top = "guanabana_dpd_gate_tb"
files = ["tb/guanabana_dpd_tb_pkg.sv", "tb/axil_checker.sv", "tb/axil_master.sv", "tb/capture_driver.sv", "tb/crossover_plant.sv", "tb/filter_checker.sv", "tb/guanabana_dpd_tb.sv", "tb/playback_driver.sv", "tb/clock_gate_monitor.sv", "tb/guanabana_dpd_gate_tb.sv"]
plusargs = ["+test=filter", "+test=swap", "+test=train_open", "+test=train_cases", "+test=workload", "+test=reset_core", "+test=reset_cfg", "+test=reset_cap", "+test=fifo", "+test=registers", "+test=scan", "+test=bands"]

# SCAN PORTS
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "cap_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own reset_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "cap_rst_n"]
modes = ["shift"]
reason = "in shift mode the same reset_sync cells release each reset on scan_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_fifo.cap_flush", "u_fifo.cap_acknowledge", "u_fifo.core_flush", "u_fifo.core_acknowledge"]
reason = "the FIFO pointers cross as Gray codes and the flush status as levels, each through a two-stage sync_cell"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that changes clock domain gets a DLLx1 lockup latch at each change, so that shift holds across the two trees"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "every register access is a full aligned word, so the byte address bits and the write strobes are not used, and no register has a writable bit above bit 15"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low"


# CLOCK GATE ENABLES
# The two narrowed enables that passed release 2.0's bench. make enable-faults
# runs every gate's copy in the simulator.
[[fault]]
patch = "tests/faults/stream_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/training_gate.patch"
fails = "bench"

include = "signoff/guanabana_dpd.limits.toml"
design = "design.json"

[files]
synth = "build/guanabana_dpd/synth.v"
def = "build/guanabana_dpd/6_final.def"
gds = "build/guanabana_dpd/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# POWER
# The chip feeds the M7 straps at points that stand for its own straps above, one every
# 21.6 um along each strap. The points follow the power grid and must be renewed with it.
[power]
sources.VDD = [
  ["M7", 4.928, 7.560], ["M7", 4.928, 29.160], ["M7", 4.928, 50.760], ["M7", 4.928, 72.360], ["M7", 4.928, 93.960], ["M7", 4.928, 115.560],
  ["M7", 15.728, 7.560], ["M7", 15.728, 29.160], ["M7", 15.728, 50.760], ["M7", 15.728, 72.360], ["M7", 15.728, 93.960], ["M7", 15.728, 115.560],
  ["M7", 26.528, 7.560], ["M7", 26.528, 29.160], ["M7", 26.528, 50.760], ["M7", 26.528, 72.360], ["M7", 26.528, 93.960], ["M7", 26.528, 115.560],
  ["M7", 37.328, 7.560], ["M7", 37.328, 29.160], ["M7", 37.328, 50.760], ["M7", 37.328, 72.360], ["M7", 37.328, 93.960], ["M7", 37.328, 115.560],
  ["M7", 48.128, 7.560], ["M7", 48.128, 29.160], ["M7", 48.128, 50.760], ["M7", 48.128, 72.360], ["M7", 48.128, 93.960], ["M7", 48.128, 115.560],
  ["M7", 58.928, 7.560], ["M7", 58.928, 29.160], ["M7", 58.928, 50.760], ["M7", 58.928, 72.360], ["M7", 58.928, 93.960], ["M7", 58.928, 115.560],
  ["M7", 69.728, 7.560], ["M7", 69.728, 29.160], ["M7", 69.728, 50.760], ["M7", 69.728, 72.360], ["M7", 69.728, 93.960], ["M7", 69.728, 115.560],
  ["M7", 80.528, 7.560], ["M7", 80.528, 29.160], ["M7", 80.528, 50.760], ["M7", 80.528, 72.360], ["M7", 80.528, 93.960], ["M7", 80.528, 115.560],
  ["M7", 91.328, 7.560], ["M7", 91.328, 29.160], ["M7", 91.328, 50.760], ["M7", 91.328, 72.360], ["M7", 91.328, 93.960], ["M7", 91.328, 115.560],
  ["M7", 102.128, 7.560], ["M7", 102.128, 29.160], ["M7", 102.128, 50.760], ["M7", 102.128, 72.360], ["M7", 102.128, 93.960], ["M7", 102.128, 115.560],
  ["M7", 112.928, 7.560], ["M7", 112.928, 29.160], ["M7", 112.928, 50.760], ["M7", 112.928, 72.360], ["M7", 112.928, 93.960], ["M7", 112.928, 115.560],
  ["M7", 123.728, 7.560], ["M7", 123.728, 29.160], ["M7", 123.728, 50.760], ["M7", 123.728, 72.360], ["M7", 123.728, 93.960], ["M7", 123.728, 115.560],
  ["M7", 134.528, 7.560], ["M7", 134.528, 29.160], ["M7", 134.528, 50.760], ["M7", 134.528, 72.360], ["M7", 134.528, 93.960], ["M7", 134.528, 115.560],
  ["M7", 145.328, 7.560], ["M7", 145.328, 29.160], ["M7", 145.328, 50.760], ["M7", 145.328, 72.360], ["M7", 145.328, 93.960], ["M7", 145.328, 115.560],
  ["M7", 156.128, 7.560], ["M7", 156.128, 29.160], ["M7", 156.128, 50.760], ["M7", 156.128, 72.360], ["M7", 156.128, 93.960], ["M7", 156.128, 115.560],
  ["M7", 166.928, 7.560], ["M7", 166.928, 29.160], ["M7", 166.928, 50.760], ["M7", 166.928, 72.360], ["M7", 166.928, 93.960], ["M7", 166.928, 115.560],
  ["M7", 177.728, 7.560], ["M7", 177.728, 29.160], ["M7", 177.728, 50.760], ["M7", 177.728, 72.360], ["M7", 177.728, 93.960], ["M7", 177.728, 115.560],
  ["M7", 188.528, 7.560], ["M7", 188.528, 29.160], ["M7", 188.528, 50.760], ["M7", 188.528, 72.360], ["M7", 188.528, 93.960], ["M7", 188.528, 115.560],
]
sources.VSS = [
  ["M7", 4.160, 18.360], ["M7", 4.160, 39.960], ["M7", 4.160, 61.560], ["M7", 4.160, 83.160], ["M7", 4.160, 104.760],
  ["M7", 14.960, 18.360], ["M7", 14.960, 39.960], ["M7", 14.960, 61.560], ["M7", 14.960, 83.160], ["M7", 14.960, 104.760],
  ["M7", 25.760, 18.360], ["M7", 25.760, 39.960], ["M7", 25.760, 61.560], ["M7", 25.760, 83.160], ["M7", 25.760, 104.760],
  ["M7", 36.560, 18.360], ["M7", 36.560, 39.960], ["M7", 36.560, 61.560], ["M7", 36.560, 83.160], ["M7", 36.560, 104.760],
  ["M7", 47.360, 18.360], ["M7", 47.360, 39.960], ["M7", 47.360, 61.560], ["M7", 47.360, 83.160], ["M7", 47.360, 104.760],
  ["M7", 58.160, 18.360], ["M7", 58.160, 39.960], ["M7", 58.160, 61.560], ["M7", 58.160, 83.160], ["M7", 58.160, 104.760],
  ["M7", 68.960, 18.360], ["M7", 68.960, 39.960], ["M7", 68.960, 61.560], ["M7", 68.960, 83.160], ["M7", 68.960, 104.760],
  ["M7", 79.760, 18.360], ["M7", 79.760, 39.960], ["M7", 79.760, 61.560], ["M7", 79.760, 83.160], ["M7", 79.760, 104.760],
  ["M7", 90.560, 18.360], ["M7", 90.560, 39.960], ["M7", 90.560, 61.560], ["M7", 90.560, 83.160], ["M7", 90.560, 104.760],
  ["M7", 101.360, 18.360], ["M7", 101.360, 39.960], ["M7", 101.360, 61.560], ["M7", 101.360, 83.160], ["M7", 101.360, 104.760],
  ["M7", 112.160, 18.360], ["M7", 112.160, 39.960], ["M7", 112.160, 61.560], ["M7", 112.160, 83.160], ["M7", 112.160, 104.760],
  ["M7", 122.960, 18.360], ["M7", 122.960, 39.960], ["M7", 122.960, 61.560], ["M7", 122.960, 83.160], ["M7", 122.960, 104.760],
  ["M7", 133.760, 18.360], ["M7", 133.760, 39.960], ["M7", 133.760, 61.560], ["M7", 133.760, 83.160], ["M7", 133.760, 104.760],
  ["M7", 144.560, 18.360], ["M7", 144.560, 39.960], ["M7", 144.560, 61.560], ["M7", 144.560, 83.160], ["M7", 144.560, 104.760],
  ["M7", 155.360, 18.360], ["M7", 155.360, 39.960], ["M7", 155.360, 61.560], ["M7", 155.360, 83.160], ["M7", 155.360, 104.760],
  ["M7", 166.160, 18.360], ["M7", 166.160, 39.960], ["M7", 166.160, 61.560], ["M7", 166.160, 83.160], ["M7", 166.160, 104.760],
  ["M7", 176.960, 18.360], ["M7", 176.960, 39.960], ["M7", 176.960, 61.560], ["M7", 176.960, 83.160], ["M7", 176.960, 104.760],
  ["M7", 187.760, 18.360], ["M7", 187.760, 39.960], ["M7", 187.760, 61.560], ["M7", 187.760, 83.160], ["M7", 187.760, 104.760],
]

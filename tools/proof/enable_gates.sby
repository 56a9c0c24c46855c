[tasks]
record_ram pdr
bin_ram pdr
fifo_ram pdr
filter pdr
fifo pdr
bridge pdr
registers pdr
control pdr
engine pdr
correlator pdr
update pdr
capture induction
bank pdr
training induction

[options]
mode prove
multiclock on
timeout 1200
induction: depth 4

[engines]
pdr: abc pdr
induction: smtbmc yices

[script]
read_verilog -lib fakeram7_256x32.v fakeregfile_64x64.v fakeregfile_32x46.v
record_ram: read_slang --top record_ram -f files.f
bin_ram: read_slang --top bin_ram -f files.f
fifo_ram: read_slang --top fifo_ram -f files.f
filter: read_slang --top precorrection_filter -f files.f
fifo: read_slang --top capture_fifo -f files.f
bridge: read_slang --top cfg_core_bridge -f files.f
registers: read_slang --top axil_registers -f files.f
control: read_slang --top training_control -f files.f
engine: read_slang --top transform_engine -f files.f input_assumptions.sv
correlator: read_slang --top bin_correlator -f files.f input_assumptions.sv
update: read_slang --top coefficient_update -f files.f
capture: read_slang --top record_capture -f files.f record_invariants.sv
bank: read_slang --top coefficient_bank -f files.f
training: read_slang --top guanabana_dpd -f files.f record_invariants.sv training_invariants.sv
prep -auto-top
cutpoint -blackbox
filter: cutpoint w:result_lo w:result_hi
training: cutpoint a:src=rtl/precorrection_filter.sv* a:src=rtl/coefficient_bank.sv* a:src=rtl/cross_band_fir.sv* a:src=rtl/capture_fifo.sv* a:src=rtl/fifo_ram.sv* a:src=rtl/coefficient_update.sv* a:src=rtl/axil_registers.sv* a:src=rtl/cfg_core_bridge.sv*

[files]
files.f
cells.sv
reset_start.sv
input_assumptions.sv
record_invariants.sv
training_invariants.sv
rtl
fakeram7_256x32.v
fakeregfile_64x64.v
fakeregfile_32x46.v

[tasks]
record_ram
bin_ram
fifo_ram
filter
fifo
bridge
registers
control
engine
correlator
update
capture
bank
top

[options]
mode prove
multiclock on
timeout 1200

[engines]
abc pdr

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
engine: read_slang --top transform_engine -f files.f
correlator: read_slang --top bin_correlator -f files.f
update: read_slang --top coefficient_update -f files.f
capture: read_slang --top record_capture -f files.f
bank: read_slang --top coefficient_bank -f files.f
top: read_slang --top guanabana_dpd -f files.f
prep -auto-top
cutpoint -blackbox
filter: cutpoint w:result_lo w:result_hi
top: select -set checked c:u_engine.clock_gate_covers_load c:u_correlator.clock_gate_covers_load
top: chformal -assert -remove t:$check @checked %d

[files]
files.f
cells.sv
reset_start.sv
rtl
fakeram7_256x32.v
fakeregfile_64x64.v
fakeregfile_32x46.v

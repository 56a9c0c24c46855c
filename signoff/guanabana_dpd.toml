include = ["signoff/guanabana_dpd.limits.toml", "signoff/guanabana_dpd_common.toml"]
design = "design.json"

[files]
synth = "build/guanabana_dpd/synth.v"
def = "build/guanabana_dpd/6_final.def"
gds = "build/guanabana_dpd/6_final.gds"

# RELEASE 1.3'S PINS
# The die, the core rows and every pin keep release 1.3's shapes, layers and
# order, from the pin DEF that the floorplan places them by.
[frozen]
start = "flow/pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a new base-layer release in release 1.3's footprint, so the chip's routes to its pins must stand"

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

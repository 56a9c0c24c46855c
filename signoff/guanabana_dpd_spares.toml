include = ["signoff/guanabana_dpd.limits.toml", "signoff/guanabana_dpd_common.toml"]
design = "build/spares/design.json"

[files]
synth = "build/guanabana_dpd_spares/synth.v"
def = "build/guanabana_dpd_spares/6_final.def"
gds = "build/guanabana_dpd_spares/6_final.gds"

# RELEASE 1.1 ROUTED DATABASE
# The spares and the revision cells go into free sites. No start cell moves,
# and no clock tree gains or loses a sink.
[frozen]
start = "build/guanabana_dpd_eco/5_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_sdfhx1_*"]
reason = "the 56 spare scan flip-flops are new registers, which the clock tree entry counts; their clock pins are tied low and join no tree"

# ECO SIZE
# 56 islands of 25 spares and 4 tie cells, 16 revision tie cells and 9 gates
# at INFO's read data: 1,649 cells. The figure leaves out the islands' 56
# spare TIEHI cells, which have no connected pin. The stage touches 259 nets,
# and the first routed result of the stage had 330 rerouted with the router's
# own.
[[goal]]
figure = "cells_added"
max = 1660

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 360

# GATED CLOCK ACTIVITY
# As for release 1.0, from the patched testbench.
[[extra_bench]]
top = "guanabana_dpd_gate_tb"
files = ["build/spares/src/tb/guanabana_dpd_tb_pkg.sv", "build/spares/src/tb/axil_checker.sv", "build/spares/src/tb/axil_master.sv", "build/spares/src/tb/capture_driver.sv", "build/spares/src/tb/crossover_plant.sv", "build/spares/src/tb/filter_checker.sv", "build/spares/src/tb/guanabana_dpd_tb.sv", "build/spares/src/tb/playback_driver.sv", "build/spares/src/tb/clock_gate_monitor.sv", "build/spares/src/tb/guanabana_dpd_gate_tb.sv"]
plusargs = ["+test=filter", "+test=swap", "+test=train_open", "+test=train_cases", "+test=workload", "+test=reset_core", "+test=reset_cfg", "+test=reset_cap", "+test=fifo", "+test=registers", "+test=scan", "+test=bands"]

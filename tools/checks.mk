# Simulation for the checks, four-state from an unknown start, with the grade's RTL defines.
# $(call SIM_CMD,FILE_LIST,TOP) runs RTL and $(call SIM_NETLIST_CMD,FILE_LIST,TOP) a netlist.
SIM_DEFINES      = $(addprefix -D,$(RTL_DEFINES))
SIM_CMD          = $(SIM_TOOL) sim --seed 1 $(SIM_DEFINES) -f $(1) --top $(2)
SIM_NETLIST_CMD  = $(SIM_TOOL) sim -nospecify --seed 1 $(SIM_DEFINES) -f $(1) --top $(2)

# Timing, netlist and other layout queries, in OpenROAD's commands
TIMER_CMD        = $(PNR_TOOL) -exit -no_splash

# The design's bench in the simulator, with the time unit that the sign-off
# build gives it, and the text in front of a failed assertion's scope
SIM_BENCH_CMD    = $(SIM_TOOL) sim --seed 1 --timescale 1ns/1ps $(SIM_DEFINES) -f $(1) --top $(2)
SIM_ASSERTION_SCOPE := Scope:

# The bench with its port trace, on one thread, so that runs go side by side
SIM_TRACE_CMD    = $(SIM_TOOL) sim --seed 1 --timescale 1ns/1ps --threads 1 --build-threads 1 $(SIM_DEFINES) -f $(1) --top $(2)

# Synthesis
SYNTH_TOOL     := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_CMD       = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Place and route, and layout scripts in OpenROAD's commands
PNR_TOOL       := laypnr
PNR_CMD         = $(PNR_TOOL) -exit

# Pictures of a layout, which the router's tool does not draw
PICTURE_TOOL   := openroad
PICTURE_CMD     = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit

# GDS merge, in KLayout's Python module
GDS_CMD         = $(PYTHON_EXE)

# Simulation and equivalence
SIM_TOOL       := poppy
EQUIV_TOOL     := eqcheck

TOOL_VERSIONS   = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(PICTURE_TOOL) -version

POWER_LAYOUT   ?= $(RESULTS)
POWER          ?= $(POWER_LAYOUT)/power
POWER_NETLIST  := $(POWER_LAYOUT)/views/$(DESIGN).v
POWER_DEF      := $(POWER_LAYOUT)/6_final.def
POWER_SPEF     := $(POWER_LAYOUT)/views/$(DESIGN).spef
POWER_THREADS  := 4
POWER_TIMEOUT  := timeout 1800
POWER_MODELS   := $(POWER)/cells
POWER_LIBERTY  := $(foreach flavour,LVT RVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
TB_FILES       := tb/guanabana_dpd_tb_pkg.sv $(filter-out tb/guanabana_dpd_tb_pkg.sv,$(sort $(wildcard tb/*.sv)))

# GATING RULES
# The 40 gates of the RTL, the clone that splits the active set by band and,
# at 1.6 GHz, the engine gate's four clones, and the least share of flops
# behind a gate in each gated unit, set just under the counts of release
# 2.0's synthesized netlist.
CLOCK_GATES    := $(if $(filter 1600,$(SPEED_GRADE)),45,41)
GATING_ARGS    := --clocks core_clk cfg_clk cap_clk --units scan_lockup_=scan_lockup --gates $(CLOCK_GATES) \
  --gated u_engine=0.98 u_correlator=1 u_update=1 u_capture=0.95 u_filter.u_coefficients=1 u_registers=0.9 \
  u_filter=0.17 u_fifo=0.57 u_control=0.62 u_bridge=0.68 \
  --macros-gated --spares 'spare_*'

# ACTIVITY WINDOWS
# Each is NAME:RUN:FIRST:LAST, in core cycles of the testbench run at seed 1.
#   workload  record 3 of continuous training, from its capture to the next capture
#   playback  the first pass of the filter vectors with set A, trainer idle
#   quiet     between the two passes: no playback, trainer idle, register traffic only
# Each grade's activity is simulated at its own core period, from its description.
POWER_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('$(GRADE_DESIGN)'))['clocks'][0]['period_ns'])")
POWER_WINDOWS  := workload:workload:14019:18528 playback:filter:2001:3140 quiet:filter:3201:4350
POWER_SCOPE    := activity_tb/bench/dut
POWER_COVERAGE := 0.99
POWER_ENV       = THREADS=$(POWER_THREADS) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
  POWER_SCOPE=$(POWER_SCOPE) POWER_MIN_COVERAGE=$(POWER_COVERAGE)

.PHONY: clock-gating power-activity power-models power-selftest

# REGISTERS BEHIND A CLOCK GATE
clock-gating:
	@mkdir -p $(POWER)
	python3 scripts/clock_gating.py --netlist $(POWER_NETLIST) --liberty $(POWER_LIBERTY) $(GATING_ARGS) \
	  --table $(POWER)/clock_gating.txt --out $(POWER)/clock_gating_checks.txt

# CELL MODELS
# The same copies as for the own checks, in a folder of their own.
power-models:
	@mkdir -p $(POWER_MODELS)
	@test -n "$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@for model in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v; do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(POWER_MODELS)/$$(basename $$model .v)_$$flavour.v || exit 1; \
	  done; \
	done

# POWER AT SS
# The final netlist runs in the testbench, and the timer reads its nets' activity
# over each window. A window whose simulation fails, or whose dump misses the
# nets, stops the target.
power-activity: power-models
	@rm -rf $(POWER)/windows
	@mkdir -p $(POWER)/windows
	@printf '%s\n' scripts/activity_tb.sv $(TB_FILES) $(POWER_NETLIST) $(sort $(wildcard models/*.v)) $(POWER_MODELS)/*.v > $(POWER)/windows/files.f
	@for window in $(POWER_WINDOWS); do \
	  set -- $$(echo $$window | tr : ' '); name=$$1; run=$$2; first=$$3; last=$$4; \
	  log=$(POWER)/windows/$$name.log; \
	  $(POWER_TIMEOUT) $(call SIM_NETLIST_CMD,$(POWER)/windows/files.f,activity_tb) \
	    +test=$$run +first_edge=$$first +last_edge=$$last +dump=$(POWER)/windows/$$name.vcd +period_ns=$(POWER_PERIOD_NS) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep "^WINDOW" $$log || { tail -20 $$log; echo "$$name: the window did not close"; exit 1; }; \
	  $(POWER_ENV) POWER_VCD=$(POWER)/windows/$$name.vcd POWER_REPORT=$(POWER)/windows/$$name.power \
	    $(POWER_TIMEOUT) $(TIMER_CMD) scripts/power_activity.tcl > $(POWER)/windows/$$name.power.log 2>&1 \
	    || { tail -20 $(POWER)/windows/$$name.power.log; exit 1; }; \
	  rm $(POWER)/windows/$$name.vcd; \
	done
	$(POWER_ENV) POWER_VCD= POWER_REPORT=$(POWER)/windows/vectorless.power \
	  $(POWER_TIMEOUT) $(TIMER_CMD) scripts/power_activity.tcl > $(POWER)/windows/vectorless.power.log 2>&1 \
	  || { tail -20 $(POWER)/windows/vectorless.power.log; exit 1; }
	python3 scripts/clock_gating.py --netlist $(POWER_NETLIST) --liberty $(POWER_LIBERTY) $(GATING_ARGS) \
	  --table $(POWER)/clock_gating.txt --out $(POWER)/power_checks.txt --power-table $(POWER)/power.txt \
	  --power $(foreach window,$(POWER_WINDOWS),$(word 1,$(subst :, ,$(window)))=$(POWER)/windows/$(word 1,$(subst :, ,$(window))).power) \
	  vectorless=$(POWER)/windows/vectorless.power

# SELF-TEST ON BAD INPUTS
# A netlist with an ungated flop in a gated unit and a gate that drives nothing,
# and a dump whose names are those of the RTL.
power-selftest:
	@rm -rf $(POWER)/selftest
	@mkdir -p $(POWER)/selftest
	@python3 scripts/clock_gating.py --netlist tests/cases/checks/clock_gating_bad.v --liberty $(POWER_LIBERTY) \
	  --clocks core_clk --gates 3 --gated u_engine=1 u_update=1 --pending /dev/null > $(POWER)/selftest/clock_gating.txt 2>&1; \
	  status=$$?; cat $(POWER)/selftest/clock_gating.txt; \
	  test $$status -ne 0 || { echo "selftest clock_gating: the check accepted a bad input"; exit 1; }; \
	  for key in clock_gates clock_gating_u_engine; do grep -q "^FAIL $$key " $(POWER)/selftest/clock_gating.txt || { echo "selftest clock_gating: no FAIL of $$key"; exit 1; }; done; \
	  grep -q "^PASS clock_gating_u_update " $(POWER)/selftest/clock_gating.txt || { echo "selftest clock_gating: no PASS of clock_gating_u_update"; exit 1; }; \
	  echo "selftest clock_gating: rejected as it must be"
	@$(POWER_ENV) POWER_VCD=tests/cases/checks/power_bad.vcd POWER_REPORT=$(POWER)/selftest/bad.power \
	  $(POWER_TIMEOUT) $(TIMER_CMD) scripts/power_activity.tcl > $(POWER)/selftest/power.log 2>&1; \
	  status=$$?; tail -3 $(POWER)/selftest/power.log; \
	  test $$status -ne 0 || { echo "selftest power: the timer gave a figure from a dump that names no net"; exit 1; }; \
	  test ! -e $(POWER)/selftest/bad.power || { echo "selftest power: a report was written"; exit 1; }; \
	  grep -q "the dump gave activity to" $(POWER)/selftest/power.log || { echo "selftest power: failed for another reason"; exit 1; }; \
	  echo "selftest power: rejected as it must be"

# SIGN-OFF POWER BY UNIT AND GROUP
# The sign-off run's per-instance power of the final netlist, split by unit and
# by group (macro clock pins, macro access, clock tree, sequential,
# combinational, leakage and the limits' fixed macro power).
POWER_SIGNOFF  ?= build/signoff/$(DESIGN)
POWER_UNITS    := spare_=spares scan_lockup_=scan_lockup
POWER_HOLDERS  := u_filter u_fifo u_control u_bridge u_registers

.PHONY: power-breakdown power-breakdown-selftest
power-breakdown:
	@mkdir -p $(POWER)
	python3 scripts/power_breakdown.py --instances $(POWER_SIGNOFF)/power/instances.tsv --report $(POWER_SIGNOFF)/report.json \
	  --activity $(POWER_SIGNOFF)/activity/activity.tcl --limits signoff/$(DESIGN).limits.toml \
	  --netlist $(POWER_NETLIST) --def $(POWER_DEF) --liberty $(POWER_LIBERTY) --clocks core_clk cfg_clk cap_clk \
	  --units $(POWER_UNITS) --hold-units $(POWER_HOLDERS) --out $(POWER)/breakdown.txt
	@cat $(POWER)/breakdown.txt

# A table with a truncated line must stop the split.
power-breakdown-selftest:
	@mkdir -p $(POWER)/selftest
	@if python3 scripts/power_breakdown.py --instances tests/cases/power_breakdown_bad.tsv --report $(POWER_SIGNOFF)/report.json \
	  --activity $(POWER_SIGNOFF)/activity/activity.tcl --limits signoff/$(DESIGN).limits.toml \
	  --netlist $(POWER_NETLIST) --def $(POWER_DEF) --liberty $(POWER_LIBERTY) --clocks core_clk cfg_clk cap_clk \
	  --units $(POWER_UNITS) --out $(POWER)/selftest/breakdown.txt > $(POWER)/selftest/breakdown.log 2>&1; then \
	  echo "selftest power_breakdown: the split accepted a bad table"; exit 1; \
	else tail -1 $(POWER)/selftest/breakdown.log; echo "selftest power_breakdown: rejected as it must be"; fi

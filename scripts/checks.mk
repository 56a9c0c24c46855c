include tools/checks.mk

CHECKS         := $(RESULTS)/checks
CHECK_THREADS  := 4
CHECK_TIMEOUT  := timeout 1200
CHECK_CASES    := tests/cases/checks
CHECK_DEF      := $(RESULTS)/6_final.def
CHECK_NAMES    := layout clocks scan reset_rtl reset_synth
# The 1.x layouts hold their spares to plans of their own.
ifndef ECO_SUBMAKE
CHECK_NAMES    += floorplan
endif
CHECK_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_MODELS   := $(sort $(wildcard models/*.v))
CELL_MODELS    := $(CHECKS)/cells

.PHONY: checks checks-selftest check-models $(CHECK_NAMES:%=check-%)

# Under checks a failed check lets the others run, and the summary then fails.
checks: CHECK_IGNORE := -
checks: $(CHECK_NAMES:%=check-%)
	@python3 scripts/check_summary.py --out $(CHECKS)/summary.txt $(CHECK_NAMES:%=$(CHECKS)/%.txt)

# CELL MODELS
# The kit models its cells in RVT alone. LVT and SLVT copies are made by name, outside the repository.
check-models:
	@mkdir -p $(CELL_MODELS)
	$(CHECK_IGNORE)@test -n "$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	$(CHECK_IGNORE)@for model in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v; do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(CELL_MODELS)/$$(basename $$model .v)_$$flavour.v || exit 1; \
	  done; \
	done

# UTILIZATION, SLVT SHARE AND HOLD CELLS
check-layout:
	@rm -f $(CHECKS)/layout.txt
	@mkdir -p $(CHECKS)
	$(CHECK_IGNORE)python3 scripts/check_layout.py --def $(CHECK_DEF) --lef $(CHECK_LEFS) --out $(CHECKS)/layout.txt

# CLOCK TREES AND HOLD AT TT
check-clocks:
	@rm -f $(CHECKS)/clocks.txt $(CHECKS)/clock_figures.txt
	@mkdir -p $(CHECKS)
	CHECK_DEF=$(CHECK_DEF) CHECK_REPORT=$(CHECKS)/clock_figures.txt THREADS=$(CHECK_THREADS) \
	  $(CHECK_TIMEOUT) $(TIMER_CMD) scripts/clock_figures.tcl > $(CHECKS)/clock_figures.log 2>&1 || tail -20 $(CHECKS)/clock_figures.log
	$(CHECK_IGNORE)python3 scripts/check_clocks.py --figures $(CHECKS)/clock_figures.txt --out $(CHECKS)/clocks.txt

# SCAN SHIFT ON THE FINAL NETLIST
check-scan: check-models
	@rm -f $(CHECKS)/scan.txt $(CHECKS)/final.v $(CHECKS)/scan/shift.log
	@mkdir -p $(CHECKS)/scan
	CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(CHECKS)/final.v \
	  $(CHECK_TIMEOUT) $(TIMER_CMD) scripts/write_netlist.tcl > $(CHECKS)/final_netlist.log 2>&1 || tail -20 $(CHECKS)/final_netlist.log
	@printf '%s\n' $(CHECKS)/final.v $(MACRO_MODELS) $(CELL_MODELS)/*.v > $(CHECKS)/scan/files.f
	{ $(CHECK_TIMEOUT) $(call SIM_NETLIST_CMD,$(CHECKS)/scan/files.f,scan_shift_tb) scripts/scan_shift_tb.sv +cycles=2000; \
	  echo "exit $$?"; } > $(CHECKS)/scan/shift.log 2>&1
	$(CHECK_IGNORE)python3 scripts/check_scan.py --chains $(RESULTS)/scan_chains.txt --log $(CHECKS)/scan/shift.log --out $(CHECKS)/scan.txt

# CONTROL OUTPUTS AFTER RESET
check-reset_rtl: check-models
	@rm -f $(CHECKS)/reset_rtl.txt
	@mkdir -p $(CHECKS)/reset
	@printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS)/*.v > $(CHECKS)/reset/rtl.f
	{ $(CHECK_TIMEOUT) $(call SIM_CMD,$(CHECKS)/reset/rtl.f,reset_outputs_tb) scripts/reset_outputs_tb.sv; \
	  echo "exit $$?"; } > $(CHECKS)/reset/rtl.log 2>&1
	$(CHECK_IGNORE)python3 scripts/check_reset.py --log $(CHECKS)/reset/rtl.log --key reset_outputs_rtl --out $(CHECKS)/reset_rtl.txt

check-reset_synth: check-models
	@rm -f $(CHECKS)/reset_synth.txt
	@mkdir -p $(CHECKS)/reset
	@printf '%s\n' $(RESULTS)/synth.v $(MACRO_MODELS) $(CELL_MODELS)/*.v > $(CHECKS)/reset/synth.f
	{ $(CHECK_TIMEOUT) $(call SIM_NETLIST_CMD,$(CHECKS)/reset/synth.f,reset_outputs_tb) scripts/reset_outputs_tb.sv; \
	  echo "exit $$?"; } > $(CHECKS)/reset/synth.log 2>&1
	$(CHECK_IGNORE)python3 scripts/check_reset.py --log $(CHECKS)/reset/synth.log --key reset_outputs_synth --out $(CHECKS)/reset_synth.txt

# FLOORPLAN AND SPARES
# The final layout against the floorplan targets and the spare plan, with the
# committed island list. Only the item lines go to the summary, and a run that
# fails without a FAIL line fails there too.
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings flow/settings.tcl --settings flow/grades/$(SPEED_GRADE).tcl --spares flow/spares.tcl --grade $(SPEED_GRADE)
SPARE_TIES     := 4

check-floorplan:
	@rm -f $(CHECKS)/floorplan.txt
	@mkdir -p $(CHECKS)
	@$(FLOORPLAN_CHECK) --def $(CHECK_DEF) --islands flow/spare_islands_$(SPEED_GRADE).txt --cover $(CHECKS)/spare_cover.txt \
	  > $(CHECKS)/floorplan.log 2>&1; status=$$?; cat $(CHECKS)/floorplan.log; \
	  grep -E "^(PASS|FAIL|OPEN) " $(CHECKS)/floorplan.log > $(CHECKS)/floorplan.txt; \
	  test $$status -eq 0 || grep -q "^FAIL " $(CHECKS)/floorplan.txt || echo "FAIL floorplan exit $$status" >> $(CHECKS)/floorplan.txt
	$(CHECK_IGNORE)@! grep -q "^FAIL " $(CHECKS)/floorplan.txt

# The spare inventory by region and type, counted on the final layout, and a
# picture of the islands in red, their tie cells in green and the revision
# tie cells in blue.
.PHONY: spare-inventory spare-picture
spare-inventory: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	python3 scripts/spare_inventory.py --plan flow/spares.tcl --islands flow/spare_islands_$(SPEED_GRADE).txt --ties $(SPARE_TIES) \
	  --die $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000; exit}' $(CHECK_DEF)) --def $(CHECK_DEF) > $(CHECKS)/spare_inventory.rst || { cat $(CHECKS)/spare_inventory.rst; exit 1; }
	@cat $(CHECKS)/spare_inventory.rst

spare-picture: $(RESULTS)/spares.png

$(STAMPS)/spare_picture.hash: $(CHECK_DEF) scripts/spare_picture.py

$(RESULTS)/spares.png: $(STAMPS)/spare_picture.hash
	klayout -zz -r scripts/spare_picture.py -rd def=$(abspath $(CHECK_DEF)) -rd png=$(abspath $@) > $(LOGS)/spares_png.log 2>&1
	@test -s $@ || { echo "no picture written"; exit 1; }

# SPARES BY QUERY
# The nearest free spare of each kind for the cells of a metal-only fix,
# within the reach of the spare plan. SPARE_NEEDS and SPARE_USED name a fix's
# own requests and the spares that earlier fixes took (their plans), and the
# example needs are a fix of release 1.3's size at the capture, FIFO and
# correlator registers.
SPARE_QUERY    = python3 scripts/spare_query.py --lef $(CHECK_LEFS) --spares flow/spares.tcl
SPARE_NEEDS    := tests/cases/spare_query_needs.txt
SPARE_USED     :=

.PHONY: spare-query spare-query-selftest spare-delay
spare-query:
	@rm -f $(CHECKS)/spare_query.txt
	@mkdir -p $(CHECKS)
	$(SPARE_QUERY) --def $(CHECK_DEF) --requests $(SPARE_NEEDS) $(if $(SPARE_USED),--used $(SPARE_USED)) --out $(CHECKS)/spare_query.txt

# The query must fail on a kind that no island holds and on a point that no
# island reaches.
spare-query-selftest:
	@mkdir -p $(SELFTEST)
	@$(call expect_failure,spare_query,$(SPARE_QUERY) --def $(CHECK_DEF) --requests tests/cases/spare_query_bad.txt,\
	  spare_query.unknown_kind: spare_query.far_point:)

# The setup delay that a spare NAND2x1 or INVx1 adds in front of a register's
# D pin, by its distance, at SS on a routed database. The spare plan's reach
# is derived from it at 625 ps: make spare-delay SPEED_GRADE=1600.
SPARE_DELAY_DB ?= $(RESULTS)/6_final.odb

spare-delay:
	@mkdir -p $(CHECKS)
	SPARE_DELAY_DB=$(SPARE_DELAY_DB) $(CHECK_TIMEOUT) $(TIMER_CMD) scripts/spare_wire_delay.tcl > $(CHECKS)/spare_delay.log 2>&1 \
	  || { tail -20 $(CHECKS)/spare_delay.log; exit 1; }
	@grep "^spare_delay" $(CHECKS)/spare_delay.log | tee $(CHECKS)/spare_delay.txt

# The floorplan check must fail on the base layout with one spare of the wrong
# type, one spare input cut from its tie, one spare output joined to a tie net
# and revision bit 1's TIELO cut off, on an island list without the cover
# and capacity islands, whose registers then stand out of reach, and on the
# bad floorplan.
.PHONY: floorplan-selftest
floorplan-selftest: $(CHECK_DEF)
	@mkdir -p $(SELFTEST)
	perl -0pe 's/( spare_00_xor2x1_0 )XOR2x1_ASAP7_75t_R /$${1}NAND2x1_ASAP7_75t_R / or die "no spare_00_xor2x1_0\n"; \
	  s/ \( spare_01_nand2x1_0 A \)// or die "no spare_01_nand2x1_0 A\n"; \
	  s/( \( spare_02_tie_0 L \))/$$1 ( spare_02_invx1_0 Y )/ or die "no spare_02_tie_0 L\n"; \
	  s/ \( u_registers\.g_metal_revision\\\[1\\\]\.u_bit\.u_low L \)// or die "no revision bit 1 TIELO\n"' \
	  $(CHECK_DEF) > $(SELFTEST)/floorplan_spoiled.def
	grep -v -E " (cover|capacity)$$" flow/spare_islands_$(SPEED_GRADE).txt > $(SELFTEST)/islands_without_cover.txt
	@$(call expect_failure,floorplan_spares,$(FLOORPLAN_CHECK) --def $(SELFTEST)/floorplan_spoiled.def --islands flow/spare_islands_$(SPEED_GRADE).txt --pending /dev/null,\
	  floorplan.spare_islands: floorplan.spare_inputs_tied: floorplan.spare_outputs_open: floorplan.metal_revision:,floorplan.spare_cover: floorplan.scan_chains:)
	@$(call expect_failure,floorplan_cover,$(FLOORPLAN_CHECK) --def $(CHECK_DEF) --islands $(SELFTEST)/islands_without_cover.txt --pending /dev/null,\
	  floorplan.spare_islands: floorplan.spare_cover:,floorplan.spare_inputs_tied:)
	@$(call expect_failure,floorplan_layout,python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings tests/cases/floorplan_bad.tcl --pending /dev/null,\
	  floorplan.macro_orientation: floorplan.pin_sides: floorplan.routing_layer_settings:)

# SELF-TEST ON BAD INPUTS
# $(call expect_failure,NAME,COMMAND,KEYS THAT MUST FAIL,KEYS THAT MUST PASS)
SELFTEST := $(CHECKS)/selftest
expect_failure = { $(2); } > $(SELFTEST)/$(1).txt 2>&1; status=$$?; cat $(SELFTEST)/$(1).txt; \
  test $$status -ne 0 || { echo "selftest $(1): the check accepted a bad input"; exit 1; }; \
  for key in $(3); do grep -q "^FAIL $$key " $(SELFTEST)/$(1).txt || { echo "selftest $(1): no FAIL of $$key"; exit 1; }; done; \
  for key in $(4); do grep -q "^PASS $$key " $(SELFTEST)/$(1).txt || { echo "selftest $(1): no PASS of $$key"; exit 1; }; done; \
  echo "selftest $(1): rejected as it must be"

checks-selftest: check-models
	@rm -rf $(SELFTEST)
	@mkdir -p $(SELFTEST)
	@$(call expect_failure,layout,python3 scripts/check_layout.py --def $(CHECK_CASES)/layout_bad.def --lef $(CHECK_LEFS) --pending /dev/null,utilization slvt_share hold_cell_area)
	@$(call expect_failure,layout_missing,python3 scripts/check_layout.py --def $(SELFTEST)/missing.def --lef $(CHECK_LEFS) --pending /dev/null,utilization)
	@$(call expect_failure,clocks,python3 scripts/check_clocks.py --figures $(CHECK_CASES)/clock_figures_bad.txt --pending /dev/null,clock_insertion_core_clk clock_skew_core_clk clock_skew_cfg_core west_gate_lo tt_hold_func,clock_skew_cap_clk west_gate_hi tt_hold_shift)
	@$(call expect_failure,clocks_truncated,python3 scripts/check_clocks.py --figures $(CHECK_CASES)/clock_figures_truncated.txt --pending /dev/null,clock_figures)
	@printf '%s\n' $(CHECK_CASES)/scan_bad.v $(CELL_MODELS)/*.v > $(SELFTEST)/scan.f
	@{ $(CHECK_TIMEOUT) $(call SIM_NETLIST_CMD,$(SELFTEST)/scan.f,scan_shift_tb) scripts/scan_shift_tb.sv +cycles=100; \
	  echo "exit $$?"; } > $(SELFTEST)/scan_shift.log 2>&1
	@$(call expect_failure,scan,python3 scripts/check_scan.py --chains $(CHECK_CASES)/scan_bad_chains.txt --log $(SELFTEST)/scan_shift.log --pending /dev/null,scan_chain_1 scan_chain_2,scan_chain_0 scan_chain_5)
	@printf '%s\n' $(CHECK_CASES)/reset_bad.sv > $(SELFTEST)/reset.f
	@{ $(CHECK_TIMEOUT) $(call SIM_CMD,$(SELFTEST)/reset.f,reset_outputs_tb) scripts/reset_outputs_tb.sv; \
	  echo "exit $$?"; } > $(SELFTEST)/reset.log 2>&1
	@$(call expect_failure,reset,python3 scripts/check_reset.py --log $(SELFTEST)/reset.log --key reset_outputs_rtl --pending /dev/null,reset_outputs_rtl)

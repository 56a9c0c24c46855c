include tools/handoff.mk

HANDOFF          := $(RESULTS)/handoff
READBACK_LOGS    := $(LOGS)/readback
READBACK_TIMEOUT := timeout 900
READBACK_STAMP   := $(STAMPS)/readback.pass
HANDOFF_CORNERS  := SS TT FF
HANDOFF_VIEWS    := $(DESIGN).lef $(DESIGN).v $(DESIGN).spef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
  $(HANDOFF_CORNERS:%=$(DESIGN)_%.lib)
HANDOFF_CASES    := tests/cases/handoff

.PHONY: handoff-views handoff-readback handoff-selftest

# SCAN CHAIN LIST
# The scan stitch writes it beside the placed database and has no rule of its own.
$(RESULTS)/scan_chains.txt: | $(RESULTS)/3_place.odb
	@test -s $@ || { echo "no scan chain list from placement in $@"; exit 1; }

# GATHERING
# The folder is emptied first, so that no view of an earlier run stays behind.
$(STAMPS)/handoff.copied: $(RESULTS)/6_final.gds $(RESULTS)/6_final.odb $(RESULTS)/6_final.def \
  $(RESULTS)/scan_chains.txt $(RESULTS)/views/$(DESIGN)_SS.lib
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF) $(@D)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(RESULTS)/6_final.odb $(HANDOFF)/$(DESIGN).odb
	cp $(RESULTS)/6_final.def $(HANDOFF)/$(DESIGN).def
	cp $(RESULTS)/scan_chains.txt $(HANDOFF)/$(DESIGN)_scan_chains.txt
	cp $(HANDOFF_VIEWS:%=$(RESULTS)/views/%) $(HANDOFF)/
	@touch $@

# READ-BACK
# $(call readback_run,DIRECTORY,LOGS,STEP,COMMAND,SETTINGS) runs one step of
# scripts/readback.tcl, and the log ends with the exit status.
readback_run = { env HANDOFF_DIR=$(abspath $(1)) READBACK_STEP=$(word 1,$(subst _, ,$(3))) $(5) \
  $(READBACK_TIMEOUT) $(4) scripts/readback.tcl; echo "exit $$?"; } > $(2)/$(3).log 2>&1

readback_steps = \
  $(call readback_run,$(1),$(2),abstract,$(PNR_CMD)); \
  $(call readback_run,$(1),$(2),func,$(TIMER_CMD)); \
  $(call readback_run,$(1),$(2),shift,$(TIMER_CMD)); \
  $(foreach corner,$(HANDOFF_CORNERS),$(call readback_run,$(1),$(2),top_$(corner),$(TIMER_CMD),READBACK_CORNER=$(corner) READBACK_WRAPPER=$(abspath $(2))/top_$(corner).v);) \
  $(call readback_run,$(1),$(2),database,$(PNR_CMD)); \
  $(call readback_run,$(1),$(2),def,$(PNR_CMD))

readback_check = $(GDS_CMD) scripts/check_readback.py --handoff $(1) --logs $(2) --design $(DESIGN) --macros $(MACROS) \
  --corners $(HANDOFF_CORNERS) --supply-layer M7 --scan-cells 'SDF*' --lockup-cells 'DLL*' \
  --physical-cells 'FILLER*' 'TAPCELL*' 'DECAP*' \
  $(READBACK_LINES) $(foreach pattern,$(READBACK_ALLOW),--allow $(pattern)) --out $(3)

$(READBACK_STAMP): $(STAMPS)/handoff.copied scripts/readback.tcl scripts/check_readback.py $(FLOW_COMMON) \
  tools/tools.mk tools/handoff.mk
	@rm -f $@
	@rm -rf $(READBACK_LOGS)
	@mkdir -p $(READBACK_LOGS)
	@$(call readback_steps,$(HANDOFF),$(READBACK_LOGS))
	$(call readback_check,$(HANDOFF),$(READBACK_LOGS),$(HANDOFF)/readback.txt)
	@touch $@

handoff-readback: $(READBACK_STAMP)

# MANIFEST
# Written on every call, since the commit can change while the views do not.
handoff-views: $(READBACK_STAMP)
	python3 scripts/write_manifest.py --folder $(HANDOFF) --out $(HANDOFF)/MANIFEST

# SELF-TEST ON A BAD HAND-OFF
# A stand-in block of four cells, with a fault in every view but the SS model
# and the functional constraints as written. The database, the DEF and the TT
# model are missing.
HANDOFF_SELFTEST  = $(SELFTEST)/handoff
HANDOFF_MUST_FAIL := handoff_files gds_macros lef_abstract netlist_cells scan_chain_names sdc_standalone_shift \
  readback_abstract readback_func readback_shift readback_top_TT readback_top_FF readback_def readback_database
HANDOFF_MUST_PASS := sdc_standalone_func readback_top_SS

handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST)/views $(HANDOFF_SELFTEST)/logs
	@cp $(HANDOFF_CASES)/$(DESIGN)* $(HANDOFF_SELFTEST)/views/
	@$(GDS_CMD) $(HANDOFF_CASES)/bad_gds.py $(HANDOFF_SELFTEST)/views/$(DESIGN).gds
	@$(call readback_steps,$(HANDOFF_SELFTEST)/views,$(HANDOFF_SELFTEST)/logs)
	@$(call expect_failure,handoff,$(call readback_check,$(HANDOFF_SELFTEST)/views,$(HANDOFF_SELFTEST)/logs,$(HANDOFF_SELFTEST)/readback.txt),$(HANDOFF_MUST_FAIL),$(HANDOFF_MUST_PASS))
	@grep -q "^FAIL readback_func .*not found" $(SELFTEST)/handoff.txt || { echo "selftest handoff: the unmatched pin was not reported"; exit 1; }
	@grep -q "^FAIL readback_func .*unparsed" $(SELFTEST)/handoff.txt || { echo "selftest handoff: the stray line was not reported"; exit 1; }
	@grep -q "^FAIL readback_top_TT .*exit 1" $(SELFTEST)/handoff.txt || { echo "selftest handoff: the failed run was not reported"; exit 1; }

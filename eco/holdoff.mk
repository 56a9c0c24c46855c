# RELEASE 1.3: TRAINER HOLD-OFF IN METAL
# A metal-only change on release 1.2's final database, built from its spares.
# Its sources are release 1.0's with the three patches applied in order.
HOLDOFF_RESULTS   := build/$(DESIGN)_holdoff
HOLDOFF_SOURCE    := build/holdoff/src
HOLDOFF_DESIGN    := build/holdoff/design.json
HOLDOFF_PATCH     := eco/trigger_holdoff.patch
HOLDOFF_REVISION  := 1
HOLDOFF_SPARES    := flow/holdoff_spares.txt
HOLDOFF_RTL_FILES := $(SPARE_RTL_FILES:$(SPARE_SOURCE)/%=$(HOLDOFF_SOURCE)/%)
HOLDOFF_LOGS      := $(HOLDOFF_RESULTS)/logs
HOLDOFF_VIEWS     := $(HOLDOFF_RESULTS)/views/$(DESIGN)_SS.lib
HOLDOFF_BUILT     := $(HOLDOFF_RESULTS)/synth.v $(HOLDOFF_RESULTS)/synth_spares.v $(HOLDOFF_RESULTS)/6_final.gds $(HOLDOFF_RESULTS)/6_final.odb \
  $(HOLDOFF_RESULTS)/6_final.def $(HOLDOFF_RESULTS)/scan_chains.txt $(HOLDOFF_VIEWS)
HOLDOFF_MAKE       = $(MAKE) ECO_SUBMAKE=1 RESULTS=$(HOLDOFF_RESULTS) RTL_FILES="$(HOLDOFF_RTL_FILES)" \
  $(addprefix -o ,$(HOLDOFF_BUILT))
HOLDOFF_LEFS      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: holdoff holdoff-source holdoff-synth holdoff-plan holdoff-equivalence holdoff-checks holdoff-floorplan \
  holdoff-floorplan-selftest holdoff-equivalence-selftest holdoff-handoff holdoff-slack holdoff-masks holdoff-signoff

holdoff: $(HOLDOFF_RESULTS)/6_final.gds $(HOLDOFF_RESULTS)/routed.png $(HOLDOFF_RESULTS)/spares.png $(HOLDOFF_VIEWS) \
  $(HOLDOFF_RESULTS)/masks.txt

# PATCHED SOURCES
# Release 1.2's sources with the hold-off patch, following their content
# through their stamp.
$(STAMPS)/holdoff_source.hash: $(STAMPS)/spares_source.hash $(HOLDOFF_PATCH) scripts/eco_design.py

$(HOLDOFF_SOURCE)/applied: $(STAMPS)/holdoff_source.hash $(SPARE_SOURCE)/applied
	rm -rf $(HOLDOFF_SOURCE)
	mkdir -p $(HOLDOFF_SOURCE)
	cp -r $(SPARE_SOURCE)/rtl $(SPARE_SOURCE)/tb $(SPARE_SOURCE)/doc $(SPARE_SOURCE)/design.json $(HOLDOFF_SOURCE)/
	patch -p1 --forward --no-backup-if-mismatch -d $(HOLDOFF_SOURCE) < $(HOLDOFF_PATCH)
	python3 scripts/eco_design.py --design $(HOLDOFF_SOURCE)/design.json --source $(HOLDOFF_SOURCE) --out $(HOLDOFF_DESIGN)
	@touch $@

holdoff-source: $(HOLDOFF_SOURCE)/applied

# SYNTHESIS OF THE PATCHED RTL
# The netlist that equivalence compares with. The layout never takes it.
$(HOLDOFF_RESULTS)/synth.v: $(HOLDOFF_SOURCE)/applied
	$(MAKE) ECO_SUBMAKE=1 RESULTS=$(HOLDOFF_RESULTS) RTL_FILES="$(HOLDOFF_RTL_FILES)" synth

holdoff-synth: $(HOLDOFF_RESULTS)/synth.v $(HOLDOFF_RESULTS)/synth_spares.v

# The layout keeps the spare flip-flops' names, and the sign-off command pairs
# registers by name, so its copy of the netlist names the hold-off's registers
# after the spares that carry them.
$(HOLDOFF_RESULTS)/synth_spares.v: $(HOLDOFF_RESULTS)/synth.v $(HOLDOFF_SPARES) scripts/name_spare_registers.py
	python3 scripts/name_spare_registers.py --netlist $< --out $@ --used $(HOLDOFF_SPARES) --to spares

# PLAN
# The spares of the fix by query on release 1.2's final DEF, which must give
# the committed list, the edits for the stage and the scan list with the new
# registers.
$(STAMPS)/holdoff_plan.hash: $(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/scan_chains.txt scripts/holdoff_plan.py \
  scripts/check_floorplan.py $(HOLDOFF_SPARES)

$(HOLDOFF_RESULTS)/holdoff_plan.tcl $(HOLDOFF_RESULTS)/holdoff_spares.txt $(HOLDOFF_RESULTS)/scan_chains.txt &: $(STAMPS)/holdoff_plan.hash
	@mkdir -p $(HOLDOFF_LOGS)
	python3 scripts/holdoff_plan.py --def $(SPARE_RESULTS)/6_final.def --lef $(HOLDOFF_LEFS) \
	  --chains $(SPARE_RESULTS)/scan_chains.txt --chains-out $(HOLDOFF_RESULTS)/scan_chains.txt \
	  --out $(HOLDOFF_RESULTS)/holdoff_plan.tcl --list $(HOLDOFF_RESULTS)/holdoff_spares.txt \
	  > $(HOLDOFF_LOGS)/holdoff_plan.log 2>&1 || { cat $(HOLDOFF_LOGS)/holdoff_plan.log; exit 1; }
	@diff $(HOLDOFF_SPARES) $(HOLDOFF_RESULTS)/holdoff_spares.txt \
	  || { echo "holdoff: the query gives other spares than $(HOLDOFF_SPARES)"; exit 1; }
	@grep -c "^holdoff plan:" $(HOLDOFF_LOGS)/holdoff_plan.log | sed 's/^/holdoff plan: /; s/$$/ lines/'

holdoff-plan: $(HOLDOFF_RESULTS)/holdoff_plan.tcl

# METAL-ONLY STAGE ON RELEASE 1.2'S FINAL DATABASE
# The start is filled, so the finish step adds no filler and only checks,
# reports and writes the final database.
$(STAMPS)/holdoff.hash: $(SPARE_RESULTS)/6_final.odb $(HOLDOFF_RESULTS)/holdoff_plan.tcl $(SDC_FILES) $(SHIFT_SDC_FILE) \
  $(FLOW_COMMON) flow/eco_holdoff.tcl tools/tools.mk

$(HOLDOFF_RESULTS)/5_route.odb $(HOLDOFF_RESULTS)/5_route.def &: $(STAMPS)/holdoff.hash
	@mkdir -p $(HOLDOFF_LOGS)
	ECO_START_DB=$(SPARE_RESULTS)/6_final.odb HOLDOFF_PLAN=$(HOLDOFF_RESULTS)/holdoff_plan.tcl RESULTS_DIR=$(HOLDOFF_RESULTS) \
	  $(PNR_CMD) flow/eco_holdoff.tcl > $(HOLDOFF_LOGS)/5_holdoff.log 2>&1 \
	  || { tail -30 $(HOLDOFF_LOGS)/5_holdoff.log; exit 1; }
	@grep -E "^holdoff: |^detailed route: |^(tns|wns|worst slack) " $(HOLDOFF_LOGS)/5_holdoff.log

$(STAMPS)/holdoff_finish.hash: $(HOLDOFF_RESULTS)/5_route.odb $(SDC_FILES) $(SHIFT_SDC_FILE) $(FLOW_COMMON) \
  flow/finish.tcl tools/tools.mk

$(HOLDOFF_RESULTS)/6_final.odb $(HOLDOFF_RESULTS)/6_final.def &: $(STAMPS)/holdoff_finish.hash
	RESULTS_DIR=$(HOLDOFF_RESULTS) $(PNR_CMD) flow/finish.tcl > $(HOLDOFF_LOGS)/6_finish.log 2>&1 \
	  || { tail -30 $(HOLDOFF_LOGS)/6_finish.log; exit 1; }
	@grep -E "^final: |^(tns|wns|worst slack) |^hold_cells|^cells_SL" $(HOLDOFF_LOGS)/6_finish.log

$(STAMPS)/holdoff_gds.hash: $(HOLDOFF_RESULTS)/6_final.def flow/merge_gds.py

$(HOLDOFF_RESULTS)/6_final.gds: $(STAMPS)/holdoff_gds.hash
	$(GDS_CMD) flow/merge_gds.py $(HOLDOFF_RESULTS)/6_final.def $@ > $(HOLDOFF_LOGS)/6_gds.log 2>&1 \
	  || { tail -30 $(HOLDOFF_LOGS)/6_gds.log; exit 1; }
	@tail -1 $(HOLDOFF_LOGS)/6_gds.log

$(STAMPS)/holdoff_png.hash: $(HOLDOFF_RESULTS)/6_final.def flow/picture.tcl $(FLOW_COMMON)

$(HOLDOFF_RESULTS)/routed.png: $(STAMPS)/holdoff_png.hash
	PICTURE_WIRES=1 PICTURE_DEF=$(abspath $(HOLDOFF_RESULTS)/6_final.def) PICTURE_PNG=$(abspath $@) \
	  $(PICTURE_CMD) flow/picture.tcl > $(HOLDOFF_LOGS)/routed_png.log 2>&1
	@test -s $@ || { echo "no picture written"; exit 1; }

# The spares that the fix took in black, over the islands' other spares in
# red, their tie cells in green and the revision tie cells in blue.
$(STAMPS)/holdoff_picture.hash: $(HOLDOFF_RESULTS)/6_final.def $(HOLDOFF_SPARES) scripts/spare_picture.py

$(HOLDOFF_RESULTS)/spares.png: $(STAMPS)/holdoff_picture.hash
	klayout -zz -r scripts/spare_picture.py -rd def=$(abspath $(HOLDOFF_RESULTS)/6_final.def) -rd png=$(abspath $@) \
	  -rd used=$(abspath $(HOLDOFF_SPARES)) > $(HOLDOFF_LOGS)/spares_png.log 2>&1
	@test -s $@ || { echo "no picture written"; exit 1; }

$(STAMPS)/holdoff_views.hash: $(HOLDOFF_RESULTS)/6_final.odb $(SDC_FILES) $(SHIFT_SDC_FILE) $(FLOW_COMMON) \
  flow/views.tcl tools/tools.mk

$(HOLDOFF_VIEWS): $(STAMPS)/holdoff_views.hash
	for corner in FF TT SS; do \
	  VIEW_CORNER=$$corner RESULTS_DIR=$(HOLDOFF_RESULTS) $(PNR_CMD) flow/views.tcl > $(HOLDOFF_LOGS)/7_views_$$corner.log 2>&1 \
	    || { tail -30 $(HOLDOFF_LOGS)/7_views_$$corner.log; exit 1; }; \
	done

# MASKS
# The layers whose shapes differ from release 1.2's final DEF, which are the
# masks that the change needs.
$(HOLDOFF_RESULTS)/masks.txt: $(HOLDOFF_RESULTS)/6_final.def $(SPARE_RESULTS)/6_final.def scripts/mask_diff.py
	python3 scripts/mask_diff.py --before $(SPARE_RESULTS)/6_final.def --after $(HOLDOFF_RESULTS)/6_final.def > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

holdoff-masks: $(HOLDOFF_RESULTS)/masks.txt

# CHECKS ON RELEASE 1.3
# The floorplan check holds the used spares to the committed list, the other
# spares to the spare rules and the revision to 1.
$(HOLDOFF_RESULTS)/spares.tcl: flow/spares.tcl eco/holdoff.mk
	@mkdir -p $(@D)
	sed 's/^set metal_revision .*/set metal_revision $(HOLDOFF_REVISION)/' $< > $@
	@grep -q "^set metal_revision $(HOLDOFF_REVISION)$$" $@ || { echo "holdoff: no metal_revision in $<"; exit 1; }

HOLDOFF_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.tcl --spares $(HOLDOFF_RESULTS)/spares.tcl \
  --islands flow/spare_islands.txt --used $(HOLDOFF_SPARES)

holdoff-floorplan: $(HOLDOFF_RESULTS)/6_final.def $(HOLDOFF_RESULTS)/spares.tcl
	$(HOLDOFF_FLOORPLAN) --def $(HOLDOFF_RESULTS)/6_final.def > $(HOLDOFF_RESULTS)/floorplan.txt; \
	  status=$$?; cat $(HOLDOFF_RESULTS)/floorplan.txt; exit $$status

# Release 1.2's layout against the release 1.3 plan must fail: its used spares
# are still tied and its revision is 0.
holdoff-floorplan-selftest: $(SPARE_RESULTS)/6_final.def $(HOLDOFF_RESULTS)/spares.tcl
	@if $(HOLDOFF_FLOORPLAN) --def $(SPARE_RESULTS)/6_final.def > $(HOLDOFF_RESULTS)/floorplan_selftest.txt; then \
	  cat $(HOLDOFF_RESULTS)/floorplan_selftest.txt; echo "FAIL holdoff floorplan selftest: release 1.2 passed the 1.3 plan"; exit 1; \
	else grep -E "^FAIL" $(HOLDOFF_RESULTS)/floorplan_selftest.txt; \
	  echo "PASS holdoff floorplan selftest: release 1.2 fails the 1.3 plan"; fi

holdoff-equivalence: $(HOLDOFF_RESULTS)/synth.v $(HOLDOFF_VIEWS)
	$(HOLDOFF_MAKE) EQUIV_USED=$(HOLDOFF_SPARES) equivalence

# The equivalence job must find a fault: the waiting TRIGGER's gate takes the
# hold-off's end in place of its window.
HOLDOFF_FAULT_DIR = $(shell realpath -m $(HOLDOFF_RESULTS))/equivalence_fault

holdoff-equivalence-selftest: $(HOLDOFF_RESULTS)/synth.v $(HOLDOFF_VIEWS)
	@mkdir -p $(HOLDOFF_FAULT_DIR)
	gate=$$(awk '$$1 == "held_gate" {print $$2}' $(HOLDOFF_SPARES)); \
	  perl -0pe "s/(\\b$$gate \\(\\s*\\.A\\()holdoff_held_window\\b/\$${1}holdoff_free/ or die \"no $$gate\\n\"" \
	  $(HOLDOFF_RESULTS)/views/$(DESIGN).v > $(HOLDOFF_FAULT_DIR).v
	@if $(HOLDOFF_MAKE) EQUIV_USED=$(HOLDOFF_SPARES) EQUIV_NETLIST=$(HOLDOFF_FAULT_DIR).v EQUIV_DIR=$(HOLDOFF_FAULT_DIR) \
	  equivalence > $(HOLDOFF_LOGS)/equivalence_fault.log 2>&1; then \
	  tail -5 $(HOLDOFF_LOGS)/equivalence_fault.log; echo "FAIL holdoff equivalence selftest: the fault was proved equal"; exit 1; \
	elif grep -q "exit 1$$" $(HOLDOFF_LOGS)/equivalence_fault.log; then \
	  echo "PASS holdoff equivalence selftest: the fault gives a difference"; \
	else tail -5 $(HOLDOFF_LOGS)/equivalence_fault.log; echo "FAIL holdoff equivalence selftest: no verdict on the fault"; exit 1; fi

holdoff-checks: $(HOLDOFF_RESULTS)/6_final.def $(HOLDOFF_RESULTS)/scan_chains.txt $(HOLDOFF_RESULTS)/synth.v
	$(HOLDOFF_MAKE) checks; checks=$$?; \
	$(MAKE) holdoff-floorplan; floorplan=$$?; \
	test $$checks -eq 0 -a $$floorplan -eq 0

holdoff-handoff: $(HOLDOFF_BUILT)
	$(HOLDOFF_MAKE) handoff-views

# HAND-OFF
# make handoff gives release 1.3's views, make handoff-1.2 release 1.2's.
.PHONY: handoff handoff-1.2
handoff: holdoff-handoff
handoff-1.2: spares-handoff

# SLACK OF THE TOUCHED PATHS
holdoff-slack: $(SPARE_RESULTS)/6_final.odb $(HOLDOFF_RESULTS)/6_final.odb
	SLACK_DB=$(SPARE_RESULTS)/6_final.odb SLACK_REPORT=$(HOLDOFF_RESULTS)/holdoff_slack_before.txt SLACK_GROUPS=holdoff \
	  HOLDOFF_SPARES=$(HOLDOFF_SPARES) $(PNR_CMD) scripts/eco_slack.tcl > $(HOLDOFF_LOGS)/holdoff_slack_before.log 2>&1 \
	  || { tail -20 $(HOLDOFF_LOGS)/holdoff_slack_before.log; exit 1; }
	SLACK_DB=$(HOLDOFF_RESULTS)/6_final.odb SLACK_REPORT=$(HOLDOFF_RESULTS)/holdoff_slack_after.txt SLACK_GROUPS=holdoff \
	  HOLDOFF_SPARES=$(HOLDOFF_SPARES) $(PNR_CMD) scripts/eco_slack.tcl > $(HOLDOFF_LOGS)/holdoff_slack_after.log 2>&1 \
	  || { tail -20 $(HOLDOFF_LOGS)/holdoff_slack_after.log; exit 1; }
	@awk 'NR == FNR {before[$$1 " " $$2 " " $$3] = $$4; next} \
	  {key = $$1 " " $$2 " " $$3; print key, (key in before ? before[key] : "-"), $$4}' \
	  $(HOLDOFF_RESULTS)/holdoff_slack_before.txt $(HOLDOFF_RESULTS)/holdoff_slack_after.txt | tee $(HOLDOFF_RESULTS)/holdoff_slack.txt

holdoff-signoff: $(HOLDOFF_BUILT)
	signoff run signoff/$(DESIGN)_holdoff.toml -j 8

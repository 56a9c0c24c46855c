# PORT TRACES AGAINST RELEASE 2.0
# Every bench run on release 2.0's RTL and on rtl/, each output port traced at
# every rising edge of its clock, and the two traces of each run compared, at
# the grade's period and define. The INFO version has risen from 4 to 7 since
# release 2.0, which the answers to INFO reads show in bits 15:8, and which the
# bench's INFO checks report on release 2.0.
PORT_TRACE_DIR       := $(RESULTS)/port_traces
PORT_TRACE_REFERENCE := $(PORT_TRACE_DIR)/release_20
PORT_TRACE_JOBS      := 3
PORT_TRACE_ALLOW     := s_axil_rdata:0000ff00:000
PORT_TRACE_REFERENCE_FAILURE := INFO 0x[0-9a-f]{8}, version 4, expected 7$$

.PHONY: port-traces port-traces-reference port-traces-selftest

port-traces-reference:
	rm -rf $(PORT_TRACE_REFERENCE)
	@mkdir -p $(PORT_TRACE_REFERENCE)/rtl
	git show $(RELEASE_20_COMMIT):design.json > $(PORT_TRACE_REFERENCE)/design.json
	@for file in $$(git ls-tree --name-only $(RELEASE_20_COMMIT) rtl/); do \
	  git show $(RELEASE_20_COMMIT):$$file > $(PORT_TRACE_REFERENCE)/$$file || exit 1; \
	done
	@echo "release 2.0 RTL: $$(ls $(PORT_TRACE_REFERENCE)/rtl | wc -l) files of $(RELEASE_20_COMMIT)"

port-traces: check-models port-traces-reference
	python3 scripts/port_traces.py --reference $(PORT_TRACE_REFERENCE) --out $(PORT_TRACE_DIR) --design $(GRADE_DESIGN) \
	  --simulator '$(call SIM_TRACE_CMD,{files},{top})' --models $(MACRO_MODELS) --cells $(CELL_MODELS)/*.v \
	  --allow $(PORT_TRACE_ALLOW) --reference-failure '$(PORT_TRACE_REFERENCE_FAILURE)' --jobs $(PORT_TRACE_JOBS)

# The comparison must fail on a trace with one bit of play_out_lo_data
# flipped, on a read data bit outside the answer to an INFO read, and on a
# missing, empty or unparsed trace. Release 2.0's and 3.1's traces of the same
# stretch of the bands run, with two INFO reads, must pass.
PORT_TRACE_CASES := tests/cases/port_trace
PORT_TRACE_COMPARE = python3 scripts/compare_traces.py --allow $(PORT_TRACE_ALLOW)

port-traces-selftest: SELFTEST := $(PORT_TRACE_DIR)/selftest
port-traces-selftest:
	@rm -rf $(SELFTEST)
	@mkdir -p $(SELFTEST)
	$(PORT_TRACE_COMPARE) --name release_31 $(PORT_TRACE_CASES)_release_20.txt $(PORT_TRACE_CASES)_release_31.txt
	@$(call expect_failure,port_trace_play_out,$(PORT_TRACE_COMPARE) --name flipped $(PORT_TRACE_CASES)_release_20.txt \
	  $(PORT_TRACE_CASES)_flipped_play_out.txt,play_out_lo_data flipped,play_out_hi_data s_axil_rdata)
	@$(call expect_failure,port_trace_rdata,$(PORT_TRACE_COMPARE) --name flipped $(PORT_TRACE_CASES)_release_20.txt \
	  $(PORT_TRACE_CASES)_flipped_rdata.txt,s_axil_rdata flipped,play_out_lo_data)
	@: > $(SELFTEST)/empty.txt
	@sed '5s/$$/ 0/' $(PORT_TRACE_CASES)_release_31.txt > $(SELFTEST)/unparsed.txt
	@$(call expect_failure,port_trace_missing,$(PORT_TRACE_COMPARE) $(PORT_TRACE_CASES)_release_31.txt $(SELFTEST)/missing.txt,input)
	@$(call expect_failure,port_trace_empty,$(PORT_TRACE_COMPARE) $(SELFTEST)/empty.txt $(PORT_TRACE_CASES)_release_31.txt,input)
	@$(call expect_failure,port_trace_unparsed,$(PORT_TRACE_COMPARE) $(PORT_TRACE_CASES)_release_31.txt $(SELFTEST)/unparsed.txt,input)

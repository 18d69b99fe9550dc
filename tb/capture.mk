# Scan capture check

# Netlists, scan maps and folder of the check
# Point these at another build to check it, for example the ECO top with its own synthesized netlist.
CAPTURE_BUILD ?= $(CURDIR)/build/sim/capture
CAPTURE_TOP_ROUTED ?= $(CURDIR)/build/top/flow/results/asap7/spf_top/base/6_final.v
CAPTURE_LANE_ROUTED ?= $(CURDIR)/build/lane/flow/results/asap7/spf_lane/base/6_final.v
CAPTURE_TOP_SYNTH ?= $(CURDIR)/build/top/synth/spf_top.v
CAPTURE_LANE_SYNTH ?= $(CURDIR)/build/lane/synth/spf_lane.v
CAPTURE_TOP_MAP ?= $(CURDIR)/build/top/scan/spf_top_scan_map.tsv
CAPTURE_LANE_MAP ?= $(CURDIR)/build/lane/scan/spf_lane_scan_map.tsv
CAPTURE_MACROS ?= $(wildcard $(CURDIR)/sim/macros/*.sv)
CAPTURE_SEED ?= 1
CAPTURE_EXPECT_PLUSARGS ?=

CAPTURE_KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell
CAPTURE_SOURCES = $(CAPTURE_BUILD)/cells.v $(abspath $(CAPTURE_MACROS))
CAPTURE_LOGS = grep '^spf_capture_tb: ' $(1); grep -q '^spf_capture_tb: done' $(1) || { echo "scan_capture: FAIL the run stopped early, see $(1)"; exit 1; }

.PHONY: scan-capture

# Load every chain of the routed netlists, capture once, unload, and compare with the synthesized netlists
# The routed run forces each macro's read word before the capture edge and records what its pins show, and the
# expectation run forces the recorded words.
scan-capture:
	@mkdir -p $(CAPTURE_BUILD)
	@rm -f $(CAPTURE_BUILD)/*.txt $(CAPTURE_BUILD)/*.mem $(CAPTURE_BUILD)/*.svh $(CAPTURE_BUILD)/*.log
	python3 scripts/cell_models.py --out $(CAPTURE_BUILD)/cells.v $(wildcard $(CAPTURE_KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) \
	  $(CAPTURE_KIT_MODELS)/empty.v
	python3 scripts/scan_capture.py prepare --top-routed $(CAPTURE_TOP_ROUTED) --lane-routed $(CAPTURE_LANE_ROUTED) \
	  --top-synth $(CAPTURE_TOP_SYNTH) --lane-synth $(CAPTURE_LANE_SYNTH) --top-map $(CAPTURE_TOP_MAP) \
	  --lane-map $(CAPTURE_LANE_MAP) --models $(CAPTURE_SOURCES) --seed $(CAPTURE_SEED) --out $(CAPTURE_BUILD)
	printf '%s\n' +incdir+$(CAPTURE_BUILD) $(CAPTURE_SOURCES) $(abspath $(CAPTURE_LANE_ROUTED) $(CAPTURE_TOP_ROUTED)) \
	  $(CURDIR)/tb/spf_capture_tb.sv > $(CAPTURE_BUILD)/routed.f
	printf '%s\n' +incdir+$(CAPTURE_BUILD) +define+CAPTURE_EXPECT $(CAPTURE_SOURCES) \
	  $(abspath $(CAPTURE_LANE_SYNTH) $(CAPTURE_TOP_SYNTH)) $(CURDIR)/tb/spf_capture_tb.sv > $(CAPTURE_BUILD)/expect.f
	@echo "scan_capture: simulating the routed netlists, log in $(CAPTURE_BUILD)/routed.log"
	@$(call sim4_run,spf_capture_tb,$(CAPTURE_SEED),-f $(CAPTURE_BUILD)/routed.f +capture_dir=$(CAPTURE_BUILD)) \
	  > $(CAPTURE_BUILD)/routed.log 2>&1; status=$$?; $(call CAPTURE_LOGS,$(CAPTURE_BUILD)/routed.log); exit $$status
	@echo "scan_capture: simulating the synthesized netlists, log in $(CAPTURE_BUILD)/expect.log"
	@$(call sim4_run,spf_capture_tb,$(CAPTURE_SEED),-f $(CAPTURE_BUILD)/expect.f +capture_dir=$(CAPTURE_BUILD) \
	  $(CAPTURE_EXPECT_PLUSARGS)) > $(CAPTURE_BUILD)/expect.log 2>&1; status=$$?; \
	  $(call CAPTURE_LOGS,$(CAPTURE_BUILD)/expect.log); exit $$status
	python3 scripts/scan_capture.py compare --out $(CAPTURE_BUILD)

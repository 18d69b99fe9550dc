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
CAPTURE_MAX ?= 128
CAPTURE_EXPECT_PLUSARGS ?=

# Runs side by side
# The captures are split over CAPTURE_PARTS routed runs side by side, of CAPTURE_THREADS threads each. Keep their
# product at 4 or below, because the layout runs share the machine. The simulator's compile adds threads of its own
# for a few seconds a run. A routed run takes about 1.6 GB and an expectation run about 4.4 GB, so the expectation
# runs in one part unless CAPTURE_EXPECT_PARTS says otherwise.
CAPTURE_PARTS ?= 4
CAPTURE_EXPECT_PARTS ?= 1
CAPTURE_THREADS ?= 1
CAPTURE_TIMEOUT ?= 1800

CAPTURE_KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell
CAPTURE_SOURCES = $(CAPTURE_BUILD)/cells.v $(abspath $(CAPTURE_MACROS))
CAPTURE_LOGS = grep '^spf_capture_tb: ' $(1) | grep -Ev 'capture [0-9]+(, loading| edge at| .*, 0 of [0-9]+ flops)'; \
  grep -q '^spf_capture_tb: done' $(1) || { echo "scan_capture: FAIL the run stopped early, see $(1)"; exit 1; }

# Run the parts of one netlist side by side and wait for each (file list, log name, parts, plusargs)
capture_parts = pids=""; \
  for part in $$(seq 0 $$(($(3) - 1))); do \
    timeout $(CAPTURE_TIMEOUT) $(call sim4_run,spf_capture_tb,$(CAPTURE_SEED),-f $(CAPTURE_BUILD)/$(1) \
      +capture_dir=$(CAPTURE_BUILD) +part=$$part +parts=$(3) $(4)) > $(CAPTURE_BUILD)/$(2)_$$part.log 2>&1 & \
    pids="$$pids $$!"; \
  done; \
  status=0; \
  for pid in $$pids; do wait $$pid || status=1; done; \
  for part in $$(seq 0 $$(($(3) - 1))); do \
    ( $(call CAPTURE_LOGS,$(CAPTURE_BUILD)/$(2)_$$part.log) ) || status=1; \
  done; \
  exit $$status

.PHONY: scan-capture

scan-capture: SIM_THREADS = $(CAPTURE_THREADS)

# Load every chain of the routed netlists, capture, unload, and compare with the synthesized netlists
# The planned loads open and close every clock gate. The routed runs force each macro's read word before each capture
# edge and record what its pins show, and the expectation runs force the recorded words.
scan-capture:
	@mkdir -p $(CAPTURE_BUILD)
	@rm -rf $(CAPTURE_BUILD)/*.txt $(CAPTURE_BUILD)/*.tsv $(CAPTURE_BUILD)/*.mem $(CAPTURE_BUILD)/*.svh \
	  $(CAPTURE_BUILD)/*.log $(CAPTURE_BUILD)/capture_[0-9]*
	python3 scripts/cell_models.py --out $(CAPTURE_BUILD)/cells.v $(wildcard $(CAPTURE_KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) \
	  $(CAPTURE_KIT_MODELS)/empty.v
	python3 scripts/scan_capture.py prepare --top-routed $(CAPTURE_TOP_ROUTED) --lane-routed $(CAPTURE_LANE_ROUTED) \
	  --top-synth $(CAPTURE_TOP_SYNTH) --lane-synth $(CAPTURE_LANE_SYNTH) --top-map $(CAPTURE_TOP_MAP) \
	  --lane-map $(CAPTURE_LANE_MAP) --models $(CAPTURE_SOURCES) --seed $(CAPTURE_SEED) --max-captures $(CAPTURE_MAX) \
	  $(if $(CAPTURE_UNSCANNED),--unscanned $(CAPTURE_UNSCANNED)) --out $(CAPTURE_BUILD)
	printf '%s\n' +incdir+$(CAPTURE_BUILD) $(CAPTURE_SOURCES) $(abspath $(CAPTURE_LANE_ROUTED) $(CAPTURE_TOP_ROUTED)) \
	  $(CURDIR)/tb/spf_capture_tb.sv > $(CAPTURE_BUILD)/routed.f
	printf '%s\n' +incdir+$(CAPTURE_BUILD) +define+CAPTURE_EXPECT $(CAPTURE_SOURCES) \
	  $(abspath $(CAPTURE_LANE_SYNTH) $(CAPTURE_TOP_SYNTH)) $(CURDIR)/tb/spf_capture_tb.sv > $(CAPTURE_BUILD)/expect.f
	@echo "scan_capture: simulating the routed netlists in $(CAPTURE_PARTS) parts, logs in $(CAPTURE_BUILD)/routed_*.log"
	@$(call capture_parts,routed.f,routed,$(CAPTURE_PARTS),)
	@echo "scan_capture: simulating the synthesized netlists in $(CAPTURE_EXPECT_PARTS) parts, logs in $(CAPTURE_BUILD)/expect_*.log"
	@$(call capture_parts,expect.f,expect,$(CAPTURE_EXPECT_PARTS),$(CAPTURE_EXPECT_PLUSARGS))
	python3 scripts/scan_capture.py compare --out $(CAPTURE_BUILD) --parts $(CAPTURE_PARTS) --expect-parts $(CAPTURE_EXPECT_PARTS)

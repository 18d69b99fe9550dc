# BIST map, BIST on the routed netlists and BIST timing

BIST_HANDOFF := $(HANDOFF)/spf_top/bist
BIST_SIM := $(SIM_BUILD)/bist
BIST_MAP := doc/bist_map.tsv
BIST_JOBS ?= 2
BIST_PERIOD_NS ?= 0.740
BIST_CORNERS := SS FF

HANDOFF_PARTS += handoff-bist

.PHONY: bist-map bist-map-check bist-gates bist-timing handoff-bist

# Write the map from the RTL
# Regenerate and commit it whenever the memories, collars or the sequencer change.
bist_map = python3 scripts/handoff/bist_map.py --design $(HANDOFF_TOP_DESIGN) --platform $(PLATFORM_DIR) \
  --package $(HANDOFF_TOP_SRC)/rtl/spf_pkg.sv --bench $(HANDOFF_TOP_SRC)/tb/spf_tb_tests.svh --work $(1)/elaborated --out $(2)

bist-map:
	@mkdir -p $(BIST_HANDOFF)
	$(call bist_map,$(BIST_HANDOFF),$(BIST_MAP))

# Check the committed map against the RTL and the routed netlists
bist-map-check:
	@mkdir -p $(BIST_HANDOFF)
	$(call bist_map,$(BIST_HANDOFF),$(BIST_HANDOFF)/bist_map.tsv) --compare $(BIST_MAP) \
	  --routed-top $(HANDOFF_TOP_NETLIST) --routed-lane $(HANDOFF_LANE_NETLIST)

# Build the top-level bench on both routed netlists
# The four lanes are the routed lane netlist and the top is the routed top, with the kit's cells and the memory
# models. The bench holds scan_en and test_mode at 0.
BIST_STAMP := $(BIST_SIM)/bench.sha256
BIST_BENCH := $(BIST_SIM)/obj/spf_tb
BIST_BENCH_INPUTS = $(HANDOFF_LANE_NETLIST) $(HANDOFF_TOP_NETLIST) $(wildcard sim/macros/*.sv) \
  $(addprefix $(HANDOFF_TOP_SRC)/,rtl/spf_pkg.sv model/spf_model.sv tb/spf_stimulus.sv tb/spf_tb.sv tb/spf_tb_tests.svh) \
  scripts/cell_models.py tools/tools.mk
BIST_BENCH_COMMAND = python3 scripts/cell_models.py --out $(BIST_SIM)/cells.v \
    $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_MODELS)/empty.v && \
  printf '%s\n' +incdir+$(HANDOFF_TOP_SRC)/tb $(BIST_SIM)/cells.v $(wildcard $(CURDIR)/sim/macros/*.sv) $(HANDOFF_LANE_NETLIST) \
    $(HANDOFF_TOP_NETLIST) $(addprefix $(HANDOFF_TOP_SRC)/,rtl/spf_pkg.sv model/spf_model.sv tb/spf_stimulus.sv tb/spf_tb.sv) \
    > $(BIST_SIM)/bench.f && \
  $(call sim2_build,spf_tb,$(BIST_SIM)/bench.f,$(BIST_SIM)/obj)

$(BIST_STAMP): FORCE
	@mkdir -p $(BIST_SIM) && date +%s > $(BIST_SIM)/build.start
	$(call run_stage,build,$(BIST_BENCH_INPUTS),$(BIST_BENCH_COMMAND))
	@echo "bist-gates: bench ready after $$(( $$(date +%s) - $$(cat $(BIST_SIM)/build.start) )) s"

# Run BIST clean and with one stuck bit in each memory
bist-gates: $(BIST_STAMP)
	python3 scripts/handoff/bist_gates.py --program $(BIST_BENCH) --map $(BIST_MAP) --logs $(BIST_SIM) \
	  --period $(BIST_PERIOD_NS) --jobs $(BIST_JOBS) --summary $(BIST_SIM)/summary.txt

# Time the BIST of each power group in the bist mode
# The static timer of the sign-off runs reads the sign-off layouts, one session a corner, both side by side.
bist-timing:
	@mkdir -p $(BIST_HANDOFF)
	@rm -f $(foreach corner,$(BIST_CORNERS),$(BIST_HANDOFF)/timing-$(corner).tsv)
	@pids=""; \
	for corner in $(BIST_CORNERS); do \
	  BIST_TOP=$(HANDOFF_TOP_RUN) BIST_LANE=$(HANDOFF_LANE_RUN) BIST_CORNER=$$corner BIST_SDC=$(TOP_SDC) \
	  BIST_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM BIST_OUT=$(BIST_HANDOFF)/timing-$$corner.tsv \
	    $(FLAT_STA) scripts/handoff/bist_timing.tcl > $(BIST_HANDOFF)/timing-$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h '^bist_timing: ' $(foreach corner,$(BIST_CORNERS),$(BIST_HANDOFF)/timing-$(corner).log); \
	python3 scripts/handoff/bist_timing.py $(foreach corner,$(BIST_CORNERS),--corner $(corner)=$(BIST_HANDOFF)/timing-$(corner).tsv) \
	  --period $(BIST_PERIOD_NS) --out $(BIST_HANDOFF)/timing.txt || failed=1; \
	test $$failed -eq 0

# Hand off the map, the gate-level BIST table and the timing summary
# The parts run one after the other, so that no more than two runs share the machine.
handoff-bist:
	$(MAKE) bist-map-check
	$(MAKE) bist-gates
	cp $(BIST_SIM)/summary.txt $(BIST_HANDOFF)/gates.txt
	$(MAKE) bist-timing

# Functional ECO 1 of the top: status read with clear

ECO1_BUILD := $(CURDIR)/build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/01_status_clear/*.patch))
ECO1_COPIED := rtl model tb sim

# Copy the sources and apply the change
# The frozen sources stay as they are, and the patched copy is what the ECO's synthesis, bench and sign-off read.
ECO1_SRC_STAMP := $(ECO1_SRC)/patched.sha256
ECO1_SRC_INPUTS = $(shell find $(ECO1_COPIED) -type f | sort) $(ECO1_PATCHES)
ECO1_SRC_COMMAND = rm -rf $(addprefix $(ECO1_SRC)/,$(ECO1_COPIED)) && mkdir -p $(ECO1_SRC) && cp -r $(ECO1_COPIED) $(ECO1_SRC)/ && \
  for patch in $(ECO1_PATCHES); do echo "eco1: applying $$patch"; patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done

.PHONY: eco1-src

eco1-src: $(ECO1_SRC_STAMP)

$(ECO1_SRC_STAMP): FORCE
	$(call run_stage,patch,$(ECO1_SRC_INPUTS),$(ECO1_SRC_COMMAND))

# Synthesize the changed top
# The options are those of the frozen top, with the lane as a black box.
ECO1_SYNTH := $(ECO1_BUILD)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/spf_top.v
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(TOP_RTL))
ECO1_SYNTH_STAMP := $(ECO1_SYNTH)/synth.sha256
ECO1_SYNTH_COMMAND = $(SYNTH_RUN) -top spf_top -out $(ECO1_SYNTH) -sdc $(TOP_SDC) -blackbox spf_lane \
  -block_lib "$(LANE_TIMING_VIEW)" -block_lef "$(LANE_ABSTRACT)" -files "$(ECO1_RTL)"

.PHONY: eco1-synth eco1-cones eco1-layout eco1-final eco1

eco1-synth: $(ECO1_SYNTH_STAMP)

$(ECO1_SYNTH_STAMP): FORCE eco1-src views-lane
	$(call run_stage,synth,$(ECO1_SRC_STAMP) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(LANE_TIMING_VIEW) $(LANE_ABSTRACT),$(ECO1_SYNTH_COMMAND))

# Find the changed cones against the routed netlist
# The sinks that the change reaches are listed with it. Others whose function
# differs by simulation of the two netlists are found and added, and the
# equivalence proofs of the result show that none was missed.
ECO1_CONES := $(ECO1_BUILD)/cones
ECO1_EDITS := $(ECO1_CONES)/edits.tcl
ECO1_SINKS := eco/01_status_clear/sinks.txt
ECO1_CELL_LIBS = $(foreach group,AO OA SIMPLE INVBUF,$(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_*.lib.gz)))
ECO1_CONES_STAMP := $(ECO1_CONES)/cones.sha256
ECO1_CONES_COMMAND = python3 scripts/eco_cones.py --top spf_top --new $(ECO1_NETLIST) --layout $(TOP_RESULTS)/6_final.v \
  --lef $(filter-out %tech_1x_201209.lef,$(CELL_LEFS)) $(KIT_LEF)/fakeram7_64x256.lef $(LANE_VIEWS)/spf_lane.lef \
  --lib $(ECO1_CELL_LIBS) --ignore 'scan_out*' 'u_lane*/scan_in*' --sinks $$(grep -v '^\#' $(ECO1_SINKS)) \
  --prefix eco1 --out $(ECO1_EDITS) --report $(ECO1_CONES)/cones.txt

eco1-cones: $(ECO1_CONES_STAMP)

$(ECO1_CONES_STAMP): FORCE eco1-synth final-top
	$(call run_stage,cones,$(ECO1_NETLIST) $(TOP_RESULTS)/6_final.v $(ECO1_SINKS) scripts/eco_cones.py,$(ECO1_CONES_COMMAND))

# Lay out the change on the frozen top's routed database
# The frozen database is copied in and the ECO writes the filled database that
# the stock flow's final stage reads, so the final report, the added straps
# and the GDS merge run as for the frozen top.
ECO1_WORK := $(ECO1_BUILD)/flow
ECO1_RESULTS := $(ECO1_WORK)/results/asap7/spf_top/base
ECO1_THREADS ?= 8
ECO1_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(ECO1_WORK) $(ORFS_ARGS) NUM_CORES=$(ECO1_THREADS) \
  TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) LANE_VIEWS=$(LANE_VIEWS) LANE_GDS=$(LANE_GDS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'
ECO1_LAYOUT_STAMP := $(ECO1_RESULTS)/eco.sha256
ECO1_LAYOUT_COMMAND = mkdir -p $(ECO1_RESULTS) && \
  cp $(TOP_RESULTS)/6_1_fill.odb $(ECO1_RESULTS)/6_0_frozen.odb && cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_0_frozen.sdc && \
  $(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco1/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_EDITS=$(ECO1_EDITS) ECO_SETTINGS=$(PNR_ECO_SETTINGS) && \
  cp $(ECO1_RESULTS)/6_0_frozen.sdc $(ECO1_RESULTS)/6_1_fill.sdc && cp $(ECO1_RESULTS)/6_0_frozen.sdc $(ECO1_RESULTS)/5_route.sdc

eco1-layout: $(ECO1_LAYOUT_STAMP)

$(ECO1_LAYOUT_STAMP): FORCE eco1-cones
	$(call run_stage,eco,$(TOP_RESULTS)/6_1_fill.odb $(ECO1_EDITS) flow/eco1/eco.tcl $(PNR_ECO_SETTINGS) $(TOP_SDC) $(TOP_CONFIG),$(ECO1_LAYOUT_COMMAND))

# Write the final database, netlist, parasitics and GDS of the changed top
ECO1_FINAL_STAMP := $(ECO1_RESULTS)/final.sha256
ECO1_FINAL_COMMAND = $(ECO1_FLOW) do-6_final.sdc do-6_report do-gds && \
  python3 scripts/check_via_names.py --top $(ECO1_RESULTS)/6_final.def --block $(LANE_DEF)

eco1-final: $(ECO1_FINAL_STAMP)

$(ECO1_FINAL_STAMP): FORCE eco1-layout
	$(call run_stage,final,$(ECO1_RESULTS)/6_1_fill.odb flow/top/final_report.tcl flow/top/mesh.tcl flow/top/bumps.tcl $(TOP_CONFIG) $(LANE_GDS),$(ECO1_FINAL_COMMAND))

eco1: eco1-final

# Run the project's own checks on the ECO top
# Each reads the ECO top's sign-off run, netlists and layout in place of the frozen top's, into folders of its own.
ECO1_RUN = $(SIGNOFF_RUNS)/spf_top_eco1

.PHONY: eco1-checks

eco1-checks:
	@failed=0; \
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_RUN=$(ECO1_RUN) FLAT_WORK=$(SIGNOFF_RUNS)/flat-eco1 || failed=1; \
	$(MAKE) --no-print-directory check-targets CHECK_TOP_RUN=$(ECO1_RUN) || failed=1; \
	$(MAKE) --no-print-directory drop-check DROP_TOP_RUN=$(ECO1_RUN) DROP_DEF=$(ECO1_RESULTS)/6_final.def \
	  DROP_WORK=$(SIGNOFF_RUNS)/drop-eco1 || failed=1; \
	$(call check_floorplan,top,$(ECO1_RESULTS)/6_final.def,$(CELL_LEFS) $(KIT_LEF)/fakeram7_64x256.lef \
	  $(LANE_VIEWS)/spf_lane.lef,flow/top/config.mk,$(TOP_BUILD)/scan/spf_top_scan_map.tsv) || failed=1; \
	$(MAKE) --no-print-directory xcheck XCHECK_SOURCES=$(ECO1_SRC) XCHECK_LOG=$(SIM_BUILD)/eco1/xcheck.log || failed=1; \
	$(MAKE) --no-print-directory scan-shift TOP_FINAL_NETLIST=$(ECO1_RESULTS)/6_final.v SCAN_BUILD=$(SIM_BUILD)/eco1/scan || failed=1; \
	$(MAKE) --no-print-directory scan-capture CAPTURE_TOP_ROUTED=$(ECO1_RESULTS)/6_final.v CAPTURE_TOP_SYNTH=$(ECO1_NETLIST) \
	  CAPTURE_MACROS="$(wildcard $(ECO1_SRC)/sim/macros/*.sv)" CAPTURE_BUILD=$(SIM_BUILD)/eco1/capture || failed=1; \
	$(MAKE) --no-print-directory eco1-layers || failed=1; \
	test $$failed -eq 0

# Check the ECO in CI
# The patched bench runs on the patched RTL, and the ECO top gets the layout checks of the frozen top, its
# equivalence with the patched synthesis, and the frozen check.
.PHONY: check-eco1-function layout-check-eco1

check-eco1-function: eco1-src
	$(SIGNOFF) run signoff/spf_top_eco1.toml -j $(SIGNOFF_JOBS) --only design,bench --out $(SIGNOFF_CI)/eco1-function

layout-check-eco1: eco1
	$(SIGNOFF) run signoff/spf_top_eco1.toml -j $(SIGNOFF_LAYOUT_JOBS) --only $(LAYOUT_CHECKS),equiv,frozen \
	  --out $(SIGNOFF_CI)/eco1-layout

# Report the layers and cells that the ECO changed against the frozen top
.PHONY: eco1-layers

eco1-layers:
	python3 scripts/def_layers.py --before $(TOP_RESULTS)/6_final.def --after $(ECO1_RESULTS)/6_final.def \
	  | tee $(ECO1_BUILD)/layers.txt

# Draw the ECO top with the cells that the frozen top lacks in red
.PHONY: picture-eco1

picture-eco1:
	$(PICTURE_PYTHON) scripts/block_picture.py --top-def $(ECO1_RESULTS)/6_final.def --lane-def $(LANE_RESULTS)/6_final.def \
	  --lane-lef $(LANE_VIEWS)/spf_lane.lef --lef $(CELL_LEFS) $(KIT_LEF)/fakeram7_64x256.lef \
	  --mark-new $(TOP_RESULTS)/6_final.def --out $(CURDIR)/doc/images/eco1.png

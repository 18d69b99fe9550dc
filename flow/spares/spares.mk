# Spare cells in the base layers of the lane and the top

SPARES_BUILD := $(CURDIR)/build/spares
SPARES_THREADS ?= 8
SPARE_LIBS = $(addprefix $(PLATFORM_DIR)/lib/NLDM/,asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)
SPARE_PLAN_ARGS = --lib $(SPARE_LIBS) --rc $(PLATFORM_DIR)/setRC.tcl --period-ps 740 --slew-ps 66 --allowance-um 3 --focus-cover 2

# Logic most likely to change at each level
# Lane: the column control (offsets, valids, inputs), the bound compare and the merge.
# Top: command decode, ingress, collector, staging and BIST sequencing.
SPARE_FOCUS_lane = '^u_merge\.' '\.u_column\.(above_low|below_high|offset)' '^(tuple_code_in|row_in|query_in)' 'valid'
SPARE_FOCUS_top = '^u_cmd_decode\.' '^u_ingress\.' '^u_collector\.' '^u_staging\.' '^u_bist_seq\.'

# Layers of the tie nets
# In the top's crowded corners, tie nets held to M2 and M3, or to M2 to M4,
# made the router reroute their neighbours without converging, so the top's
# take what the router needs there. Their pins are on M1 at every level.
SPARE_TIE_LAYERS_lane = M2-M3
SPARE_TIE_LAYERS_top = M2-M7

# Plan a level's clusters from its final layout (level, DEF, LEFs)
spare_plan_command = python3 scripts/spare_plan.py --level $(1) --def $(2) --lef $(3) $(SPARE_PLAN_ARGS) \
  --focus $(SPARE_FOCUS_$(1)) --plan $(SPARES_BUILD)/$(1)/plan.tsv --clusters $(SPARES_BUILD)/$(1)/clusters.tsv

# Lane
SPARES_LANE_WORK := $(SPARES_BUILD)/lane/flow
SPARES_LANE_RESULTS := $(SPARES_LANE_WORK)/results/asap7/spf_lane/base
SPARES_LANE_VIEWS := $(SPARES_BUILD)/lane/views
SPARES_LANE_GDS := $(SPARES_LANE_RESULTS)/6_final.gds
SPARES_LANE_LEFS = $(filter-out %tech_1x_201209.lef,$(CELL_LEFS))
SPARES_LANE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(LANE_CONFIG) WORK_HOME=$(SPARES_LANE_WORK) $(ORFS_ARGS) \
  NUM_CORES=$(SPARES_THREADS) LANE_BUILD=$(LANE_BUILD) LANE_SDC=$(LANE_SDC) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*'

.PHONY: spares-lane-plan spares-lane-layout spares-lane-final spares-lane-views spares-lane

SPARES_LANE_PLAN_STAMP := $(SPARES_BUILD)/lane/plan.sha256
SPARES_LANE_PLAN_COMMAND = $(call spare_plan_command,lane,$(LANE_RESULTS)/6_final.def,$(SPARES_LANE_LEFS))

spares-lane-plan: $(SPARES_LANE_PLAN_STAMP)

$(SPARES_LANE_PLAN_STAMP): FORCE final-lane
	$(call run_stage,plan,$(LANE_RESULTS)/6_final.def scripts/spare_plan.py,$(SPARES_LANE_PLAN_COMMAND))

# Lay the spares into the routed lane
# The lane's filled database is copied in, and the stage writes the filled
# database that the stock flow's final stage reads.
SPARES_LANE_LAYOUT_STAMP := $(SPARES_LANE_RESULTS)/spares.sha256
SPARES_LANE_LAYOUT_COMMAND = mkdir -p $(SPARES_LANE_RESULTS) && \
  cp $(LANE_RESULTS)/6_1_fill.odb $(SPARES_LANE_RESULTS)/6_0_base.odb && cp $(LANE_RESULTS)/6_1_fill.sdc $(SPARES_LANE_RESULTS)/6_0_base.sdc && \
  $(SPARES_LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spares/spares.tcl RUN_LOG_NAME_STEM=6_0_spares \
    SPARE_PLAN=$(SPARES_BUILD)/lane/plan.tsv SPARE_SDC=$(LANE_SDC) SPARE_TIE_LAYERS=$(SPARE_TIE_LAYERS_lane) && \
  cp $(SPARES_LANE_RESULTS)/6_0_base.sdc $(SPARES_LANE_RESULTS)/6_1_fill.sdc && \
  cp $(SPARES_LANE_RESULTS)/6_0_base.sdc $(SPARES_LANE_RESULTS)/5_route.sdc

spares-lane-layout: $(SPARES_LANE_LAYOUT_STAMP)

$(SPARES_LANE_LAYOUT_STAMP): FORCE spares-lane-plan
	$(call run_stage,spares,$(LANE_RESULTS)/6_1_fill.odb $(SPARES_BUILD)/lane/plan.tsv flow/spares/spares.tcl $(LANE_SDC) \
	  $(LANE_CONFIG),$(SPARES_LANE_LAYOUT_COMMAND))

# Write the spared lane's final database, netlist, parasitics and GDS
SPARES_LANE_FINAL_STAMP := $(SPARES_LANE_RESULTS)/final.sha256
SPARES_LANE_FINAL_COMMAND = $(SPARES_LANE_FLOW) do-6_final.sdc do-6_report do-gds

spares-lane-final: $(SPARES_LANE_FINAL_STAMP)

$(SPARES_LANE_FINAL_STAMP): FORCE spares-lane-layout
	$(call run_stage,final,$(SPARES_LANE_RESULTS)/6_1_fill.odb $(LANE_CONFIG),$(SPARES_LANE_FINAL_COMMAND))

# Write the spared lane's views for the top, one corner a session
SPARES_LANE_VIEWS_STAMP := $(SPARES_LANE_VIEWS)/views.sha256
spares_lane_view = LANE_STAGE=6_final LANE_VIEWS=$(SPARES_LANE_VIEWS) LANE_RESULTS=$(SPARES_LANE_RESULTS) LANE_SDC=$(LANE_SDC) \
  LANE_SPEF=$(SPARES_LANE_RESULTS)/6_final.spef LANE_CORNER=$(1) $(PNR) flow/lane/abstract.tcl
SPARES_LANE_VIEWS_COMMAND = mkdir -p $(SPARES_LANE_VIEWS) && $(call spares_lane_view,slow) && $(call spares_lane_view,typical) && \
  $(call spares_lane_view,fast) && cp $(SPARES_LANE_RESULTS)/6_final.v $(SPARES_LANE_VIEWS)/spf_lane.v && \
  cp $(SPARES_LANE_RESULTS)/6_final.spef $(SPARES_LANE_VIEWS)/spf_lane.spef

spares-lane-views: $(SPARES_LANE_VIEWS_STAMP)

$(SPARES_LANE_VIEWS_STAMP): FORCE spares-lane-final
	$(call run_stage,views,flow/lane/abstract.tcl $(LANE_SDC) $(SPARES_LANE_RESULTS)/6_final.odb $(SPARES_LANE_RESULTS)/6_final.spef,$(SPARES_LANE_VIEWS_COMMAND))

spares-lane: spares-lane-views

# Top
SPARES_TOP_WORK := $(SPARES_BUILD)/top/flow
SPARES_TOP_RESULTS := $(SPARES_TOP_WORK)/results/asap7/spf_top/base
SPARES_TOP_LEFS = $(SPARES_LANE_LEFS) $(KIT_LEF)/fakeram7_64x256.lef $(SPARES_LANE_VIEWS)/spf_lane.lef
SPARES_TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(SPARES_TOP_WORK) $(ORFS_ARGS) \
  NUM_CORES=$(SPARES_THREADS) TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) LANE_VIEWS=$(SPARES_LANE_VIEWS) \
  LANE_GDS=$(SPARES_LANE_GDS) DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: spares-top-plan spares-top-layout spares-top-final spares-top spares

SPARES_TOP_PLAN_STAMP := $(SPARES_BUILD)/top/plan.sha256
SPARES_TOP_PLAN_COMMAND = $(call spare_plan_command,top,$(ECO1_RESULTS)/6_final.def,$(SPARES_TOP_LEFS))

spares-top-plan: $(SPARES_TOP_PLAN_STAMP)

$(SPARES_TOP_PLAN_STAMP): FORCE eco1 spares-lane-views
	$(call run_stage,plan,$(ECO1_RESULTS)/6_final.def scripts/spare_plan.py,$(SPARES_TOP_PLAN_COMMAND))

# Lay the spares into the routed ECO top
SPARES_TOP_LAYOUT_STAMP := $(SPARES_TOP_RESULTS)/spares.sha256
SPARES_TOP_LAYOUT_COMMAND = mkdir -p $(SPARES_TOP_RESULTS) && \
  cp $(ECO1_RESULTS)/6_1_fill.odb $(SPARES_TOP_RESULTS)/6_0_base.odb && cp $(ECO1_RESULTS)/6_1_fill.sdc $(SPARES_TOP_RESULTS)/6_0_base.sdc && \
  $(SPARES_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spares/spares.tcl RUN_LOG_NAME_STEM=6_0_spares \
    SPARE_PLAN=$(SPARES_BUILD)/top/plan.tsv SPARE_SDC=$(TOP_SDC) SPARE_TIE_LAYERS=$(SPARE_TIE_LAYERS_top) && \
  cp $(SPARES_TOP_RESULTS)/6_0_base.sdc $(SPARES_TOP_RESULTS)/6_1_fill.sdc && \
  cp $(SPARES_TOP_RESULTS)/6_0_base.sdc $(SPARES_TOP_RESULTS)/5_route.sdc

spares-top-layout: $(SPARES_TOP_LAYOUT_STAMP)

$(SPARES_TOP_LAYOUT_STAMP): FORCE spares-top-plan
	$(call run_stage,spares,$(ECO1_RESULTS)/6_1_fill.odb $(SPARES_BUILD)/top/plan.tsv flow/spares/spares.tcl $(TOP_SDC) \
	  $(TOP_CONFIG),$(SPARES_TOP_LAYOUT_COMMAND))

# Write the spared top's final database with the spared lane's GDS merged in
SPARES_TOP_FINAL_STAMP := $(SPARES_TOP_RESULTS)/final.sha256
SPARES_TOP_FINAL_COMMAND = $(SPARES_TOP_FLOW) do-6_final.sdc do-6_report do-gds && \
  python3 scripts/check_via_names.py --top $(SPARES_TOP_RESULTS)/6_final.def --block $(SPARES_LANE_RESULTS)/6_final.def

spares-top-final: $(SPARES_TOP_FINAL_STAMP)

$(SPARES_TOP_FINAL_STAMP): FORCE spares-top-layout
	$(call run_stage,final,$(SPARES_TOP_RESULTS)/6_1_fill.odb flow/top/final_report.tcl flow/top/mesh.tcl flow/top/bumps.tcl \
	  $(TOP_CONFIG) $(SPARES_LANE_GDS),$(SPARES_TOP_FINAL_COMMAND))

spares-top: spares-top-final

spares: spares-lane spares-top

# Measure the input slews that the plan's reach assumes
# The plan's --slew-ps is the median printed here, on the lane's sign-off parasitics at SS.
.PHONY: spare-slews

spare-slews:
	SLEW_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM SLEW_NETLIST=$(LANE_RESULTS)/6_final.v SLEW_SPEF=$(SIGNOFF_RUNS)/spf_lane/parasitics/SS.spef \
	  SLEW_SDC=$(LANE_SDC) $(FLAT_STA) scripts/spare_slews.tcl 2>&1 | grep '^spare_slews: '

# Run the project's own checks on the spared top with four spared lanes
# Each reads the spared levels' sign-off runs, netlists and layouts in place of the earlier ones, into folders of its own.
# The lane's floorplan check reads its placed layout, whose utilization it judges, and which the spare stage leaves as it is.
SPARES_LANE_RUN = $(SIGNOFF_RUNS)/spf_lane_spares
SPARES_TOP_RUN = $(SIGNOFF_RUNS)/spf_top_spares
SPARES_LANE_ARGS = FLAT_LANE_RUN=$(SPARES_LANE_RUN) CHECK_LANE_RUN=$(SPARES_LANE_RUN) CHECK_LANE_VIEWS=$(SPARES_LANE_VIEWS) \
  DROP_LANE_RUN=$(SPARES_LANE_RUN) DROP_LANE_VIEWS=$(SPARES_LANE_VIEWS) LANE_FINAL_NETLIST=$(SPARES_LANE_RESULTS)/6_final.v

.PHONY: spares-checks

spares-checks:
	@failed=0; \
	$(MAKE) --no-print-directory flat-timing $(SPARES_LANE_ARGS) FLAT_TOP_RUN=$(SPARES_TOP_RUN) \
	  FLAT_WORK=$(SIGNOFF_RUNS)/flat-spares || failed=1; \
	$(MAKE) --no-print-directory check-targets $(SPARES_LANE_ARGS) CHECK_TOP_RUN=$(SPARES_TOP_RUN) || failed=1; \
	$(MAKE) --no-print-directory drop-check $(SPARES_LANE_ARGS) DROP_TOP_RUN=$(SPARES_TOP_RUN) \
	  DROP_DEF=$(SPARES_TOP_RESULTS)/6_final.def DROP_WORK=$(SIGNOFF_RUNS)/drop-spares || failed=1; \
	$(call check_floorplan,top,$(SPARES_TOP_RESULTS)/6_final.def,$(CELL_LEFS) $(KIT_LEF)/fakeram7_64x256.lef \
	  $(SPARES_LANE_VIEWS)/spf_lane.lef,flow/top/config.mk,$(TOP_BUILD)/scan/spf_top_scan_map.tsv) || failed=1; \
	$(call check_floorplan,lane,$(LANE_PLACED_DEF),$(CELL_LEFS),flow/lane/config.mk,$(LANE_BUILD)/scan/spf_lane_scan_map.tsv) \
	  || failed=1; \
	$(MAKE) --no-print-directory xcheck XCHECK_SOURCES=$(ECO1_SRC) XCHECK_LOG=$(SIM_BUILD)/spares/xcheck.log || failed=1; \
	$(MAKE) --no-print-directory scan-shift $(SPARES_LANE_ARGS) TOP_FINAL_NETLIST=$(SPARES_TOP_RESULTS)/6_final.v \
	  SCAN_BUILD=$(SIM_BUILD)/spares/scan || failed=1; \
	$(MAKE) --no-print-directory scan-capture CAPTURE_TOP_ROUTED=$(SPARES_TOP_RESULTS)/6_final.v \
	  CAPTURE_LANE_ROUTED=$(SPARES_LANE_RESULTS)/6_final.v CAPTURE_TOP_SYNTH=$(ECO1_NETLIST) \
	  CAPTURE_MACROS="$(wildcard $(ECO1_SRC)/sim/macros/*.sv)" CAPTURE_BUILD=$(SIM_BUILD)/spares/capture || failed=1; \
	$(MAKE) --no-print-directory check-spares || failed=1; \
	$(MAKE) --no-print-directory spares-layers || failed=1; \
	test $$failed -eq 0

# Report the layers and cells that the spare stage changed at each level
.PHONY: spares-layers

spares-layers:
	python3 scripts/def_layers.py --before $(LANE_RESULTS)/6_final.def --after $(SPARES_LANE_RESULTS)/6_final.def \
	  | tee $(SPARES_BUILD)/lane/layers.txt
	python3 scripts/def_layers.py --before $(ECO1_RESULTS)/6_final.def --after $(SPARES_TOP_RESULTS)/6_final.def \
	  | tee $(SPARES_BUILD)/top/layers.txt

# Check the spared levels in CI
# The spared lane and the spared top are the levels that are handed over, so CI judges their layouts with their
# frozen checks (the goals need the bench figures of a whole run), proves the spared lane's netlist equal to the RTL, and holds both to the spare plan.
.PHONY: layout-check-spares-lane layout-check-spares-top equiv-spares-lane

layout-check-spares-lane: spares-lane
	$(SIGNOFF) run signoff/spf_lane_spares.toml -j $(SIGNOFF_LAYOUT_JOBS) --only $(LAYOUT_CHECKS),frozen \
	  --out $(SIGNOFF_CI)/lane-spares-layout

layout-check-spares-top: spares-top
	$(SIGNOFF) run signoff/spf_top_spares.toml -j $(SIGNOFF_LAYOUT_JOBS) --only $(LAYOUT_CHECKS),equiv,frozen \
	  --out $(SIGNOFF_CI)/top-spares-layout

equiv-spares-lane: spares-lane-final
	$(MAKE) --no-print-directory equiv-lane LANE_EQUIV_NETLIST=$(SPARES_LANE_RESULTS)/6_final.v

.PHONY: check-spares-built

check-spares-built: spares
	$(MAKE) --no-print-directory check-spares

# Draw the spared top with the spare cells that the ECO top lacks in red
.PHONY: picture-spares

picture-spares:
	$(PICTURE_PYTHON) scripts/block_picture.py --top-def $(SPARES_TOP_RESULTS)/6_final.def \
	  --lane-def $(SPARES_LANE_RESULTS)/6_final.def --lane-lef $(SPARES_LANE_VIEWS)/spf_lane.lef \
	  --lef $(CELL_LEFS) $(KIT_LEF)/fakeram7_64x256.lef --mark-new $(ECO1_RESULTS)/6_final.def \
	  --out $(CURDIR)/doc/images/spares.png

# Lane layout targets

LANE_BUILD ?= $(CURDIR)/build/lane
LANE_NETLIST ?= $(LANE_BUILD)/synth/spf_lane.v
LANE_SDC ?= $(CURDIR)/constraints/spf_lane.sdc
LANE_VIEWS ?= $(LANE_BUILD)/views
LANE_WORK = $(LANE_BUILD)/flow
LANE_RESULTS = $(LANE_WORK)/results/asap7/spf_lane/base
LANE_STAMPS = $(LANE_WORK)/stamps
LANE_CONFIG = flow/lane/config.mk

# Hooks whose dates the stock flow checks
# They are marked as old (-o), so only their content decides, through the stamps below.
LANE_DATED_HOOKS = $(addprefix $(CURDIR)/flow/lane/,macros.tcl taps.tcl pdn.tcl)

# Run the stock flow on the lane settings
# The flow's own reports stay on, because the run records quote their slack. The platform overwrites DONT_USE_CELLS, so the list goes on the command line, and it leaves SDFH free for the resizer.
LANE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) $(ORFS_ARGS) \
  SKIP_REPORT_METRICS=0 LANE_BUILD=$(LANE_BUILD) LANE_SDC=$(LANE_SDC) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*' \
  $(call orfs_keep_synthesis,$(LANE_RESULTS)) $(addprefix -o ,$(LANE_DATED_HOOKS))

# Settings of each stage after the floorplan, by name in config.mk
# Every other setting counts as a floorplan setting.
LANE_KEYS_place = PLACE_DENSITY GPL_% POST_GLOBAL_PLACE_TCL SCAN_STITCH_TCL SCAN_CHAINS SCAN_MAX_LENGTH SCAN_MAP_FILE LANE_PORT_BUFFER
LANE_KEYS_cts = LANE_CLOCK_% CTS_% PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
LANE_KEYS_route = %_GLOBAL_ROUTE_% GLOBAL_ROUTE_% SKIP_INCREMENTAL_REPAIR %_DETAIL_ROUTE_TCL DETAILED_ROUTE_% DRT_% FILL_CELLS
LANE_KEYS_final = USE_FILL %_FINAL_REPORT_TCL GDS_%
lane_empty :=
lane_space := $(lane_empty) $(lane_empty)
lane_pattern = ^export ($(subst $(lane_space),|,$(subst %,[A-Z0-9_]*,$(strip $(1))))) *[?:]?=
lane_settings = grep -E '$(call lane_pattern,$(1))' $(LANE_CONFIG) || true
lane_floorplan_settings = grep -vE '^(\#|$$)|$(call lane_pattern,$(LANE_KEYS_place) $(LANE_KEYS_cts) $(LANE_KEYS_route) $(LANE_KEYS_final))' $(LANE_CONFIG)

# Redo a stage whose inputs changed in content
# The stamp holds a sha256 over the stage's hooks and settings (arguments: stage, hook files, command that prints the settings, first database). Comment and blank lines are left out, so a changed comment redoes nothing. A changed hash removes the stage's first database, and the flow's date checks redo it and every later stage.
define lane_check
	@mkdir -p $(LANE_STAMPS) $(LANE_RESULTS)
	@hash=$$({ for file in $(2); do grep -vE '^[[:space:]]*(\#|$$)' $$file | sha256sum; done; $(3); } | sha256sum | cut -c1-64); \
	if [ "$$(cat $(LANE_STAMPS)/$(1).sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "lane: $(1) inputs unchanged"; \
	else \
	  echo "lane: $(1) inputs changed, redoing from $(4)"; \
	  rm -f $(LANE_RESULTS)/$(4).odb; \
	  echo "$$hash" > $(LANE_STAMPS)/$(1).sha256; \
	fi
endef

# Save a stage's DEF beside its database
lane_def = [ $(LANE_RESULTS)/$(1).odb.def -nt $(LANE_RESULTS)/$(1).odb ] || $(LANE_FLOW) $(1).odb.def

.PHONY: lane-inputs lane-check-floorplan lane-check-place lane-check-cts lane-check-route lane-check-final
.PHONY: floorplan-lane lef-lane place-lane cts-lane grt-lane route-lane final-lane views-lane abstract-lane equiv-lane clean-lane

# Start the flow from the synthesized netlist
# The flow is told that its synthesis results are old, so it never runs its own synthesis. A netlist or constraint file of new content is copied in, and removing 1_synth makes the flow start again there.
lane-inputs: $(LANE_NETLIST) $(LANE_SDC)
	@mkdir -p $(LANE_RESULTS)
	@for pair in "$(LANE_NETLIST) 1_2_yosys.v" "$(LANE_SDC) 1_2_yosys.sdc"; do \
	  set -- $$pair; \
	  if ! cmp -s $$1 $(LANE_RESULTS)/$$2; then \
	    echo "lane: $$1 changed, starting again from the netlist"; \
	    cp $$1 $(LANE_RESULTS)/$$2; \
	    rm -f $(LANE_RESULTS)/1_synth.odb $(LANE_RESULTS)/1_synth.sdc; \
	  fi; \
	done

# Check each stage's inputs
lane-check-floorplan: lane-inputs
	$(call lane_check,floorplan,flow/lane/post_floorplan.tcl flow/scan/swap_flops.tcl,$(lane_floorplan_settings); printf '%s' "$(subst ",,$(LANE_FLOW))",2_1_floorplan)
	$(call lane_check,macros,flow/lane/macros.tcl,true,2_2_floorplan_macro)
	$(call lane_check,taps,flow/lane/taps.tcl,true,2_3_floorplan_tapcell)
	$(call lane_check,grid,flow/lane/pdn.tcl flow/lane/pins.tcl,true,2_4_floorplan_pdn)

lane-check-place: lane-check-floorplan
	$(call lane_check,place,flow/lane/post_global_place.tcl flow/scan/stitch_chains.tcl,$(call lane_settings,$(LANE_KEYS_place)),3_1_place_gp_skip_io)

lane-check-cts: lane-check-place
	$(call lane_check,cts,flow/lane/pre_cts.tcl flow/lane/post_cts.tcl $(LANE_SDC),$(call lane_settings,$(LANE_KEYS_cts)),4_1_cts)

lane-check-route: lane-check-cts
	$(call lane_check,route,flow/lane/pre_route.tcl flow/lane/post_route.tcl,$(call lane_settings,$(LANE_KEYS_route)),5_1_grt)

lane-check-final: lane-check-route
	$(call lane_check,final,,$(call lane_settings,$(LANE_KEYS_final)),6_1_fill)

# Run the stages
floorplan-lane: lane-check-floorplan
	$(LANE_FLOW) floorplan
	$(call lane_def,2_floorplan)

place-lane: floorplan-lane lane-check-place
	$(LANE_FLOW) place
	$(call lane_def,3_place)

cts-lane: place-lane lane-check-cts
	$(LANE_FLOW) cts
	$(call lane_def,4_cts)

grt-lane: cts-lane lane-check-route
	$(LANE_FLOW) grt
	$(call lane_def,5_1_grt)

route-lane: grt-lane
	$(LANE_FLOW) route
	$(call lane_def,5_route)

# Write the final database, netlist, parasitics and GDS
# The GDS is streamed by the flow's KLayout merge. The flow merges again on
# every call, and each merge writes a new date into the GDS, which a sign-off
# verdict on the old GDS then no longer covers. So the stage runs only when
# the routed database or the final stamp has changed in content.
LANE_FINAL_STAMP = $(LANE_STAMPS)/final_done.sha256
final-lane: route-lane lane-check-final
	@hash=$$(cat $(LANE_RESULTS)/5_route.odb $(LANE_STAMPS)/final.sha256 | sha256sum | cut -c1-64); \
	if [ -f $(LANE_RESULTS)/6_final.gds ] && [ "$$(cat $(LANE_FINAL_STAMP) 2>/dev/null)" = "$$hash" ]; then \
	  echo "lane: final stage up to date"; \
	else \
	  $(LANE_FLOW) finish && echo "$$hash" > $(LANE_FINAL_STAMP); \
	fi

# Write the abstract early, then with the timing view
lef-lane: floorplan-lane
	mkdir -p $(LANE_VIEWS)
	LANE_STAGE=2_floorplan LANE_VIEWS=$(LANE_VIEWS) LANE_RESULTS=$(LANE_RESULTS) \
	  $(PNR) flow/lane/abstract.tcl

abstract-lane: place-lane
	mkdir -p $(LANE_VIEWS)
	LANE_STAGE=3_place LANE_VIEWS=$(LANE_VIEWS) LANE_RESULTS=$(LANE_RESULTS) LANE_SDC=$(LANE_SDC) LANE_CORNER=slow \
	  $(PNR) flow/lane/abstract.tcl
	LANE_STAGE=3_place LANE_VIEWS=$(LANE_VIEWS) LANE_RESULTS=$(LANE_RESULTS) LANE_SDC=$(LANE_SDC) LANE_CORNER=fast \
	  $(PNR) flow/lane/abstract.tcl

# Write the views of the routed lane for the top
# Each corner is written in a session of its own, with the flow's extracted parasitics.
LANE_VIEWS_STAMP = $(LANE_VIEWS)/views.sha256
lane_view = LANE_STAGE=6_final LANE_VIEWS=$(LANE_VIEWS) LANE_RESULTS=$(LANE_RESULTS) LANE_SDC=$(LANE_SDC) \
  LANE_SPEF=$(LANE_RESULTS)/6_final.spef LANE_CORNER=$(1) $(PNR) flow/lane/abstract.tcl
LANE_VIEWS_COMMAND = { $(call lane_view,slow) && $(call lane_view,typical) && $(call lane_view,fast) && \
  cp $(LANE_RESULTS)/6_final.v $(LANE_VIEWS)/spf_lane.v && cp $(LANE_RESULTS)/6_final.spef $(LANE_VIEWS)/spf_lane.spef; }

views-lane: $(LANE_VIEWS_STAMP)

$(LANE_VIEWS_STAMP): final-lane FORCE
	$(call run_stage,views,flow/lane/abstract.tcl $(LANE_SDC) $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef,$(LANE_VIEWS_COMMAND))

clean-lane:
	rm -rf $(LANE_WORK)

# Prove the routed netlist equal to the RTL
# The checker refuses a path through the build link, so it runs in the real folder with its inputs one folder below. Scan is held off, and the chain outputs are taken out of both designs, because the RTL ties them to 0.
LANE_EQUIV = $(shell readlink -f $(LANE_BUILD))/equiv
LANE_EQUIV_NETLIST ?= $(LANE_RESULTS)/6_final.v
LANE_EQUIV_LIBS = $(foreach flavor,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(flavor)_SS_nldm_211120.lib.gz INVBUF_$(flavor)_SS_nldm_220122.lib.gz OA_$(flavor)_SS_nldm_211120.lib.gz \
  SEQ_$(flavor)_SS_nldm_220123.lib SIMPLE_$(flavor)_SS_nldm_211120.lib.gz)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

equiv-lane: final-lane
	rm -rf $(LANE_EQUIV)
	mkdir -p $(LANE_EQUIV)/inputs
	cp -r $(LANE_BUILD)/synth/stages $(LANE_EQUIV)/inputs/stages
	$(call equiv_ref,spf_lane,$(LANE_EQUIV)/inputs/rtl.v,$(LANE_RTL),$(LANE_EQUIV_LIBS),,scan_out) > $(LANE_EQUIV)/reference.log 2>&1
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
	  $(LANE_EQUIV_NETLIST) > $(LANE_EQUIV)/inputs/routed.v
	! grep -q 'output.*scan_out' $(LANE_EQUIV)/inputs/routed.v
	$(call equiv_job,spf_lane,inputs/rtl.v,inputs/routed.v,$(LANE_EQUIV_LIBS),inputs/stages,clk,scan_en:0) > $(LANE_EQUIV)/job.yaml
	cd $(LANE_EQUIV) && $(EQUIV_RUN) --config job.yaml 2>&1 | tee equiv.log

# Top layout targets

TOP_BUILD ?= $(CURDIR)/build/top
TOP_NETLIST ?= $(TOP_BUILD)/synth/spf_top.v
TOP_SDC ?= $(CURDIR)/constraints/spf_top.sdc
LANE_VIEWS ?= $(CURDIR)/build/lane/views
LANE_GDS ?= $(CURDIR)/build/lane/flow/results/asap7/spf_lane/base/6_final.gds
LANE_DEF ?= $(CURDIR)/build/lane/flow/results/asap7/spf_lane/base/6_final.def
TOP_WORK = $(TOP_BUILD)/flow
TOP_RESULTS = $(TOP_WORK)/results/asap7/spf_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/spf_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_CONFIG = flow/top/config.mk

# Files whose dates the stock flow checks
# They are marked as old (-o), so only their content decides, through the stamps below.
TOP_DATED_HOOKS = $(addprefix $(CURDIR)/flow/top/,macro_place.tcl tapcell.tcl pdn.tcl)
TOP_DATED_VIEWS = $(LANE_VIEWS)/spf_lane.lef $(LANE_VIEWS)/spf_lane_SS.lib

# Run the stock flow on the top settings
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) $(ORFS_ARGS) \
  TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) LANE_VIEWS=$(LANE_VIEWS) LANE_GDS=$(LANE_GDS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  $(call orfs_keep_synthesis,$(TOP_RESULTS)) $(addprefix -o ,$(TOP_DATED_HOOKS) $(TOP_DATED_VIEWS))

# Settings of each stage after the floorplan, by name in config.mk
# Every other setting counts as a floorplan setting.
TOP_KEYS_place = PLACE_DENSITY GPL_% PRE_GLOBAL_PLACE_SKIP_IO_TCL PRE_IO_PLACEMENT_TCL IO_PLACER_% POST_GLOBAL_PLACE_TCL POST_DETAIL_PLACE_TCL \
  PRE_REPAIR_TIMING_POST_PLACE_TCL POST_REPAIR_TIMING_POST_PLACE_TCL DONT_BUFFER_PORTS TOP_PORT_BUFFER SCAN_STITCH_TCL SCAN_CHAINS SCAN_MAX_LENGTH SCAN_MAP_FILE
TOP_KEYS_cts = TOP_CLOCK_LAYER LANE_INSERTION_% LANE_CLOCK_% CTS_% PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING \
  HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN TOP_VT_FLOOR
TOP_KEYS_route = POST_DETAIL_ROUTE_TCL TOP_ECO_% MIN_CLK_ROUTING_LAYER %_GLOBAL_ROUTE_% GLOBAL_ROUTE_% SKIP_INCREMENTAL_REPAIR DETAILED_ROUTE_% DRT_% FILL_CELLS
TOP_KEYS_final = USE_FILL %_FINAL_REPORT_TCL GDS_% ADDITIONAL_GDS
top_empty :=
top_space := $(top_empty) $(top_empty)
top_pattern = ^export ($(subst $(top_space),|,$(subst %,[A-Z0-9_]*,$(strip $(1))))) *[?:]?=
top_settings = grep -E '$(call top_pattern,$(1))' $(TOP_CONFIG) || true
top_floorplan_settings = grep -vE '^(\#|$$)|$(call top_pattern,$(TOP_KEYS_place) $(TOP_KEYS_cts) $(TOP_KEYS_route) $(TOP_KEYS_final))' $(TOP_CONFIG)

# Redo a stage whose inputs changed in content
# Arguments: stage, hook files, command that prints the settings, first database. Comment and blank lines of the hooks are left out.
define top_check
	@mkdir -p $(TOP_STAMPS) $(TOP_RESULTS)
	@hash=$$({ for file in $(2); do grep -vE '^[[:space:]]*(\#|$$)' $$file | sha256sum; done; $(3); } | sha256sum | cut -c1-64); \
	if [ "$$(cat $(TOP_STAMPS)/$(1).sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "top: $(1) inputs unchanged"; \
	else \
	  echo "top: $(1) inputs changed, redoing from $(4)"; \
	  rm -f $(TOP_RESULTS)/$(4).odb; \
	  echo "$$hash" > $(TOP_STAMPS)/$(1).sha256; \
	fi
endef

# Save a stage's DEF beside its database
top_def = [ $(TOP_RESULTS)/$(1).odb.def -nt $(TOP_RESULTS)/$(1).odb ] || $(TOP_FLOW) $(1).odb.def

.PHONY: top-inputs top-check-floorplan top-check-place top-check-cts top-check-route top-check-final
.PHONY: floorplan-top place-top cts-top grt-top route-top final-top congestion-top pictures-top clean-top

# Start the flow from the synthesized netlist
# A netlist, constraint file or lane abstract of new content is copied in or noted, and removing 1_synth makes the flow start again there.
top-inputs: $(TOP_NETLIST) $(TOP_SDC)
	@mkdir -p $(TOP_RESULTS) $(TOP_STAMPS)
	@for pair in "$(TOP_NETLIST) 1_2_yosys.v" "$(TOP_SDC) 1_2_yosys.sdc"; do \
	  set -- $$pair; \
	  if ! cmp -s $$1 $(TOP_RESULTS)/$$2; then \
	    echo "top: $$1 changed, starting again from the netlist"; \
	    cp $$1 $(TOP_RESULTS)/$$2; \
	    rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc; \
	  fi; \
	done
	@hash=$$(sha256sum < $(LANE_VIEWS)/spf_lane.lef); \
	if [ "$$(cat $(TOP_STAMPS)/abstract.sha256 2>/dev/null)" != "$$hash" ]; then \
	  echo "top: lane abstract changed, starting again from the netlist"; \
	  rm -f $(TOP_RESULTS)/1_synth.odb; \
	  echo "$$hash" > $(TOP_STAMPS)/abstract.sha256; \
	fi

# Check each stage's inputs
top-check-floorplan: top-inputs
	$(call top_check,floorplan,flow/top/post_floorplan.tcl flow/top/geometry.tcl flow/scan/swap_flops.tcl,$(top_floorplan_settings); printf '%s' "$(subst ",,$(TOP_FLOW))",2_1_floorplan)
	$(call top_check,macros,flow/top/macro_place.tcl,true,2_2_floorplan_macro)
	$(call top_check,taps,flow/top/tapcell.tcl,true,2_3_floorplan_tapcell)
	$(call top_check,grid,flow/top/pdn.tcl flow/top/bumps.tcl,true,2_4_floorplan_pdn)

top-check-place: top-check-floorplan
	$(call top_check,place,flow/top/regions.tcl flow/top/pins.tcl flow/top/post_global_place.tcl flow/top/post_detail_place.tcl flow/top/buffer_stacks.tcl flow/top/repair_timing.tcl flow/top/post_repair_timing.tcl flow/top/clock_util.tcl flow/scan/stitch_chains.tcl,$(call top_settings,$(TOP_KEYS_place)); cat $(LANE_VIEWS)/spf_lane_SS.lib $(LANE_VIEWS)/spf_lane_FF.lib | sha256sum,3_1_place_gp_skip_io)

top-check-cts: top-check-place
	$(call top_check,cts,flow/top/pre_cts.tcl flow/top/post_cts.tcl flow/top/clock_util.tcl flow/top/buffer_stacks.tcl flow/top/recover_vt.tcl $(TOP_SDC),$(call top_settings,$(TOP_KEYS_cts)),4_1_cts)

top-check-route: top-check-cts
	$(call top_check,route,flow/top/eco.tcl flow/top/clock_util.tcl flow/top/recover_vt.tcl,$(call top_settings,$(TOP_KEYS_route)),5_1_grt)

top-check-final: top-check-route
	$(call top_check,final,flow/top/final_report.tcl flow/top/mesh.tcl flow/top/bumps.tcl,$(call top_settings,$(TOP_KEYS_final)); sha256sum < $(LANE_GDS),6_1_fill)

# Run the stages
floorplan-top: top-check-floorplan
	$(TOP_FLOW) floorplan
	$(call top_def,2_floorplan)

# The timing repair after placement is a study of placed timing. The clock
# tree starts from 3_place, and its own hook repairs setup and hold.
place-top: floorplan-top top-check-place
	$(TOP_FLOW) place
	$(call top_def,3_place)
	$(TOP_FLOW) place_repair_timing
	$(call top_def,3_6_place_repair_timing)

cts-top: place-top top-check-cts
	$(TOP_FLOW) cts
	$(call top_def,4_cts)

grt-top: cts-top top-check-route
	$(TOP_FLOW) grt
	$(call top_def,5_1_grt)

route-top: grt-top
	$(TOP_FLOW) route
	$(call top_def,5_route)

# Write the final database, netlist, parasitics and GDS
# The GDS is merged by the flow's KLayout script, with the lane GDS in it. The merge keeps one cell
# of each name, so a top via named as a lane via but drawn otherwise would redraw the lane.
final-top: route-top top-check-final
	$(TOP_FLOW) finish
	python3 scripts/check_via_names.py --top $(TOP_RESULTS)/6_final.def --block $(LANE_DEF)

# Time the placed top and route it globally
congestion-top: place-top
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/congestion.tcl RUN_LOG_NAME_STEM=3_congestion

# Draw the layout after each stage that exists, and the congestion of the spine
# Pictures are drawn by OpenROAD from the DEF.
TOP_PICTURE = QT_QPA_PLATFORM=offscreen TOP_RESULTS=$(TOP_RESULTS) TOP_BUILD=$(TOP_BUILD) \
  LANE_VIEWS=$(LANE_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -threads $(FLOW_THREADS)
TOP_PICTURE_STAGES = 2_floorplan 3_place 5_1_grt 6_final

pictures-top:
	@for stage in $(TOP_PICTURE_STAGES); do \
	  if [ -f $(TOP_RESULTS)/$$stage.odb.def ] || [ -f $(TOP_RESULTS)/$$stage.def ]; then \
	    echo "top: drawing $$stage"; \
	    TOP_STAGE=$$stage $(TOP_PICTURE) -exit flow/top/pictures.tcl > $(TOP_BUILD)/pictures_$$stage.log 2>&1 || exit 1; \
	  fi; \
	done

clean-top:
	rm -rf $(TOP_WORK)

# Lane layout targets

LANE_BUILD ?= $(CURDIR)/build/lane
LANE_NETLIST ?= $(LANE_BUILD)/synth/spf_lane.v
LANE_SDC ?= $(CURDIR)/constraints/spf_lane.sdc
LANE_VIEWS ?= $(LANE_BUILD)/views
LANE_WORK = $(LANE_BUILD)/flow
LANE_RESULTS = $(LANE_WORK)/results/asap7/spf_lane/base

# Run the stock flow on the lane settings
# The flow's own reports stay on, because the run records quote their slack. The platform overwrites DONT_USE_CELLS, so the list goes on the command line, and it leaves SDFH free for the resizer.
LANE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk WORK_HOME=$(LANE_WORK) $(ORFS_ARGS) \
  SKIP_REPORT_METRICS=0 LANE_BUILD=$(LANE_BUILD) LANE_SDC=$(LANE_SDC) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*' \
  $(call orfs_keep_synthesis,$(LANE_RESULTS))

.PHONY: floorplan-lane place-lane abstract-lane lef-lane clean-lane

# Start the flow from the synthesized netlist
# The flow is told that its synthesis results are old, so it never runs its own synthesis, and it would not see a new netlist either. Removing 1_synth makes it start again from there.
$(LANE_RESULTS)/1_2_yosys.v: $(LANE_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(LANE_RESULTS)/1_synth.odb $(LANE_RESULTS)/1_synth.sdc

$(LANE_RESULTS)/1_2_yosys.sdc: $(LANE_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(LANE_RESULTS)/1_synth.odb $(LANE_RESULTS)/1_synth.sdc

# Redo the stage that sources a changed hook
# The flow tracks only its own stage scripts, so a changed hook or setting removes the database of the stage that reads it, and the flow starts again there.
LANE_STAMPS = $(LANE_WORK)/stamps

$(LANE_STAMPS)/floorplan: flow/lane/config.mk flow/lane/post_floorplan.tcl flow/scan/swap_flops.tcl
	rm -f $(LANE_RESULTS)/2_1_floorplan.odb
	mkdir -p $(@D)
	touch $@

$(LANE_STAMPS)/pins: flow/lane/pins.tcl
	rm -f $(LANE_RESULTS)/2_4_floorplan_pdn.odb
	mkdir -p $(@D)
	touch $@

$(LANE_STAMPS)/stitch: flow/lane/post_global_place.tcl flow/scan/stitch_chains.tcl
	rm -f $(LANE_RESULTS)/3_3_place_gp.odb
	mkdir -p $(@D)
	touch $@

floorplan-lane: $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc $(LANE_STAMPS)/floorplan $(LANE_STAMPS)/pins
	$(LANE_FLOW) floorplan
	[ $(LANE_RESULTS)/2_floorplan.odb.def -nt $(LANE_RESULTS)/2_floorplan.odb ] || $(LANE_FLOW) 2_floorplan.odb.def

place-lane: floorplan-lane $(LANE_STAMPS)/stitch
	$(LANE_FLOW) place
	[ $(LANE_RESULTS)/3_place.odb.def -nt $(LANE_RESULTS)/3_place.odb ] || $(LANE_FLOW) 3_place.odb.def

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

clean-lane:
	rm -rf $(LANE_WORK)

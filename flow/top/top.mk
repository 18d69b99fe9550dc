# Top layout targets

TOP_BUILD ?= $(CURDIR)/build/top
TOP_NETLIST ?= $(TOP_BUILD)/synth/spf_top.v
TOP_SDC ?= $(CURDIR)/constraints/spf_top.sdc
LANE_VIEWS ?= $(CURDIR)/build/lane/views
TOP_WORK = $(TOP_BUILD)/flow
TOP_RESULTS = $(TOP_WORK)/results/asap7/spf_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/spf_top/base
TOP_THREADS ?= 4

TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  TOP_BUILD=$(TOP_BUILD) \
  TOP_SDC=$(TOP_SDC) \
  LANE_VIEWS=$(LANE_VIEWS) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*' \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# Layout pictures are drawn by OpenROAD from the DEF
TOP_PICTURE = QT_QPA_PLATFORM=offscreen TOP_RESULTS=$(TOP_RESULTS) TOP_BUILD=$(TOP_BUILD) \
  LANE_VIEWS=$(LANE_VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  openroad -no_splash -threads $(TOP_THREADS)

.PHONY: floorplan-top place-top congestion-top pictures-top clean-top

# Start the flow from the synthesized netlist
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	cp $< $@

floorplan-top: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) floorplan
	$(TOP_FLOW) 2_floorplan.odb.def

place-top: floorplan-top
	$(TOP_FLOW) place
	$(TOP_FLOW) place_repair_timing
	$(TOP_FLOW) 3_place.odb.def 3_6_place_repair_timing.odb.def

# Route the placed top globally for its congestion and timing
congestion-top: place-top
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/congestion.tcl RUN_LOG_NAME_STEM=3_congestion

pictures-top: place-top
	TOP_STAGE=2_floorplan $(TOP_PICTURE) -exit flow/top/pictures.tcl
	TOP_STAGE=3_6_place_repair_timing $(TOP_PICTURE) -exit flow/top/pictures.tcl

clean-top:
	rm -rf $(TOP_WORK)

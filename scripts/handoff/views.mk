# Hand-off views of the lane and the top

HANDOFF_PARTS += handoff-views

VIEWS_LANE := $(HANDOFF)/spf_lane
VIEWS_TOP := $(HANDOFF)/spf_top
VIEWS_CHECK := $(VIEWS_TOP)/check
VIEWS_CORNERS := SS TT FF
VIEWS_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VIEWS_SCRIPTS := $(CURDIR)/scripts/handoff
VIEWS_STA ?= $(FLAT_STA)
VIEWS_PYTHON ?= python3
VIEWS_LANE_CAPTURE_SDC := $(CURDIR)/constraints/spf_lane_capture.sdc
VIEWS_TOP_CAPTURE_SDC := $(CURDIR)/constraints/spf_top_capture.sdc
VIEWS_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Inputs from the layout and the sign-off runs
VIEWS_LANE_GDS = $(HANDOFF_LANE_RESULTS)/6_final.gds
VIEWS_LANE_NETLIST = $(HANDOFF_LANE_RESULTS)/6_final.v
VIEWS_LANE_SPEF = $(HANDOFF_LANE_RUN)/parasitics
VIEWS_TOP_GDS = $(HANDOFF_TOP_RESULTS)/6_final.gds
VIEWS_TOP_ODB = $(HANDOFF_TOP_RESULTS)/6_final.odb
VIEWS_TOP_NETLIST = $(HANDOFF_TOP_NETLIST)
VIEWS_TOP_SPEF = $(HANDOFF_TOP_RUN)/parasitics
VIEWS_INPUTS = $(VIEWS_LANE_GDS) $(VIEWS_LANE_NETLIST) $(HANDOFF_LANE_VIEWS)/spf_lane.lef \
  $(foreach corner,$(VIEWS_CORNERS),$(HANDOFF_LANE_VIEWS)/spf_lane_$(corner).lib $(VIEWS_LANE_SPEF)/$(corner).spef $(VIEWS_TOP_SPEF)/$(corner).spef) \
  $(VIEWS_TOP_GDS) $(VIEWS_TOP_ODB) $(VIEWS_TOP_NETLIST) $(LANE_SDC) $(TOP_SDC)

VIEWS_LANE_FILES = $(addprefix $(VIEWS_LANE)/spf_lane,.gds .lef .v _budgets.rst \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))
VIEWS_TOP_FILES = $(addprefix $(VIEWS_TOP)/spf_top,.gds .lef .v _budgets.rst $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef)) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/spf_top_$(corner).lib)

.PHONY: handoff-views handoff-views-inputs

# Keep the files of the comparison, which make would otherwise delete as intermediate
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(addprefix $(VIEWS_CHECK)/,spf_top_$(corner).lib routed_$(corner).tsv view_$(corner).tsv))

# Build both levels, the top's timing views last
# Each view of the top enters the hand-off only once it agrees with the static timer. With make -k a failed comparison leaves the rest in place.
handoff-views: handoff-views-inputs $(VIEWS_LANE)/README.rst $(VIEWS_TOP)/README.rst
	@echo "handoff-views: done, views in $(VIEWS_LANE) and $(VIEWS_TOP)"

$(VIEWS_LANE)/README.rst: $(VIEWS_LANE_FILES) $(VIEWS_SCRIPTS)/views_readme.py
	$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/views_readme.py --design spf_lane --folder $(VIEWS_LANE)

$(VIEWS_TOP)/README.rst: $(VIEWS_TOP_FILES) $(VIEWS_SCRIPTS)/views_readme.py
	$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/views_readme.py --design spf_top --folder $(VIEWS_TOP)

# Refuse to start without every input
handoff-views-inputs:
	@missing=0; \
	for file in $(VIEWS_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff-views: FAIL missing input $$file"; missing=1; fi; \
	done; \
	test $$missing -eq 0
	@echo "handoff-views: all $(words $(VIEWS_INPUTS)) inputs present"

# Run a step into its log (log, command), and print its own lines
define views_step
	@mkdir -p $(dir $(1)) $(@D)
	@echo "handoff-views: $(notdir $@), log in $(1)"
	@{ $(2); } > $(1) 2>&1 || { tail -n 20 $(1); rm -f $@; echo "handoff-views: FAIL $(notdir $@), see $(1)"; exit 1; }
	@grep -hE '^(views|budgets)_[a-z_]+: ' $(1) || true
endef

# Copy a file that needs no work
define views_copy
	@mkdir -p $(@D)
	cp $< $@
endef

# Lane
$(VIEWS_LANE)/spf_lane.gds: $(VIEWS_LANE_GDS)
	$(call views_step,$(VIEWS_LANE)/logs/gds.log,$(VIEWS_KLAYOUT_PYTHON) $(VIEWS_SCRIPTS)/views_gds_check.py $< --cell spf_lane)
	$(views_copy)

$(VIEWS_LANE)/spf_lane.lef: $(HANDOFF_LANE_VIEWS)/spf_lane.lef
	$(views_copy)

$(VIEWS_LANE)/spf_lane.v: $(VIEWS_LANE_NETLIST)
	$(views_copy)

$(VIEWS_LANE)/spf_lane_%.lib: $(HANDOFF_LANE_VIEWS)/spf_lane_%.lib
	$(views_copy)

$(VIEWS_LANE)/spf_lane_%.spef: $(VIEWS_LANE_SPEF)/%.spef
	$(views_copy)

# Read a level's port delays in one mode (folder, design, netlist, constraints, mode, block view)
views_budgets = BUDGETS_NETLIST=$(3) BUDGETS_DESIGN=$(2) BUDGETS_LIB_DIR=$(VIEWS_LIB_DIR) BUDGETS_SDC=$(4) BUDGETS_MODE=$(5) \
  $(if $(6),BUDGETS_BLOCK_LIB=$(6)) BUDGETS_OUT=$(1)/budgets/$(2)_$(5).sdc $(VIEWS_STA) $(VIEWS_SCRIPTS)/budgets_ports.tcl

$(VIEWS_LANE)/spf_lane_budgets.rst: $(VIEWS_LANE_NETLIST) $(LANE_SDC) $(VIEWS_LANE_CAPTURE_SDC) $(VIEWS_SCRIPTS)/budgets_ports.tcl \
  $(VIEWS_SCRIPTS)/budgets_table.py
	@mkdir -p $(VIEWS_LANE)/budgets
	$(call views_step,$(VIEWS_LANE)/logs/budgets_func.log,$(call views_budgets,$(VIEWS_LANE),spf_lane,$(VIEWS_LANE_NETLIST),$(LANE_SDC),func))
	$(call views_step,$(VIEWS_LANE)/logs/budgets_shift.log,$(call views_budgets,$(VIEWS_LANE),spf_lane,$(VIEWS_LANE_NETLIST),$(LANE_SDC),shift))
	$(call views_step,$(VIEWS_LANE)/logs/budgets_capture.log,$(call views_budgets,$(VIEWS_LANE),spf_lane,$(VIEWS_LANE_NETLIST),$(VIEWS_LANE_CAPTURE_SDC),capture))
	$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/budgets_table.py --design spf_lane --reference "the lane's registers" \
	  --mission $(VIEWS_LANE)/budgets/spf_lane_func.sdc --shift $(VIEWS_LANE)/budgets/spf_lane_shift.sdc \
	  --capture $(VIEWS_LANE)/budgets/spf_lane_capture.sdc --out $@

# Top layout, abstract, netlist and parasitics
$(VIEWS_TOP)/spf_top.gds: $(VIEWS_TOP_GDS)
	$(call views_step,$(VIEWS_TOP)/logs/gds.log,$(VIEWS_KLAYOUT_PYTHON) $(VIEWS_SCRIPTS)/views_gds_check.py $< --top spf_top --cell spf_lane --copies 4)
	$(views_copy)

$(VIEWS_TOP)/spf_top.lef: $(VIEWS_TOP_ODB) $(VIEWS_SCRIPTS)/views_top_abstract.tcl
	$(call views_step,$(VIEWS_TOP)/logs/abstract.log,VIEWS_ODB=$< VIEWS_OUT=$@ $(PNR) $(VIEWS_SCRIPTS)/views_top_abstract.tcl)

$(VIEWS_TOP)/spf_top.v: $(VIEWS_TOP_NETLIST)
	$(views_copy)

$(VIEWS_TOP)/spf_top_%.spef: $(VIEWS_TOP_SPEF)/%.spef
	$(views_copy)

# Top timing view of a corner, written for the comparison
$(VIEWS_CHECK)/spf_top_%.lib: $(VIEWS_TOP_ODB) $(VIEWS_TOP_SPEF)/%.spef $(HANDOFF_LANE_VIEWS)/spf_lane_%.lib $(TOP_SDC) \
  $(VIEWS_SCRIPTS)/views_top_model.tcl $(VIEWS_SCRIPTS)/views_libraries.tcl
	$(call views_step,$(VIEWS_TOP)/logs/model_$*.log,VIEWS_ODB=$(VIEWS_TOP_ODB) VIEWS_CORNER=$* VIEWS_LIB_DIR=$(VIEWS_LIB_DIR) \
	  VIEWS_LANE_LIB=$(HANDOFF_LANE_VIEWS)/spf_lane_$*.lib VIEWS_SPEF=$(VIEWS_TOP_SPEF)/$*.spef VIEWS_SDC=$(TOP_SDC) VIEWS_OUT=$@ \
	  $(PNR) $(VIEWS_SCRIPTS)/views_top_model.tcl)

# Port figures of the routed top and of the view
$(VIEWS_CHECK)/routed_%.tsv: $(VIEWS_TOP_NETLIST) $(VIEWS_TOP_SPEF)/%.spef $(HANDOFF_LANE_VIEWS)/spf_lane_%.lib $(TOP_SDC) \
  $(VIEWS_SCRIPTS)/views_port_timing.tcl $(VIEWS_SCRIPTS)/views_libraries.tcl
	$(call views_step,$(VIEWS_TOP)/logs/routed_$*.log,PORTS_SOURCE=routed PORTS_CORNER=$* PORTS_LIB_DIR=$(VIEWS_LIB_DIR) \
	  PORTS_NETLIST=$(VIEWS_TOP_NETLIST) PORTS_LANE_LIB=$(HANDOFF_LANE_VIEWS)/spf_lane_$*.lib PORTS_SPEF=$(VIEWS_TOP_SPEF)/$*.spef \
	  PORTS_SDC=$(TOP_SDC) PORTS_OUT=$@ $(VIEWS_STA) $(VIEWS_SCRIPTS)/views_port_timing.tcl)

$(VIEWS_CHECK)/view_%.tsv: $(VIEWS_CHECK)/spf_top_%.lib $(TOP_SDC) $(VIEWS_SCRIPTS)/views_port_timing.tcl
	$(call views_step,$(VIEWS_TOP)/logs/view_$*.log,PORTS_SOURCE=view PORTS_CORNER=$* PORTS_LIB_DIR=$(VIEWS_LIB_DIR) \
	  PORTS_VIEW=$< PORTS_SDC=$(TOP_SDC) PORTS_OUT=$@ $(VIEWS_STA) $(VIEWS_SCRIPTS)/views_port_timing.tcl)

# Hand a view over once its ports agree with the routed top
$(VIEWS_TOP)/spf_top_%.lib: $(VIEWS_CHECK)/spf_top_%.lib $(VIEWS_CHECK)/routed_%.tsv $(VIEWS_CHECK)/view_%.tsv $(VIEWS_SCRIPTS)/views_compare.py
	$(call views_step,$(VIEWS_CHECK)/compare_$*.txt,$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/views_compare.py --corner $* \
	  --routed $(VIEWS_CHECK)/routed_$*.tsv --view $(VIEWS_CHECK)/view_$*.tsv)
	$(views_copy)

# Top port budgets against the measured mean clock arrival
$(VIEWS_TOP)/spf_top_budgets.rst: $(VIEWS_TOP_NETLIST) $(TOP_SDC) $(VIEWS_TOP_CAPTURE_SDC) $(HANDOFF_LANE_VIEWS)/spf_lane_SS.lib $(VIEWS_SCRIPTS)/budgets_ports.tcl \
  $(VIEWS_SCRIPTS)/budgets_table.py $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/routed_$(corner).tsv)
	@mkdir -p $(VIEWS_TOP)/budgets
	$(call views_step,$(VIEWS_TOP)/logs/budgets_func.log,$(call views_budgets,$(VIEWS_TOP),spf_top,$(VIEWS_TOP_NETLIST),$(TOP_SDC),func,$(HANDOFF_LANE_VIEWS)/spf_lane_SS.lib))
	$(call views_step,$(VIEWS_TOP)/logs/budgets_shift.log,$(call views_budgets,$(VIEWS_TOP),spf_top,$(VIEWS_TOP_NETLIST),$(TOP_SDC),shift,$(HANDOFF_LANE_VIEWS)/spf_lane_SS.lib))
	$(call views_step,$(VIEWS_TOP)/logs/budgets_capture.log,$(call views_budgets,$(VIEWS_TOP),spf_top,$(VIEWS_TOP_NETLIST),$(VIEWS_TOP_CAPTURE_SDC),capture,$(HANDOFF_LANE_VIEWS)/spf_lane_SS.lib))
	$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/budgets_table.py --design spf_top --reference "the top's port registers" \
	  --mission $(VIEWS_TOP)/budgets/spf_top_func.sdc --shift $(VIEWS_TOP)/budgets/spf_top_shift.sdc \
	  --capture $(VIEWS_TOP)/budgets/spf_top_capture.sdc --out $@ \
	  --arrival $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_CHECK)/routed_$(corner).tsv)

# Pauraque-SPF build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk

# Levels and folders
LANE_BUILD := $(CURDIR)/build/lane
TOP_BUILD := $(CURDIR)/build/top
LANE_VIEWS := $(LANE_BUILD)/views
LANE_SDC := $(CURDIR)/constraints/spf_lane.sdc
TOP_SDC := $(CURDIR)/constraints/spf_top.sdc
LANE_SYNTH := $(LANE_BUILD)/synth
TOP_SYNTH := $(TOP_BUILD)/synth
LANE_NETLIST := $(LANE_SYNTH)/spf_lane.v
TOP_NETLIST := $(TOP_SYNTH)/spf_top.v
SIM_BUILD := $(CURDIR)/build/sim
SIGNOFF ?= signoff
# Cores of each sign-off run: CI runs up to three side by side, a whole sign-off runs alone
# A layout check of CI times four modes at three corners and then audits the constraints of each mode at SS. Nine jobs
# leave the capture mode's audit for a second wave, and twelve slowed the top's chain beside it more than that costs.
SIGNOFF_JOBS ?= 4
SIGNOFF_LAYOUT_JOBS ?= 9
SIGNOFF_WHOLE_JOBS ?= 12
SIGNOFF_CI := $(CURDIR)/build/signoff-ci

# Read the source lists from the design descriptions
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))$(2)))')
LANE_RTL := $(call design_list,designs/spf_lane.json,["files"])
TOP_RTL := $(call design_list,designs/spf_top.json,["files"])
BENCH_FILE_LIST := tb/bench.f

# Run a stage only when its inputs change
# The stamp holds a sha256 over the input files and the command, so a stage is redone when their content changes, whatever the dates say.
stage_hash = { sha256sum $(sort $(patsubst $(CURDIR)/%,%,$(2))) && printf '%s' '$(subst ','\'',$(subst $(CURDIR)/,,$(3)))'; } | sha256sum | cut -c1-64
define run_stage
	@mkdir -p $(@D)
	@hash=$$($(stage_hash)); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ]; then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running, log in $(@D)/$(1).log"; \
	  rm -f $@; \
	  $(3) 2>&1 | tee $(@D)/$(1).log && echo "$$hash" > $@; \
	fi
endef

# Targets that the layout fragments extend
ALL_TARGETS := synth-lane synth-top sim
CI_TARGETS := check-top-function check-lane-function xcheck early check-floorplan equiv-top check-eco2-function \
  layout-check-spares-lane equiv-spares-lane layout-check-eco2 check-spares-built check-spares-eco2-built
ifneq ($(wildcard tb/spf_xcheck_tb.sv),)
ALL_TARGETS += xcheck
endif

.PHONY: all ci synth-lane synth-top sim sim-lane xcheck early early-lane early-top check layout-check-lane layout-check-top FORCE

FORCE:

# Synthesize the lane
LANE_SYNTH_STAMP := $(LANE_SYNTH)/synth.sha256
LANE_SYNTH_COMMAND = $(SYNTH_RUN) -top spf_lane -out $(LANE_SYNTH) -sdc $(LANE_SDC) -files "$(LANE_RTL)"

synth-lane: $(LANE_SYNTH_STAMP)

$(LANE_SYNTH_STAMP): FORCE
	$(call run_stage,synth,$(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(LANE_SYNTH_COMMAND))

$(LANE_NETLIST): $(LANE_SYNTH_STAMP) ;

# Synthesize the top with the lane as a black box
# The lane's slow timing view and abstract are read once the lane layout has written them.
TOP_SYNTH_STAMP := $(TOP_SYNTH)/synth.sha256
LANE_TIMING_VIEW = $(LANE_VIEWS)/spf_lane_SS.lib
LANE_ABSTRACT = $(LANE_VIEWS)/spf_lane.lef
TOP_SYNTH_COMMAND = $(SYNTH_RUN) -top spf_top -out $(TOP_SYNTH) -sdc $(TOP_SDC) -blackbox spf_lane \
  -block_lib "$(LANE_TIMING_VIEW)" -block_lef "$(LANE_ABSTRACT)" -files "$(TOP_RTL)"

synth-top: $(TOP_SYNTH_STAMP)

$(TOP_SYNTH_STAMP): FORCE views-lane
	$(call run_stage,synth,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(LANE_TIMING_VIEW) $(LANE_ABSTRACT),$(TOP_SYNTH_COMMAND))

$(TOP_NETLIST): $(TOP_SYNTH_STAMP) ;

# Build the two-state benches
# Each bench runs from the project root, each run with the clock period appended last, as sign-off runs it. The simulator's closing lines start with a dash and are not the bench's.
bench_sources = $(shell sed -e '/^+/d' -e 's|$${FLOW_HOME}|$(FLOW_HOME)|' $(1))
BENCH_PLUSARGS = $(shell python3 -c 'import json; print("\n".join(json.load(open("designs/spf_top.json"))["bench"]["plusargs"]))' | tr ' ' '~')
SIM_STAMP := $(SIM_BUILD)/bench.sha256
SIM_COMMAND = $(call sim2_build,spf_tb,$(BENCH_FILE_LIST),$(SIM_BUILD)/obj)

# The lane-level bench is an extra bench of the lane's sign-off configuration, which gives its runs.
LANE_BENCH_FILE_LIST := tb/spf_lane_bench.f
LANE_BENCH_PLUSARGS = $(shell python3 -c 'import tomllib; print("\n".join(tomllib.load(open("signoff/spf_lane.toml", "rb"))["extra_bench"][0]["plusargs"]))' | tr ' ' '~')
SIM_LANE_BUILD := $(SIM_BUILD)/lane
SIM_LANE_STAMP := $(SIM_LANE_BUILD)/bench.sha256
SIM_LANE_COMMAND = $(call sim2_build,spf_lane_tb,$(LANE_BENCH_FILE_LIST),$(SIM_LANE_BUILD)/obj)

# Run a bench once for each plusargs entry (program, entries, log folder)
define bench_runs
@set -f; failed=0; \
	for run in $(2); do \
	  args="$${run//\~/ }"; \
	  name=$$(echo "$${args//+/}" | tr ' ' ','); \
	  $(1) $$args +period_ns=0.740 > $(3)/$$name.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(3)/$$name.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(3)/$$name.log; then \
	    echo "sim: $$name passed"; \
	  else \
	    echo "sim: $$name FAILED, see $(3)/$$name.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
endef

$(SIM_STAMP): FORCE
	$(call run_stage,build,$(BENCH_FILE_LIST) $(call bench_sources,$(BENCH_FILE_LIST)),$(SIM_COMMAND))

sim: $(SIM_STAMP)
	$(call bench_runs,$(SIM_BUILD)/obj/spf_tb,$(BENCH_PLUSARGS),$(SIM_BUILD))

$(SIM_LANE_STAMP): FORCE
	$(call run_stage,build,$(LANE_BENCH_FILE_LIST) $(call bench_sources,$(LANE_BENCH_FILE_LIST)),$(SIM_LANE_COMMAND))

sim-lane: $(SIM_LANE_STAMP)
	$(call bench_runs,$(SIM_LANE_BUILD)/obj/spf_lane_tb,$(LANE_BENCH_PLUSARGS),$(SIM_LANE_BUILD))

# Run the four-state bench
# No control output may be unknown from the first edge after reset. XCHECK_SOURCES names the folder of the RTL that
# the file list reads, so the same bench runs on a patched copy.
XCHECK_SOURCES ?= .
XCHECK_LOG ?= $(SIM_BUILD)/xcheck.log

xcheck:
	@mkdir -p $(dir $(XCHECK_LOG))
	sed 's|^rtl/|$(XCHECK_SOURCES)/rtl/|' tb/xcheck.f > $(XCHECK_LOG:.log=.f)
	$(call sim4_run,spf_xcheck_tb,1,-f $(XCHECK_LOG:.log=.f)) 2>&1 | tee $(XCHECK_LOG)

# Check constraints and taps before routing
# Each level is checked on the DEF of its placement.
early: early-lane early-top

early-lane: place-lane
	$(SIGNOFF) run signoff/spf_lane.toml -j $(SIGNOFF_JOBS) --early $(LANE_PLACED_DEF) --out $(SIGNOFF_CI)/lane-early

early-top: place-top
	$(SIGNOFF) run signoff/spf_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_PLACED_DEF) --out $(SIGNOFF_CI)/top-early

# Check the lock, the design description, the bench, coverage and mutants
# The lane is tested where it stands in the top's bench, so its mutants are drawn from the lane's modules.
# The two runs are independent of each other and of the layout, so CI runs them beside it.
.PHONY: check-top-function check-lane-function

check: check-top-function check-lane-function

check-top-function:
	$(SIGNOFF) run signoff/spf_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/top-function

check-lane-function:
	$(SIGNOFF) run signoff/spf_lane.toml -j $(SIGNOFF_JOBS) --only mutants --out $(SIGNOFF_CI)/lane-function

# Judge the routed layouts
# Illegal macros, unconnected supplies, unrouted nets, router violations, negative slack, unconstrained endpoints and
# constraints that match nothing fail here unless signoff/pending lists them.
LAYOUT_CHECKS := placement,macros,grid,routing,slack,constrained,sdc

layout-check-lane: final-lane
	$(SIGNOFF) run signoff/spf_lane.toml -j $(SIGNOFF_LAYOUT_JOBS) --only $(LAYOUT_CHECKS) --out $(SIGNOFF_CI)/lane-layout

layout-check-top: final-top
	$(SIGNOFF) run signoff/spf_top.toml -j $(SIGNOFF_LAYOUT_JOBS) --only $(LAYOUT_CHECKS) --out $(SIGNOFF_CI)/top-layout

# Layout of each level
-include flow/lane/lane.mk
-include flow/top/top.mk
-include tb/collector.mk
-include flow/eco1/eco1.mk
-include flow/spares/spares.mk
-include flow/spares/check.mk
-include flow/eco2/eco2.mk
-include tb/capture.mk

# Lay out the top on the lane's abstract and timing views
floorplan-top: views-lane

LANE_PLACED_DEF ?= $(LANE_RESULTS)/3_place.odb.def
TOP_PLACED_DEF ?= $(TOP_RESULTS)/3_place.odb.def
ifneq ($(wildcard flow/lane/lane.mk),)
ALL_TARGETS += place-lane
endif
ifneq ($(wildcard flow/top/top.mk),)
ALL_TARGETS += place-top
endif

# Hold the placed layouts to the floorplan and scan targets
OPENROAD ?= openroad
KIT_LEF := $(PLATFORM_DIR)/lef
CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram_256x128.lef
check_floorplan = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(3)" CHECK_CONFIG=$(4) CHECK_SCAN_MAP=$(5) \
  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep '^check_floorplan'

.PHONY: check-floorplan check-floorplan-lane check-floorplan-top

check-floorplan: check-floorplan-lane check-floorplan-top

check-floorplan-lane: place-lane
	$(call check_floorplan,lane,$(LANE_PLACED_DEF),$(CELL_LEFS),flow/lane/config.mk,$(LANE_BUILD)/scan/spf_lane_scan_map.tsv)

check-floorplan-top: place-top
	$(call check_floorplan,top,$(TOP_PLACED_DEF),$(CELL_LEFS) $(KIT_LEF)/fakeram7_64x256.lef $(LANE_VIEWS)/spf_lane.lef,flow/top/config.mk,$(TOP_BUILD)/scan/spf_top_scan_map.tsv)

# Sign off every level, then run the project's own checks
# Each level is judged whole, the lane first because the top's levels check reads its verdict. A failure stops nothing here: every check runs, and the target fails at the end if any did.
# signoff builds every earlier database and shows it equal to its release, then signs off the spared lane and the ECO 2
# top that are handed over; signoff-earlier signs off the lane, the frozen top, the ECO top and the spared top of
# releases 1.1 to 1.3 again.
SIGNOFF_RUNS := $(CURDIR)/build/signoff
FLAT_MODES := func bist shift capture
FLAT_CORNERS := SS FF
TOP_CAPTURE_SDC := $(CURDIR)/constraints/spf_top_capture.sdc

.PHONY: signoff signoff-earlier flat-timing check-targets

signoff:
	@failed=0; \
	$(MAKE) final-lane views-lane final-top eco1 spares eco2 || failed=1; \
	$(MAKE) check-releases || failed=1; \
	$(SIGNOFF) run signoff/spf_lane_spares.toml -j $(SIGNOFF_WHOLE_JOBS) --out $(SIGNOFF_RUNS)/spf_lane_spares || failed=1; \
	$(SIGNOFF) run signoff/spf_top_eco2.toml -j $(SIGNOFF_WHOLE_JOBS) --out $(SIGNOFF_RUNS)/spf_top_eco2 || failed=1; \
	$(MAKE) eco2-checks || failed=1; \
	test $$failed -eq 0

signoff-earlier:
	@failed=0; \
	$(MAKE) final-lane views-lane final-top eco1 spares || failed=1; \
	$(SIGNOFF) run signoff/spf_lane.toml -j $(SIGNOFF_WHOLE_JOBS) --out $(SIGNOFF_RUNS)/spf_lane || failed=1; \
	$(SIGNOFF) run signoff/spf_top.toml -j $(SIGNOFF_WHOLE_JOBS) --out $(SIGNOFF_RUNS)/spf_top || failed=1; \
	$(SIGNOFF) run signoff/spf_top_eco1.toml -j $(SIGNOFF_WHOLE_JOBS) --out $(SIGNOFF_RUNS)/spf_top_eco1 || failed=1; \
	$(SIGNOFF) run signoff/spf_top_spares.toml -j $(SIGNOFF_WHOLE_JOBS) --out $(SIGNOFF_RUNS)/spf_top_spares || failed=1; \
	$(MAKE) flat-timing || failed=1; \
	$(MAKE) check-targets || failed=1; \
	$(MAKE) drop-check || failed=1; \
	$(MAKE) check-floorplan || failed=1; \
	$(MAKE) xcheck || failed=1; \
	$(MAKE) scan-shift || failed=1; \
	$(MAKE) scan-capture || failed=1; \
	$(MAKE) eco1-checks || failed=1; \
	$(MAKE) spares-checks || failed=1; \
	test $$failed -eq 0

# Time the top flat over all four lane placements
# The static timer of the sign-off runs reads each mode and corner in a session of its own, all six side by side.
# The router's own timer left out the reconvergence credit on port paths counted from a register's clock pin, so it is not used here.
FLAT_STA ?= sta -no_splash -exit

FLAT_TOP_RUN ?= $(SIGNOFF_RUNS)/spf_top
FLAT_LANE_RUN ?= $(SIGNOFF_RUNS)/spf_lane
FLAT_WORK ?= $(SIGNOFF_RUNS)/flat
FLAT_NETS ?=
# Ports from which a mode must time paths: capture is the one mode that times scan_en.
FLAT_CAPTURE_FROM ?= scan_en

flat-timing:
	@mkdir -p $(FLAT_WORK)
	@for mode in $(FLAT_MODES); do \
	  sdc=$(TOP_SDC); from=; [ $$mode != capture ] || { sdc=$(TOP_CAPTURE_SDC); from="$(FLAT_CAPTURE_FROM)"; }; \
	  for corner in $(FLAT_CORNERS); do \
	    FLAT_TOP=$(FLAT_TOP_RUN) FLAT_LANE=$(FLAT_LANE_RUN) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	    FLAT_SDC=$$sdc FLAT_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM FLAT_NETS=$(FLAT_NETS) FLAT_FROM="$$from" \
	    FLAT_NETS_OUT=$(FLAT_WORK)/$$mode-$$corner-nets.tsv \
	      $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_WORK)/$$mode-$$corner.log 2>&1 & \
	  done; \
	done; \
	wait
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    grep '^flat_timing: ' $(FLAT_WORK)/$$mode-$$corner.log | grep -v '^flat_timing: mode '; \
	    grep -q '^flat_timing: pass ' $(FLAT_WORK)/$$mode-$$corner.log || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0

# Shift a pattern through all 76 chains of the routed netlists
# The kit ships RVT models only, so the LVT and SLVT cells are derived from them into the build folder.
SCAN_BUILD ?= $(CURDIR)/build/sim/scan
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
LANE_FINAL_NETLIST ?= $(LANE_RESULTS)/6_final.v
TOP_FINAL_NETLIST ?= $(TOP_RESULTS)/6_final.v

.PHONY: scan-shift

scan-shift:
	@mkdir -p $(SCAN_BUILD)
	python3 scripts/cell_models.py --out $(SCAN_BUILD)/cells.v $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_MODELS)/empty.v
	printf '%s\n' $(SCAN_BUILD)/cells.v $(wildcard $(CURDIR)/sim/macros/*.sv) $(LANE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) \
	  $(CURDIR)/tb/spf_scan_tb.sv > $(SCAN_BUILD)/scan.f
	$(call sim4_run,spf_scan_tb,1,-f $(SCAN_BUILD)/scan.f) > $(SCAN_BUILD)/scan.log 2>&1 || true
	python3 scripts/check_scan.py --log $(SCAN_BUILD)/scan.log \
	  --top-map $(TOP_BUILD)/scan/spf_top_scan_map.tsv --lane-map $(LANE_BUILD)/scan/spf_lane_scan_map.tsv

# Prove the routed top equal to the RTL
# The lanes are compared at their pins as boxes with the lane's timing view, and are proved at their own level. As for the lane, scan is held off and the chain outputs are taken out of both designs.
TOP_EQUIV = $(shell readlink -f $(TOP_BUILD))/equiv
TOP_EQUIV_NETLIST = $(TOP_RESULTS)/6_final.v
TOP_EQUIV_RTL = $(TOP_RTL)
TOP_EQUIV_STAGES = $(TOP_SYNTH)/stages
TOP_EQUIV_LANE_VIEWS = $(LANE_VIEWS)
TOP_EQUIV_LIBS = $(LANE_EQUIV_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(TOP_EQUIV_LANE_VIEWS)/spf_lane_SS.lib

.PHONY: equiv-top

equiv-top: final-top
	rm -rf $(TOP_EQUIV)
	mkdir -p $(TOP_EQUIV)/inputs
	cp -r $(TOP_EQUIV_STAGES) $(TOP_EQUIV)/inputs/stages
	$(call equiv_ref,spf_top,$(TOP_EQUIV)/inputs/rtl.v,$(TOP_EQUIV_RTL),$(TOP_EQUIV_LIBS),spf_lane,scan_out) > $(TOP_EQUIV)/reference.log 2>&1
	sed -e '/^ *scan_in,$$/{N;s/,\n *scan_out);/);/}' -e 's/^ *output \[75:0\] scan_out;/ wire [75:0] scan_out;/' \
	  $(TOP_EQUIV_NETLIST) > $(TOP_EQUIV)/inputs/routed.v
	! grep -q 'output.*scan_out' $(TOP_EQUIV)/inputs/routed.v
	$(call equiv_job,spf_top,inputs/rtl.v,inputs/routed.v,$(TOP_EQUIV_LIBS),inputs/stages,clk,scan_en:0) > $(TOP_EQUIV)/job.yaml
	cd $(TOP_EQUIV) && $(EQUIV_RUN) --config job.yaml 2>&1 | tee equiv.log

# Draw the routed lane for the documents
.PHONY: picture-lane

picture-lane:
	PICTURE_LEFS="$(CELL_LEFS)" PICTURE_DEF=$(LANE_RESULTS)/6_final.def PICTURE_PNG=$(CURDIR)/doc/images/lane.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl

# Draw the routed top for the documents
# Each lane is drawn from its own routed layout rather than from its abstract.
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: picture-top

picture-top:
	$(PICTURE_PYTHON) scripts/block_picture.py --top-def $(TOP_RESULTS)/6_final.def --lane-def $(LANE_RESULTS)/6_final.def \
	  --lane-lef $(LANE_VIEWS)/spf_lane.lef --lef $(CELL_LEFS) $(KIT_LEF)/fakeram7_64x256.lef --out $(CURDIR)/doc/images/top.png

# Check the shared IR budget, the port register window and the SLVT share
CHECK_TOP_RUN ?= $(SIGNOFF_RUNS)/spf_top
CHECK_LANE_RUN ?= $(SIGNOFF_RUNS)/spf_lane
CHECK_LANE_VIEWS ?= $(LANE_VIEWS)

check-targets:
	python3 scripts/check_targets.py --lane $(CHECK_LANE_RUN) --top $(CHECK_TOP_RUN) \
	  --top-def $(CHECK_TOP_RUN)/layout/final.def --lane-lef $(CHECK_LANE_VIEWS)/spf_lane.lef \
	  --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef --rc $(PLATFORM_DIR)/setRC.tcl --volts 0.7

# Stand-in for the top's drop with each lane's current taken over its pins
# Sign-off takes each lane's current at the middle of its M6 pin shapes; this
# solves the top's grid with the router's own analysis (see the README).
DROP_LIMIT_PCT ?= 2.2
DROP_WORK = $(SIGNOFF_RUNS)/drop
DROP_DEF = $(TOP_RESULTS)/6_final.def
DROP_TOP_RUN ?= $(SIGNOFF_RUNS)/spf_top
DROP_LANE_RUN ?= $(SIGNOFF_RUNS)/spf_lane
DROP_LANE_VIEWS ?= $(LANE_VIEWS)

.PHONY: drop-check

drop-check:
	@mkdir -p $(DROP_WORK)
	@powers=$$(python3 scripts/drop_powers.py --lane $(DROP_LANE_RUN) --top $(DROP_TOP_RUN)) || exit 1; \
	env $$powers DROP_RC=$(PLATFORM_DIR)/setRC.tcl DROP_TECH_LEF=$(KIT_LEF)/asap7_tech_1x_201209.lef \
	  DROP_LEFS="$(filter-out %tech_1x_201209.lef,$(CELL_LEFS)) $(KIT_LEF)/fakeram7_64x256.lef" \
	  DROP_LANE_LEF=$(DROP_LANE_VIEWS)/spf_lane.lef DROP_DEF=$(DROP_DEF) DROP_WORK=$(DROP_WORK) \
	  DROP_LIMIT_PCT=$(DROP_LIMIT_PCT) DROP_VOLTS=0.7 \
	  $(PNR) scripts/lane_pin_drop.tcl > $(DROP_WORK)/drop.log 2>&1; status=$$?; \
	grep '^lane_pin_drop: ' $(DROP_WORK)/drop.log | grep -v ' ohm$$'; exit $$status

# Map of the stand-in's VSS drop, and the same on the routed top before the final stage's added straps
# drop-map-before solves the grid of the routed top as it was before the final stage (6_1_fill) and
# draws it left of the final one; both need drop-check to have run.
DROP_BEFORE_WORK = $(SIGNOFF_RUNS)/drop-before
DROP_MAP ?= $(DROP_WORK)/vss-drop-map.png
drop_map = python3 scripts/drop_map.py $(foreach work,$(1),--csv $(work)/VSS.voltage.csv) --net VSS --supply 0.7 \
  --limit-mv $$(python3 -c 'print(round($(DROP_LIMIT_PCT) * 7, 3))') --def $(DROP_DEF) --out $(2)

.PHONY: drop-map drop-map-before

drop-map:
	$(call drop_map,$(DROP_WORK),$(DROP_MAP))

drop-map-before:
	@mkdir -p $(DROP_BEFORE_WORK)
	DEF_ODB=$(TOP_RESULTS)/6_1_fill.odb DEF_OUT=$(DROP_BEFORE_WORK)/6_1_fill.def $(PNR) scripts/write_def.tcl > $(DROP_BEFORE_WORK)/write_def.log 2>&1
	$(MAKE) --no-print-directory drop-check DROP_WORK=$(DROP_BEFORE_WORK) DROP_DEF=$(DROP_BEFORE_WORK)/6_1_fill.def
	$(call drop_map,$(DROP_BEFORE_WORK) $(DROP_WORK),$(DROP_BEFORE_WORK)/vss-drop-map.png)

# Everything that exists
all: $(ALL_TARGETS)

# Run the function checks beside the layout of both levels
# Up to four jobs of four threads each run at once, and their output is kept whole line by line.
CI_JOBS ?= 4

ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=line $(CI_TARGETS)

# Hand-off views for chip integration
# Each part builds its own folders under build/handoff after the sign-off runs. The levels that are handed over are
# the spared lane of release 1.3 and the ECO 2 top of release 1.4, the spared top with functional ECO 2 in metal
# only, with their layouts, sign-off runs, flat timing, drop stand-in, the ECOs' patched sources, the spares that
# ECO 2 used and the masks that it changed.
HANDOFF := $(CURDIR)/build/handoff
HANDOFF_PARTS :=
HANDOFF_LANE_RESULTS ?= $(SPARES_LANE_RESULTS)
HANDOFF_LANE_VIEWS ?= $(SPARES_LANE_VIEWS)
HANDOFF_LANE_NETLIST ?= $(HANDOFF_LANE_RESULTS)/6_final.v
HANDOFF_LANE_RUN ?= $(SIGNOFF_RUNS)/spf_lane_spares
HANDOFF_TOP_RESULTS ?= $(ECO2_RESULTS)
HANDOFF_TOP_NETLIST ?= $(HANDOFF_TOP_RESULTS)/6_final.v
HANDOFF_TOP_RUN ?= $(SIGNOFF_RUNS)/spf_top_eco2
HANDOFF_FLAT ?= $(SIGNOFF_RUNS)/flat-eco2
HANDOFF_DROP ?= $(SIGNOFF_RUNS)/drop-eco2
HANDOFF_TOP_SRC ?= $(ECO2_SRC)
HANDOFF_TOP_DESIGN ?= designs/spf_top_eco2.json
HANDOFF_SPARES_TOP_USED ?= $(ECO2_MAP)/used.tsv
-include scripts/handoff/views.mk
-include scripts/handoff/maps.mk
-include scripts/handoff/bist.mk
-include scripts/handoff/spares.mk
-include scripts/handoff/masks.mk

.PHONY: handoff

handoff: $(HANDOFF_PARTS)

# Show that the earlier releases rebuild byte for byte
# runs/release-sums.sha256 holds the SHA-256 of the lane, frozen top, ECO top and spared lane and top files that
# releases 1.1 to 1.3 signed off; a rebuild must give each of them again.
.PHONY: check-releases

RELEASE_SUMS ?= runs/release-sums.sha256

check-releases:
	@sha256sum --check --strict $(RELEASE_SUMS) | sed 's/^/check_releases: /'; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "check_releases: PASS $$(wc -l < $(RELEASE_SUMS)) files equal to releases 1.1, 1.2 and 1.3"; \
	else echo "check_releases: FAIL a file differs from its release or is missing"; fi; \
	exit $$status

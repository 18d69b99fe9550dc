# Functional ECO 2 of the spared top in metal only: command header bits

ECO2_BUILD := $(CURDIR)/build/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/02_header_bits/*.patch))

# Copy the sources and apply both changes
# ECO 2 is made on the top that ECO 1 built, so ECO 1's patches go first.
ECO2_SRC_STAMP := $(ECO2_SRC)/patched.sha256
ECO2_SRC_INPUTS = $(shell find $(ECO1_COPIED) -type f | sort) $(ECO2_PATCHES)
ECO2_SRC_COMMAND = rm -rf $(addprefix $(ECO2_SRC)/,$(ECO1_COPIED)) && mkdir -p $(ECO2_SRC) && cp -r $(ECO1_COPIED) $(ECO2_SRC)/ && \
  for patch in $(ECO2_PATCHES); do echo "eco2: applying $$patch"; patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done

.PHONY: eco2-src eco2-synth eco2-map eco2-edit eco2-route eco2-layout eco2-final eco2

eco2-src: $(ECO2_SRC_STAMP)

$(ECO2_SRC_STAMP): FORCE
	$(call run_stage,patch,$(ECO2_SRC_INPUTS),$(ECO2_SRC_COMMAND))

# Synthesize the changed top with the options of ECO 1's
ECO2_SYNTH := $(ECO2_BUILD)/synth
ECO2_NETLIST := $(ECO2_SYNTH)/spf_top.v
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(TOP_RTL))
ECO2_SYNTH_STAMP := $(ECO2_SYNTH)/synth.sha256
ECO2_SYNTH_COMMAND = $(SYNTH_RUN) -top spf_top -out $(ECO2_SYNTH) -sdc $(TOP_SDC) -blackbox spf_lane \
  -block_lib "$(LANE_TIMING_VIEW)" -block_lef "$(LANE_ABSTRACT)" -files "$(ECO2_RTL)"

eco2-synth: $(ECO2_SYNTH_STAMP)

$(ECO2_SYNTH_STAMP): FORCE eco2-src views-lane
	$(call run_stage,synth,$(ECO2_SRC_STAMP) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(LANE_TIMING_VIEW) $(LANE_ABSTRACT),$(ECO2_SYNTH_COMMAND))

# Map the change onto spares
# The change is written as gates of the spare kinds. Each goes onto the
# nearest free spare of its kind, and the patched netlist must agree with the
# changed RTL's synthesis at every register, which also gives the registers
# that the change reaches.
ECO2_MAP := $(ECO2_BUILD)/map
ECO2_PATCH := eco/02_header_bits/patch.tsv
ECO2_START := $(SPARES_TOP_RESULTS)
ECO2_SPARE_MAP := $(ECO2_MAP)/start_spare_map.tsv
ECO2_CELL_LIBS = $(ECO1_CELL_LIBS)
ECO2_LEFS = $(SPARES_CHECK_TOP_LEFS)
ECO2_MAP_STAMP := $(ECO2_MAP)/map.sha256
ECO2_MAP_COMMAND = $(call spare_check,top,$(ECO2_START)/6_final.def,$(SPARES_CHECK_TOP_LEFS)) --map $(ECO2_SPARE_MAP) && \
  python3 scripts/eco_spares.py --top spf_top --patch $(ECO2_PATCH) --layout $(ECO2_START)/6_final.v --new $(ECO2_NETLIST) \
  --def $(ECO2_START)/6_final.def --spare-map $(ECO2_SPARE_MAP) --lef $(ECO2_LEFS) --lib $(ECO2_CELL_LIBS) \
  --ignore 'scan_out*' 'u_lane*/scan_in*' --prefix eco2 --out $(ECO2_MAP)/connect.tcl --used $(ECO2_MAP)/used.tsv \
  --nets $(ECO2_MAP)/nets.txt --registers $(ECO2_MAP)/registers.tsv

eco2-map: $(ECO2_MAP_STAMP)

$(ECO2_MAP_STAMP): FORCE eco2-synth spares-top
	$(call run_stage,map,$(ECO2_NETLIST) $(ECO2_START)/6_final.def $(ECO2_START)/6_final.v $(ECO2_PATCH) scripts/eco_spares.py scripts/eco_cones.py scripts/check_spares.py,$(ECO2_MAP_COMMAND))

# Connect the spares on the spared top's filled database
# The changed nets lose their wires, and the result is written as DEF for the router.
ECO2_WORK := $(ECO2_BUILD)/flow
ECO2_RESULTS := $(ECO2_WORK)/results/asap7/spf_top/base
ECO2_THREADS ?= 8
ECO2_LAYERS ?= M2-M4
ECO2_ROUTE_LEFS = $(ECO2_LEFS)
ECO2_EDIT_STAMP := $(ECO2_RESULTS)/edit.sha256
ECO2_EDIT_COMMAND = mkdir -p $(ECO2_RESULTS) && \
  ECO_START=$(ECO2_START)/6_1_fill.odb ECO_CONNECT=$(ECO2_MAP)/connect.tcl ECO_NETS=$(ECO2_MAP)/nets.txt \
  ECO_DEF=$(ECO2_RESULTS)/6_0_connected.def $(PNR) flow/eco2/connect.tcl

eco2-edit: $(ECO2_EDIT_STAMP)

$(ECO2_EDIT_STAMP): FORCE eco2-map
	$(call run_stage,connect,$(ECO2_START)/6_1_fill.odb $(ECO2_MAP)/connect.tcl $(ECO2_MAP)/nets.txt flow/eco2/connect.tcl,$(ECO2_EDIT_COMMAND))

# Route the changed nets with every other wire held
# The router works in a scratch database in which every other net is special
# and its wires are fixed shapes, and only the changed nets' wiring is
# spliced into the connected DEF. The spliced layout is checked around the
# changed nets with every wire a regular one; a violation on a changed net
# becomes a blockage for the next round.
ECO2_ROUTE_STAMP := $(ECO2_RESULTS)/route.sha256
ECO2_ROUTE_ROUNDS ?= 4
ECO2_BLOCKAGES = $(ECO2_RESULTS)/6_0_blockages.txt
ECO2_ROUTE_ROUND = ECO_LEFS="$(ECO2_ROUTE_LEFS)" ECO_DEF=$(ECO2_RESULTS)/6_0_connected.def ECO_NETS=$(ECO2_MAP)/nets.txt \
  ECO_LAYERS=$(ECO2_LAYERS) ECO_BLOCKAGES=$(ECO2_BLOCKAGES) ECO_ROUTED=$(ECO2_RESULTS)/6_0_scratch.def \
  ECO_DRC=$(ECO2_RESULTS)/6_0_scratch_drc.rpt $(call pnr_threads,$(ECO2_THREADS)) flow/eco2/route.tcl && \
  python3 scripts/def_splice.py --base $(ECO2_RESULTS)/6_0_connected.def --routed $(ECO2_RESULTS)/6_0_scratch.def \
    --nets $(ECO2_MAP)/nets.txt --drc $(ECO2_RESULTS)/6_0_scratch_drc.rpt --out $(ECO2_RESULTS)/6_0_spliced.def && \
  ECO_LEFS="$(ECO2_ROUTE_LEFS)" ECO_DEF=$(ECO2_RESULTS)/6_0_spliced.def ECO_DB=$(ECO2_RESULTS)/6_1_fill.odb \
    ECO_NETS=$(ECO2_MAP)/nets.txt ECO_CHECK=$(ECO2_RESULTS)/6_0_check.rpt $(PNR) flow/eco2/database.tcl
ECO2_ROUTE_COMMAND = rm -f $(ECO2_BLOCKAGES) && \
  for round in $$(seq 1 $(ECO2_ROUTE_ROUNDS)); do \
    echo "eco2: route, round $$round"; \
    { $(ECO2_ROUTE_ROUND); } || exit 1; \
    python3 scripts/eco_drc.py --report $(ECO2_RESULTS)/6_0_check.rpt --nets $(ECO2_MAP)/nets.txt \
      --blockages $(ECO2_BLOCKAGES); status=$$?; \
    [ $$status -eq 0 ] && break; \
    [ $$status -eq 3 ] || exit 1; \
    [ $$round -lt $(ECO2_ROUTE_ROUNDS) ] || { echo "eco2: violations on changed nets after $$round rounds"; exit 1; }; \
  done && \
  cp $(ECO2_START)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc && cp $(ECO2_START)/6_1_fill.sdc $(ECO2_RESULTS)/5_route.sdc

eco2-route: $(ECO2_ROUTE_STAMP)

$(ECO2_ROUTE_STAMP): FORCE eco2-edit
	$(call run_stage,route,$(ECO2_RESULTS)/6_0_connected.def flow/eco2/route.tcl flow/eco2/database.tcl scripts/def_splice.py scripts/eco_drc.py,$(ECO2_ROUTE_COMMAND))

eco2-layout: eco2-route

# Write the final database, netlist, parasitics and GDS of the ECO 2 top
ECO2_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(ECO2_WORK) $(ORFS_ARGS) NUM_CORES=$(ECO2_THREADS) \
  TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) LANE_VIEWS=$(SPARES_LANE_VIEWS) LANE_GDS=$(SPARES_LANE_GDS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'
ECO2_FINAL_STAMP := $(ECO2_RESULTS)/final.sha256
ECO2_FINAL_COMMAND = $(ECO2_FLOW) do-6_final.sdc do-6_report do-gds && \
  python3 scripts/check_via_names.py --top $(ECO2_RESULTS)/6_final.def --block $(SPARES_LANE_RESULTS)/6_final.def

eco2-final: $(ECO2_FINAL_STAMP)

$(ECO2_FINAL_STAMP): FORCE eco2-layout
	$(call run_stage,final,$(ECO2_RESULTS)/6_1_fill.odb flow/top/final_report.tcl flow/top/mesh.tcl flow/top/bumps.tcl $(TOP_CONFIG) $(SPARES_LANE_GDS),$(ECO2_FINAL_COMMAND))

eco2: eco2-final

# Report the layers and cells that ECO 2 changed against the spared top
.PHONY: eco2-layers

eco2-layers:
	python3 scripts/def_layers.py --before $(ECO2_START)/6_final.def --after $(ECO2_RESULTS)/6_final.def \
	  | tee $(ECO2_BUILD)/layers.txt

# Prove the routed ECO 2 top equal to the patched RTL
# As for the top, the spared lanes are compared at their pins with their own timing view. Each spare
# flip-flop that the change uses takes, in the proof's copy of the netlist, the name of the register
# that it stands for, so that the search pairs the two.
.PHONY: equiv-eco2

ECO2_EQUIV_NETLIST := $(ECO2_BUILD)/equiv-netlist/6_final.v

equiv-eco2: eco2
	mkdir -p $(dir $(ECO2_EQUIV_NETLIST))
	awk 'NR == FNR { if ($$1 ~ /^spare_/) { name[$$1] = $$2; listed++ } next } \
	  $$2 in name { $$2 = "\\" name[$$2] " "; renamed++ } { print } END { if (renamed != listed) exit 1 }' \
	  $(ECO2_MAP)/registers.tsv $(ECO2_RESULTS)/6_final.v > $(ECO2_EQUIV_NETLIST)
	$(MAKE) --no-print-directory equiv-top TOP_EQUIV=$(shell readlink -f $(ECO2_BUILD))/equiv \
	  TOP_EQUIV_NETLIST=$(ECO2_EQUIV_NETLIST) TOP_EQUIV_RTL="$(ECO2_RTL)" TOP_EQUIV_STAGES=$(ECO2_SYNTH)/stages \
	  TOP_EQUIV_LANE_VIEWS=$(SPARES_LANE_VIEWS)

# Run the project's own checks on the ECO 2 top
# Each reads the ECO 2 top's sign-off run, netlists and layout with the spared lane's, into folders of its own.
ECO2_RUN = $(SIGNOFF_RUNS)/spf_top_eco2

.PHONY: eco2-checks

eco2-checks:
	@failed=0; \
	$(MAKE) --no-print-directory flat-timing $(SPARES_LANE_ARGS) FLAT_TOP_RUN=$(ECO2_RUN) \
	  FLAT_WORK=$(SIGNOFF_RUNS)/flat-eco2 FLAT_NETS=$(ECO2_MAP)/nets.txt || failed=1; \
	$(MAKE) --no-print-directory check-targets $(SPARES_LANE_ARGS) CHECK_TOP_RUN=$(ECO2_RUN) || failed=1; \
	$(MAKE) --no-print-directory drop-check $(SPARES_LANE_ARGS) DROP_TOP_RUN=$(ECO2_RUN) \
	  DROP_DEF=$(ECO2_RESULTS)/6_final.def DROP_WORK=$(SIGNOFF_RUNS)/drop-eco2 || failed=1; \
	$(call check_floorplan,top,$(ECO2_RESULTS)/6_final.def,$(CELL_LEFS) $(KIT_LEF)/fakeram7_64x256.lef \
	  $(SPARES_LANE_VIEWS)/spf_lane.lef,flow/top/config.mk,$(TOP_BUILD)/scan/spf_top_scan_map.tsv) || failed=1; \
	$(MAKE) --no-print-directory xcheck XCHECK_SOURCES=$(ECO2_SRC) XCHECK_LOG=$(SIM_BUILD)/eco2/xcheck.log || failed=1; \
	$(MAKE) --no-print-directory scan-shift $(SPARES_LANE_ARGS) TOP_FINAL_NETLIST=$(ECO2_RESULTS)/6_final.v \
	  SCAN_BUILD=$(SIM_BUILD)/eco2/scan || failed=1; \
	$(MAKE) --no-print-directory scan-capture CAPTURE_TOP_ROUTED=$(ECO2_RESULTS)/6_final.v \
	  CAPTURE_LANE_ROUTED=$(SPARES_LANE_RESULTS)/6_final.v CAPTURE_TOP_SYNTH=$(ECO2_NETLIST) \
	  CAPTURE_UNSCANNED=$(ECO2_MAP)/registers.tsv \
	  CAPTURE_MACROS="$(wildcard $(ECO2_SRC)/sim/macros/*.sv)" CAPTURE_BUILD=$(SIM_BUILD)/eco2/capture || failed=1; \
	$(MAKE) --no-print-directory check-spares-eco2 || failed=1; \
	$(MAKE) --no-print-directory equiv-eco2 || failed=1; \
	$(MAKE) --no-print-directory eco2-layers || failed=1; \
	test $$failed -eq 0

# Check ECO 2 in CI
# The patched bench runs on the patched RTL, and the ECO 2 top gets the layout checks, its equivalence with the
# patched synthesis and the frozen check.
.PHONY: check-eco2-function layout-check-eco2 check-spares-eco2-built

check-eco2-function: eco2-src
	$(SIGNOFF) run signoff/spf_top_eco2.toml -j $(SIGNOFF_JOBS) --only design,bench --out $(SIGNOFF_CI)/eco2-function

layout-check-eco2: eco2
	$(SIGNOFF) run signoff/spf_top_eco2.toml -j $(SIGNOFF_LAYOUT_JOBS) --only $(LAYOUT_CHECKS),equiv,frozen \
	  --out $(SIGNOFF_CI)/eco2-layout

check-spares-eco2-built: eco2
	$(MAKE) --no-print-directory check-spares-eco2

# Draw the ECO 2 top with the spares that it uses in red, widened so that they show
.PHONY: picture-eco2

picture-eco2:
	$(PICTURE_PYTHON) scripts/block_picture.py --top-def $(ECO2_RESULTS)/6_final.def \
	  --lane-def $(SPARES_LANE_RESULTS)/6_final.def --lane-lef $(SPARES_LANE_VIEWS)/spf_lane.lef \
	  --lef $(CELL_LEFS) $(KIT_LEF)/fakeram7_64x256.lef --mark-listed $(ECO2_MAP)/used.tsv \
	  --out $(CURDIR)/doc/images/eco2.png

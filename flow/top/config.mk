# Top layout settings

export DESIGN_NAME = spf_top
export DESIGN_NICKNAME = spf_top
export PLATFORM = asap7

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SCAN_DIR := $(abspath $(TOP_DIR)/../scan)

# Netlist and constraints
# The make fragment copies both into the results folder, so the flow starts at the netlist.
export SDC_FILE = $(TOP_SDC)
export ASAP7_USE_VT ?= LVT RVT SLVT

# Lane abstract and timing views
export LANE_LEF = $(LANE_VIEWS)/spf_lane.lef
export LANE_LIB = $(LANE_VIEWS)/spf_lane_SS.lib

# Macros
STAGING_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
               $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
               $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(LANE_LEF)
export ADDITIONAL_LIBS = $(STAGING_LIBS) $(LANE_LIB)

# Corners
# Each corner reads the lane view written for it. Steps that take one corner read the slow one.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(STAGING_LIBS) $(LANE_VIEWS)/spf_lane_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(STAGING_LIBS) $(LANE_VIEWS)/spf_lane_FF.lib

# Outline
# The die is two lanes wide and two lanes plus the spine high, see geometry.tcl.
export DIE_AREA := $(shell LANE_LEF=$(LANE_LEF) tclsh $(TOP_DIR)/geometry.tcl die)
export CORE_AREA := $(shell LANE_LEF=$(LANE_LEF) tclsh $(TOP_DIR)/geometry.tcl core)

# Floorplan hooks
export POST_FLOORPLAN_TCL = $(TOP_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macro_place.tcl
export TAPCELL_TCL = $(TOP_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/bumps.tcl
export SCAN_SWAP_TCL = $(SCAN_DIR)/swap_flops.tcl

# Rows and taps
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# Keep the placer's macro halo as narrow as the row halo, because the
# 8 um pin channel of each staging column must take its collars and read registers.
export MACRO_PLACE_HALO = 1.08 1.08

# Pins
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/regions.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Spread the spine logic thinly. At 0.50 the logic settled in the lower half
# of the spine and the global route overflowed by about 2,100 along the pin
# edge of the south lanes. The cells fill about a sixth of the free rows.
export PLACE_DENSITY = 0.30
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/post_detail_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_DIR)/repair_timing.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_DIR)/post_repair_timing.tcl

# Buffer every port, as sign-off wants a buffer where a port meets logic.
export DONT_BUFFER_PORTS = 0
export TOP_PORT_BUFFER = BUFx2_ASAP7_75t_R

# Scan chains
export SCAN_STITCH_TCL = $(SCAN_DIR)/stitch_chains.tcl
export SCAN_CHAINS = 12
export SCAN_MAX_LENGTH = 900
export SCAN_MAP_FILE = $(TOP_BUILD)/scan/spf_top_scan_map.tsv

# Clock tree
# The lane views carry their own insertion delay on clk, and the tree builder
# balances the lane clock pins against it.
export TOP_CLOCK_LAYER = M5
export LANE_INSERTION_SLOW = 208.8
export LANE_INSERTION_FAST = 121.8
export LANE_CLOCK_WINDOW = 15
export LANE_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL = $(TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0
# Setup slack in ps that an SLVT cell's paths must keep after its swap back to LVT
# The routed top's slack came out within about 20 ps of the tree's estimate.
export TOP_VT_FLOOR = 25

# Routing
# The repair after global routing is left out. It buffered some 24,000 long
# nets that broke no limit and overflowed the route, so setup is repaired after the tree only.
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_INCREMENTAL_REPAIR = 1

# ECO after detailed routing, on extracted wires, see eco.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_DIR)/eco.tcl
# Setup slack in ps that the ECO aims for on its own extraction
export TOP_ECO_SETUP_MARGIN = 10
# Input budget in ps that the ECO takes off, see eco.tcl
export TOP_ECO_INPUT_MARGIN = 25
# Latest port register arrival in ps after the mean that moves an output gate
# up the tree: the specification's 30 ps, less 5 ps for sign-off's own extraction
export TOP_ECO_PORT_WINDOW = 25
# Setup slack in ps that an output gate's enable must keep after the gate moves
# up. This timer read 8.1 ps for g_output_gate[0]'s enable after its move in
# run top-40, where sign-off read more than 24 ps after the same move (run top-38).
export TOP_ECO_ENABLE_MARGIN = 5
# Hold slack in ps that the ECO aims for on its own extraction
export TOP_ECO_HOLD_MARGIN = 10
# Setup slack in ps below which the ECO sizes up weak buffers on a path:
# the sign-off setup slack of run top-33, which later layouts keep
export TOP_ECO_SIZING_SLACK = 22

# Final
# The lane GDS is merged in, and the staging macros stay empty cells.
export ADDITIONAL_GDS = $(LANE_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl

# Lane layout settings

export DESIGN_NAME = spf_lane
export DESIGN_NICKNAME = spf_lane
export PLATFORM = asap7

LANE_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
SCAN_DIR := $(abspath $(LANE_DIR)/../scan)
LANE_DIR := $(abspath $(LANE_DIR))

# Netlist and constraints
# The make fragment copies both into the results folder, so the flow starts at the netlist.
export SDC_FILE = $(LANE_SDC)
export ASAP7_USE_VT ?= LVT RVT SLVT

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline
# Six slices of 41.472 um (768 sites) across, 429 rows (115.83 um) high, with a margin of 1.08 um all round.
export LANE_SLICE_WIDTH = 41.472
export LANE_CHANNEL_WIDTH = 8.032
export CORE_AREA = 1.08 1.08 249.912 116.91
export DIE_AREA = 0 0 250.992 117.99

# Floorplan hooks
export POST_FLOORPLAN_TCL = $(LANE_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macros.tcl
export TAPCELL_TCL = $(LANE_DIR)/taps.tcl
export PDN_TCL = $(LANE_DIR)/pdn.tcl
export POST_PDN_TCL = $(LANE_DIR)/pins.tcl
export SCAN_SWAP_TCL = $(SCAN_DIR)/swap_flops.tcl

# Rows and taps
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export LANE_TAP_DISTANCE = 25

# Pins
export LANE_PIN_LAYER = M5
export LANE_PIN_TRACKS = 2

# Power grid
# The M5 pitch is a sixteenth of a slice, so the straps fall at the same places in every slice. The offset puts three strap pairs over the rows of each channel, one near each end, and the last pair of a slice then stands over the joint of two abutted macros.
export LANE_RAIL_WIDTH = 0.018
export LANE_M5_PITCH = 2.592
export LANE_M5_OFFSET = 2.5
export LANE_M6_PITCH = 5.4
export LANE_M5_WIDTH = 0.12
export LANE_M6_WIDTH = 0.288

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Detailed routing
export PRE_DETAIL_ROUTE_TCL = $(LANE_DIR)/pre_route.tcl
export POST_DETAIL_ROUTE_TCL = $(LANE_DIR)/post_route.tcl

# Placement
# Cells take about 7,000 of the 15,000 um2 left beside the macros, so a target density of 0.60 lets the column logic gather under its macros and still leaves room for repair buffers.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LANE_DIR)/post_global_place.tcl
export SCAN_STITCH_TCL = $(SCAN_DIR)/stitch_chains.tcl
export SCAN_CHAINS = 16
export SCAN_MAX_LENGTH = 900
export SCAN_MAP_FILE = $(LANE_BUILD)/scan/spf_lane_scan_map.tsv
export LANE_PORT_BUFFER = BUFx2_ASAP7_75t_R

# Clock tree
# Sinks are about 0.5 fF each, so a leaf of 30 flops within 20 um loads a BUFx8 with some 25 fF and keeps clock pin slew well under 60 ps.
export LANE_CLOCK_LAYER = M5
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL = $(LANE_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(LANE_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
# Hold inside a block reads a few ps worse in flat timing at the top than alone, so the lane keeps 10 ps in hand.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
